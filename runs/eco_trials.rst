ECO trials on the routed database
=================================

Trials E1 and E2 ran on run D3's routed database; T1 and E3 to E7 on run
F2's. E7 is the ECO stage as it stands (``ECO_REROUTE=1``): it routes the
whole block again after the edit, and its layout passed sign-off's layout
and timing checks.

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
cells. From T1 to E4d the ECO stage routed only the nets that the ECO
changed (``eco_route.tcl``, removed with E7). Every other routed net was
held: its wire was detached, its shapes became fixed special wiring that the
router routed around, and its guides were set aside. Afterwards each held
net got its own wire and guides back, and the stage compared every held
wire with the one it had before.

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
inserted hold cells for the 43 endpoints under the margin (RSZ-0046; the
resizer's message says 15, the layout has 43, see E4).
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
The stage then routed every net that had no wire after the repair, and
counts them.

E3's layout in sign-off
-----------------------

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
wire, read from F2's database in T1. The stage's own comparison, which then
read only the shapes along each wire's paths, had found every held wire
unchanged. Sign-off's ``routing`` check also printed ``note: no wire has a
patch: extract_parasitics drops them, so write the database and the DEF
before it``, which was not read at the time.

E4: the cause, and the held wires compared word by word
-------------------------------------------------------

The held wires were compared with F2's as DEF text, net by net, each DEF
written from a database by ``write_def`` in a session of its own:

.. list-table::
   :header-rows: 1

   * - Database
     - DEF
     - ``RECT`` patches
     - Nets whose DEF text differs from F2's
   * - F2's ``9_eco.odb``
     - 75.2 MB
     - 103,331
     - (reference)
   * - T1's result (one buffer, no extraction in the session)
     - 75.2 MB
     - as F2
     - ``_000001_`` and the buffer's new net only
   * - E3c's ``9_eco.odb``
     - 41.4 MB
     - 0
     - 60,355 of 61,212 begin ``ROUTED M1`` with a via at every point
   * - F2's ``9_eco.odb`` after ``extract_parasitics`` alone
     - 41.4 MB
     - 0
     - (as E3c)

So neither the router nor the hold and release of the nets changed the
wires: ``extract_parasitics`` rewrites every wire of the database it reads
into ordered paths and drops the patches. The ECO stage extracted at its
start and, with new cells, wrote the database from that session. The
release flow never did: ``eco.tcl`` then writes only ``swaps.txt``, and
``eco_apply.tcl`` makes the swaps on the routed database in a session of
its own.

The fix (``flow/scripts/eco_extract.tcl``): the parasitics
are extracted in a session of their own that writes no database, and
``eco.tcl`` reads the SPEF for both corners.

The stage's comparison of held wires then read each wire's encoded data word
by word, with the patches and with each via named, rather than the shapes
along its paths. The special wiring that held a net then included its
patches, which ``dbWirePathItr`` leaves out (``wire_shapes`` in
``eco_route.tcl``). On a bad input the comparison failed: run on
F2's ``9_eco.odb`` before and after ``extract_parasitics`` in one session,
it printed ``held-wire comparison: 61146 wires, 61146 changed after
extract_parasitics``.

E5 checked the release path with the fix: ``make eco FLOW_THREADS=3`` in a
copy of F2's build folder, ``ECO_REROUTE=0``. Its SPEF equals F2's except
the date line, its ``swaps.txt`` equals F2's (11 swaps), and its
``9_eco.odb`` is byte-identical to F2's. F2's and F3's figures therefore
stand for the fixed stage.

E5b repeated E5 with the stage of E7 below, whose threshold-swap path is
unchanged: again F2's SPEF, F2's 11 swaps and a byte-identical
``9_eco.odb`` (385 s at 3 threads).

E4 ran ``make layout FLOW_THREADS=12 ECO_REROUTE=trial`` in a copy of F2's
build folder with the fix, and then ``signoff run --only
routing,drc,lvs,slack,electrical,parasitics,corners,equiv,antenna`` (run
``e4``). The stage made E3's edit: 4 setup and 7 hold threshold swaps and
43 hold cells (``HB4xp67_ASAP7_75t_R``, 4.39 um2 by the LEF), one for each
of the 43 endpoints under the 8 ps margin (RSZ-0046). The resizer's own
message reads ``Inserted 15 hold buffers`` (RSZ-0032), which E3's record
took as the count; the layout's components hold 43 new cells. 180 nets were
routed (484 violations after the first pass, 0 after the fifth, 7 min 24 s
at 12 threads, peak 16.3 GB) and 61,009 held; stage 944 s. Of the final
DEF's nets, 168 differ from F2's, all of them routed by the stage, and the
DEF has 103,387 patches. Extracted setup +12.1 ps (SS), hold +8.1 ps (FF).

Sign-off run ``e4``::

    PASS  lvs          7 of 7 items passed, 259 s
    PASS  equiv, electrical, parasitics, slack, corners
    FAIL  drc          3 of 5 items passed, 774 s
        fail rule/M2.S.6: 11 of 'Min. corner-to-corner spacing between two M2 : 20nm'
        fail rule/M3.S.6: 21 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    FAIL  routing
        fail rules/Corner_Spacing/M2: 17 ...: _002950_ and _006311_ at 97.261 65.781 um, ...
        fail rules/Corner_Spacing/M3: 33 ...
    figures: setup_slack_ns=0.012111 hold_slack_ns=0.008074
    SIGNOFF FAIL peq_solver (not signed off): 6 passed; failed: routing, drc

Each of the 50 ``routing`` markers lies between a net that the stage routed
and one that it held, and each of the 32 ``drc`` markers between such a
pair's shapes (a script read the shapes of the final database within 30 nm
of each marker). The router reported none of them: it does not hold its
new wires to the corner-to-corner spacing of held wires, which are special
wiring while it routes.

