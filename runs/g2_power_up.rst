Run G2: the open-probe record at power-up
=========================================

G2 rebuilds the block from synthesis for one RTL fault of release 1.1 in
the accumulator. The change is small, but it is in the RTL, so the layout
was redone as a new run rather than patched.

Fault and mend
--------------

The accumulator records whether a probe is open, and a core reset alone
keeps that record, so that the rest of a probe cut by the reset is dropped.
In release 1.1 the record and its ``stream_unknown`` flag changed on a
reset only when both domains were in reset in the same core cycle. With
the resets applied one at a time at power-up, in either order, the record
kept its power-up value. Where that value read "open", the sweep after the
core reset ended in a resync, ``STATUS`` read 0x00000200, ``probe_tready``
stayed high with an empty queue, and the first probe was dropped whole and
not counted.

Only a cfg reset can settle the record at power-up, because a core reset
alone must keep it. A cfg reset now clears it, alone or with a core reset,
and ends a resync in progress (commit e8c6347). The ``stream_unknown`` rule,
under which a beat waiting at the end of the sweep after both resets was
taken for the rest of a cut probe, is gone. That rule dropped a probe that a
receiver raised during the sweep even when it had been between probes at
the reset. The block now takes the stream to be between probes when a cfg
reset ends, and the interface specification (Resets) states what the
receiver must do across a reset of both domains: begin a new probe with its
first beat after the resets.

Reading the register block for other power-up state gave one more hazard,
which no reset can settle. Until its own reset acts, the register block
runs from its power-up state and may hold a response that no access asked
for. If the AXI4-Lite master completes it after the core reset has ended,
the block can pass the core an access that no host made. The interface
specification now states the rule for that order: the master keeps
``csr_bready`` and ``csr_rready`` low until the cfg reset has acted, or the
core is reset again (commit 0f6cbef). No test covers this.

Tests on the old RTL
--------------------

The new bench runs ``+test=power_up`` (``+order=cfg_first`` and
``+order=core_first``) and the accumulator's new unit cases were written
against the rule above and run on the RTL of release 1.1 first.
``tests/powerup/run.sh`` runs both orders from 20 random starts and from all
ones. On the 1.1 RTL all 42 runs failed. A random start left a probe open
in seeds 12 and 20, for example (seed 12)::

    BENCH FAIL test=power_up order=cfg_first: probe_tready 1 with an empty queue after the resets (core cycle 2139)
    BENCH FAIL test=power_up order=cfg_first: STATUS after power-up: register 020 reads 00000200, expected 00000000 under mask ffffffff (core cycle 2396)
    BENCH FAIL test=power_up order=cfg_first: HEAD after the first probe after power-up: register 024 reads 00008215, expected 00009215 under mask ffffffff (core cycle 2506)

Every run's repeat with a probe left open at the resets failed the same
way, and every run's 7-beat probe raised during the sweep after both resets
was dropped (``HEAD`` 0x0000813f, the request still queued, no solve
started). The accumulator's unit bench failed all 41 of its runs on the
1.1 RTL, from 2 to 8 checks per case, among them a cfg reset during a
resync, a cfg reset in an open probe followed by a core reset, and a cfg
reset during an abort's sweep. On e8c6347 all of these pass
(``doc/verification.rst``).

Flow
----

