# Jubail-PEQ solver

The Jubail-PEQ solver computes upstream OFDMA pre-equalizer coefficients for
one DOCSIS 4.0 channel. It sums up to four probe symbols of channel estimates
for a modem, runs a 2048-point inverse transform, windows and denoises the
taps, transforms back, forms the regularized inverse conj(H)/(|H|^2 + lambda)
with six radix-4 reciprocal units, and multiplies it into the modem's current
coefficient set. It is a flat ASAP7 hard macro for 1.06 GHz (943 ps) at SS,
with seven SRAM macros and two butterflies.

![Placed layout, run P5](runs/images/p5_placed.png)

The design is **not signed off**. It has been synthesized and placed at
943 ps, and the figures below are from commit 50d7409 unless a row names
another. Clock trees, routing, GDS and a whole sign-off run have not been done.

## Targets and results

Figures come from the run named in the last column. Runs are listed in
`runs/README.rst`.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained solve interval, 2 butterflies | at most 17,000 cycles | 16,450 cycles | signoff run `function2`, workload run (2a155be) |
| Reciprocal latency | at most 17 cycles | 15 cycles | `tests/unit/reciprocal_unit/run.sh` (9479bb2) |
| Setup at SS, func, placed | 0 ps (placement exit: -47 ps) | -64.3 ps WNS, -388.9 ps TNS (P3 of 9479bb2: -18.3 ps) | P5 (50d7409) |
| Utilization at floorplan | 56% | 56.0% | P5 (50d7409) |
| Aspect ratio | at most 1.2 | 1.094 (core 199.42 x 182.25 um) | P5 (50d7409) |
| Scan chains | 12, within 10% | 12 of 553 to 554 flops | P5 (50d7409) |
| SLVT share | at most 32% of cells | 13.7% after synthesis | P3 (9479bb2) |
| Cells | about 51,000 placed, ceiling 102,000 | 58,834 after synthesis | P5 (50d7409) |
| Hold at SS and FF | 0 ps | not run (no clock tree) | |
| Port budgets, IR drop, DRC, LVS | see the limits | not run | |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
specification (`doc/interface.rst`), the design review table
(`doc/design_review.rst`), the bit-exact reference model with its vectors, the
full RTL, the unit testbenches, the top-level bench (eight runs, with
coverage at 90% in signoff run `function1` of commit 1a8d569 and the
mutants check passing in `function2` of 2a155be), the constraints for both
modes, and the flow through global placement with a floorplan check and
`signoff run --early` passing on the placed database (P5).

Open, and listed in `signoff/pending` where sign-off sees them:

- Placed setup at SS is 64.3 ps short in P5 (the current flow), over the
  47 ps allowed for leaving placement. The worst path is the divisor add in
  the regularized inverse (a 4:2 compression and a 33-bit add in one
  cycle). P3 had placed the same RTL logic at -18.3 ps before the repair
  and stitching changes moved the placement.
- One drawn mutant survives (signoff run `function2`, commit 2a155be):
  `window_length[11]` stuck at 0 in the noise count, which no input can show
  because the noise sum is zero whenever that bit matters
  (`doc/verification.rst`). The mutants check passes.
- From a random start the accumulator's port-ownership assertions can fire
  before reset has acted. Sign-off's RTL runs start from zeros and ones, and
  netlists carry no assertions.
- The four-state reset check (`tests/fourstate/run.sh`) fails because Icarus
  13 cannot compile the RTL (declaration after use, genvar indices into
  packed arrays). Its clock-gate model also lets an unknown enable through as
  a clock edge, so a gate missing its reset term may still pass once it
  compiles.
- Everything after placement: clock trees, routing, GDS, hand-off views and
  the whole `signoff run`.

The scan shift simulation (`make scanshift`, `tests/scanshift/run.sh`)
passes on P3's placed database: 12 chains of 553 or 554 flops shift a
random pattern with the expected delay and inversion, and no SRAM is
enabled or written during the shift. It fails, as it should, on databases
with a scan enable tied low, a chain link moved, or an SRAM enable driven by
`scan_en`.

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
