ECO trials on run D3's routed database
======================================

The ECO stage makes threshold swaps only, because in run C3 the detailed
route after an ECO with new cells met 700,526 violations at 30% of its first
pass, against about 250 for the router alone on the unchanged database
(``c3_routed_signoff.rst``). These trials reduce the edit until the cause
shows. Each ran on a copy of D3's ``8_route.odb`` (commit 1084f52) with
scripts kept outside the repository, and each was stopped partway through
the router's first pass, where C3's count was read, so that no second
detailed route stood beside a run of the flow. No trial has reached the end
of a pass, so none has a violation map yet.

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

Open
----

The cause of C3's 700,526 violations is not found. What is ruled out: fill
removal, supply connection, layer settings and the incremental global route
alone (``c3_routed_signoff.rst``), and one new cell (E1). What remains is
the count and kind of the edits (resizer swaps, many new cells, many removed
wires) between 20% and the end of the first pass, which only a whole first
pass with its violation report can show.