The router's checker (``drt::check_drc``) on E4's database, in the box of
the 168 changed nets, took 184 s at 12 threads and gave 590 markers. 52
are Corner Spacing between a changed net and another net. 17 lie on one
changed net alone, 471 on one held net alone, and 49 between two held
nets; those last two kinds lie where nothing was rerouted, so they come
with the routed database as the router left it, and sign-off's ``routing``
check did not count them.

E4b to E4d: rounds of route and check
-------------------------------------

E4b ran the stage with rounds in one session. After each route it ran the
router's checker in the box of every net routed so far, and a marker
between a routed net and another net sent both nets to the next round. The
first route was E4's. The checker, run in the same session just after that
route, gave 2 markers where a new session had given 52 on the same routing,
and the second ``detailed_route`` of the session stopped at 40% of its
first pass with ``[ERROR DRT-0053] updateGCWorker cannot find frNet in
DRWorker``, at a peak of 36.9 GB.

E4c ran each round in a session of its own (check, then route). Its check
after the first route found the 52 markers, and sent 78 nets to round 2.
The route that followed in the same session met 1,059 violations at 80% of
its first pass after 19 minutes, at 28.8 GB (peak 33.0 GB), where the first
route had met 484 after its whole first pass in 3.5 minutes at 16.8 GB.
E4c was stopped there. The router and its checker keep state from one call
to the next, so neither serves after the other in one session.

The stage of commit c94c1e1 therefore ran the checker and each further
route in sessions of their own (``eco_round.tcl``, ``ECO_STEP=check`` and
``route``, since removed), one after another. ``eco.tcl`` made the edit,
wrote every held wire to ``held_wires.txt``, routed the changed nets once and
wrote the database. A check session read that database and ran the checker
in the box of the nets routed so far; it wrote no database. With no marker
it ended the stage: it compared every held wire word by word with
``held_wires.txt``, looked for open nets and antenna violations, extracted
and printed the slack. Otherwise it listed both nets of each marker, and a
route session routed them again with every other net held, where the router
saw them as normal nets; a clock net or a net with a non-default rule kept
its wire. The stage stopped with an error when markers remained after
``ECO_ROUNDS`` routes (4), or when a marker named only nets that kept their
wires.

