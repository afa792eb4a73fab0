# Jubail-PEQ solver

The Jubail-PEQ solver computes upstream OFDMA pre-equalizer coefficients for
one DOCSIS 4.0 channel. It sums up to four probe symbols of channel estimates
for a modem, runs a 2048-point inverse transform, windows and denoises the
taps, transforms back, forms the regularized inverse conj(H)/(|H|^2 + lambda)
with six radix-4 reciprocal units, and multiplies it into the modem's current
coefficient set. It is a flat ASAP7 hard macro for 1.06 GHz (943 ps) at SS,
with seven SRAM macros and two butterflies.

![Routed layout, run G2](runs/images/g2_routed.png)

**Not signed off.** Run G2 carries the RTL frozen at commit e8c6347, which
mends the open-probe record at power-up (`runs/g2_power_up.rst`). Its
sign-off run `g2r2`, `make signoff SIGNOFF_RECORD=--record` at commit
6fb1ea2, ended `SIGNOFF PASS peq_solver: 29 passed; not applicable: frozen,
antenna, levels, faults, record`, with `own checks: 8 passed, 1 failed
(clock_tree_ff)`. `cfg_clk`'s mean arrival is 11.5 ps after `core_clk`'s at
FF, against the specification's 10 ps, and `signoff/pending` lists it.
A further `make signoff` at commit 0783f71 on the same database (`g2s`)
ended `SIGNOFF PASS peq_solver: 30 passed`, its `record` check within 2% of
`g2r2`, with the same own-check result. Figures below come from `g2r2`
unless a row names another.

**Release 1.1** (commit 7c74042, tag `v1.1`, run G1) is the last release
that passed every check with the release bars (`SIGNOFF PASS peq_solver: 30
passed`, own checks 9 of 9). Its RTL (56dc1c8) has the power-up fault that
G2 mends: after a power-up with the two resets applied one at a time, the
first probe can be dropped whole. Release 1.0 is commit bd48aef, tag
`v1.0`, run F2.

## Targets and results

Runs are listed in `runs/README.rst`, each with a record.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained solve interval, 2 butterflies | at most 17,000 cycles | 16,450 cycles | `g2r2` (6fb1ea2) |
| Reciprocal latency | at most 17 cycles | 15 cycles | own checks, `g2r2` (6fb1ea2) |
| Coverage, lines and branches | 90% | 98.9% and 98.9% | `g2r2` (6fb1ea2) |
| Mutants caught | 85% of all, 70% of control | 96.7% and 100% | `g2r2` (6fb1ea2) |
| Setup, extracted, every mode and corner | 0 ps | +6.0 ps (func, SS), an estimate on the SRAMs' typical-only model | `g2r2` (6fb1ea2) |
| Hold, extracted, every mode and corner | 0 ps | +8.2 ps (func, FF), an estimate on the SRAMs' typical-only model | `g2r2` (6fb1ea2) |
| `cfg_clk` mean arrival against `core_clk`'s, SS and FF | within 10 ps | -0.1 ps and **+11.5 ps (missed)** | own checks, `g2r2` (6fb1ea2) |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass: worst slew 0.304 ns (FF) against 0.32 ns | `g2r2` (6fb1ea2) |
| Static IR drop | at most 3% | VDD 1.23%, VSS 1.03% | `g2r2` (6fb1ea2) |
| Routing, DRC, LVS | no violation | pass | `g2r2` (6fb1ea2) |
| Netlist against the RTL (`rtl`) | every register | pass | `g2r2` (6fb1ea2) |
| Power at TT on the workload | | 49.1 mW, with the SRAMs' typical-only models (estimates) | `g2r2` (6fb1ea2) |
| Die area | at most 37,324 um^2 | 37,323.1 um^2 (202.392 x 184.41 um) | `g2r2` (6fb1ea2) |
| Utilization at floorplan | 56% | 55.9% | own checks, `g2r2` (6fb1ea2) |
| Aspect ratio | at most 1.2 | 1.099 (core 200.232 x 182.25 um) | own checks, `g2r2` (6fb1ea2) |
| Scan chains | 12, within 10% | 12 of 552 to 553 flops, one lockup latch | own checks, `g2r2` (6fb1ea2) |
| SLVT share | at most 32% of cells | 14.27% of 60,924 cells | own checks, `g2r2` (6fb1ea2) |
| Cells | about 51,000, ceiling 102,000 | 59,349 after synthesis, 60,924 placed | `g2r2` (6fb1ea2) |

