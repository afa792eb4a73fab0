# Jubail-PEQ solver

The Jubail-PEQ solver computes upstream OFDMA pre-equalizer coefficients for
one DOCSIS 4.0 channel. It sums up to four probe symbols of channel estimates
for a modem, runs a 2048-point inverse transform, windows and denoises the
taps, transforms back, forms the regularized inverse conj(H)/(|H|^2 + lambda)
with six radix-4 reciprocal units, and multiplies it into the modem's current
coefficient set. It is a flat ASAP7 hard macro for 1.06 GHz (943 ps) at SS,
with seven SRAM macros and two butterflies.

![Routed layout, run G3](runs/images/g3_routed.png)

**Signed off.** Run G3 carries the RTL frozen at commit 40907b1, under which
a reset of one domain alone keeps the accumulator's record of an open probe
and any drop in progress, and both resets with no beat between them clear
it (`runs/g3_reset_alone.rst`). Its sign-off run `g3r`, `make signoff
SIGNOFF_RECORD=--record` at commit 63497de, ended `SIGNOFF PASS peq_solver:
29 passed; not applicable: frozen, antenna, levels, faults, record`, with
`own checks: 9 passed, 0 failed`. `signoff/pending` lists nothing. Figures
below come from `g3r` unless a row names another.

**Release 1.2** is commit 1919f56, tag `v1.2`, run G3. Its release run,
`make signoff SIGNOFF_RECORD=--release` at that commit on G3's database
with the balance stage and those after it built again, ended `SIGNOFF PASS
peq_solver: 30 passed; not applicable: frozen, antenna, levels, faults`,
its `record` check within 2% of `g3r`, and `own checks: 9 passed, 0
failed`. Release 1.1 (commit 7c74042, tag `v1.1`, run G1) has the power-up
fault that G2 mended, and G2's RTL (e8c6347) the fault of a cfg reset alone
in mid-traffic that G3 mends. Release 1.0 is commit bd48aef, tag `v1.0`,
run F2.

## Targets and results

