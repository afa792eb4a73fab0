# Jubail-PEQ solver

The Jubail-PEQ solver computes upstream OFDMA pre-equalizer coefficients for
one DOCSIS 4.0 channel. It sums up to four probe symbols of channel estimates
for a modem, runs a 2048-point inverse transform, windows and denoises the
taps, transforms back, forms the regularized inverse conj(H)/(|H|^2 + lambda)
with six radix-4 reciprocal units, and multiplies it into the modem's current
coefficient set. It is a flat ASAP7 hard macro for 1.06 GHz (943 ps) at SS,
with seven SRAM macros and two butterflies.

![Routed layout, run F2, release 1.0](runs/images/f2_routed.png)

**Release 1.0** is commit bd48aef, tagged `v1.0`, from run F2. `make signoff
SIGNOFF_RECORD=--release` in the project folder ran `signoff run
signoff/peq_solver.toml --release` and the own checks side by side on F2's
database and ended `SIGNOFF PASS peq_solver: 30 passed; not applicable:
frozen, antenna, levels, faults`, with `own checks: 9 passed, 0 failed`.
The pending list is empty. The RTL is frozen at commit ad37c7b with the
outline 202.392 x 184.41 um (core 200.232 x 182.25 um). Figures below come
from that run and from F3, which gave the same, unless a row names another.

Run F3 is one `make signoff SIGNOFF_RECORD=--record` from a clean clone of
commit 70a03ad, every stage built from synthesis in 155 minutes. It ended
`SIGNOFF PASS peq_solver: 29 passed; not applicable: frozen, antenna,
levels, faults, record` (`record` writes the figures rather than comparing
them), with `own checks: 9 passed, 0 failed`. Its layout figures, ECO swaps
and views equal F2's: the LEF and both Liberty files it built are byte for
byte the committed ones (`runs/f3_clean_checkout.rst`). `runs/signoff.csv`
holds F3's figures. Commits after 70a03ad change the ECO stage and the
records. On F2's routed database the stage as it stands gives F2's swaps and
a byte-identical `9_eco.odb` (trials E5 and E5b, `runs/eco_trials.rst`); its
other changes lie on the `ECO_REROUTE=1` path, which the release flow does
not use.

## Targets and results

Runs are listed in `runs/README.rst`, each with a record.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained solve interval, 2 butterflies | at most 17,000 cycles | 16,450 cycles | release run F2 (bd48aef), F3 (70a03ad) |
| Reciprocal latency | at most 17 cycles | 15 cycles | own checks, release run F2 (bd48aef), F3 (70a03ad) |
| Coverage, lines and branches | 90% | 98.9% and 98.9% | release run F2 (bd48aef), F3 (70a03ad) |
| Mutants caught | 85% of all, 70% of control | 96.7% and 100% | release run F2 (bd48aef), F3 (70a03ad) |
| Setup, extracted, every mode and corner | 0 ps | +12.0 ps (func, SS) | release run F2 (bd48aef), F3 (70a03ad) |
| Hold, extracted, every mode and corner | 0 ps | +2.1 ps (FF) | release run F2 (bd48aef), F3 (70a03ad) |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass: worst slew 0.284 ns (SS) against 0.32 ns | release run F2 (bd48aef), F3 (70a03ad) |
| Static IR drop | at most 3% | VDD 0.94%, VSS 1.07% | release run F2 (bd48aef), F3 (70a03ad) |
| Routing, DRC, LVS | no violation | pass | release run F2 (bd48aef), F3 (70a03ad) |
| Netlist against the RTL (`rtl`) | every register | pass | release run F2 (bd48aef), F3 (70a03ad) |
| Power at TT on the workload | | 49.1 mW, with the SRAMs' typical-only models (estimates) | release run F2 (bd48aef), F3 (70a03ad) |
| Die area | at most 37,324 um^2 | 37,323.1 um^2 (202.392 x 184.41 um) | release run F2 (bd48aef), F3 (70a03ad) |
| Utilization at floorplan | 56% | 55.9% | own checks, release run F2 (bd48aef), F3 (70a03ad) |
| Aspect ratio | at most 1.2 | 1.099 (core 200.232 x 182.25 um) | own checks, release run F2 (bd48aef), F3 (70a03ad) |
| Scan chains | 12, within 10% | 12 of 552 to 553 flops, one lockup latch | own checks, release run F2 (bd48aef), F3 (70a03ad) |
| SLVT share | at most 32% of cells | 14.75% of 60,832 cells | own checks, release run F2 (bd48aef), F3 (70a03ad) |
| Cells | about 51,000, ceiling 102,000 | 59,514 after synthesis, 60,832 placed | release run F2 (bd48aef), F3 (70a03ad) |

