Scan order by clock gate, and delay cells for hold (runs H1 to H3)
===================================================================

The clock-tree stage of run C3 added 5,011 hold buffers, about 7.7% of the
65,040 placed cells. Run H0 below repeats that stage with the same scripts
and gives the same count, and 2,386 of its hold buffers sit on shift paths.
Scan stitching had cut one Hilbert curve over all 6,630 scan flops into
twelve stretches, so consecutive flops of a chain were neighbours on the die
but usually behind different clock gates. Of the 6,630 scan flops, 6,143 sit
behind one of the 144 ICG cells and 487 on a free root. Once the tree is
built, the gates' mean arrivals spread from 350 to 451 ps at the slow corner
(late arrivals on run H2's tree, placement parasitics), so a shift path
between two branches often launches early and captures late, with no logic
in between to absorb it.

Two changes were made:

- ``flow/scripts/scan_stitch.tcl`` now groups the scan flops by clock and
  by the gate that drives their clock net (or the free root). The root's
  flops come first on each clock, then the gates in Hilbert order of their
  centres, and within a gate the flops follow the curve, starting from the
  end nearer the previous gate's last flop. The twelve chains are still
  equal stretches of that order (552 or 553 flops). Only the chain that
  spans the change from ``cfg_clk`` to ``core_clk`` gets a lockup latch,
  and a chain that would end on a synchronizer's first stage swaps that
  flop with the nearest flop of the same gate.
- Hold repair (``repair_hold`` in ``flow/scripts/load.tcl``, called from
  the clock-tree and global-route stages) may use the kit's HB delay cells
  in RVT and LVT. The platform's ``*xp*`` pattern bars them with the weak
  drivers, and they stay barred for every other repair. At FF an
  HB4xp67 (0.102 um2) gives 35 to 42 ps against 14 to 21 ps for a BUFx2
  (0.073 um2). SLVT is left out, since the specification's share counts
  cells.

Runs
----

All three runs start from the same global placement (``5_1_global.odb``,
sha256 2a5f6244...), built with commit 8115e2f. H0 is that commit's own
stitch, clock-tree and global-route stages; its stage hashes match the
commit's scripts. H1 and H2 share one stitch run with the script of commit
ecd078e (comments aside), and ran the clock-tree stage with the command line
of ``flow/flow.mk`` at 4 threads, H1 with ecd078e and H2 with cf299a6 (HB
cells). H2 also ran the global-route stage with cf299a6. Slack is from the
stage logs, with placement or global-route parasitics, at both corners on
``flow.sdc``. Hold cells are counted in the databases (instances named
``hold*``), and a cell is taken to be on a shift path when its output
reaches a scan flop's SI pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - H0 (8115e2f)
     - H1 (gate order)
     - H2 (gate order, HB cells)
   * - Chains, flops each
     - 12, 552 to 553
     - 12, 552 to 553
     - 12, 552 to 553
   * - Lockup latches
     - 3
     - 1
     - 1
   * - Shift wire, sum of hop distances
     - 11.4 mm
     - 22.0 mm
     - 22.0 mm
   * - Hold endpoints before repair (tree stage)
     - 2,554
     - 1,151
     - 1,151
   * - Hold cells added (tree stage)
     - 5,011 BUFx2
     - 3,016 BUFx2
     - 1,185 HB4xp67, 2 BUFx2
   * - Their area
     - 365.3 um2
     - 219.9 um2
     - 121.1 um2
   * - Of those, on shift paths
     - 2,386 (173.9 um2)
     - 112 (8.2 um2)
     - 88 (9.0 um2)
   * - Setup after repair (tree stage, slow)
     - -17.0 ps (``twid.ram/addr_in[7]``)
     - -27.7 ps (``twid.ram/addr_in[7]``)
     - +0.1 ps
   * - Hold after repair (tree stage, fast)
     - +7.8 ps
     - +8.3 ps
     - +7.0 ps
   * - Cells and cell area after the tree stage
     - 64,989, 8,864.3 um2
     - 62,999, 8,720.4 um2
     - 61,170, 8,621.6 um2
   * - SLVT share after the tree stage
     - 7.62%
     - not run
     - 8.12%
   * - Setup, hold after global route, before repair
     - -50.0, -6.1 ps
     - not run
     - -52.5, -3.2 ps
   * - Setup, hold after global-route repair
     - -1.9, +5.2 ps
     - not run
     - +0.1, +5.0 ps
   * - Hold cells after global-route repair
     - 5,042 (367.6 um2)
     - not run
     - 1,196 (122.0 um2)
   * - Cells and cell area after global-route repair
     - 65,040, 8,869.6 um2
     - not run
     - 61,205, 8,626.7 um2
   * - Inputs whose first cell is no buffer, after global route
     - 7
     - not run
     - 10
   * - Global-route demand, M2 to M7
     - 626,098
     - not run
     - 632,524 (+1.0%)

The gate order alone removed 95% of the hold cells on shift paths. The
88 left in H2 serve the 144 hops between two gates, of which 18 capture more
than 10 ps later than they launch at the fast corner. The HB cells then cut
the count by a further 61%, since one HB4xp67 does the work of two to three
BUFx2. H2's stage log reads::

    [INFO RSZ-0046] Found 1151 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 450 hold buffers.

RSZ-0032 counts insertions, and the database holds 1,187 new ``hold*``
instances. The cell count in the table is the database's.

Setup after the tree stage was 10.7 ps worse in H1 than in H0 at the same
endpoint, likely because its shift wire is twice as long and loads the
flops' QN pins more. H1's setup repair found 264 violating endpoints before it against
H0's 226. With the HB cells (H2), setup was met after both repairs. Whether
that margin survives detailed routing is not known.

Hold repair now puts an HB cell first on many inputs. Sign-off takes it as
the port's buffer, since its Liberty function is a buffer, and the ECO
stage's search for bare inputs now counts it too (commit 63897a0). Still,
H2 leaves 10 inputs whose first cell is logic (``coef_out_tready``,
``csr_wstrb[3]``, ``scan_in[5]`` and ``scan_in[9]`` are new, ``scan_in[3]``
is gone), against H0's 7. They fall under the open ``electrical`` item,
which waits for the ECO's reroute or for port buffers at placement.

Gated branches in the tree
--------------------------

The spread between gated branches was looked at too, on H2's tree. The
40 gates whose registers arrive latest (420 ps and more at the slow corner,
1,530 flops) have their ICG clock pins six or seven buffers down the root
tree, at about 370 ps, while the earliest have them at 245 to 300 ps. Below
the gate every branch has two or three levels. Three trials were made,
none of them committed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ``clock_tree_synthesis -balance_levels``
     - ``CTS-0132 -balance_levels is obsolete``; the tree came out as in H1, and the run was stopped
   * - Each late gate's clock pin moved to the input net of its driving tree buffer, one level for each 20 ps (on H2's tree, no repair)
     - 56 moves; the gates' means then spread from 344 to 480 ps, wider than before, because the moved pins load long wires
   * - Run H3: each gate more than 20 ps ahead of the register mean gets that many BUFx4 ahead of its clock pin (H1's stitch, HB cells)
     - 20 buffers at 16 gates; 1,149 hold cells (117.2 um2) against H2's 1,187 (121.1 um2); cell area 8,619.8 um2 against 8,621.6; setup +0.1 ps and hold +7.0 ps after repair, as in H2

H3 gains 1.8 um2, which does not pay for another block in the tree stage.
Of H2's 1,187 hold cells only 22 feed a flop of the late gates directly,
and 775 feed logic or an SRAM, whose launching branches were not traced.
Moving the late gates'
clock pins up needs a buffer beside each gate fed from a net higher in the
tree, as is done for the SRAMs, and has not been tried.

Not run
-------

Detailed routing, the ECO, extraction and sign-off were not run on H1 or
H2, so no figure here is extracted. The HB cells had not been placed in
this design before; pin access in the global-route stage reported nothing
about them, but the detailed router has not seen them.

On H2's clock-tree database the scan shift simulation
(``tests/scanshift/run.sh``) passed, every chain shifting its pattern, and
so did ``scripts/check_chains.py`` (12 chains of 552 to 553 flops, ratio
1.002, one lockup latch) and ``scripts/check_slvt.py`` (8.12%).
