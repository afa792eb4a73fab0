P4 and P5: scan_en after stitching
==================================

P4 was a run of ``.ci/run`` on a clean clone of commit df8a6c0, which added
``repair_design`` and ``detailed_placement`` to the placement stage. Its
worst path was not logic at all::

    Startpoint: transform_engine.last_unit[8]$_SDFFE_PP1P_
    Endpoint: wbuf3.ram (rising edge-triggered flip-flop clocked by core_clk)
     1   10.1 19427.1   73.7  619.5 v _107826_/Y (NOR2x1_ASAP7_75t_R)
     1    5.2  612.8 2078.6 2698.0 v place4502/Y (BUFx2_ASAP7_75t_L)
    ...
    -1776.6   slack (VIOLATED)

The NOR2 is the SRAM wrapper's gate that holds ``ce_in`` low while
``scan_en`` is high. Stitching connects ``scan_en`` to all 6,639 scan flops
after the placement stage has repaired the design, so ``scan_en`` was one
unbuffered net with a slew of tens of ns, and that slew passed through the
NOR2 to the macro. Commit 50d7409 runs ``repair_design`` in the stitch stage
as well, under the flow's constraints, where ``scan_en`` is free.

Apart from that path P4's worst logic path was -64.3 ps, from the squares
to the divisor in the regularized inverse: a 4:2 compression of the two
squares and lambda followed by a 33-bit add in one cycle. P3 had placed the
same logic at -18.3 ps. A trial that split the add over two cycles kept the
gains bit-exact but broke the 13-cycle read frame (the east unit test took
6,683 cycles for a set against its limit of 4,500), so it was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ps)
     - Worst logic path (ps)
     - TNS (ps)
     - Congestion (GPL weighted)
   * - P3
     - 9479bb2
     - -18.3
     - -18.3
     - -102.2
     - 1.015
   * - P4
     - df8a6c0
     - -1,776.6
     - -64.3
     - -3,151.1
     - 1.060
   * - P5
     - 50d7409
     - -64.3
     - -64.3
     - -388.9
     - 1.060

P5, the run of ``.ci/run`` on commit 50d7409, confirms the fix: the SRAM
enable path is gone and the worst path is the divisor add at -64.3 ps,
which is over the 47 ps allowed for leaving placement. The scan chains and
the floorplan check pass (12 chains of 553 to 554 flops, no failures), and
the shift mode has no setup violation. Splitting the divisor add needs the
regularized inverse's read frame to allow one more cycle of latency, which
is the next change.

.. image:: images/p5_placed.png
   :width: 400
