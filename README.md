# Jubail-PEQ solver

The Jubail-PEQ solver computes upstream OFDMA pre-equalizer coefficients for
one DOCSIS 4.0 channel. It sums up to four probe symbols of channel estimates
for a modem, runs a 2048-point inverse transform, windows and denoises the
taps, transforms back, forms the regularized inverse conj(H)/(|H|^2 + lambda)
with six radix-4 reciprocal units, and multiplies it into the modem's current
coefficient set. It is a flat ASAP7 hard macro for 1.06 GHz (943 ps) at SS,
with seven SRAM macros and two butterflies.

![Routed layout, run G1, release 1.1](runs/images/g1_routed.png)

**Release 1.1** is commit 7c74042, tagged `v1.1`, from run G1. `make signoff
SIGNOFF_RECORD=--release` in the project folder ran `signoff run
signoff/peq_solver.toml --release` and the own checks side by side on G1's
database and ended `SIGNOFF PASS peq_solver: 30 passed; not applicable:
frozen, antenna, levels, faults`, with `own checks: 9 passed, 0 failed`.
The pending list is empty. The RTL is frozen at commit 56dc1c8 with the
outline 202.392 x 184.41 um (core 200.232 x 182.25 um). Figures below come
from that run, the release run of G1, unless a row names another.

Release 1.1 replaces release 1.0 (commit bd48aef, tag `v1.0`, run F2). It
mends the resync after a core reset alone, the answer of a core access that
a core reset meets, and the SRAMs' 10% derate, which now reaches their setup
and hold checks (`runs/g1_reset_mends.rst`). G1 rebuilt every stage from
synthesis. `runs/signoff.csv` holds the figures of G1's record run, made on
its database before the `cfg_clk` balance stage, and the release run's
`record` check held its own figures within 2% of them.

## Targets and results

Runs are listed in `runs/README.rst`, each with a record.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained solve interval, 2 butterflies | at most 17,000 cycles | 16,450 cycles | release run G1 (7c74042) |
| Reciprocal latency | at most 17 cycles | 15 cycles | own checks, release run G1 (7c74042) |
| Coverage, lines and branches | 90% | 98.9% and 98.9% | release run G1 (7c74042) |
| Mutants caught | 85% of all, 70% of control | 96.7% and 100% | release run G1 (7c74042) |
| Setup, extracted, every mode and corner | 0 ps | +11.3 ps (func, SS), an estimate on the SRAMs' typical-only model | release run G1 (7c74042) |
| Hold, extracted, every mode and corner | 0 ps | +4.9 ps (func, FF), an estimate on the SRAMs' typical-only model | release run G1 (7c74042) |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass: worst slew 0.308 ns (SS) against 0.32 ns | release run G1 (7c74042) |
| Static IR drop | at most 3% | VDD 0.94%, VSS 1.17% | release run G1 (7c74042) |
| Routing, DRC, LVS | no violation | pass | release run G1 (7c74042) |
| Netlist against the RTL (`rtl`) | every register | pass | release run G1 (7c74042) |
| Power at TT on the workload | | 49.1 mW, with the SRAMs' typical-only models (estimates) | release run G1 (7c74042) |
| Die area | at most 37,324 um^2 | 37,323.1 um^2 (202.392 x 184.41 um) | release run G1 (7c74042) |
| Utilization at floorplan | 56% | 55.9% | own checks, release run G1 (7c74042) |
| Aspect ratio | at most 1.2 | 1.099 (core 200.232 x 182.25 um) | own checks, release run G1 (7c74042) |
| Scan chains | 12, within 10% | 12 of 552 to 553 flops, one lockup latch | own checks, release run G1 (7c74042) |
| SLVT share | at most 32% of cells | 11.38% of 61,316 cells | own checks, release run G1 (7c74042) |
| Cells | about 51,000, ceiling 102,000 | 59,612 after synthesis, 61,316 placed | release run G1 (7c74042) |

## What is closed and what is open

Closed: the specification with the floorplan and clocking
(`doc/specification.rst`), the interface specification, the design review
table, the bit-exact model and its vectors, the RTL, the unit testbenches
and the top-level bench (coverage and mutants in CI), the constraints for
both modes, the flow from synthesis to GDS, and the hand-off views with
the integration notes (`doc/integration.rst`). The LEF and the SS and FF
Liberty of the release are committed under `views/`, and sign-off's
`rebuilt` check holds them equal to a rebuild. Every sign-off check passes
on G1 with the release bars, and every own check passes.
`signoff --early` passes on the placed database in CI.

