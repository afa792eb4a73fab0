First whole sign-off run
========================

``signoff run signoff/peq_solver.toml -j 6 --out build/signoff/first`` ran
every check on commit d331b83 with B1's global-routed database (P7's RTL,
commit f2b54e0) as ``files.odb``. Detailed routing had stopped on DRT-0255
(``b1_p7_back_end.rst``), so fill was placed and the database was written
and streamed without signal wiring. Everything that needs wires is
therefore a miss by construction. The run took 21 minutes.

::

    SIGNOFF FAIL peq_solver (not signed off): 12 passed; failed: rtl, structure,
    grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
    electrical, sdc, constrained, exceptions, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first item
   * - lock, design, bench, coverage, mutants
     - pass
     - lines 98.9%, branches 98.9%, mutants 96.7% (control 100%), solve
       interval 16,450 cycles
   * - gatesim
     - pass
     - 16 of 16 runs on the synthesized and the layout netlist
   * - size, placement, macros, equiv, crossings, goals
     - pass
     - 59,660 cells after synthesis, 64,780 placed, utilization 59.6%
   * - rtl
     - fail
     - 468 of 6,679 registers' next states differ from the RTL, first
       ``transform_engine.butterflies[0].unit_butterfly.pre_a[0]``; 107
       unmatched and 12 undecided (``rtl/points.txt``)
   * - structure
     - fail
     - ``csr_bresp[0]`` and ``csr_rresp[0]`` are constant; now listed under
       ``[[allow]]``, since the slave answers only OKAY and SLVERR
   * - grid
     - fail
     - 192,856 supply pins on no net (fill and cells added by repair);
       ``detail_route.tcl`` now runs ``global_connect`` after fill
   * - drc
     - fail
     - 120 markers of M6.W.2 (M6 wider than 640 nm across) on 80 of 399
       windows, at the M6 pads of the M5 to M8 via stacks
   * - routing, lvs
     - fail
     - 65,108 of 65,128 signal nets open (no wiring)
   * - parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
       corners, power, ir
     - error
     - extraction found no routed net
   * - record
     - error
     - ``runs/signoff.csv`` had no row

The ``rtl`` and ``drc`` misses are the two that a routed database will not
remove. ``gatesim`` runs the whole bench on the same netlist and passes, so
the differing registers hold values that no output shows in those runs.
Which states the check compares them in has not been read yet.

Second run
----------

Sign-off run ``second`` (``-j 12 --record``) repeated the whole run on the
same database after ``global_connect`` had tied the fill and repair cells'
supply pins, with the constant response bits listed and every miss of the
first run in ``signoff/pending``. Its figures are the first row of
``runs/signoff.csv``.

::

    SIGNOFF OPEN peq_solver (not signed off): 14 passed; open: rtl, routing,
    power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
    constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

``structure`` and ``grid`` now pass. ``rtl`` (468 registers) and ``drc``
(120 markers of M6.W.2) read as in the first run, and everything that needs
wiring is open as before. The run took 19 minutes at 12 threads.
