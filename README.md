# Jubail-PEQ solver

The Jubail-PEQ solver computes upstream OFDMA pre-equalizer coefficients for
one DOCSIS 4.0 channel. It sums up to four probe symbols of channel estimates
for a modem, runs a 2048-point inverse transform, windows and denoises the
taps, transforms back, forms the regularized inverse conj(H)/(|H|^2 + lambda)
with six radix-4 reciprocal units, and multiplies it into the modem's current
coefficient set. It is a flat ASAP7 hard macro for 1.06 GHz (943 ps) at SS,
with seven SRAM macros and two butterflies.

![Routed layout, run F1](runs/images/f1_routed.png)

**Sign-off.** Run F1 (`make signoff` in a clean clone of commit fdf02f5,
every stage from synthesis) ends `SIGNOFF PASS peq_solver: 27 passed` in its
sign-off run `full`. One of the project's own checks fails narrowly: the
SRAMs psum0 and psum1 are clocked 3.3 ps after the latest `core_clk`
register at SS. It stands in `signoff/pending`, and release 1.0 is not
made. The RTL is frozen at commit ad37c7b with the outline 202.392 x
184.41 um (core 200.232 x 182.25 um). Figures below come from the run named
in each row.

## Targets and results

Runs are listed in `runs/README.rst`, each with a record.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained solve interval, 2 butterflies | at most 17,000 cycles | 16,450 cycles | sign-off run `full`, F1 (fdf02f5) |
| Reciprocal latency | at most 17 cycles | 15 cycles | own checks, F1 (fdf02f5) |
| Coverage, lines and branches | 90% | 98.9% and 98.9% | sign-off run `full`, F1 (fdf02f5) |
| Mutants caught | 85% of all, 70% of control | 96.7% and 100% | sign-off run `full`, F1 (fdf02f5) |
| Setup, extracted, every mode and corner | 0 ps | +5.6 ps (func, SS) | sign-off run `full`, F1 (fdf02f5) |
| Hold, extracted, every mode and corner | 0 ps | +2.2 ps (FF) | sign-off run `full`, F1 (fdf02f5) |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass: worst slew 0.301 ns (FF) against 0.32 ns | sign-off run `full`, F1 (fdf02f5) |
| Static IR drop | at most 3% | VDD 0.94%, VSS 1.07% | sign-off run `full`, F1 (fdf02f5) |
| Routing, DRC, LVS | no violation | pass | sign-off run `full`, F1 (fdf02f5) |
| Netlist against the RTL (`rtl`) | every register | pass | sign-off run `full`, F1 (fdf02f5) |
| Power at TT on the workload | | 49.1 mW, with the SRAMs' typical-only models (estimates) | sign-off run `full`, F1 (fdf02f5) |
| Die area | at most 37,324 um^2 | 37,323.1 um^2 (202.392 x 184.41 um) | sign-off run `full`, F1 (fdf02f5) |
| Utilization at floorplan | 56% | 55.9% | own checks, F1 (fdf02f5) |
| Aspect ratio | at most 1.2 | 1.099 (core 200.232 x 182.25 um) | own checks, F1 (fdf02f5) |
| Scan chains | 12, within 10% | 12 of 552 to 553 flops, one lockup latch | own checks, F1 (fdf02f5) |
| SLVT share | at most 32% of cells | 14.70% of 60,982 cells | own checks, F1 (fdf02f5) |
| Cells | about 51,000, ceiling 102,000 | 59,514 after synthesis, 60,982 placed | sign-off run `full`, F1 (fdf02f5) |

## What is closed and what is open

