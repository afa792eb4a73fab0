ECO trials on the routed database
=================================

Trials E1 and E2 ran on run D3's routed database; T1 and E3 on run F2's.

The ECO stage made threshold swaps only, because in run C3 the detailed
route after an ECO with new cells met 700,526 violations at 30% of its first
pass, against about 250 for the router alone on the unchanged database
(``c3_routed_signoff.rst``). These trials reduce the edit until the cause
shows. E1 and E2 ran on a copy of D3's ``8_route.odb`` (commit 1084f52) with
scripts kept outside the repository, and each was stopped partway through
the router's first pass, where C3's count was read, so that no second
detailed route stood beside a run of the flow. Neither reached the end of
a pass.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edit
     - Router's first pass
   * - C3, router alone (``c3_routed_signoff.rst``)
     - none
     - 244 violations at 30%, 389 at 60%
   * - C3's ECO stage (d9de036)
     - 41 swaps, 71 hold buffers, 7 port buffers
     - 700,526 at 30%
   * - E1, 4 threads
     - one ``insert_buffer`` on a two-load net (``_000001_``)
     - 0 at 20%, 246 at 30%
   * - E2, 3 threads
     - ``flow/scripts/eco.tcl`` of commit 9224b12 with ``ECO_REROUTE=1``:
       24 cells added, 2 swapped, wires of 400 nets removed (356 of them for
       changed guides alone)
     - 0 at 20%; stopped there when the release run's detailed route began

E1
--

E1's script locked every placed cell and then called ``remove_fillers``,
which then removed nothing: the fill of ``detail_route.tcl`` is 58,229 decap
and 37,973 filler cells, all CORE_SPACER, all PLACED and named ``FILLER_*``
(read from D3's ``8_route.odb``), and locked cells stay. The buffer then had
no free site::

    [INFO DPL-0035]  eco_trial_6792
    [ERROR DPL-0036] Detailed placement failed.

The first record of E1 put this on ``remove_fillers`` leaving the decap
cells. That was wrong: it was the order of the trial's own script. The ECO
stage removes the fill before it locks any cell, and in E2 no decap cell was
left after ``remove_fillers``.

With the decap cells destroyed by the script, the buffer moved 0.4 um, and
the resizer had already removed the net's wire, so none was left to destroy.
The router then stood at 0 violations at 20% of its first pass and 246 at
30%, as on the unchanged database.

E2
--

E2 ran the ECO stage itself, as ``make`` would with ``ECO_REROUTE=1``, with
one line added to count decap cells after ``remove_fillers`` (none) and the
router limited to one pass. On D3's extracted parasitics it found setup
+1.3 ps and hold +1.6 ps, and with the stage's margins (10 ps setup, 8 ps
hold) it made 2 threshold swaps (setup +11.8 ps), added 20 hold buffers for
21 endpoints and 4 copies of the one shared tie cell, and removed the wires
of 400 nets. Of those,
356 lost their wires only because the incremental global route changed
their guides.

At 20% of the first pass E2 had no violation, like E1 and the router alone.
The release run's detailed route started then, and E2 was stopped to leave
it the memory (E2 held 22.3 GB at 3 threads). Its database before the router
is kept outside the repository, so the trial can go on from there.

T1: routing the changed nets alone
----------------------------------

E1 and E2 show why C3's count could not be read quickly: ``detailed_route``
on a routed database routes every net again from its guides. E2 held 22.3
GB at 20% of the first pass after 18 minutes at 3 threads, for 24 new
cells. The ECO stage now routes only the nets that the ECO changed
(``flow/scripts/eco_route.tcl``). Every other routed net is held: its wire
is detached, its shapes become fixed special wiring that the router routes
around, and its guides are set aside. Afterwards each held net gets its
own wire and guides back, and the stage compares every held wire with the
one it had before.

T1 put one ``BUFx2`` on net ``_000001_`` of F2's ``9_eco.odb`` with scripts
kept outside the repository, at 4 threads. Its steps, each run to the end:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Nets made special with their shapes, guides kept
     - ``[ERROR DRT-0218] Guide is not connected to design for net
       _045863_``, a held net: the router reads special nets' guides
   * - Guides set aside
     - 2 nets routed, 0 violations in 15 s; then ``Error: out of memory``
       and signal 6 at the end of ``detailed_route`` (5.4 GB resident)
   * - Pin access points of the last route cleared
     - 0 violations, finished in 44 s; but 61,145 of 61,168 held nets came
       back without a wire: the router destroys the wire of a special net
   * - Wires detached while held, attached again after
     - 0 violations in 43 s; 0 of 61,168 held wires changed; the two
       changed nets routed

