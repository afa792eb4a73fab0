Static IR drop: bump map and top grid
======================================

Sign-off run ``full`` of C3 (commit 7ef9b96) read a static drop of 3.94% on
VDD and 5.38% on VSS against the specification's 3%. Its feed points stood
for bumps on a 50 um lattice per rail, one point a bump, and left VSS with 9
points to VDD's 16. We gave the chip a bump map with 16 bumps a rail, fed
each bump along the straps under its pad, and made the M8 and M9 straps about
three times as dense (commit 6ca5cd7).

How the drop was measured
-------------------------

Sign-off's ``ir`` check cannot judge a placed database. ``signoff run
build/ir/c3_old.toml --only ir`` (run ``ir_place_c3old``, files.odb set to
the placed database) ran the workload and then stopped::

    ERROR ir           0 of 1 items passed, 323 s
            error run: extraction found no routed net

So every figure below comes from OpenROAD's ``analyze_power_grid`` in a
session of our own, set up the way sign-off sets up its solver: the
resistances that sign-off gives ASAP7 (M9 0.401 ohm a square, V8 6.3 ohm a
cut), the block's supply pins turned into plain wires, and each feed point
turned into a square as wide as its strap. The power is an estimate:

- The database is the placed ``5_place.odb`` of the flow at commit 8115e2f
  (the placement stages of 7ef9b96), its grid rebuilt with the grid part of
  ``pdn.tcl`` for each trial. Its stitch stage ends with ``repair_design``
  and leaves 238 new buffers off the rows, where no rail reaches them
  (check_power_grid fails with PSM-0069), so we ran ``detailed_placement``
  on the copy first.
- Cell power is OpenSTA's at TT on placement parasitics, with the activity
  that sign-off's workload run wrote for this netlist: 10.50 mW. There is no
  clock tree yet, so each clock gate drives its whole gated net. We capped
  clock gates at 5 uW, spread the 0.81 mW left over evenly over the 6,630
  flops, and scaled every cell by 3.064 to C3's routed 32.18 mW of cells.
  The SRAMs add the specification's 16.8 mW, for 48.98 mW in all.

On C3's grid and feed points this gives 5.11% on VDD and 5.57% on VSS,
against sign-off's 3.94% and 5.38% on the routed C3. VSS agrees within 0.2
points. VDD reads 1.2 points worse, because the placed power is densest in
the butterflies around (117, 70), where both rails' worst pins lie, while
C3's routed VDD peaked at a clock buffer. The estimate is therefore on the
safe side.

Where the drop lay
------------------

We held all straps of one layer at the supply and read the worst VSS pin,
``place6010`` at (116.96, 70.20), which is the worst pin in every case.
The difference between two rows is the drop across that level.

.. list-table::
   :header-rows: 1

   * - Fed at
     - C3 grid (mV)
     - New grid (mV)
   * - every M5 strap
     - 3.70
     - 3.70
   * - every M6 strap
     - 4.88
     - 4.88
   * - every M7 strap
     - 6.15
     - 6.15
   * - every M8 strap
     - 9.85
     - 6.64
   * - every M9 strap
     - 11.73
     - 6.87
   * - the bump map's pads
     - 15.88
     - 7.91
   * - C3's 9 points
     - 38.97
     -

With every M9 strap at the supply, no VSS pin of C3's grid dropped more than
11.7 mV, and the nearest ones 0.2 mV. So the 27 mV floor of C3 was not
between M9 and the rails, but in the feed. The solver joins a strap's centre
line to its via clusters only here and there, and C3's point at (56.08,
50.00) fed its whole bump current up the strap to the vias at y = 57.9, and
none down (from the solver's current file)::

    M9,56.0800,49.4710,M9,56.0800,50.0000,4.214e-17
    M9,56.0800,50.0000,M9,56.0800,51.0710,1.015e-02

Below M9 the largest steps on C3's grid were M7 to M8 (3.7 mV: M8 straps
27 um apart per rail, and the V7 arrays) and the M5 straps with their V2 to
V4 stacks (3.6 mV). The M1 and M2 rails add 0.07 mV.

Fix
---

- Bump map (integration notes, section Power): rows 50 um apart, columns
  25 um apart, VDD and VSS alternating in both, 16 um pads, 16 bumps a rail.
  Every pad lies inside the die, which rules out a body-centred lattice with
  16 bumps a rail: its outer bump centres are 175 um apart both ways, and the
  die's height leaves 168.4 um for them.
- Feed points: ``scripts/power_sources.py`` holds the map and puts points
  1.6 um apart along each own-rail M9 strap under each pad, from one pad edge
  to the other, 20 points a pad on the new grid.
- Grid: M8 and M9 straps alternate every 4.167 um (pitch 8.334 um a rail,
  from 27 and 25 um). They carry no signals, so this costs no routing. Widths
  (1.6 um) and the via settings (``-cut_pitch 0.114`` between M8 and M9) are
  those that passed DRC in C3. Each pad now covers two M9 and two M8 straps
  of its rail. M5 to M7 are unchanged, since signals route there.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Feed
     - VDD
     - VSS
   * - ``full`` of C3, sign-off, routed
     - C3
     - 16 and 9 points
     - 3.94%
     - 5.38%
   * - ``c3old``, placed
     - C3
     - 16 and 9 points
     - 35.8 mV, 5.11%
     - 39.0 mV, 5.57%
   * - ``c3new``, placed
     - C3
     - bump map, one strap a pad
     - 14.3 mV, 2.04%
     - 15.9 mV, 2.27%
   * - ``g1new``, placed
     - new
     - bump map, two straps a pad
     - 8.9 mV, 1.27%
     - 7.9 mV, 1.13%

The average drop on the new grid is 1.8 mV on VDD and 1.7 mV on VSS. With the
new grid the largest step is now the M5 straps and their stacks (3.6 mV at
the worst pin). Wider or denser M5 straps would take signal tracks, and the
margin to 2.7% does not need them.

Checks
------

- ``pdn.tcl`` ran on ``3_scan.odb`` of the same flow: both nets passed
  ``check_power_grid`` (PSM-0040) and every supply pin is connected. The
  grid has 22 M8 and 23 or 24 M9 straps a rail, 506 and 528 V8 arrays.
- The feed points written from that database equal those of the trials.
  ``power_sources.py --check doc/integration.rst`` passes. It failed, as it
  should, on a copy with one bump's rail swapped and on one with a 15 um pad,
  and the generator failed on ``3_scan.odb``, which has no supply nets.
- The kit's DRC deck (``asap7.lydrc``, klayout in deep mode) on M6 to M9
  and V6 to V8 of the grid alone (instances removed, streamed from DEF), for
  C3's grid and the new one. Both gave the same 175 markers, all inside the
  via masters' own cells: 28 of V6.M7.AUX.2 and 147 of V7.M8.AUX.2, rules
  that sign-off counts as stock for the platform's via arrays. The new M8,
  M9 and V8 shapes added none.
- On the placed database with the new grid, sign-off's ``grid`` and
  ``macros`` checks pass (run ``grid_g1``: 7 and 15 items, every pin and
  shape of both nets connected, every SRAM supply pin on the grid), and so
  does ``scripts/check_floorplan.py`` (supply on M1 to M9, pins on M9).

Not run: sign-off's ``ir`` on a routed database with this grid (the next
full run gives it), the deck on M1 to M5 (a run on all layers of the grid
alone was stopped after 38 minutes without a result) and on a whole layout
with this grid, LVS, routing and timing. The grid adds no shape on M1 to M6, and on M7
only V7 cuts inside the existing straps, so routing resources are
unchanged.
