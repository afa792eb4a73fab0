# Jubail-PEQ solver

The Jubail-PEQ solver computes upstream OFDMA pre-equalizer coefficients for
one DOCSIS 4.0 channel. It sums up to four probe symbols of channel estimates
for a modem, runs a 2048-point inverse transform, windows and denoises the
taps, transforms back, forms the regularized inverse conj(H)/(|H|^2 + lambda)
with six radix-4 reciprocal units, and multiplies it into the modem's current
coefficient set. It is a flat ASAP7 hard macro for 1.06 GHz (943 ps) at SS,
with seven SRAM macros and two butterflies.

![Routed layout, run B2](runs/images/b2_routed.png)

The design is **not signed off**. The last whole sign-off run (`second`,
on the global-routed database of run B1) ends `SIGNOFF OPEN`: 14 checks pass
and every miss is listed in `signoff/pending`. Since then, `make signoff`
on a clean clone of commit 0161bee (run B2) routed the design with no
router or antenna violation, and stopped in its ECO stage. The whole
sign-off run has not yet been repeated on the routed database. RTL is
frozen at commit f2b54e0 with the outline 202.39 x 184.41 um (core
200.23 x 182.25 um). Figures below come from the commit and run named in
each row.

## Targets and results

Runs are listed in `runs/README.rst`, each with a record.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained solve interval, 2 butterflies | at most 17,000 cycles | 16,450 cycles | sign-off run `second` (b66ec8d) |
| Reciprocal latency | at most 17 cycles | 15 cycles | `tests/unit/reciprocal_unit/run.sh` (f2b54e0) |
| Coverage, lines and branches | 90% | 98.9% and 98.9% | sign-off run `second` (b66ec8d) |
| Mutants caught | 85% of all, 70% of control | 96.7% and 100% | sign-off run `second` (b66ec8d) |
| Setup at SS, func, placed | exit from placement: -47 ps | +10.4 ps, TNS 0 | P7 (f2b54e0) |
| Setup and hold after global routing | 0 ps | setup 0.0 ps, hold +5.0 ps (global-route parasitics) | B1 (f2b54e0) |
| Utilization at floorplan | 56% | 56.0% (59.6% placed with the tree and repairs) | P7, sign-off run `second` |
| Aspect ratio | at most 1.2 | 1.099 (core 200.23 x 182.25 um) | P7 (f2b54e0) |
| Scan chains | 12, within 10% | 12 of 553 to 554 flops | P7 (f2b54e0) |
| SLVT share | at most 32% of cells | 8.88% of placed cells | B1 (f2b54e0) |
| Cells | about 51,000, ceiling 102,000 | 59,660 after synthesis, 64,780 placed | sign-off run `second` (b66ec8d) |
| Detailed routing | no violation | 0 router violations, 0 antenna violations | B2 (0161bee) |
| Routed timing, extracted | 0 ps | setup -23.1 ps, hold -14.3 ps (ECO stage failed) | B2 (0161bee) |
| IR drop, sign-off DRC, LVS | see the limits | not measured on the routed database | |

## What is closed and what is open

Closed: the specification with the floorplan and clocking
(`doc/specification.rst`), the interface specification, the design review
table, the bit-exact model and its vectors, the RTL, the unit testbenches
and the top-level bench (coverage and mutants in CI), the constraints for
both modes, and the flow from synthesis through global routing. Placed
timing at SS meets the clock in P7. `signoff --early` passes on the placed
database in CI.

**RTL freeze.** The RTL is frozen at commit f2b54e0, with the die at
202.39 x 184.41 um and the core at 200.23 x 182.25 um. A later RTL change
needs a reason from a report, a review or a failing test.

Open, and listed in `signoff/pending` where sign-off sees them:

- The ECO stage failed on B2: after 1,018 hold buffers and removing the
  wires of 3,250 nets, its detailed route left many nets broken
  (`checkConnectivity break`). B2's routed database misses setup by
  23.1 ps and hold by 14.3 ps with extracted parasitics, and the GDS,
  views and the whole sign-off run on it have not been run
  (`runs/b2_clean_back_end.rst`). The cause of the DRT-0255 stop in B1
  was the SRAM pins lying off the M4 tracks, and is fixed.
- Sign-off's `rtl` check: with `-nofsm` synthesis 338 of 6,682 registers'
  next states still differ from the RTL, all from registers without a
  reset that Yosys merges or replaces by a constant, in start states the
  design never reaches. Synthesis with `-keepdc` passes the check for 886
  more cells but needs a synthesis script of our own
  (`runs/rtl_check.rst`).
- DRC M6.W.2 (120 markers in sign-off run `second`): the via stacks that
  caused it are replaced by M7 straps in commit 0161bee, which sign-off
  has not yet checked.
- Clock tree (`scripts/check_clock_tree.py`, slow corner, B2 global
  route): one `core_clk` register lies 55.7 ps from the mean arrival
  against 47.2 ps, `psum0`'s clock is 73.8 ps late, and clock-pin slews
  reach 87.4 and 144.3 ps against 60 ps. Commit 693937a gives far sinks
  a buffer of their own, which brings the slews to 35.4 and 28.9 ps in
  run C1 (global route only); the two bands still fail.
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
| Utilization, aspect ratio, keep-outs, pin sides, macro orientation, pins on tracks, layers | `scripts/check_floorplan.py` | pass | B2 placed |
| SLVT share of cells | `scripts/check_slvt.py` | 8.88% of 64,780 cells, pass | B1 global-routed |
| Clock insertion and skew at the registers, clock-pin slew | `scripts/check_clock_tree.py` | fail: core_clk 320.7 to 420.3 ps (mean 364.6 ps, one register 55.7 ps late against 47.2 ps), slew 87.4 and 144.3 ps against 60 ps | B2 global-routed, slow corner |
| Chain balance and lockups | `scripts/check_chains.py` | 12 chains of 553 to 554 flops, pass | B1 global-routed |
| Scan shift through every chain, SRAMs unwritten | `tests/scanshift/run.sh` | pass | B1 global-routed |
| No control output unknown after reset | `tests/fourstate/run.sh` | pass | P7 synthesis (f2b54e0) |
| Reciprocal latency | `tests/unit/reciprocal_unit/run.sh` | 15 cycles, pass | f2b54e0 |

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests, the unit testbenches, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with
the floorplan check, and `signoff run --early` on the placed database.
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