## What is closed and what is open

Closed: the specification with the floorplan and clocking
(`doc/specification.rst`), the interface specification, the design review
table, the bit-exact model and its vectors, the RTL, the unit testbenches
and the top-level bench (coverage and mutants in CI), the constraints for
both modes, the flow from synthesis to GDS, and the hand-off views with
the integration notes (`doc/integration.rst`). The LEF and the SS and FF
Liberty of run G2 are committed under `views/`, and sign-off's `rebuilt`
check holds them equal to a rebuild. Every sign-off check passes on G2, and
every own check but the `cfg_clk` balance at FF.
`signoff --early` passes on the placed database in CI.

**ECO and balance stages.** After the detailed route, the ECO stage repairs
on extracted parasitics. By default (`ECO_REROUTE=1`) it swaps thresholds,
adds and resizes cells, removes every signal wire and routes the block
again from its guides with the route stage's script, and ends routed clean
or stops with an error that names what is left
(`flow/scripts/eco_check.tcl`). In G1 the swaps alone left -3.5 ps of hold
at an SRAM write-data pin; the stage added 52 hold cells and ended at 0
router violations, and in G2 21 hold cells. The `balance` stage then sets
`cfg_clk`'s mean arrival against `core_clk`'s on the routed database by
threshold swaps of the port's balance buffers, which keep every wire, and
gives any `cfg_clk` path that the swaps left under 30 ps of setup faster
flavours of its hold cells (six and two swaps in G2). A gap that the swaps
cannot close is printed, and the own clock check fails on it. The
swap-only ECO (`ECO_REROUTE=0`, `flow/scripts/eco_apply.tcl` on the routed
wires) is no longer used by the build; it made release 1.0 (F2, commit
bd48aef) and G1's first ECO (commit 2d99337). Routing only the changed nets
around the others' held wires left corner-spacing misses that the router did
not report (trials E3 to E6, `runs/eco_trials.rst`).

**RTL freeze.** The RTL is frozen at commit e8c6347, with the die at
202.392 x 184.41 um and the core at 200.232 x 182.25 um. The freeze moved
there from 56dc1c8 for the bench run `power_up`, which failed on 56dc1c8 in
all 42 of its random-start runs (`runs/g2_power_up.rst`). The outline did
not change. A later RTL change needs a reason from a report, a review or a
failing test.

Open:

- `cfg_clk`'s mean arrival is 11.5 ps after `core_clk`'s at FF in G2,
  against 10 ps (-0.1 ps at SS). The clock tree stage's chain at the
  `cfg_clk` port came out 22 ps late once routed, and threshold swaps move
  the FF gap a quarter as far as the SS gap. A chain one buffer shorter
  from the clock tree stage should close it, by our estimate, and needs a
  run from the clock tree on (`runs/g2_power_up.rst`, `signoff/pending`).
- The setup and hold figures rest on the SRAMs' typical-only Liberty with
  the 10% derates, so every path into or out of an SRAM, and with them the
  block's worst setup and hold, are estimates.
- A `cfg_clk` reset makes the block take the probe stream to be between
  probes, since nothing else can settle the accumulator's record at
  power-up. Across a reset of both domains the burst receiver must begin a
  new probe with its first beat after the resets, or the rest of a probe
  begun before them is summed as a probe (interface specification, Resets).
- When the core reset comes first at power-up, the AXI4-Lite master must
  keep `csr_bready` and `csr_rready` low until the cfg reset has acted, or
  the core must be reset again, because the register block's power-up state
  could otherwise pass the core an access that no host made. This was found
  by reading the register block, and no test covers it.
- The scheduler answers a TWIDDLE write two cycles before it ends its twiddle
  wait, and an access issued in that window would be answered with twiddle
  data. The register block cannot issue one sooner than about six core
  cycles after an answer, by our count of its handshakes. No assertion or
  test checks this.