**ECO and balance stages.** After the detailed route, the ECO stage repairs
on extracted parasitics. By default (`ECO_REROUTE=1`) it swaps thresholds,
adds and resizes cells, removes every signal wire and routes the block
again from its guides with the route stage's script, and ends routed clean
or stops with an error that names what is left
(`flow/scripts/eco_check.tcl`). In G1 the swaps alone left -3.5 ps of hold
at an SRAM write-data pin; the stage added 52 hold cells and ended at 0
router violations. The `balance` stage then sets `cfg_clk`'s mean arrival
against `core_clk`'s on the routed database by threshold swaps of the
port's balance buffers, which keep every wire (six swaps in G1). The
swap-only ECO (`ECO_REROUTE=0`, `flow/scripts/eco_apply.tcl` on the routed
wires) is no longer used by the build; it made release 1.0 (F2, commit
bd48aef) and G1's first ECO (commit 2d99337). Routing only the changed nets
around the others' held wires left corner-spacing misses that the router did
not report (trials E3 to E6, `runs/eco_trials.rst`).

**RTL freeze.** The RTL is frozen at commit 56dc1c8, with the die at
202.392 x 184.41 um and the core at 200.232 x 182.25 um. The freeze moved
there from ad37c7b for two failing cases of the bench run `reset_cuts`: the
tail of a probe cut by a core reset, and a TWIDDLE write answered SLVERR
that took effect (`runs/g1_reset_mends.rst`). The outline did not change. A
later RTL change needs a reason from a report, a review or a failing test.

Open:

- The setup and hold figures rest on the SRAMs' typical-only Liberty with
  the 10% derates, so every path into or out of an SRAM, and with them the
  block's worst setup and hold, are estimates.
- Across a reset of both domains together the block cannot know where the
  probe stream stands. The burst receiver must then be between probes or
  hold TVALID high from a probe's first beat to its TLAST; otherwise a probe
  raised during the sweep is dropped whole and uncounted, or the rest of a
  cut probe sent after a pause is summed as a probe (interface
  specification, Resets).
- The scheduler answers a TWIDDLE write two cycles before it ends its twiddle
  wait, and an access issued in that window would be answered with twiddle
  data. The register block cannot issue one sooner than about six core
  cycles after an answer, by our count of its handshakes. No assertion or
  test checks this.
- The cause of run C3's 700,526 router violations after its ECO was not
  found (`runs/eco_trials.rst`).
- One drawn mutant survives (`window_length[11]` in the noise count), which
  no input can show (`doc/verification.rst`).
- From a random start, immediate assertions in the accumulator and the
  scheduler fire before reset has acted (`doc/verification.rst`).

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened blocks inside.

## Own checks

Sign-off does not trace scan chains or judge the items below, so the project
checks them itself with `scripts/own_checks.sh` (run by `make signoff`).
Each was seen to fail on a bad input.

| Check | Script | Result | Database |
|---|---|---|---|
| Utilization, aspect ratio, keep-outs, pin sides, macro orientation, pins on tracks, layers | `scripts/check_floorplan.py` | pass: 55.9% at floorplan, core aspect 1.099 | G1 |
| SLVT share of cells | `scripts/check_slvt.py` | 11.38% of 61,316 cells, pass | G1 final |
| `cfg_clk` balance and SRAM clock arrival, SS and FF | `scripts/check_clock_tree.py` | pass: `cfg_clk` -5.6 ps (SS) and +7.6 ps (FF) against 10 ps; SRAMs at 288.1 to 317.7 ps inside the registers' 258.7 to 346.2 ps (SS) | G1 final, extracted |
| Chain balance and lockups | `scripts/check_chains.py` | 12 chains of 552 to 553 flops, one lockup latch, pass | G1 final |
| Scan shift through every chain, SRAMs unwritten | `tests/scanshift/run.sh` | pass | G1 final |
| No control output unknown after reset | `tests/fourstate/run.sh` | pass | G1 synthesis |
| Reciprocal latency | `tests/unit/reciprocal_unit/run.sh` | 15 cycles, pass | release run |
| Liberty arcs and LEF against the routed block | `scripts/check_views.py` | pass: 274 of 274 clock-to-output arcs within 0.33 ps (SS) and 0.34 ps (FF); setup, hold, insertion, pins and layers agree | G1 views |

These results are the own checks of the release run of G1. The clock check
holds what the specification states and sign-off does not judge:
`cfg_clk`'s mean arrival within 10 ps of `core_clk`'s and each SRAM inside
its tree's register range, at SS and FF. It prints each tree's insertion
delay for the integration notes. Sign-off judges the skew at the port
registers (43.1 ps in G1) and the clock-pin slew itself.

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
run` and the own checks side by side, and prints both verdicts. Other
targets: `make views-release` (copies the views to `views/` for a release
commit), `make cases`, `make place`, `make layout`, `make bench`, `make
fourstate` and `make scanshift`.

A clean-clone `.ci/run` of commit febe209 with an empty HOME passed in 804 s
(13 minutes). The commits after it change only documents.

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
