Run G1: the reset mends and the SRAM check derate
=================================================

G1 rebuilds the block from synthesis for three faults found in release 1.0.
Two are in the RTL and one is in the constraints, so we redid the layout
once for all three.

Faults and mends
----------------

**A probe cut by a core reset.** The accumulator decided the resync from
one sample of ``probe_tvalid`` in the cycle in which its sweep ended, and
the reset cleared the record of an open probe. A sender that paused
between two beats of a probe, as AXI4-Stream allows, had the tail of the
cut probe summed as a whole probe. A sender that raised the first beat of a
new probe during the sweep had that whole probe dropped, uncounted. The
accumulator now takes the record from every accepted beat, also on the
edge at which the reset acts, and a core reset alone leaves it. Both
resets together clear it, as at power-up, and the end of that sweep falls
back to the sample (commit 56dc1c8).

**A TWIDDLE write answered SLVERR that took effect.** The register block
took a waiting access's answer from the core's reset level, and the core
reset cleared the answer toggle. A write that reached the table up to five
cycles before the reset acted was answered SLVERR. Every request that the
register block sends to the core is now answered by the core, or refused
with SLVERR when a core reset meets it unanswered. The toggle and its error
bit survive a core reset. A TWIDDLE write is answered on the edge that
writes the table, and the table's write enable is held off in reset, so the
reset stops both or neither (commit 56dc1c8).

**The SRAM derate missed the checks.** ``-cell_delay`` scales the fakeram
delay arcs only. Both modes now also derate the fakeram setup and hold
times by 10% with ``-cell_check`` (commit 2d99337). On G1's final database
``psum0.ram/addr_in[0]`` has a library setup time of 55.0 ps at SS and a
library hold time of 55.0 ps at FF (``report_checks``), where F2's reports
gave 50.0 ps.

Tests on the old RTL
--------------------

The new bench run ``+test=reset_cuts`` and the unit benches were written
against the rule above and run on the RTL of 5211fb0 first. On it::

    BENCH FAIL test=reset_cuts: probe cut between beats: HEAD 00009244 after the tail of the cut probe, expected 0 probes summed
    BENCH FAIL test=reset_cuts: new probe raised during the sweep: HEAD 00008244 after the probe's TLAST, expected 1 probe summed
    BENCH FAIL test=reset_cuts: TWIDDLE[200] write with core_rst_n falling N cycles after the handshake: answer and entry disagree for N = 0 1 2 3 4 5