Closed: the specification with the floorplan and clocking
(`doc/specification.rst`), the interface specification, the design review
table, the bit-exact model and its vectors, the RTL, the unit testbenches
and the top-level bench (coverage and mutants in CI), the constraints for
both modes, the flow from synthesis to GDS and the hand-off views
(`doc/integration.rst`). Run F1 built all of it from a clean clone, and
every sign-off check passes on the result: timing in both modes at SS, TT
and FF, slew and capacitance, port buffers, static IR drop against the
chip's bump map, the netlist against the RTL, routing, DRC and LVS.
`signoff --early` passes on the placed database in CI. The Liberty models
and the LEF agree with the routed block (`scripts/check_views.py`).

**RTL freeze.** The RTL is frozen at commit ad37c7b, with the die at
202.392 x 184.41 um and the core at 200.232 x 182.25 um. The freeze moved
there from f2b54e0 for sign-off's `rtl` check, which found registers that
hold the same value as another or a constant (`runs/rtl_check.rst`); the
outline did not change. A later RTL change needs a reason from a report, a
review or a failing test.

Open (`runs/f1_f2_release.rst`, `runs/eco_trials.rst`):

- Own clock check: psum0 and psum1 are clocked 3.3 ps (SS) and 1.2 ps (FF)
  after the latest `core_clk` register, where the check holds each SRAM
  inside its tree's register range. Their buffer stage into the 25 fF SRAM
  clock pin is 6 to 10 ps slower than a leaf's. The flow now lets an SRAM
  be fed one tree level higher (41b6c58); run F2 rebuilds from the clock
  tree with it. Listed in `signoff/pending`.
- The ECO stage can't yet add cells on the routed database. In C3 the
  detailed route after its edits met 700,526 violations at 30% of the
  first pass, against about 250 with no edit. Trials E1 (one buffer) and
  E2 (the stage itself, 24 new cells) stood at 0 violations at 20% and were
  stopped for the release runs; the cause is not found. F1 needed no ECO.
- One drawn mutant survives (`window_length[11]` in the noise count), which
  no input can show (`doc/verification.rst`).
- From a random start the accumulator's port-ownership assertions can fire
  before reset has acted.
- Release 1.0 is not made.

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened blocks inside.

## Own checks

Sign-off does not trace scan chains or judge the items below, so the project
checks them itself with `scripts/own_checks.sh` (run by `make signoff`).
Each was seen to fail on a bad input.

| Check | Script | Result | Database |
|---|---|---|---|
| Utilization, aspect ratio, keep-outs, pin sides, macro orientation, pins on tracks, layers | `scripts/check_floorplan.py` | pass | F1 |
| SLVT share of cells | `scripts/check_slvt.py` | 14.70% of 60,982 cells, pass | F1 final |
| `cfg_clk` balance and SRAM clock arrival, SS and FF | `scripts/check_clock_tree.py` | fail: `cfg_clk` +3.9 ps (SS) and +4.0 ps (FF) against 10 ps, pass; psum0 and psum1 3.3 ps (SS) and 1.2 ps (FF) after the latest register | F1 final, extracted |
| Chain balance and lockups | `scripts/check_chains.py` | 12 chains of 552 to 553 flops, one lockup latch, pass | F1 final |
| Scan shift through every chain, SRAMs unwritten | `tests/scanshift/run.sh` | pass | F1 final |
| No control output unknown after reset | `tests/fourstate/run.sh` | pass | F1 synthesis |
| Reciprocal latency | `tests/unit/reciprocal_unit/run.sh` | 15 cycles, pass | F1 (fdf02f5) |
| Liberty arcs and LEF against the routed block | `scripts/check_views.py` | pass: 274 of 274 clock-to-output arcs within 0.35 ps (SS); setup, hold, insertion, pins and layers agree | F1 views |

The clock check holds what the specification states and sign-off does not
judge: `cfg_clk`'s mean arrival within 10 ps of `core_clk`'s and each SRAM
inside its tree's register range, at SS and FF. It prints each tree's
insertion delay for the integration notes. Sign-off judges the skew at the
port registers (41.3 ps in F1) and the clock-pin slew itself.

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
run` and the own checks side by side, and prints both verdicts. Other targets: `make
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
