# Jubail-PEQ solver

The Jubail-PEQ solver computes upstream OFDMA pre-equalizer coefficients for
one DOCSIS 4.0 channel. It sums up to four probe symbols of channel estimates
for a modem, runs a 2048-point inverse transform, windows and denoises the
taps, transforms back, forms the regularized inverse conj(H)/(|H|^2 + lambda)
with six radix-4 reciprocal units, and multiplies it into the modem's current
coefficient set. It is a flat ASAP7 hard macro for 1.06 GHz (943 ps) at SS,
with seven SRAM macros and two butterflies.

![Routed layout, run C3](runs/images/c3_routed.png)

The design is **not signed off**. The last whole sign-off run (`full` of
run C3, `make signoff` on a clean clone, commit 7ef9b96) ends
`SIGNOFF FAIL`: 23 checks pass, including routing, DRC, LVS, parasitics,
power, corners, clocks and the constraint checks. It failed `clocks` only
because that check passed under a pending row written for an earlier run;
the row is removed in the commit after it. Open: one hold miss of 3.3 ps,
seven unbuffered inputs, static IR drop and the `rtl` check, each listed in
`signoff/pending` with its figure. RTL is frozen at commit f2b54e0 with the
outline 202.39 x 184.41 um (core 200.23 x 182.25 um). Figures below come
from the commit and run named in each row.

## Targets and results

Runs are listed in `runs/README.rst`, each with a record.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained solve interval, 2 butterflies | at most 17,000 cycles | 16,450 cycles | sign-off run `full`, C3 (7ef9b96) |
| Reciprocal latency | at most 17 cycles | 15 cycles | own checks, C3 (7ef9b96) |
| Coverage, lines and branches | 90% | 98.9% and 98.9% | sign-off run `full`, C3 (7ef9b96) |
| Mutants caught | 85% of all, 70% of control | 96.7% and 100% | sign-off run `full`, C3 (7ef9b96) |
| Setup, extracted, every mode and corner | 0 ps | +1.1 ps | sign-off run `full`, C3 (7ef9b96) |
| Hold, extracted, every mode and corner | 0 ps | -3.3 ps, one endpoint (func, FF) | sign-off run `full`, C3 (7ef9b96) |
| Static IR drop | at most 3% | VDD 3.94%, VSS 5.38% | sign-off run `full`, C3 (7ef9b96) |
| Routing, DRC, LVS | no violation | pass | sign-off run `full`, C3 (7ef9b96) |
| Power at TT on the workload | | 49.0 mW | sign-off run `full`, C3 (7ef9b96) |
| Utilization at floorplan | 56% | 55.9% | C3 floorplan (stage kept from B2, 0161bee) |
| Aspect ratio | at most 1.2 | 1.099 (core 200.23 x 182.25 um) | C3 floorplan |
| Scan chains | 12, within 10% | 12 of 552 to 553 flops | own checks, C3 (7ef9b96) |
| SLVT share | at most 32% of cells | 7.96% of 65,040 cells | own checks, C3 (7ef9b96) |
| Cells | about 51,000, ceiling 102,000 | 59,340 after synthesis, 65,040 placed | sign-off run `full`, own checks, C3 |

## What is closed and what is open

Closed: the specification with the floorplan and clocking
(`doc/specification.rst`), the interface specification, the design review
table, the bit-exact model and its vectors, the RTL, the unit testbenches
and the top-level bench (coverage and mutants in CI), the constraints for
both modes, and the flow from synthesis to GDS and the hand-off views.
`make signoff` runs all of it from a clean checkout (run C3), with
detailed routing free of router and antenna violations, and sign-off's
routing, DRC, LVS, parasitics, power, clocks and constraint checks pass on
the result. `signoff --early` passes on the placed database in CI.

**RTL freeze.** The RTL is frozen at commit f2b54e0, with the die at
202.39 x 184.41 um and the core at 200.23 x 182.25 um. A later RTL change
needs a reason from a report, a review or a failing test.

Open, and listed in `signoff/pending` where sign-off sees them
(`runs/c3_routed_signoff.rst`):

