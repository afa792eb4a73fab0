Run F3: release 1.0 rebuilt from a clean checkout
================================================

F3 is ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12
SIGNOFF_RECORD=--record`` in a fresh clone of commit 70a03ad (release 1.0
with its records), in a folder beside the project's own so that the
``lock`` check could read the locked limits. Every stage ran from
synthesis, and the build folder started empty. It took 155 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (setup at SS, worst hold, ps), time
   * - Synthesis
     - 59,521 cells, 257 s
   * - Global placement
     - 630 s
   * - Clock tree and repair
     - setup +1.3, 523 s
   * - Global route and repair
     - setup +10.4; no overflow, 437 s
   * - Detailed route
     - 0 violations, 1 h 22 min at 12 threads, peak 26.2 GB
   * - Routed, extracted (ECO stage)
     - setup -2.6, hold -5.4 (FF, ``psum0.ram/addr_in[0]``)
   * - ECO, threshold swaps
     - 4 for setup and 7 for hold (three address registers, four
       ``BUFx2``, L to R), then setup +12.0 (flow view), hold +2.1

Each figure and each ECO swap equals F2's (``f1_f2_release.rst``): F2's
clock tree and global route ran at 3 threads and F3's at 12, with the same
result. The LEF and the SS and FF Liberty that F3 built are byte for byte
the committed ones under ``views/`` (``cmp``).

Sign-off (``build/signoff/full`` of F3)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    ...
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS peq_solver: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks: 9 passed, 0 failed
    make signoff: PASS

Figures: setup +12.0 ps (``func`` at SS), hold +2.1 ps (FF), static IR
drop 1.07% (worst rail), power 49.15 mW at TT, 60,832 placed cells with
8,562.24 um^2 of cell area, 0 router and 0 ``drc`` violations.
``runs/signoff.csv`` now holds F3's figures (written by ``--record``);
before, it held F1's.
