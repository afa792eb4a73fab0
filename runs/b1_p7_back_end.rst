B1: P7 through the clock tree and global routing
================================================

B1 takes P7's placed database (commit f2b54e0) through ``cts``, ``grt`` and
``route`` of ``flow/flow.mk``, 8 threads up to global routing and 9 and 12
threads for the detailed routing attempts. Timing is from the stage logs,
with placement or global-route parasitics at the slow and fast corners and
``flow/constraints/flow.sdc`` (``scan_en`` free, its setup left out).

Clock trees
-----------

The tree builder put ``cfg_clk``'s 176 sinks 138.1 ps ahead of
``core_clk``'s mean arrival. Six BUFx4 at the ``cfg_clk`` root, 24.4 ps
each, leave it 7.3 ps behind. Before repair the worst setup path was
``compounder.rows[63]`` at -59.2 ps, because the clock-gated branches
arrive up to 60 ps earlier than the free ones (211 ps of setup skew from a
gated branch to a free register). Repair at both corners met setup (worst
+0.5 ps) and hold (+8.3 ps at FF) with 4,661 hold buffers, most of them on
scan paths between registers of different branches.

Trial checks on P5's placement with ``scripts/check_clock_tree.py`` (slow
corner, placement parasitics) gave the register band within limits once the
leaf clusters were capped at 20 sinks in 40 um (core_clk 326.3 to 408.1 ps,
mean 371.4 ps), but two clock-pin slews over 60 ps: 81.6 ps on a gated leaf
in the transform engine and 143.8 ps on ``scan_lockup_0``, whose level-1
``cfg_clk`` net spans 182 um from the reset synchronizer at the south edge
to the register block at the north. Neither has been fixed.

Global routing
--------------

No overflow. Setup after global routing was -37.0 ps (a reciprocal unit's
remainder), and repair met setup and hold again (TNS 0, hold +5.0 ps) with
88 hold buffers and 10 buffers::

    Layer         Resource        Demand        Usage (%)
    M2              645072        175034           27.13%
    M3              845877        268092           31.69%
    M4              652473         79881           12.24%
    M5              760009         76117           10.02%
    M6              598567         21111            3.53%
    M7              685746          3985            0.58%

One TIELO cell drives five output buffers, with 449 ps of slew at their
inputs. The ECO stage now gives each load a tie cell of its own, but it has
not run on this design.

Detailed routing
----------------

Detailed routing stopped in its first iteration, 70% through, both at 8
and at 12 threads::

    [ERROR DRT-0255] Maze Route cannot find path of net net9266 in worker of routeBox ( 107730 167580 ) ( 111720 171570 ).
    [ERROR DRT-0255] Maze Route cannot find path of net net6506 in worker of routeBox ( 107730 175560 ) ( 111720 179550 ).

Both nets end on ``twid``'s west pins (``wd_in[22]`` at y = 170.55 um and
``addr_in[2]`` at y = 177.65 um), driven by hold buffers 6 to 7 um west of
the macro. The worker boxes lie in the 2 um halo and the last 2 um of rows
before it. No placement or routing blockage or signal shape is there. The
box holds the core's M5 straps of both nets at x = 109.4 and 109.6 um, 1.8
um from the pin edge, and at y = 176.6 to 178.2 um an M8 strap lands on
that M5 strap through an M6 and M7 via stack. The cause has not been found.

A second global route with half of M2 to M4 offered in a 10 um strip west of
``twid`` (run B1b) did not change the failure. It reported M2 to M4
resources eight times those above, which does not look right, and it added
377 hold buffers. That setting was taken back out of
``flow/scripts/global_route.tcl``.

Run R1 repeated B1b's detailed routing at 13 threads with the two failing
nets taken out (their pins disconnected and their guides removed by a scratch
script). It stopped at the same point, in the same two worker boxes, on the
neighbouring pins' nets::

    [ERROR DRT-0255] Maze Route cannot find path of net net9270 in worker of routeBox ( 107730 167580 ) ( 111720 171570 ).
    [ERROR DRT-0255] Maze Route cannot find path of net net9520 in worker of routeBox ( 107730 175560 ) ( 111720 179550 ).

So the two boxes, not the nets, are the problem. Both hold a crossing of an
M8 strap with the M5 strap pair at x = 109.3 to 109.6 um, whose via stack
puts 1.57 um tall M6 and M7 pads and a VIA56 array 1.7 um from ``twid``'s
pin edge. The same pads are the M6.W.2 markers of sign-off run ``first``.
The other macros' pin edges lie 1.5 to 4 um from a strap pair too and
routed past the point where these boxes fail, so the distance alone does not
explain it.

Run R2 removed, by a scratch script, the 44 supply shapes of those stacks
that lie on M6 and M7 or are block vias above M5, within 5 um west of
``twid``, and routed B1b's database again at 9 threads. It stopped on the
first two nets in the same two boxes, so the M6 and M7 pads are not the
cause on their own. The stacks' technology vias and the M5 straps stayed in
place. What else the two boxes share has not been found. The next pass will
read the router's view of one box (``detailed_route_debug`` on it) before
changing the floorplan or the grid.

What was not run
----------------

The committed ``route``, ``eco``, ``final`` and ``gds`` stages have not
completed on this design, so there are no routed figures.