- Hold: one endpoint misses by 3.3 ps at FF (`scan_in[5]` straight into a
  scan flop's SI). The ECO stage closes setup with threshold swaps alone,
  which keep every wire. Its repairs that need new wires (hold buffers,
  port buffers, tie copies) stay behind `ECO_REROUTE=1`: in C3 their
  detailed route met 700,526 violations at 30% of its first pass, where the
  router alone on the unchanged database met 244. The cause is not found.
- Seven inputs meet logic with no buffer (sign-off's `port_buffers`); they
  wait on the same reroute, or on buffering at placement.
- Static IR drop: 3.94% on VDD and 5.38% on VSS against 3%. No VSS pin
  lies less than 27 mV from its feed points, so the grid between M9 and
  the M1 rails needs strengthening; VSS also has 9 feed points to VDD's 16.
- Sign-off's `rtl` check: 339 of 6,684 registers' next states differ from
  the RTL, all from registers without a reset that Yosys merges or replaces
  by a constant, in start states the design never reaches. Synthesis with
  `-keepdc` passes the check for 886 more cells but needs a synthesis
  script of our own (`runs/rtl_check.rst`).
- The own clock check holds every register, not only port registers, to
  the 47.2 ps band: in C3 one `core_clk` register lies 51.8 ps early.
  Sign-off's port-register skew passes (39 ps or less at every corner in
  `b2full`).
- The ECO's resizer swaps left 44 nets open on the routed database; the
  swaps are therefore made by `flow/scripts/eco_apply.tcl` with odb alone.
  Why the resizer's swaps break wires is not found.
- One drawn mutant survives (`window_length[11]` in the noise count), which
  no input can show (`doc/verification.rst`).
- From a random start the accumulator's port-ownership assertions can fire
  before reset has acted.

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened blocks inside.

## Own checks

Sign-off does not trace scan chains or judge the items below, so the project
checks them itself with `scripts/own_checks.sh` (run by `make signoff`).
Each was seen to fail on a bad input.

| Check | Script | Result | Database |
|---|---|---|---|
| Utilization, aspect ratio, keep-outs, pin sides, macro orientation, pins on tracks, layers | `scripts/check_floorplan.py` | pass | C3 |
| SLVT share of cells | `scripts/check_slvt.py` | 7.96% of 65,040 cells, pass | C3 final |
| Clock insertion and skew at the registers, clock-pin slew | `scripts/check_clock_tree.py` | fail: core_clk 249.2 to 342.7 ps (mean 301.0 ps, one register 51.8 ps early against 47.2 ps); SRAMs within +41.3 ps; slews 35.2 and 27.7 ps, pass | C3 final, extracted, slow corner |
| Chain balance and lockups | `scripts/check_chains.py` | 12 chains of 552 to 553 flops, pass | C3 final |
| Scan shift through every chain, SRAMs unwritten | `tests/scanshift/run.sh` | pass | C3 final |
| No control output unknown after reset | `tests/fourstate/run.sh` | pass | C3 synthesis |
| Reciprocal latency | `tests/unit/reciprocal_unit/run.sh` | 15 cycles, pass | C3 (7ef9b96) |

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests, the unit testbenches, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with
the floorplan check, and `signoff run --early` on the placed database. The
model and unit tests, the function checks and the flow run side by side, and
each writes its log to `build/logs/ci`, which is printed if that step fails.
`make signoff` builds everything from the RTL to GDS and the hand-off views
(`make views`, listed in `doc/integration.rst`), runs the whole `signoff
run` and the own checks, and prints both verdicts. Other targets: `make
cases`, `make place`, `make layout`, `make bench`, `make fourstate`, `make
scanshift`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-
scripts with OpenROAD, Yosys (read_slang built in) and KLayout, Verilator,
Icarus Verilog, Python 3 with pytest, and the ASAP7 platform of ORFS.
`build/` is created by the flow and never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `peq_solver` |
| `tb/` | top-level bench, SRAM and clock-gate simulation models, `pending` |
| `model/` | bit-exact Python model, vector generator, schedule check |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `tests/unit/` | unit testbenches |
| `tests/scanshift/`, `tests/fourstate/` | scan shift and four-state reset simulations of the netlists |
| `flow/` | ORFS synthesis settings, constraints by mode, Tcl stages |
| `scripts/` | the project's own checks on the layout, feed-point generator |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
