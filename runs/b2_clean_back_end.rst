B2: the full flow from a clean checkout
=======================================

Pins on tracks (P8)
-------------------

Every SRAM pin is a 24 nm square on M4 at a pitch of 0.528 um, eleven M4
tracks. M4 tracks lie at 0.012 + 0.048 n um, and with the macros on the row
grid no pin centre was on one. The router warned about each of them::

    [WARNING DRT-0418] Term psum0.ram/rd_out[0] has no pins on routing grid
    [WARNING DRT-0419] No routing tracks pass through the center of Term twid.ram/we_in

``twid``'s pins were 6 nm off a track, so that a wire on the track covered
the pin only in part, and its pins were the ones that DRT-0255 stopped on
in runs B1, B1b, R1 and R2 (1,076 such warnings in R2). The floorplan now
moves each SRAM by 6 to 24 nm onto the tracks (commit 0161bee). The same
commit replaces the grid's M5 to M8 via stacks, whose 1.6 um M6 pads broke
M6.W.2, by M7 straps at 13.5 um for each rail, so that each layer joins
only the next.

Run P8 took P7's synthesis (``flow_p8``, 8 threads) from the floorplan
through global routing with these changes. The router gave no DRT-0418 or
DRT-0419 warning and no DRT-0255, and finished its first iteration with
11,922 violations, past the 70% where B1 had stopped. P8 was then stopped,
to leave memory for B2.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers (tree)
     - Setup after GR repair (ps)
     - Hold after GR repair (ps)
     - Overflow
     - First detailed-route iteration
   * - B1
     - 4,661
     - 0.0
     - +5.0
     - 0
     - DRT-0255 at 70%
   * - P8
     - 5,095
     - -0.3
     - +5.3
     - 0
     - 11,922 violations, complete

B2
--

B2 is ``make signoff FLOW_THREADS=6`` on a clean clone of commit 0161bee
(synthesis with ``-nofsm``, 59,347 cells, core held at 200.23 x 182.25 um,
55.9% utilization). The tree took 4,953 hold buffers. Global routing had no
overflow and ended at -9.5 ps setup and +5.0 ps hold after repair.

Detailed routing completed for the first time, in 2 h 19 min at 6 threads
(peak 24.4 GB). The picture is ``images/b2_routed.png``, drawn from the
routed DEF by ``flow/scripts/layout_image.py``::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

With extracted parasitics at both corners the routed database has setup
-23.1 ps (TNS -30.7 ps) and hold -14.3 ps. The ECO stage then inserted
1,018 hold buffers on placement estimates, removed the wires of 3,250 nets
and stopped in its detailed route with broken connectivity on many nets
(``Error: checkConnectivity break, net _000000_`` and so on), so
``make signoff`` failed in ``eco``. The final stage was then run by hand on
the routed database copied as ``9_eco.odb``, which reads the same -23.1 ps
and -14.3 ps. GDS, views and the whole sign-off run on this database have
not been run yet, for time.

C1
--

C1 repeats B2's clock tree and global route from B2's placement with the
far-sink buffers of commit 693937a (``scripts/check_clock_tree.py``, slow
corner, global-routed database):

.. list-table::
   :header-rows: 1

   * - Item
     - B2
     - C1
   * - Worst clock-pin slew, core_clk
     - 87.4 ps
     - 35.4 ps
   * - Worst clock-pin slew, cfg_clk
     - 144.3 ps
     - 28.9 ps
   * - core_clk register band
     - +55.7 ps (limit 47.2)
     - +55.5 ps (limit 47.2)
   * - SRAM band
     - +73.8 ps (psum0)
     - +71.8 ps (psum0)
   * - Setup, hold after global-route repair
     - -9.5 ps, +5.0 ps
     - -1.9 ps, +5.2 ps

The register band and the SRAM band still fail. C1 was not routed.