The probe held across the reset and every TWIDDLE read passed there. The
unit benches failed 17 checks in ``probe_accumulator`` (resync after a pause
and after a beat on the reset's edge, a probe raised during the sweep), 48
in each phase of ``csr_block`` (32 answered accesses came back SLVERR, 16
of them writes that had changed the table) and 16 per seed in the
scheduler (12 TWIDDLE writes not answered on the edge that wrote the table,
4 that changed it with no answer). On the mended RTL every bench run and all
five unit benches pass (``doc/verification.rst``).

Flow
----

G1 is ``make layout views FLOW_THREADS=12`` in a clone of 2d99337, every
stage from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (setup at SS, worst hold, ps), time
   * - Synthesis
     - 59,619 cells, 185 s
   * - Global placement
     - 529 s
   * - Clock tree and repair
     - setup +4.6, hold +9.3 (placement parasitics), 387 s
   * - Global route and repair
     - setup +8.3, hold +5.1; no overflow, 315 s
   * - Detailed route
     - 0 violations after 8 passes (11,322, 1,946, 1,256, 28, 6, 5, 5, 0),
       46 min at 12 threads, peak 25.5 GB
   * - Routed, extracted (ECO stage)
     - setup +5.7, hold -10.6 (FF, ``psum0.ram/wd_in[8]``)
   * - ECO, threshold swaps only
     - 2 for setup and 25 for hold, then setup +11.6 and hold -3.5 (final
       stage, ``psum0.ram/wd_in[8]``, no cell left to slow)

Hold at the SRAM inputs
-----------------------

The hold misses that the ECO's swaps worked on after routing were all at
inputs of the two partial-sum banks at FF (write data, write and chip
enable, address), the worst at the write data. The path to ``psum0.ram/wd_in[8]`` at the
global route's estimate and on the final database after the swaps
(``report_checks -path_delay min -corner fast``)::

                                      global route   final, swaps only
    launch clock at write_data[8]/CLK      192.1        163.8
    data at psum0.ram/wd_in[8]             284.7        257.5
    capture clock at psum0.ram/clk         215.3        198.0
    library hold time                       55.0         55.0
    slack                                   +6.3         -3.5

The data path stayed at 93 ps, with the register swapped to RVT. The
register's clock branch came out 28 ps earlier than estimated and the
SRAM's own clock feed only 17 ps earlier, so the path lost 11 ps of hold
between global route and extraction, more than the global route's 5 ps hold
margin. In F2 the same loss left -5.4 ps at ``psum0.ram/addr_in[0]`` against a 50 ps hold time,
where the threshold swaps still found a cell to slow.

The ECO stage's threshold swaps brought the worst hold to -3.5 ps and then
had no cell on the path left to slow. The stage was run again on the same
routed database with ``ECO_REROUTE=1``, which also adds hold cells and
routes the block again from its guides (``runs/eco_trials.rst``, trial E7).
The flow's default is now ``ECO_REROUTE=1`` (``flow/flow.mk``).

.. list-table::
   :header-rows: 1

   * - Stage, on G1's routed database
     - Result (setup at SS, worst hold, ps), time
   * - ECO with ``ECO_REROUTE=1``
     - the same 27 swaps, then 52 ``HB4xp67`` (RVT) hold cells at the
       stage's 8 ps margin (+7.4 on the routed parasitics); 61,460 signal
       wires removed and routed again from the guides in 7 passes (11,691,
       1,940, 1,189, 31, 1, 1, 0 violations), 44 min at 12 threads, peak
       26.2 GB; ``eco_check.tcl``: 0 router violations, 0 nets without a
       wire, 0 antenna violations; 3,062 s in all
   * - Final stage
     - setup +11.3, hold +6.2

cfg_clk balance
---------------

A whole sign-off run with ``--record`` on that database (``make signoff
SIGNOFF_RECORD=--record`` in the project folder with ``build`` linked to
G1's build) ended ``SIGNOFF PASS peq_solver: 29 passed; not applicable:
frozen, antenna, levels, faults, record`` and wrote ``runs/signoff.csv``.
The own checks ended ``7 passed, 2 failed``::

    FAIL cfg_clk balance at SS: mean arrival 317.3 ps against core_clk's 298.6 ps, +18.6 ps (limit 10 ps)
    FAIL cfg_clk balance at FF: mean arrival 195.2 ps against core_clk's 181.5 ps, +13.8 ps (limit 10 ps)

The clock tree stage had left the gap at -1.9 ps on placement parasitics,
with six ``BUFx4`` at the ``cfg_clk`` port. Routed, core_clk's registers
came out at a mean of 298.6 ps (SS), where F2's were at 315.0 ps, and the
port chain, with its short wires, much as estimated. The new stage
``balance`` (``flow/scripts/balance.tcl``) measures the gap on the ECO
stage's extracted database and swaps the chain's buffers one at a time while
each swap narrows the worse corner's gap::

    cfg_clk balance: gap +18.6 ps (SS), +13.8 ps (FF) before
    cfg_clk balance: cfg_clk_balance_1 to BUFx4_ASAP7_75t_SL, gap +12.4 ps (SS), +11.9 ps (FF)
    ...
    cfg_clk balance: cfg_clk_balance_6 to BUFx4_ASAP7_75t_SL, gap -5.6 ps (SS), +7.6 ps (FF)
    cfg_clk balance: 6 swaps, gap -5.6 ps (SS), +7.6 ps (FF) after

At FF the first swap gained 1.9 ps and each later one under 1 ps, and the
chain has no swap left. A larger gap would need a buffer more or less, which
the stage does not make. Its stop when the gap stays above 10 ps was seen
to fail on a bad input: on a copy of ``9_eco.odb`` with the six buffers
swapped to RVT it measured +66.4 ps (SS) and +28.3 ps (FF), found no LVT
buffer to swap and stopped with ``balance: cfg_clk's mean arrival is still
66.4 ps from core_clk's``. After the final
stage: setup +11.3 ps, hold +4.9 ps.

Release run
-----------

``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12 SIGNOFF_RECORD=--release``
in the project folder at commit 7c74042, with ``build`` linked to G1's
build, kept every stage by content hash and ran the release run and the own
checks side by side in 17 minutes::

    SIGNOFF PASS peq_solver: 30 passed; not applicable: frozen, antenna,
    levels, faults
    own checks: 9 passed, 0 failed
    make signoff: PASS

.. image:: images/g1_routed.png

.. list-table::
   :header-rows: 1

   * - Figure
     - F2 (release 1.0)
     - G1 (release 1.1)
   * - Setup, ``func`` at SS (ps)
     - +12.0
     - +11.3
   * - Hold, worst (ps)
     - +2.1 (FF, ``psum0.ram/addr_in[0]``)
     - +4.9 (``func`` at FF, ``csr_block.core_access_wdata[21]``)
   * - SRAM library hold time at FF (ps)
     - 50.0
     - 55.0
   * - ``cfg_clk`` balance, SS and FF (ps)
     - +4.2 and +4.3
     - -5.6 and +7.6
   * - Static IR drop, VDD and VSS
     - 0.94% and 1.07%
     - 0.94% and 1.17%
   * - Power at TT
     - 49.1 mW
     - 49.1 mW
   * - Cells after synthesis, placed
     - 59,514 and 60,832
     - 59,612 and 61,316
   * - Standard cell area (um^2)
     - 8,562.24
     - 8,611.25
   * - Port-register skew, clock-pin slew
     - 40.2 ps and 28.2 ps
     - 43.1 ps and 27.7 ps

``record`` compared the figures with the record run's: hold +4.9 against
+6.2 ps (within 18.9 ps), and the rest
differ by less than 0.01%. ``lock`` and ``rebuilt`` passed. The
worst hold moved from the SRAM pins to a ``cfg_clk`` to ``core_clk``
crossing once the balance swaps had made ``cfg_clk`` earlier. The worst hold
in ``shift`` is +6.2 ps at ``psum1.ram/addr_in[6]``.

Not run: a rebuild of G1 from a clean clone at 7c74042. G1's stages ran
in a fresh clone of 2d99337, and the ECO and balance stages again in the
project folder on the same build.