- The cause of run C3's 700,526 router violations after its ECO was not
  found (`runs/eco_trials.rst`).
- One drawn mutant survives (`window_length[11]` in the noise count), which
  no input can show (`doc/verification.rst`).

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened blocks inside.

## Own checks

Sign-off does not trace scan chains or judge the items below, so the project
checks them itself with `scripts/own_checks.sh` (run by `make signoff`).
Each was seen to fail on a bad input.

| Check | Script | Result | Database |
|---|---|---|---|
| Utilization, aspect ratio, keep-outs, pin sides, macro orientation, pins on tracks, layers | `scripts/check_floorplan.py` | pass: 55.9% at floorplan, core aspect 1.099 | G2 |
| SLVT share of cells | `scripts/check_slvt.py` | 14.27% of 60,924 cells, pass | G2 final |
| `cfg_clk` balance and SRAM clock arrival, SS and FF | `scripts/check_clock_tree.py` | **fail** at FF: `cfg_clk` -0.1 ps (SS, pass) and +11.5 ps (FF) against 10 ps; SRAMs at 261.1 to 334.1 ps inside the registers' 259.9 to 341.8 ps (SS, pass) | G2 final, extracted |
| Chain balance and lockups | `scripts/check_chains.py` | 12 chains of 552 to 553 flops, one lockup latch, pass | G2 final |
| Scan shift through every chain, SRAMs unwritten | `tests/scanshift/run.sh` | pass | G2 final |
| No control output unknown after reset | `tests/fourstate/run.sh` | pass | G2 synthesis |
| Reciprocal latency | `tests/unit/reciprocal_unit/run.sh` | 15 cycles, pass | `g2r2` |
| Liberty arcs and LEF against the routed block | `scripts/check_views.py` | pass: 274 of 274 clock-to-output arcs within 0.40 ps (SS) and 0.39 ps (FF); setup, hold, insertion, pins and layers agree | G2 views |

These results are the own checks of sign-off run `g2r2`. The clock check
holds what the specification states and sign-off does not judge:
`cfg_clk`'s mean arrival within 10 ps of `core_clk`'s and each SRAM inside
its tree's register range, at SS and FF. It prints each tree's insertion
delay for the integration notes. Sign-off judges the skew at the port
registers (39.2 ps in G2, against 47.2 ps) and the clock-pin slew itself.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests, the unit testbenches and the bench's
power-up runs from random starts (`tests/powerup/run.sh`), `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with
the floorplan check, and `signoff run --early` on the placed database. The
model and unit tests, the function checks and the flow run side by side, and
each writes its log to `build/logs/ci`, which is printed if that step fails.
`make signoff` builds everything from the RTL to GDS and the hand-off views
(`make views`, listed in `doc/integration.rst`), runs the whole `signoff
run` and the own checks side by side, and prints both verdicts. Other
targets: `make views-release` (copies the views to `views/` for a release
commit), `make cases`, `make place`, `make layout`, `make bench`, `make
fourstate` and `make scanshift`.

A clean-clone `.ci/run` of commit 09ad7f7 with an empty HOME passed in 697 s
(12 minutes): tests 178 s, function checks 213 s, flow 636 s, floorplan
40 s, early sign-off 59 s. The commits after it change only documents.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-
scripts with OpenROAD, Yosys (read_slang built in) and KLayout, Verilator,
Icarus Verilog, Python 3 with pytest, and the ASAP7 platform of ORFS. The
flow takes `FLOW_HOME` (the ORFS `flow` folder) and `PYTHON_EXE` (a Python
with the `klayout` module) from the environment, and stops naming either
when it is not set.
`build/` is created by the flow and never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `peq_solver` |
| `tb/` | top-level bench, SRAM and clock-gate simulation models, `pending` |
| `model/` | bit-exact Python model, vector generator, schedule check |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `tests/unit/` | unit testbenches |
| `tests/powerup/` | the bench's power-up runs from random start states |
| `tests/scanshift/`, `tests/fourstate/` | scan shift and four-state reset simulations of the netlists |
| `flow/` | ORFS synthesis settings, constraints by mode, Tcl stages |
| `scripts/` | the project's own checks on the layout, feed-point generator |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
