# Jubail-PEQ solver

The Jubail-PEQ solver computes upstream OFDMA pre-equalizer coefficients for
one DOCSIS 4.0 channel. It sums up to four probe symbols of channel estimates
for a modem, runs a 2048-point inverse transform, windows and denoises the
taps, transforms back, forms the regularized inverse conj(H)/(|H|^2 + lambda)
with six radix-4 reciprocal units, and multiplies it into the modem's current
coefficient set. It is a flat ASAP7 hard macro for 1.06 GHz (943 ps) at SS,
with seven SRAM macros and two butterflies.

![Routed layout, run D3](runs/images/d3_routed.png)

The design is **not signed off**. The last whole sign-off run (`d3` of run
D3: `make signoff` to the views in a clean clone pulled to commit 1084f52,
with run D1's stages up to global placement kept) ends `SIGNOFF FAIL`: 26 checks pass, among them slack in both modes at every
corner, port buffers, static IR drop, `rtl`, routing, DRC and LVS. Only
`electrical` fails, on slew at two nets (a shared tie cell and one BUFx10
net at FF), which the flow now repairs but which no run has yet rebuilt. Two
of the project's own checks fail narrowly (the SRAM clock arrival and the
Liberty's clock-to-output). Each miss stands in `signoff/pending` with its
figure. The RTL is frozen at commit ad37c7b with the outline 202.39 x
184.41 um (core 200.23 x 182.25 um). Figures below come from the run named
in each row; the commits after 1084f52 change the flow for the next run and
have not been rebuilt.

## Targets and results

Runs are listed in `runs/README.rst`, each with a record.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained solve interval, 2 butterflies | at most 17,000 cycles | 16,450 cycles | sign-off run `d3`, D3 (1084f52) |
| Reciprocal latency | at most 17 cycles | 15 cycles | own checks, D3 (1084f52) |
| Coverage, lines and branches | 90% | 98.9% and 98.9% | sign-off run `d3`, D3 (1084f52) |
| Mutants caught | 85% of all, 70% of control | 96.7% and 100% | sign-off run `d3`, D3 (1084f52) |
| Setup, extracted, every mode and corner | 0 ps | +11.8 ps (func, SS) | sign-off run `d3`, D3 (1084f52) |
| Hold, extracted, every mode and corner | 0 ps | +1.6 ps (FF) | sign-off run `d3`, D3 (1084f52) |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | fail: 2 pins at 0.337 ns (SS), 13 at up to 0.342 ns (FF), against 0.32 ns; port buffers pass | sign-off run `d3`, D3 (1084f52) |
| Static IR drop | at most 3% | VDD 0.94%, VSS 1.07% | sign-off run `d3`, D3 (1084f52) |
| Routing, DRC, LVS | no violation | pass | sign-off run `d3`, D3 (1084f52) |
| Netlist against the RTL (`rtl`) | every register | pass | sign-off run `d3`, D3 (1084f52) |
| Power at TT on the workload | | 49.1 mW, with the SRAMs' typical-only models (estimates) | sign-off run `d3`, D3 (1084f52) |
| Die area | at most 37,324 um^2 | 37,323.1 um^2 (202.392 x 184.41 um) | sign-off run `d3`, D3 (1084f52) |
| Utilization at floorplan | 56% | 55.9% | own checks, D3 (1084f52) |
| Aspect ratio | at most 1.2 | 1.099 (core 200.23 x 182.25 um) | own checks, D3 (1084f52) |
| Scan chains | 12, within 10% | 12 of 552 to 553 flops, one lockup latch | own checks, D3 (1084f52) |
| SLVT share | at most 32% of cells | 14.72% of 60,975 cells | own checks, D3 (1084f52) |
| Cells | about 51,000, ceiling 102,000 | 59,514 after synthesis, 60,975 placed | sign-off run `d3`, D3 (1084f52) |

## What is closed and what is open

Closed: the specification with the floorplan and clocking
(`doc/specification.rst`), the interface specification, the design review
table, the bit-exact model and its vectors, the RTL, the unit testbenches
and the top-level bench (coverage and mutants in CI), the constraints for
both modes, and the flow from synthesis to GDS and the hand-off views.
Run D3 built all of it from a clean clone, with detailed routing free of
router violations, and every sign-off check but `electrical` passes on the
result: timing in both modes at SS, TT and FF, port buffers, static IR drop
against the chip's bump map (`doc/integration.rst`), the netlist against
the RTL, routing, DRC and LVS. `signoff --early` passes on the placed database in CI.

**RTL freeze.** The RTL is frozen at commit ad37c7b, with the die at
202.39 x 184.41 um and the core at 200.23 x 182.25 um. The freeze moved
there from f2b54e0 for sign-off's `rtl` check, which found registers that
hold the same value as another or a constant (`runs/rtl_check.rst`); the
outline did not change. A later RTL change needs a reason from a report, a
review or a failing test.

Open, and listed in `signoff/pending` (`runs/d1_d3_closure.rst`):

- Slew (sign-off's `electrical`): a TIELOx1 at the south edge drives five
  loads over 180 um, and two BUFx2 inputs see 0.337 ns at SS against
  0.32 ns; at FF eleven loads of one BUFx10 net with 62 loads see up to
  0.330 ns. The flow now gives every tie load its own tie cell
  (`repair_tie_fanout` at stitching) and repairs slew and capacitance 10%
  inside their limits after the tree and after global route. No run has
  rebuilt the block with these changes.
- Own clock check: psum0 and psum1 are clocked 2.7 ps after the latest
  `core_clk` register at SS and 1.6 ps at FF, where the check holds each
  SRAM inside its tree's register range. `cfg_clk`'s mean arrival is within
  5.6 ps of `core_clk`'s, against 10 ps.
- Own views check: 50 of 274 clock-to-output arcs of the Liberty models are
  up to 11.75 ps early at SS and 5.1 ps at FF against the block's own
  timing. Setup, hold, insertion delay, LEF pins and layers agree.
- The ECO stage can't yet add cells on the routed database: in C3 the
  detailed route after its edits met 700,526 violations at 30% of the first
  pass, against about 250 with no edit, and the cause is not found. The ECO
  therefore makes threshold swaps only (two in D3). The first single-edit
  trial, one buffer on D3's routed database, reroutes like no edit (246
  violations at 30%) once the decap cells leave with the fill; the rest of
  the diagnosis is open (`runs/d1_d3_closure.rst`).
- One drawn mutant survives (`window_length[11]` in the noise count), which
  no input can show (`doc/verification.rst`).
- From a random start the accumulator's port-ownership assertions can fire
  before reset has acted.
- Release 1.0 is not made, since the block is not signed off.

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened blocks inside.

## Own checks

Sign-off does not trace scan chains or judge the items below, so the project
checks them itself with `scripts/own_checks.sh` (run by `make signoff`).
Each was seen to fail on a bad input.

| Check | Script | Result | Database |
|---|---|---|---|
| Utilization, aspect ratio, keep-outs, pin sides, macro orientation, pins on tracks, layers | `scripts/check_floorplan.py` | pass | D3 |
| SLVT share of cells | `scripts/check_slvt.py` | 14.72% of 60,975 cells, pass | D3 final |
| `cfg_clk` balance and SRAM clock arrival, SS and FF | `scripts/check_clock_tree.py` | fail: `cfg_clk` +5.6 ps (SS) and +5.0 ps (FF) against 10 ps, pass; psum0 and psum1 2.7 ps (SS) and 1.6 ps (FF) after the latest register | D3 final, extracted |
| Chain balance and lockups | `scripts/check_chains.py` | 12 chains of 552 to 553 flops, one lockup latch, pass | D3 final |
| Scan shift through every chain, SRAMs unwritten | `tests/scanshift/run.sh` | pass | D3 final |
| No control output unknown after reset | `tests/fourstate/run.sh` | pass | D3 synthesis |
| Reciprocal latency | `tests/unit/reciprocal_unit/run.sh` | 15 cycles, pass | D3 (1084f52) |
| Liberty arcs and LEF against the routed block | `scripts/check_views.py` | fail: clock-to-output up to 11.75 ps early (SS); setup, hold, insertion, pins and layers pass | D3 views |

The clock check no longer holds every register to a band of 5% of the
period around the mean, nor the clock-pin slew: sign-off judges the skew at
port registers and the clock-pin slew itself, and the band rested on a
wrong reading, since `scan_en` is held at 0 in mode func and has 40% of
10 ns in mode shift, so the scan flops are not port registers. The check
keeps what the specification states and sign-off does not judge, and
prints each tree's insertion delay at SS and FF for the integration
notes.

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