## What is closed and what is open

Closed: the specification with the floorplan and clocking
(`doc/specification.rst`), the interface specification, the design review
table, the bit-exact model and its vectors, the RTL, the unit testbenches
and the top-level bench (coverage and mutants in CI), the constraints for
both modes, the flow from synthesis to GDS, and the hand-off views with
the integration notes (`doc/integration.rst`). The LEF and the SS and FF
Liberty of the release are committed under `views/`, and sign-off's
`rebuilt` check holds them equal to a rebuild. Every sign-off check passes
on F2 with the release bars, and every own check passes.
`signoff --early` passes on the placed database in CI.

**ECO with new cells.** With `ECO_REROUTE=1` the ECO stage adds and
resizes cells as well as swapping thresholds, removes every signal wire and
routes the block again from its guides with the route stage's script, and
ends routed clean or stops with an error that names what is left
(`flow/scripts/eco_check.tcl`). On F2's routed database, trial E7 added 43
hold cells and made 11 swaps; the route ended with 0 violations in 1 h 48
min at 12 threads, and sign-off run `e7` passed `routing`, `drc`, `lvs`,
`slack`, `electrical`, `parasitics`, `corners` and `equiv` (setup +11.3
ps, hold +6.8 ps), and run `e7b` passed `clocks`, `gatesim`, `power`, `ir`,
`placement`, `structure`, `grid` and `macros`; the rest of sign-off was not
run on E7. Routing only the changed nets around the others' held
wires took 16 minutes but left corner-spacing misses that the router did
not report (trials E3 to E6, `runs/eco_trials.rst`). The release flow
makes threshold swaps only (`ECO_REROUTE=0`).

**RTL freeze.** The RTL is frozen at commit ad37c7b, with the die at
202.392 x 184.41 um and the core at 200.232 x 182.25 um. The freeze moved
there from f2b54e0 for sign-off's `rtl` check, which found registers that
hold the same value as another or a constant (`runs/rtl_check.rst`); the
outline did not change. A later RTL change needs a reason from a report, a
review or a failing test.

Open (`runs/f1_f2_release.rst`, `runs/eco_trials.rst`):

- The cause of run C3's 700,526 router violations after its ECO was not
  found. The stage as it stands removes every signal wire before the route
  and did not meet it (trial E7).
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
| Utilization, aspect ratio, keep-outs, pin sides, macro orientation, pins on tracks, layers | `scripts/check_floorplan.py` | pass | F2 |
| SLVT share of cells | `scripts/check_slvt.py` | 14.75% of 60,832 cells, pass | F2 final |
| `cfg_clk` balance and SRAM clock arrival, SS and FF | `scripts/check_clock_tree.py` | pass: `cfg_clk` +4.2 ps (SS) and +4.3 ps (FF) against 10 ps; SRAMs at 292.1 to 339.7 ps inside the registers' 271.5 to 357.8 ps (SS) | F2 final, extracted |
| Chain balance and lockups | `scripts/check_chains.py` | 12 chains of 552 to 553 flops, one lockup latch, pass | F2 final |
| Scan shift through every chain, SRAMs unwritten | `tests/scanshift/run.sh` | pass | F2 final |
| No control output unknown after reset | `tests/fourstate/run.sh` | pass | F2 synthesis |
| Reciprocal latency | `tests/unit/reciprocal_unit/run.sh` | 15 cycles, pass | release run |
| Liberty arcs and LEF against the routed block | `scripts/check_views.py` | pass: 274 of 274 clock-to-output arcs within 0.35 ps (SS) and 0.34 ps (FF); setup, hold, insertion, pins and layers agree | F2 views |

The clock check holds what the specification states and sign-off does not
judge: `cfg_clk`'s mean arrival within 10 ps of `core_clk`'s and each SRAM
inside its tree's register range, at SS and FF. It prints each tree's
insertion delay for the integration notes. Sign-off judges the skew at the
port registers (40.2 ps in F2) and the clock-pin slew itself.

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
run` and the own checks side by side, and prints both verdicts. Other targets: `make views-release` (copies the views to `views/` for a
release commit), `make
cases`, `make place`, `make layout`, `make bench`, `make fourstate`, `make
scanshift`.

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
| `tests/scanshift/`, `tests/fourstate/` | scan shift and four-state reset simulations of the netlists |
| `flow/` | ORFS synthesis settings, constraints by mode, Tcl stages |
| `scripts/` | the project's own checks on the layout, feed-point generator |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
