# Jubail-PEQ solver

The Jubail-PEQ solver computes upstream OFDMA pre-equalizer coefficients for
one DOCSIS 4.0 channel. It sums up to four probe symbols of channel estimates
for a modem, runs a 2048-point inverse transform, windows and denoises the
taps, transforms back, forms the regularized inverse conj(H)/(|H|^2 + lambda)
with six radix-4 reciprocal units, and multiplies it into the modem's current
coefficient set. It is a flat ASAP7 hard macro for 1.06 GHz (943 ps) at SS,
with seven SRAM macros and two butterflies.

![Placed layout, run P7](runs/images/p7_placed.png)

The design is **not signed off**. The last whole sign-off run (`second`,
on the global-routed database of run B1) ends `SIGNOFF OPEN`: 14 checks pass
and every miss is listed in `signoff/pending`. Detailed routing does not
complete yet. RTL is frozen at commit f2b54e0 with the
outline 202.39 x 184.41 um (core 200.23 x 182.25 um). Figures below come from
the commit and run named in each row.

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
| Routed timing, IR drop, DRC, LVS | see the limits | not measured: detailed routing stops (DRT-0255) | B1 (f2b54e0) |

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

- Detailed routing stops in its first iteration with DRT-0255 in two
  worker boxes at `twid`'s west pins, where M8 straps cross the M5 strap
  pair 1.7 um from the pin edge (`runs/b1_p7_back_end.rst`, runs B1, B1b,
  R1 and R2). The cause has not been found. The committed
  `route`, `eco`, `final` and `gds` stages have therefore not completed,
  and `make signoff` from a clean checkout has run only up to the clock
  tree (it was stopped there for time).
- Sign-off's `rtl` check finds 468 of 6,679 registers whose next state
  differs from the RTL, in the butterflies and the compounder, though the
  whole bench passes on the same netlist (`gatesim`). Not yet explained.
- DRC M6.W.2: the M6 pads of the M5 to M8 via stacks are 1.57 um tall,
  over the 640 nm limit (120 markers in the windows checked).
- Clock tree (`scripts/check_clock_tree.py`, slow corner, run B1): one
  `core_clk` register lies 55.9 ps from the mean arrival against 47.2 ps,
  and clock-pin slews reach 81.2 ps on a gated transform-engine leaf and
  146.8 ps on the `cfg_clk` net that joins the reset synchronizer at the
  south edge to the register block at the north, against 60 ps.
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
| Utilization, aspect ratio, keep-outs, pin sides, macro orientation, layers | `scripts/check_floorplan.py` | pass | P7 placed |
| SLVT share of cells | `scripts/check_slvt.py` | 8.88% of 64,780 cells, pass | B1 global-routed |
| Clock insertion and skew at the registers, clock-pin slew | `scripts/check_clock_tree.py` | fail: core_clk 318.1 to 414.5 ps (mean 358.5 ps, one register 55.9 ps late against 47.2 ps), slew 81.2 and 146.8 ps against 60 ps | B1 global-routed, slow corner |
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