Runs are listed in `runs/README.rst`, each with a record.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained solve interval, 2 butterflies | at most 17,000 cycles | 16,450 cycles | `g3r` (63497de) |
| Reciprocal latency | at most 17 cycles | 15 cycles | own checks, `g3r` (63497de) |
| Coverage, lines and branches | 90% | 98.9% and 98.9% | `g3r` (63497de) |
| Mutants caught | 85% of all, 70% of control | 96.7% and 100% | `g3r` (63497de) |
| Setup, extracted, every mode and corner | 0 ps | +17.8 ps (func, SS), an estimate on the SRAMs' typical-only model | `g3r` (63497de) |
| Hold, extracted, every mode and corner | 0 ps | +5.5 ps (func, FF), an estimate on the SRAMs' typical-only model | `g3r` (63497de) |
| `cfg_clk` mean arrival against `core_clk`'s, SS and FF | within 10 ps | -3.0 ps and +2.6 ps | own checks, `g3r` (63497de) |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass: worst slew 0.291 ns (FF) against 0.32 ns | `g3r` (63497de) |
| Register clock pin slew at TT | at most 60 ps (sign-off's bar for ASAP7) | 59.1 ps | `g3r` (63497de) |
| Static IR drop | at most 3% | VDD 1.38%, VSS 1.11% | `g3r` (63497de) |
| Routing, DRC, LVS | no violation | pass | `g3r` (63497de) |
| Netlist against the RTL (`rtl`) | every register | pass | `g3r` (63497de) |
| Power at TT on the workload | | 49.1 mW, with the SRAMs' typical-only models (estimates) | `g3r` (63497de) |
| Die area | at most 37,324 um^2 | 37,323.1 um^2 (202.392 x 184.41 um) | `g3r` (63497de) |
| Utilization at floorplan | 56% | 55.8% | own checks, `g3r` (63497de) |
| Aspect ratio | at most 1.2 | 1.099 (core 200.232 x 182.25 um) | own checks, `g3r` (63497de) |
| Scan chains | 12, within 10% | 12 of 552 to 553 flops, one lockup latch | own checks, `g3r` (63497de) |
| SLVT share | at most 32% of cells | 10.57% of 61,319 cells | own checks, `g3r` (63497de) |
| Cells | about 51,000, ceiling 102,000 | 59,280 after synthesis, 61,319 placed | `g3r` (63497de) |

## What is closed and what is open

Closed: the specification with the floorplan and clocking
(`doc/specification.rst`), the interface specification, the design review
table, the bit-exact model and its vectors, the RTL, the unit testbenches
and the top-level bench (coverage and mutants in CI), the constraints for
both modes, the flow from synthesis to GDS, and the hand-off views with
the integration notes (`doc/integration.rst`). The LEF and the SS and FF
Liberty of run G3 are committed under `views/`, and sign-off's `rebuilt`
check holds them equal to a rebuild. Every sign-off check and every own
check passes on G3.
`signoff --early` passes on the placed database in CI.

**ECO and balance stages.** After the detailed route, the ECO stage repairs
on extracted parasitics. By default (`ECO_REROUTE=1`) it swaps thresholds,
adds and resizes cells, removes every signal wire and routes the block
again from its guides with the route stage's script, and ends routed clean
or stops with an error that names what is left
(`flow/scripts/eco_check.tcl`). In G1 the swaps alone left -3.5 ps of hold
at an SRAM write-data pin; the stage added 52 hold cells and ended at 0
router violations, in G2 21 hold cells and in G3 82. The `balance` stage
then makes threshold swaps on the routed database, which keep every wire.
A register clock pin over 70 ps at SS gives its net's driver a faster
flavour (two trunk buffers in G3). The port's balance buffers set
`cfg_clk`'s mean arrival against `core_clk`'s (three swaps in G3), and any
`cfg_clk` path that they left under 30 ps of setup gives its hold cells
faster flavours (two swaps in G2). A hold path that the ECO stage's reroute
left under 2 ps gives its launching register a slower flavour (one in G3).
A `cfg_clk` gap that the swaps cannot close is printed, and the own clock
check fails on it. The
swap-only ECO (`ECO_REROUTE=0`, `flow/scripts/eco_apply.tcl` on the routed
wires) is no longer used by the build; it made release 1.0 (F2, commit
bd48aef) and G1's first ECO (commit 2d99337). Routing only the changed nets
around the others' held wires left corner-spacing misses that the router did
not report (trials E3 to E6, `runs/eco_trials.rst`).

**RTL freeze.** The RTL is frozen at commit 40907b1, with the die at
202.392 x 184.41 um and the core at 200.232 x 182.25 um. The freeze moved
there from e8c6347 for the bench run `reset_alone`, which failed on e8c6347
in all 48 of its runs (`runs/g3_reset_alone.rst`), and before that from
56dc1c8 for `power_up`. The outline did not change. A later RTL change
needs a reason from a report, a review or a failing test.

Open:

- The setup and hold figures rest on the SRAMs' typical-only Liberty with
  the 10% derates, so every path into or out of an SRAM, and with them the
  block's worst setup and hold, are estimates.
- Across a reset of both domains with no probe beat accepted between them,
  the block takes the probe stream to be between probes, since nothing else
  can settle the accumulator's record at power-up. The burst receiver must
  then begin a new probe with its first beat after the resets, or the rest
  of a probe begun before them is summed as a probe (interface
  specification, Resets). A reset of either domain alone keeps the record.
- Clock pin slew at TT is 59.1 ps against sign-off's 60 ps in G3, at
  `regularized_inverse.rows_valid`, one of two registers that the clock tree
  stage left on trunk nets of the register tree. The balance stage's faster
  trunk buffers bring it under the bar. A tree with every register on a leaf
  net would remove the cause, and needs a run from the clock tree stage on.
- The bench's `reset_alone` cases leave the timing of beats against the
  resets to their seeds and never aim a beat at the edge where a reset
  acts. The accumulator's unit bench aims beats at those edges, but has no
  core reset that starts while a cfg reset with beats taken is still
  acting. The `ABORT` wait is checked only as 16 cycles or more from the
  write.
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
| Utilization, aspect ratio, keep-outs, pin sides, macro orientation, pins on tracks, layers | `scripts/check_floorplan.py` | pass: 55.8% at floorplan, core aspect 1.099 | G3 |
| SLVT share of cells | `scripts/check_slvt.py` | 10.57% of 61,319 cells, pass | G3 final |
| `cfg_clk` balance and SRAM clock arrival, SS and FF | `scripts/check_clock_tree.py` | pass: `cfg_clk` -3.0 ps (SS) and +2.6 ps (FF) against 10 ps; SRAMs at 253.9 to 305.0 ps inside the registers' 252.9 to 346.3 ps (SS) | G3 final, extracted |
| Chain balance and lockups | `scripts/check_chains.py` | 12 chains of 552 to 553 flops, one lockup latch, pass | G3 final |
| Scan shift through every chain, SRAMs unwritten | `tests/scanshift/run.sh` | pass | G3 final |
| No control output unknown after reset | `tests/fourstate/run.sh` | pass | G3 synthesis |
| Reciprocal latency | `tests/unit/reciprocal_unit/run.sh` | 15 cycles, pass | `g3r` |
| Liberty arcs and LEF against the routed block | `scripts/check_views.py` | pass: 274 of 274 clock-to-output arcs within 0.39 ps (SS) and 0.37 ps (FF); setup, hold, insertion, pins and layers agree | G3 views |

These results are the own checks of sign-off run `g3r`. The clock check
holds what the specification states and sign-off does not judge:
`cfg_clk`'s mean arrival within 10 ps of `core_clk`'s and each SRAM inside
its tree's register range, at SS and FF. It prints each tree's insertion
delay for the integration notes. Sign-off judges the skew at the port
registers (32.3 ps in G3, against 47.2 ps) and the clock-pin slew itself.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests, the unit testbenches and the bench's
power-up runs from random starts (`tests/powerup/run.sh`), its `reset_alone`
runs at 1, 2 and 4 butterflies (`tests/resetalone/run.sh`), `signoff run --only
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

A clean-clone `.ci/run` of commit 995e87f with an empty HOME passed in 643 s
(11 minutes): tests 358 s, function checks 226 s, flow 584 s, floorplan
39 s, early sign-off 57 s. The commit after it changes only this paragraph.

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
| `tests/powerup/`, `tests/resetalone/` | the bench's power-up runs from random start states, and its `reset_alone` runs at each butterfly count |
| `tests/scanshift/`, `tests/fourstate/` | scan shift and four-state reset simulations of the netlists |
| `flow/` | ORFS synthesis settings, constraints by mode, Tcl stages |
| `scripts/` | the project's own checks on the layout, feed-point generator |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