E4d is ``make layout FLOW_THREADS=12 ECO_REROUTE=1`` in the copy of F2's
build folder, with that stage. It made E4's edit, and the
rounds went so, each check in the box of every net routed so far:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router, first pass to end
     - Route time, peak
     - Checker's markers after it
   * - 1 (``eco.tcl``)
     - 180
     - 0 violations at the end
     - 9 min 22 s, 15.9 GB
     - 52
   * - 2
     - 78
     - 492, 29, 29, 0
     - 6 min 47 s, 10.8 GB
     - 41
   * - 3
     - 57
     - 0 at the end
     - 4 min 36 s, 11.0 GB
     - 36
   * - 4
     - 48
     - 0 at the end
     - 5 min 23 s, 9.5 GB
     - 35

The stage then stopped after 58 minutes with ``Error: eco_round.tcl, 70
ECO route: 35 checker markers remain after 4 rounds; see
build/flow/reports/eco/eco_check_4.rpt``. Of the 35, 33 are Corner
Spacing (20 on M3, 13 on M2) and 2 Lef58EolKeepOut; 3 name a clock net.
The markers fall by a few in each round: a held net routed again for a
marker keeps its corner spacing to the nets routed with it, but meets held
wires of its own. Routing both sides therefore moves most markers rather
than removing them, and more rounds would not end clean at this rate.

So ``ECO_REROUTE=1`` ended with an error that named the remaining
markers and their report, and the held wires, their patches and the GDS
were no longer at fault. What was missing is a router that keeps the
corner spacing of held wires.

E6 held the neighbours as obstructions rather than special wiring, in a
script kept outside the repository. On E4c's first-round database it took
the 78 nets of the 52 markers, as E4d's round 2 did, and turned every other
routed net's shapes (patches and via boxes included) into 2,491,108
obstructions, at 7 threads. The router met 865 violations after its first
pass (297 eolKeepOut on M2, 35 Short on M2, 43 on M3 and more), then 23,
22, 21 and 21 over the next passes, at 21.4 GB: 17 eolKeepOut, 2 Metal
Spacing and 2 Short on M2 in the last. Why the end-of-line misses stay
against obstructions was not found.
E6 was stopped after 11 passes, and its result was not checked.

E7: the whole block routed again from its guides
------------------------------------------------

E4 to E6 held the wires of untouched nets, and the router then left corner
spacing misses against them that it neither avoided nor reported.
``signoff help closing`` (asap7) notes an ECO of 40 hold buffers whose
route went clean once the wires of the nets it stopped on were destroyed
too, and that destroying every wire and keeping the guides served as well.
The stage now does the latter (commit 5d4f159):

- ``eco.tcl`` makes the edit as before, ends the incremental global route,
  which gives the new and changed nets their guides, removes every signal
  wire and writes ``9_eco_edit.odb``.
- ``detail_route.tcl``, the route stage's own script, places the fill and
  routes the block from its guides into ``9_eco.odb``.
- ``eco_check.tcl``, in a session that writes no database, reads the
  router's last violation report, looks for nets without a wire and for
  antenna violations, and stops with an error that names each count and
  its report. When all are zero it extracts and prints the slack.