G2 is ``make layout views FLOW_THREADS=10`` in a clone of e8c6347, every
stage from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (setup at SS, worst hold, ps), time
   * - Synthesis
     - 59,356 cells, 162 s
   * - Global placement
     - 508 s
   * - Clock tree and repair
     - setup +4.3, hold +10.0 (placement parasitics), 300 s
   * - Global route and repair
     - setup +10.5, hold +5.2; no overflow, 284 s
   * - Detailed route
     - 0 violations after 7 passes (17,921, 2,181, 1,451, 29, 5, 5, 0),
       48 min at 10 threads, peak 25.5 GB
   * - Routed, extracted (ECO stage)
     - setup -6.0 (``wbuf0.ram/wd_in[114]``), hold -7.3 (FF,
       ``cfg_reset_pipe.pipe[0]`` scan input) and -1.4 (FF,
       ``regularized_inverse.hold[11].value[21]`` scan input)
   * - ECO with ``ECO_REROUTE=1``
     - 6 threshold swaps for setup (all at ``wbuf0.ram`` write data, +14.8
       after them), 4 for hold, then 21 hold buffers; 61,172 signal wires
       removed and routed again from the guides in 7 passes (17,801, 2,174,
       1,456, 61, 2, 2, 0 violations), 45 min at 10 threads, peak 25.6 GB;
       ``eco_check.tcl``: 0 router violations, 0 nets without a wire, 0
       antenna violations; 3,077 s in all
   * - ``cfg_clk`` balance
     - six swaps, gap +24.8 to -0.1 ps (SS) and +17.6 to +11.5 ps (FF)
   * - Final stage, first pass (b95807f)
     - hold +8.2; setup -6.9 at ``cfg_reset_pipe.pipe[0]`` scan input
       (see Sign-off)
   * - Final stage, with the balance stage's hold-cell swaps (e5d7cd1)
     - setup +6.0, hold +8.2

cfg_clk balance
---------------

The clock tree stage set the chain at the ``cfg_clk`` port from placement
parasitics, as in G1. Routed and extracted, ``cfg_clk``'s registers came out
later still than in G1 (+24.8 ps at SS and +17.6 ps at FF, against +18.6 and
+13.8 ps). The ``balance`` stage swapped all six balance buffers from L to
SL::

    cfg_clk balance: gap +24.8 ps (SS), +17.6 ps (FF) before
    cfg_clk balance: cfg_clk_balance_1 to BUFx4_ASAP7_75t_SL, gap +17.9 ps (SS), +15.7 ps (FF)
    cfg_clk balance: cfg_clk_balance_2 to BUFx4_ASAP7_75t_SL, gap +14.3 ps (SS), +14.8 ps (FF)
    ...
    cfg_clk balance: cfg_clk_balance_6 to BUFx4_ASAP7_75t_SL, gap -0.1 ps (SS), +11.5 ps (FF)
    cfg_clk balance: MISS, cfg_clk's mean arrival is still 11.5 ps from core_clk's (limit 10 ps)

After the first swap, each one narrowed the SS gap by about 3.6 ps and the
FF gap by only 0.8 ps, so the chain ran out of buffers with FF still 1.5 ps
over the specification's 10 ps. We probed two other sets of swaps on the
extracted database, with ``mean_clock_arrival`` at both corners:

.. list-table::
   :header-rows: 1

   * - Swaps after the chain's six
     - Gap SS, FF (ps)
     - Cost
   * - ``clkbuf_0_core_clk`` (``BUFx12f``) L to R
     - -13.0, +6.2
     - the SS gap out, and half of the register tree (the branch under the
       SRAM feed ``delaybuf_44_core_clk``) moves 13 ps against the other
   * - the same, with two chain buffers back to L
     - -5.8, +7.9
     - the same split of the register tree
   * - all 69 ``core_clk`` leaf and SRAM feed buffers L to R
     - -8.2, +8.3
     - the latest register 11.6 ps later, the earliest unchanged, hold at
       FF +2.7 ps (was +8.2)

Each of them buys the FF gap with skew inside ``core_clk``, where the port
registers already stood at 43.1 ps of the 47.2 ps allowed in G1, so we kept
the chain's six swaps. The ``balance`` stage used to stop the flow on such
a miss. It now prints it and goes on (commit b95807f), and the own clock
check fails on it. Closing it needs a shorter chain from the clock tree
stage, which sets the chain to a gap near zero on placement parasitics
(``cfg_clk`` 1.9 ps late in G1 and 2.7 ps late in G2, with 24.4 ps a
buffer). Routed, the gap came out 16.7 and 22.1 ps later than that at SS.
By our estimate one buffer fewer, an aim about 20 ps early, would have left
both runs inside 10 ps at both corners. That means a new run from the clock
tree on, which was not made.

