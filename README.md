# Jubail-PEQ solver

The Jubail-PEQ solver computes upstream OFDMA pre-equalizer coefficients for
one DOCSIS 4.0 channel. It sums up to four probe symbols of channel estimates
for a modem, runs a 2048-point inverse transform, windows and denoises the
taps, transforms back, forms the regularized inverse conj(H)/(|H|^2 + lambda)
with six radix-4 reciprocal units, and multiplies it into the modem's current
coefficient set. It is a flat ASAP7 hard macro for 1.06 GHz (943 ps) at SS,
with seven SRAM macros and two butterflies.

![Placed layout, run P2](runs/images/p2_placed.png)

The design is **not signed off**. It has been synthesized and placed at
943 ps. Clock trees, routing, GDS and a whole sign-off run have not been done.

## Targets and results

Figures come from the run named in the last column. Runs are listed in
`runs/README.rst`.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained solve interval, 2 butterflies | at most 17,000 cycles | 16,450 cycles | `signoff run --only bench`, workload run (9479bb2) |
| Reciprocal latency | at most 17 cycles | 15 cycles | `tests/unit/reciprocal_unit/run.sh` (9479bb2) |
| Setup at SS, func, placed | 0 ps | -58.8 ps WNS, -5,590 ps TNS | P2 (f178a4f) |
| Utilization at floorplan | 56% | 56.0% | P2 (f178a4f) |
| Aspect ratio | at most 1.2 | 1.094 (core 199.37 x 182.25 um) | P2 (f178a4f) |
| Scan chains | 12, within 10% | 12 of 549 to 550 flops | P2 (f178a4f) |
| SLVT share | at most 32% of cells | 14.5% after synthesis | S1 (a39f770) |
| Cells | about 51,000 placed, ceiling 102,000 | 58,785 after synthesis | P2 (f178a4f) |
| Hold at SS and FF | 0 ps | not run (no clock tree) | |
| Port budgets, IR drop, DRC, LVS | see the limits | not run | |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
specification (`doc/interface.rst`), the design review table
(`doc/design_review.rst`), the bit-exact reference model with its vectors, the
full RTL, the unit testbenches, the top-level bench's workload run, the
constraints for both modes, and the flow through global placement with a
floorplan check.

Open, and listed in `signoff/pending` where sign-off sees them:

- Placed setup at SS is 58.8 ps short in P2; commit 9479bb2 removes the two
  fan-outs behind it and awaits its placement.
- Coverage and mutants: the workload run alone reaches 89.7% of branches and
  catches 24 of 30 mutants (needs 26); the bench's other runs are being added.
- Everything after placement: clock trees, routing, GDS, hand-off views, the
  whole `signoff run`, and the project's own scan shift and four-state checks.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests, the unit testbenches, `signoff run --only
lock,design,bench,mutants`, the flow through global placement with the
floorplan check, and `signoff run --early` on the placed database. Other
targets: `make cases` (regenerate the bench vectors from the model), `make
place` (synthesis to placement in `build/flow`), `make bench`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-
scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus
Verilog, Python 3 with pytest, and the ASAP7 platform of ORFS. `build/` is
created by the flow and never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `peq_solver` |
| `tb/` | top-level bench, SRAM and clock-gate simulation models, `pending` |
| `model/` | bit-exact Python model, vector generator, schedule check |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `tests/unit/` | unit testbenches |
| `flow/` | ORFS synthesis settings, constraints by mode, Tcl stages |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
