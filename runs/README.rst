Runs
====

Each row is one run of the flow or of synthesis alone. Placed timing is at
SS in mode ``func`` with ideal clocks, 5% OCV and the specification's
uncertainty, from ``flow/scripts/report.tcl``. Hold before the clock tree
is not meaningful and is listed only as read. P4 and P5 are runs of
``.ci/run`` on clean clones. Runs past placement are in the next table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std cell area (um^2)
     - Record
   * - S1
     - a39f770
     - synthesis, 2 butterflies
     - 67,783
     -
     -
     -
     -
     -
     - 8,403 (synthesis)
     - ``s1_s2_butterflies.rst``
   * - S2
     - a39f770
     - synthesis, 3 butterflies
     - 79,950
     -
     -
     -
     -
     -
     - 9,831 (synthesis)
     - ``s1_s2_butterflies.rst``
   * - P1
     - a39f770 with the engine rework in progress
     - global placement
     - not kept
     - -188.2
     - -63,012.9
     - -35.6
     - not run
     - not run
     - 10,300
     - ``p1_p3_placement.rst``
   * - P2
     - f178a4f
     - global placement
     - 58,785
     - -58.8
     - -5,590.1
     - -35.9
     - not run
     - not run
     - 8,983
     - ``p1_p3_placement.rst``
   * - P3
     - 9479bb2
     - global placement
     - 59,335
     - -18.3
     - -102.2
     - -34.0
     - not run
     - not run
     - 8,918
     - ``p1_p3_placement.rst``
   * - P4
     - df8a6c0
     - placement, repair and legalization
     - 58,834
     - -1,776.6 (logic -64.3)
     - -3,151.1
     - -32.5
     - not run
     - not run
     - 8,882
     - ``p4_p5_scan_enable.rst``
   * - P5
     - 50d7409
     - placement, repair, legalization, stitching
     - 58,834
     - -64.3
     - -388.9
     - -32.5
     - not run
     - not run
     - 8,882
     - ``p4_p5_scan_enable.rst``
   * - P6
     - 4caf6f0
     - placement, repair, legalization, stitching
     - not read
     - -140.3
     - -25,023.4
     - -32.5
     - not run
     - not run
     - not read
     - ``p6_p7_divisor.rst``
   * - P7
     - f2b54e0
     - placement, repair, legalization, stitching
     - 59,667
     - +10.4
     - 0.0
     - -35.8
     - not run
     - not run
     - 8,880
     - ``p6_p7_divisor.rst``

Runs past placement
-------------------