``eco_round.tcl`` and ``eco_route.tcl``, with the held wires, the rounds
and ``ECO_ROUNDS``, are gone. On bad inputs the new check stopped with
``not clean: 581 router violations`` (E4d's database, with E4d's last
checker report as the router's report) and with ``61189 nets without a
wire`` (E7's ``9_eco_edit.odb``, before its route). Its antenna count was
not seen to fail, since the kit has no antenna rules.

E7 is ``make layout FLOW_THREADS=12 ECO_REROUTE=1`` in the copy of F2's
build folder, with the stage as committed in 5d4f159 but for two edits
made after E7 ran (the check's clock-tree mark below, and a comment in
``eco_extract.tcl``), then ``signoff run --only
routing,drc,lvs,slack,electrical,parasitics,corners,equiv,antenna`` (run
``e7``). The edit was E4's: 4 setup and 7 hold threshold swaps and 43
``HB4xp67`` hold cells; 61,072 wires were removed. The route against F2's
own:

.. list-table::
   :header-rows: 1

   * - Route
     - Violations after each pass
     - Time at 12 threads, peak
   * - F2's route stage
     - 17,262; 2,155; 1,388; 63; 1; 1; 0
     - 1 h 53 min, 27.1 GB
   * - E7's ECO stage
     - 17,121; 2,187; 1,538; 56; 1; 1; 0
     - 1 h 48 min, 26.6 GB

The stage took 7,281 s and ended ``ECO check: 0 router violations, 0 nets
without a wire, 0 antenna violations``. Its slack print was wrong: the
check read the constraints without marking the clock tree built, so the
port delays referred to 0 ps rather than the mean clock arrival, and it
printed -264.0 ps setup and -173.6 ps hold. The check now marks the tree
as ``eco.tcl`` and ``final.tcl`` do; run again on E7's ``9_eco.odb`` it
printed setup +11.3 ps (SS) and hold +6.8 ps (FF), as E7's final stage
did.

Sign-off run ``e7``::

    PASS  equiv        6 of 6 items passed, 144 s
    PASS  electrical   13 of 13 items passed, 276 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  slack        36 of 36 items passed, 284 s
    PASS  corners      11 of 11 items passed, 284 s
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  routing      6 of 6 items passed, 851 s
    PASS  drc          3 of 3 items passed, 912 s
            note: the deck ran on 80 of the die's 399 windows; --seed draws others
    N/A   antenna      the kit has no antenna rules
    figures: wire_length_um=3.6366e+05 period_ns=0.943 setup_slack_ns=0.011327 hold_slack_ns=0.006808
    SIGNOFF PARTIAL peq_solver (not signed off): 8 passed; not applicable: antenna; not run: ...

E7's layout thus passed every check that ``e4`` failed, with setup +11.3
ps and hold +6.8 ps against F2's +12.0 and +2.1. The hold repair's 8 ps
margin came out at 6.8 ps after the new route, 1.2 ps under it. ``drc``
ran its deck on 80 of the die's 399 windows, as in F3's, E3's and E4's
runs.

A second partial run on the same database, ``e7b`` (``--only
clocks,gatesim,power,ir,placement,structure,grid,macros``), passed all
eight::

    PASS  placement    4 of 4 items passed, 42 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  macros       15 of 15 items passed, 92 s
    PASS  gatesim      16 of 16 items passed, 442 s
    PASS  power        4 of 4 items passed, 480 s
    PASS  ir           2 of 2 items passed, 643 s
    PASS  clocks       16 of 16 items passed, 731 s
    figures: die_area_um2=37323 core_area_um2=36492 cell_area_um2=8566.6 power_mw=49.147

The cell area is F2's 8,562.24 um2 and the 43 hold cells' 4.39; IR drop
VDD 0.94% and VSS 1.06%, port-register skew 39.8 ps. Neither partial run is
a sign-off of E7, and the rest of sign-off was not run on it; the release
stays F2's, whose flow makes threshold swaps only.

.. image:: images/e7_routed.png
   :width: 600

An ECO with new cells therefore costs as much as the route stage, about
two hours at 12 threads, against 16 minutes for E4's stage, which routed
180 nets and did not end clean.

Not tried: routing in the first round every net whose wire lies within a
few tracks of a changed net's guides, which might have kept the stage's
time near E4's; a functional ECO (new logic from changed RTL). The cause of
C3's 700,526 violations was not found; E7, with every wire removed, did not
meet it.