E3: the ECO stage with new cells
--------------------------------

E3 is ``make signoff ECO_REROUTE=1 FLOW_THREADS=12 SIGNOFF_THREADS=12`` in
a copy of F2's build folder, so that every stage up to the detailed route
was kept by hash and the ECO stage ran on F2's ``8_route.odb`` (setup
-2.6 ps, hold -5.4 ps extracted). The stage made F2's 4 setup and 7 hold
threshold swaps (hold then +2.1 ps) and, with its 8 ps hold margin,
inserted 15 hold buffers (RSZ-0032; 43 endpoints under the margin).
It rerouted 149 nets: those of new or moved cells, and 63 whose wires on M1
or M2 cross a changed cell. 61,009 routed nets were held.

.. list-table::
   :header-rows: 1

   * - Run
     - Detailed route of the changed nets
     - Stage's end
   * - E3a
     - 484 violations after the first pass (3 min), then 67, 19, 2, 2 and
       0 after the fifth; 7 min 15 s at 12 threads, peak 16.6 GB
     - stopped with ``ECO route: not clean (0 violations, 0 open nets, 31
       held wires changed)``
   * - E3b
     - as E3a
     - stopped the same way; the stage now printed the changed shapes:
       each of the 32 nets had no wire before the route and gained one
   * - E3c
     - 180 nets (149, and 31 without a wire after the repair): 484
       violations after the first pass, 0 after the fifth; 7 min 3 s at 12
       threads, peak 16.5 GB
     - ``ECO route: 180 nets routed, 0 violations, 0 nets without a wire,
       0 held wires changed``; 0 antenna violations; extracted setup +12.1
       ps (SS), hold +8.1 ps (FF, ``psum0.ram/wd_in[21]``); stage 989 s

The 31 nets were those of the 11 swapped cells. The resizer's swaps in the
ECO session remove the wires of the swapped cells' nets, as in C3, where
they left 44 nets open. They were not in the rerouted set, since a swap
keeps the footprint, but the router routed them because they had guides
and no wire; the comparison took their new wires for changed held wires.
The stage now routes every net that has no wire after the repair, and
counts them.

Open
----

The cause of C3's 700,526 violations is not found; E1 and E2 ruled out
fill removal, supply connection, layer settings, the incremental global
route alone and one new cell. The stage no longer depends on it, since it
no longer routes every net again.

E3c's database went on through the final stage and GDS, and then to
``signoff run --only routing,drc,lvs,slack,electrical,parasitics,corners,equiv``
(run ``e3``). ``equiv``, ``electrical``, ``parasitics``, ``slack`` and
``corners`` passed; ``lvs``, ``drc`` and ``routing`` failed::

    FAIL  lvs          6 of 7 items passed, 270 s
        fail gds/wires: 9 wires, vias or pins of the database are missing
        from the GDS: on M2 at 118.554 44.703 um, on M2 at 132.816 72.243 um, ...
    FAIL  drc          2 of 8 items passed, 781 s
        fail rule/V1.M2.EN.2: 23103 of 'enclosure of V1 by M2 on one side : 5nm'
        fail rule/M3.S.6: 1500 of 'Min. corner-to-corner spacing between two M3 : 20nm'
        fail rule/M2.S.6: 297 ...; V1.S.3: 22; M2.S.2: 2
    FAIL  routing      5 of 17 items passed, 1167 s
        fail rules/Min_Area/M2: 20957 ...: _000001_ at 147.717 84.285 um, ...
        fail rules/Corner_Spacing/M3: 3720; Corner_Spacing/M2: 624; Min_Area/M3: 1198;
        Min_Area/M4: 796; Corner_Spacing/M4: 450; Min_Area/M5: 271; and fewer on M3 to M6
    SIGNOFF FAIL peq_solver (not signed off): 5 passed; failed: routing, drc, lvs

The misses lie all over the block, on nets that the ECO did not change:
``_000001_`` at 147.717 84.285 um is the place of a ``VIA12`` of its held
wire, read from F2's database in T1. So the held wires do not come back as
they were, although the stage's own comparison found every one unchanged.
That comparison reads the shapes along each wire's paths. It does not read
the wire's patches (the small rectangles that the router adds for minimum
area and via enclosure), and it does not read what a via is made of. A
loss of either would give these Min_Area and V1 enclosure misses. This is
a reading, not a tested cause. With this, the routed result of
``ECO_REROUTE=1`` is not clean, and the stage's check does not see it.
F3 and the release flow do not use it.

Not tried: a functional ECO (new logic from
changed RTL), and an edit large enough that held wires leave the router no
way through; the stage would then stop with its violation count.