Each figure names the stage it was read at. "Global route" is the global
route's own repair with global-route parasitics, "extracted" is the routed
layout with extracted parasitics, and "sign-off" is the whole sign-off run
on that layout (worst of every mode and corner unless a mode or corner is
named). Setup and hold are the worst slack. The area is sign-off's standard
cell area from ``runs/signoff.csv`` as that run left it (the commit is
named). "Not recorded" means that the run's record gives no figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std cell area (um^2)
     - Record
   * - B1
     - P7
     - global routing; detailed routing stopped (DRT-0255)
     - 0.0 (global route)
     - 0 (global route)
     - +5.0 (global route)
     - 0
     - not run
     - 8,854.23 (sign-off run ``second``, ae698bd)
     - ``b1_p7_back_end.rst``
   * - B1b
     - B1's clock tree
     - global routing with a strip beside ``twid`` reduced; detailed routing stopped again
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - ``b1_p7_back_end.rst``
   * - R1
     - B1b's global route, two nets taken out by hand
     - detailed routing stopped in the same two boxes
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - ``b1_p7_back_end.rst``
   * - R2
     - B1b's global route, M6 and M7 stack shapes beside ``twid`` removed by hand
     - detailed routing stopped in the same two boxes
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - ``b1_p7_back_end.rst``
   * - P8
     - P7's synthesis, pins on tracks, M7 straps
     - detailed routing, first iteration complete, then stopped for memory
     - -0.3 (global route)
     - not recorded
     - +5.3 (global route)
     - 0
     - 11,922 router violations after the first iteration
     - not recorded
     - ``b2_clean_back_end.rst``
   * - B2
     - clean clone of 0161bee, ``make signoff``
     - detailed routing complete, ECO failed, final by hand
     - -23.1 (extracted, no ECO)
     - -30.7 (extracted, no ECO)
     - -14.3 (extracted, no ECO)
     - 0
     - 0 router violations, 0 antenna; sign-off ``b2full``: no marker in 258 rules
     - 8,862.8 (sign-off run ``b2full``, ad56ef8)
     - ``b2_clean_back_end.rst``
   * - C1
     - B2's placement, far-sink buffers (693937a)
     - global routing
     - -1.9 (global route)
     - not recorded
     - +5.2 (global route)
     - not recorded
     - not run
     - not recorded
     - ``b2_clean_back_end.rst``
   * - C3
     - clean clone; B2's stages to placement kept (same inputs); b001d48 from the tree, 7ef9b96 from the ECO
     - ``make signoff`` complete: ECO by threshold swaps only, GDS, views, sign-off, own checks
     - +1.1 (sign-off, after ECO)
     - 0 (sign-off, after ECO)
     - -3.3 (sign-off, after ECO, func at FF)
     - 0
     - 0 router violations, 0 antenna; sign-off ``drc`` passed, marker count not recorded
     - 8,869.64 (sign-off run ``full`` of C3, 82e3751)
     - ``c3_routed_signoff.rst``
   * - H1
     - 8115e2f's global placement, scan order by clock gate (ecd078e)
     - clock tree and repair
     - -27.7 (placement parasitics)
     - not recorded
     - +8.3 (placement parasitics)
     - not run
     - not run
     - not recorded (62,999 cells)
     - ``scan_order.rst``
   * - H2
     - as H1, HB cells for hold repair (cf299a6)
     - global routing
     - +0.1 (global route)
     - not recorded
     - +5.0 (global route)
     - 0
     - not run
     - 8,626.7 (global route, 61,205 cells)
     - ``scan_order.rst``
   * - H3
     - as H2, delay buffers ahead of early clock gates (not committed)
     - clock tree and repair
     - +0.1 (placement parasitics)
     - not recorded
     - +7.0 (placement parasitics)
     - not run
     - not run
     - not recorded (61,152 cells)
     - ``scan_order.rst``
   * - D1
     - clean clone of 1d24f12 (RTL ad37c7b, scan order, HB cells, new grid, port buffers)
     - global routing; stopped at the start of detailed routing
     - -30.8 (global route)
     - -185.1 (global route)
     - +5.4 (global route)
     - 0
     - not run
     - not recorded
     - ``d1_d3_closure.rst``
   * - D2
     - D1's stages to global placement, e298864
     - clock tree, stopped (RSZ-3009)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``d1_d3_closure.rst``
   * - D3
     - D1's stages to global placement, 1084f52 from stitching
     - ``make signoff`` to the views; sign-off run ``d3`` and own checks by hand beside the views
     - +11.8 (sign-off, after ECO)
     - 0 (sign-off, after ECO)
     - +1.6 (sign-off, after ECO, func at FF)
     - 0
     - 0 router violations, 0 antenna; sign-off ``drc`` passed, 0 violations
     - 8,576.07 (sign-off run ``d3``)
     - ``d1_d3_closure.rst``
   * - F1
     - clean clone of fdf02f5, every stage from synthesis
     - ``make signoff`` complete, no ECO needed
     - +5.6 (sign-off)
     - 0 (sign-off)
     - +2.2 (sign-off, func at FF)
     - 0
     - 0 router violations, 0 antenna; sign-off ``drc`` passed, 0 violations
     - 8,576.83 (sign-off run ``full`` of F1)
     - ``f1_f2_release.rst``
   * - F2
     - F1's stages to stitching, 41b6c58 from the tree, d1de4a9 from the ECO
     - ``make signoff`` with the release run, ECO by threshold swaps (4 setup, 7 hold)
     - +12.0 (sign-off, after ECO)
     - 0 (sign-off, after ECO)
     - +2.1 (sign-off, after ECO, func at FF)
     - 0
     - 0 router violations, 0 antenna; sign-off ``drc`` passed, 0 violations
     - 8,562.24 (release run of F2)
     - ``f1_f2_release.rst``
   * - F3
     - clean clone of 70a03ad, every stage from synthesis
     - ``make signoff`` complete, ECO by threshold swaps (4 setup, 7 hold)
     - +12.0 (sign-off, after ECO)
     - 0 (sign-off, after ECO)
     - +2.1 (sign-off, after ECO, func at FF)
     - 0
     - 0 router violations, 0 antenna; sign-off ``drc`` passed, 0 violations
     - 8,562.24 (sign-off run ``full`` of F3)
     - ``f3_clean_checkout.rst``
   * - E3c
     - F2's routed database, ``make signoff ECO_REROUTE=1`` (59f0b2f's ECO stage)
     - ECO with 43 hold cells and 180 nets rerouted, final, GDS; sign-off ``e3`` in part
     - +12.1 (extracted, after ECO)
     - 0 (extracted, after ECO)
     - +8.1 (extracted, after ECO, FF)
     - 0
     - 0 router violations, 0 antenna; sign-off failed: ``lvs`` (9 M2 pieces missing from the GDS), ``drc`` (23,103 V1 enclosure and more), ``routing`` (20,957 M2 Min_Area and more)
     - not recorded
     - ``eco_trials.rst``

   * - E4
     - F2's routed database, ``make layout ECO_REROUTE=trial``, extraction in a session of its own
     - ECO with 43 hold cells and 180 nets rerouted, final, GDS; sign-off ``e4`` in part
     - +12.1 (sign-off ``e4``)
     - 0 (sign-off ``e4``)
     - +8.1 (sign-off ``e4``, FF)
     - 0
     - 0 router violations; sign-off failed: ``drc`` (11 M2.S.6, 21 M3.S.6), ``routing`` (50 corner spacing), each between a rerouted and a held net; ``lvs`` passed
     - not recorded
     - ``eco_trials.rst``
   * - E4d
     - F2's routed database, ``make layout ECO_REROUTE=1``, rounds of route and check
     - ECO stage only, 4 rounds (180, 78, 57, 48 nets), stopped with an error after 58 min
     - not reached
     - not reached
     - not reached
     - 0
     - 0 router violations in each round; checker markers 52, 41, 36, 35
     - not recorded
     - ``eco_trials.rst``
   * - E7
     - F2's routed database, ``make layout ECO_REROUTE=1``, whole block routed again from its guides
     - ECO with 43 hold cells and 11 threshold swaps, every signal wire routed again, final, GDS; sign-off ``e7`` in part
     - +11.3 (sign-off ``e7``)
     - 0 (sign-off ``e7``)
     - +6.8 (sign-off ``e7``, FF)
     - not printed by the incremental global route
     - 0 router violations, 0 antenna; sign-off ``routing``, ``drc`` and ``lvs`` passed
     - 8,566.6 (sign-off run ``e7b``)
     - ``eco_trials.rst``
   * - G1
     - clean clone of 2d99337 (RTL 56dc1c8), every stage from synthesis
     - detailed route, ECO by threshold swaps only (2 setup, 25 hold), final
     - +11.6 (final stage)
     - 0 (final stage)
     - -3.5 (final stage, FF, ``psum0.ram/wd_in[8]``)
     - 0
     - 0 router violations
     - not recorded
     - ``g1_reset_mends.rst``
   * - G1e
     - G1's routed database, ``make layout views ECO_REROUTE=1``
     - ECO with 52 hold cells and 27 swaps, every signal wire routed again, final, GDS, views; record run ``g1r``
     - +11.3 (sign-off ``g1r``)
     - 0 (sign-off ``g1r``)
     - +6.2 (sign-off ``g1r``, FF)
     - not printed by the incremental global route
     - 0 router violations, 0 antenna; sign-off ``routing``, ``drc`` and ``lvs`` passed
     - 8,611.25 (sign-off run ``g1r``)
     - ``g1_reset_mends.rst``
   * - G1b
     - G1e's database, ``make layout views`` with the balance stage (f51d13b)
     - six ``cfg_clk`` balance swaps, final, GDS, views; release run of G1
     - +11.3 (release run of G1)
     - 0 (release run of G1)
     - +4.9 (release run of G1, FF)
     - as G1e
     - 0 router violations, 0 antenna; sign-off ``drc`` passed, 0 violations
     - 8,611.25 (release run of G1)
     - ``g1_reset_mends.rst``
   * - G2
     - clean clone of e8c6347, every stage from synthesis, ``FLOW_THREADS=10``
     - detailed route, ECO with 21 hold cells and 10 swaps, every signal wire routed again; the balance stage stopped the flow on a 11.5 ps miss at FF
     - -6.0 (ECO stage, before repair); +14.8 after its swaps
     - -15.1 (ECO stage, before repair)
     - -7.3 (ECO stage, before repair, FF)
     - 0 (global route)
     - 0 router violations, 0 antenna (``eco_check.tcl``)
     - not recorded
     - ``g2_power_up.rst``
   * - G2b
     - G2's ECO database, ``make layout views`` at b95807f (balance miss printed)
     - six ``cfg_clk`` balance swaps, final, GDS, views; record run ``g2r``
     - -30.0 (sign-off ``g2r``, ``scan_in[0]`` to a scan input)
     - -30.0 (sign-off ``g2r``)
     - +8.2 (sign-off ``g2r``, FF)
     - as G2
     - 0 router violations; sign-off ``routing``, ``drc`` and ``lvs`` passed
     - 8,582.4 (sign-off ``g2r``)
     - ``g2_power_up.rst``
   * - G2c
     - G2's ECO database, ``make layout views`` at e5d7cd1 (hold cells on late ``cfg_clk`` paths made faster)
     - six balance swaps and two hold-cell swaps, final, GDS, views; record run ``g2r2``
     - +6.0 (sign-off ``g2r2``)
     - 0 (sign-off ``g2r2``)
     - +8.2 (sign-off ``g2r2``, FF)
     - as G2
     - 0 router violations; sign-off ``routing``, ``drc`` and ``lvs`` passed
     - 8,582.4 (sign-off ``g2r2``)
     - ``g2_power_up.rst``
   * - G3
     - clean clone of 40907b1, every stage from synthesis, ``FLOW_THREADS=10``
     - detailed route, ECO with 82 cells added and 24 swaps, every signal wire routed again, three ``cfg_clk`` balance swaps, final, GDS, views
     - -0.6 (ECO stage, before repair); +8.9 final
     - not recorded
     - -9.1 (ECO stage, before repair, FF); -0.8 final and sign-off ``g3a`` (FF)
     - 0 (global route)
     - 0 router violations, 0 antenna (``eco_check.tcl``); sign-off ``g3a`` failed clock slew at TT (65.6 ps)
     - 8,599.2 (sign-off ``g3a``)
     - ``g3_reset_alone.rst``
   * - G3b
     - G3's ECO database, ``make layout views`` at 7d363b9 (trunk buffers and a hold miss swapped)
     - six balance-stage swaps, final, GDS, views; record run ``g3r``
     - +17.8 (sign-off ``g3r``)
     - 0 (sign-off ``g3r``)
     - +5.5 (sign-off ``g3r``, FF)
     - as G3
     - 0 router violations; sign-off ``routing``, ``drc`` and ``lvs`` passed
     - 8,599.2 (sign-off ``g3r``)
     - ``g3_reset_alone.rst``

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Checks
     - Result
   * - ``bench``
     - f178a4f
     - lock, design, bench (workload run only)
     - partial, all passed, ``bench_solve_interval`` 16,450
   * - ``mutants``
     - f178a4f
     - coverage, mutants (workload run only)
     - failed: 89.7% of branches, 24 of 30 mutants caught
   * - ``function1``
     - 1a8d569
     - lock, design, bench, coverage, mutants (eight runs)
     - all passed
   * - ``function2``
     - 2a155be
     - lock, design, bench, mutants
     - all passed, one equivalent survivor
   * - ``early``
     - f178a4f, on P2's placed database
     - lock, placement (taps), exceptions, constrained, sdc
     - all passed, 28,347 timed endpoints
   * - ``first``
     - d331b83, on B1's global-routed database
     - every check
     - failed: 12 passed, misses in ``signoff/pending`` (``signoff_first.rst``)
   * - ``second``
     - b66ec8d with the pending list, on B1's database after ``global_connect``
     - every check, ``--record``
     - open: 14 passed, the rest listed in ``signoff/pending`` (``signoff_first.rst``)
   * - ``b2full``
     - 0161bee, on B2's routed database, final stage by hand, no ECO
     - every check, ``--record``
     - failed: 14 passed; nine checks failed only on pending rows that they had outgrown; open: slack, clocks, electrical, ir, rtl (``c3_routed_signoff.rst``)
   * - ``full``
     - 7ef9b96, on C3's final database
     - every check, ``--record``
     - failed: 23 passed; ``clocks`` failed only on a pending row it had outgrown; open: slack, electrical, ir, rtl (``c3_routed_signoff.rst``)
   * - ``d3``
     - 1084f52, on D3's final database
     - every check, ``--record``
     - failed: 26 passed; failed: electrical (slew on two nets) (``d1_d3_closure.rst``)
   * - ``full`` of F1
     - fdf02f5, on F1's final database, by ``make signoff``
     - every check, ``--record``
     - passed: 27 passed; lock not applicable in the clone (``f1_f2_release.rst``)
   * - release run of F2
     - bd48aef (tag ``v1.0``), on F2's final database, by ``make signoff``
     - every check, ``--release``
     - passed: 30 passed, own checks 9 of 9 (``f1_f2_release.rst``)
   * - ``full`` of F3
     - 70a03ad, on F3's final database, by ``make signoff`` in a clean clone
     - every check, ``--record``
     - passed: 29 passed, own checks 9 of 9; record not applicable while recording (``f3_clean_checkout.rst``)
   * - ``e3``
     - 59f0b2f (ECO stage), on E3c's final database
     - routing, drc, lvs, slack, electrical, parasitics, corners, equiv
     - failed: 5 passed; failed: routing, drc, lvs (``eco_trials.rst``)
   * - ``e4``
     - 49473b3 with the extraction session (``eco_extract.tcl``) added, on E4's final database
     - routing, drc, lvs, slack, electrical, parasitics, corners, equiv, antenna
     - failed: 6 passed; failed: routing, drc (corner spacing only); antenna not applicable (``eco_trials.rst``)
   * - ``e7``
     - 5d4f159's ECO stage less the check's clock-tree mark, on E7's final database
     - routing, drc, lvs, slack, electrical, parasitics, corners, equiv, antenna
     - partial: 8 passed; antenna not applicable (``eco_trials.rst``)
   * - ``e7b``
     - as ``e7``
     - clocks, gatesim, power, ir, placement, structure, grid, macros
     - partial: 8 passed (``eco_trials.rst``)
   * - ``bench3``
     - 5f6ba9d (RTL 56dc1c8)
     - lock, design, bench (nine runs)
     - partial, all passed (``doc/verification.rst``)
   * - ``function3``
     - 5f6ba9d (RTL 56dc1c8)
     - lock, design, bench, coverage, mutants
     - partial, all passed, one equivalent survivor (``doc/verification.rst``)
   * - ``g1r``
     - e918fb0, on G1e's final database, by ``make signoff``
     - every check, ``--record``
     - passed: 29 passed; record not applicable while recording; own checks 7 of 9, ``cfg_clk`` balance failed at SS and FF (``g1_reset_mends.rst``)
   * - release run of G1
     - 7c74042 (tag ``v1.1``), on G1b's final database, by ``make signoff``
     - every check, ``--release``
     - passed: 30 passed, own checks 9 of 9 (``g1_reset_mends.rst``)
   * - ``function4``
     - d3dfea0 (RTL e8c6347)
     - lock, design, bench (eleven runs), coverage, mutants
     - partial, all passed, one equivalent survivor (``doc/verification.rst``)
   * - ``g2r``
     - 7fe7341, on G2b's final database, by ``make signoff``
     - every check, ``--record``
     - failed: 28 passed; failed: slack (setup/func/SS -30.0 ps); own checks 8 of 9, ``clock_tree_ff`` failed (``g2_power_up.rst``)
   * - ``g2r2``
     - 6fb1ea2, on G2c's final database, by ``make signoff``
     - every check, ``--record``
     - passed: 29 passed; record not applicable while recording; own checks 8 of 9, ``clock_tree_ff`` failed (``g2_power_up.rst``)
   * - ``g2s``
     - 0783f71, on G2c's final database, by ``make signoff``
     - every check
     - passed: 30 passed, ``record`` within 2% of ``g2r2``; own checks 8 of 9, ``clock_tree_ff`` failed (``g2_power_up.rst``)
   * - ``function5``
     - 4f45a02's files before the runner's bench copy (RTL 40907b1)
     - lock, design, bench, coverage, mutants
     - failed: ``design`` (the bench overrode ``BUTTERFLIES``) and ``mutants`` (the bench did not build) (``g3_reset_alone.rst``)
   * - ``function6``
     - 4f45a02 (RTL 40907b1)
     - lock, design, bench (twelve runs), coverage, mutants
     - partial, all passed, one equivalent survivor (``doc/verification.rst``)
   * - ``g3a``
     - 6cc3919, on G3's final database
     - every check
     - failed: 27 passed; failed: slack (hold/func/FF -0.8 ps), clocks (slew at TT 65.6 ps), rebuilt (G2's views) (``g3_reset_alone.rst``)
   * - ``g3r``
     - 63497de, on G3b's final database, by ``make signoff``
     - every check, ``--record``
     - passed: 29 passed; record not applicable while recording; own checks 9 of 9 (``g3_reset_alone.rst``)
   * - release run of G3
     - 1919f56 (tag ``v1.2``), on G3b's final database rebuilt from the balance stage, by ``make signoff``
     - every check, ``--release``
     - passed: 30 passed, ``record`` within 2% of ``g3r``; own checks 9 of 9 (``g3_reset_alone.rst``)