Sign-off
--------

The first record run, ``g2r`` (``make signoff SIGNOFF_RECORD=--record`` in
the project folder with ``build`` linked to G2's build, at 7fe7341), ended::

    FAIL  slack        35 of 36 items passed, 137 s
            fail setup/func/SS: -0.029994 ns (at least 0), scan_in[0] to cfg_reset_pipe.pipe[0]$_DFF_P_/SI; 1 of 14100 endpoints miss, by 0.02999 ns in all
    SIGNOFF FAIL peq_solver (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

The ECO stage had repaired hold while ``cfg_clk`` was still 17.6 ps late at
FF, and put three ``HB4xp67`` (RVT) cells, 110 ps each at SS, on the path
from ``scan_in[0]`` to the scan input of ``cfg_reset_pipe.pipe[0]``. The
balance swaps then made ``cfg_clk`` 25 ps earlier at SS, which that path's
setup could not take. The flow read the path at -6.9 ps, because its port
budget counts from another register near the mean than sign-off's, which
stands 24 ps later at SS. The balance stage now gives such a path back its
setup: hold cells on a ``cfg_clk`` path under 30 ps of setup take the next
faster flavour, one at a time, while the endpoint's hold keeps 8 ps (commit
e5d7cd1). On G2 two of the three went to LVT, for +54.1 ps of setup and
+23.4 ps of hold in the flow's view.

The second record run, ``g2r2`` at 6fb1ea2, ended ``SIGNOFF PASS
peq_solver: 29 passed; not applicable: frozen, antenna, levels, faults,
record`` and wrote ``runs/signoff.csv``. The own checks ended ``8 passed, 1
failed (clock_tree_ff)``::

    FAIL cfg_clk balance at FF: mean arrival 194.5 ps against core_clk's 183.0 ps, +11.5 ps (limit 10 ps)
    PASS cfg_clk balance at SS: mean arrival 300.1 ps against core_clk's 300.2 ps, -0.1 ps (limit 10 ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - G1, release run (7c74042)
     - G2, ``g2r2`` (6fb1ea2)
   * - Worst setup
     - +11.3 ps (func, SS)
     - +6.0 ps (func, SS, ``wbuf0.ram/wd_in[96]``)
   * - Worst hold
     - +4.9 ps (func, FF)
     - +8.2 ps (func, FF, ``psum0.ram/we_in``)
   * - ``cfg_clk`` against ``core_clk``, SS and FF
     - -5.6 and +7.6 ps
     - -0.1 and +11.5 ps (limit 10)
   * - Port skew, ``core_clk``, SS
     - 43.1 ps
     - 39.2 ps (limit 47.2)
   * - IR drop, VDD and VSS
     - 0.94% and 1.17%
     - 1.23% and 1.03%
   * - Power at TT on the workload
     - 49.1 mW
     - 49.1 mW
   * - Cells after synthesis and placed
     - 59,612 and 61,316
     - 59,349 and 60,924
   * - SLVT share
     - 11.38%
     - 14.27%

A third run, ``g2s`` (``make signoff`` at 0783f71 on the same database),
ended ``SIGNOFF PASS peq_solver: 30 passed; not applicable: frozen,
antenna, levels, faults``, its ``record`` check holding the figures within
2% of ``g2r2``'s, and the own checks again ``8 passed, 1 failed
(clock_tree_ff)``.

Setup and hold rest on the SRAMs' typical-only Liberty and are estimates.
Sign-off's ``rtl`` check proved 6,660 of 6,663 registers' next states equal
to the RTL of e8c6347 and left the rest to its 64 random runs, with no
difference. Not run on G2: a flat rebuild from a clean clone of the final
commit in one ``make signoff`` (G2's stages up to the ECO were built from
e8c6347, and only the balance stage and what follows it were built again
after e5d7cd1, from the same ECO database).
