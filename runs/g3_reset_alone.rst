Run G3: one reset alone in mid-traffic
======================================

G3 rebuilds the block from synthesis for one RTL fault of run G2 in the
accumulator's record of an open probe. As with G2, the change is in the
RTL, so the layout was made as a new run and not patched.

Fault and mend
--------------

G2 made every cfg reset clear the record and end a resync, because only a
cfg reset could settle the record at power-up. A cfg reset alone in
mid-traffic then changed what the block did with the probe stream, which
lives in the core domain. After a cfg reset alone in a paused probe, an
abort no longer dropped the rest of that probe: it was summed for the next
request (``HEAD`` 0x00019234) or, for another modem, counted in
``DROPPED``. A cfg reset alone during the drop of a probe cut by a core
reset ended the drop, and the rest was summed (``HEAD`` 0x00009236). And an
abort's drop, which the cfg reset left alone, outlived a reset of both
domains, so the receiver's new probe was dropped (``HEAD`` 0x00018238).

The accumulator now keeps, for each domain, whether a beat has been accepted
since that domain's last reset (commit 40907b1). A reset is alone when a
beat has been accepted since the other domain's last reset, and then it
leaves the record and any drop as they are. Both resets with no beat between
them, together or in either order, clear the record and end the resync and
the abort's drop. A beat accepted on an edge at which a reset acts counts
before that reset. Whichever reset comes first at power-up settles its own
flag, so the second one settles the record, as G2's power-up runs require.
The interface specification (Resets), the integration notes and the
specification's reset table state the rule (commit 6807e54).

Tests
-----

The bench's new run ``+test=reset_alone`` has four cases: an abort after a
cfg reset alone in a paused probe of the head's modem and of another
modem, a cfg reset alone during the drop after a core reset, and an abort
whose drop meets a later cfg reset with no beat since the core reset.
``tests/resetalone/run.sh`` runs each case at 1, 2 and 4 butterflies from
four seeds. On the RTL of e8c6347 all 48 runs fail, for example::

    BENCH FAIL test=reset_alone case=abort_after_cfg: abort after a cfg reset alone: HEAD 00019234 after the TLAST of the paused probe, expected 00018234 (core cycle 11492)
    BENCH FAIL test=reset_alone case=abort_drop_both: abort, then a reset of both domains: HEAD after the new probe: register 024 reads 00018238, expected 00019238 under mask ffffffff (core cycle 15532)

On 40907b1 all 48 pass, and so do the 42 power-up runs. The accumulator's
unit bench was brought to the rule, with seven new cases among them a beat on
the first edge of a cfg reset after a core reset. All 41 of its runs fail on
e8c6347, in six cases each, and pass on 40907b1. Sign-off run
``function6`` (bench of 4f45a02) passed 12 runs, with coverage at 98.9% of
lines and branches and 29 of 30 and 20 of 20 mutants caught
(``doc/verification.rst``).

A first ``function5`` failed ``design`` and ``mutants``: the bench then
overrode ``BUTTERFLIES`` on the dut, which sign-off does not allow. The
runner now compiles a copy of the bench that sets the parameter.

Flow
----

G3 is ``make layout views FLOW_THREADS=10`` in a clean clone of 40907b1,
every stage from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (setup at SS, worst hold, ps), time
   * - Synthesis
     - 59,287 cells, 137 s
   * - Floorplan, global placement
     - utilization 55.8%, 288 s for the placement
   * - Clock tree and repair
     - setup +3.9, hold +9.6 (placement parasitics); ``cfg_clk`` chain
       6 x 24.4 ps, gap 2.0 ps; 269 s
   * - Global route and repair
     - setup +10.2, hold +4.9; no overflow, 251 s
   * - Detailed route
     - 0 violations after 7 passes (17,512, 2,119, 1,515, 43, 5, 5, 0),
       43 min at 10 threads, peak 25.8 GB
   * - Routed, extracted (ECO stage)
     - setup -0.6, hold -9.1 (FF, ``psum1.ram/addr_in[1]``)
   * - ECO with ``ECO_REROUTE=1``
     - 13 threshold swaps for setup (+15.6 after), 11 for hold, 82 cells
       added for hold; every signal wire routed again in 7 passes (17,939,
       2,305, 1,517, 33, 2, 2, 0); ``eco_check.tcl``: 0 router violations, 0
       nets without a wire, 0 antenna violations; 2,791 s. After it: setup
       +8.9, hold -0.8 (FF, ``psum0.ram/ce_in``)
   * - ``cfg_clk`` balance (40907b1's balance stage)
     - three swaps, gap +10.3 to -3.4 ps (SS) and +6.2 to +2.5 ps (FF)
   * - Final stage
     - setup +8.9, hold -0.8

The chain at the ``cfg_clk`` port came out 10.3 ps late once routed, not
22 to 25 ps as in G2, so three swaps brought both corners inside 10 ps.

First sign-off and the balance stage's new swaps
------------------------------------------------

``signoff run`` on that database (``g3a``, from the project folder at
6cc3919) ended::

    FAIL  slack        35 of 36 items passed
            fail hold/func/FF: -0.000775 ns (at least 0), probe_accumulator.psum_chip_enable[0]$_SDFF_PP0_/QN to psum0.ram/ce_in; 1 of 14104 endpoints miss, by 0.000775 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 65.638 ps (at most 60), regularized_inverse.rows_valid$_SDFFE_PP0P_/CLK; 2 of 6633 pins over
    SIGNOFF FAIL peq_solver (not signed off): 27 passed; failed: slack, clocks, rebuilt

``rebuilt`` failed because ``views/`` still held G2's Liberty. The hold miss
came from the ECO stage's reroute, after its own hold repair. The two slow
clock pins belong to registers that the clock tree stage left on trunk
nets of the register tree, ``clknet_2_3_0_core_clk_regs`` and
``clknet_2_0_0_core_clk_regs``: each ``BUFx8`` trunk buffer drives a dozen
leaf buffers over 50 to 80 um, a dummy load and one register
(``regularized_inverse.rows_valid`` at 65.6 ps and
``butterflies[1].b_held[4]`` at 61.6 ps, TT). We probed the fixes on
sign-off's own timing setup before changing the flow:

.. list-table::
   :header-rows: 1

   * - Swap
     - Clock slew at TT, the two pins (ps)
     - Worst setup SS, hold FF (ps)
   * - none
     - 65.6, 61.6
     - +8.9, -0.8
   * - both trunk buffers L to SL
     - 59.1, 58.2
     - +17.8, -0.8
   * - and ``psum_chip_enable[0]`` L to R
     - 59.1, 58.2
     - +17.8, +5.5

The faster trunk buffers bring those two subtrees about 6 ps earlier, which
the balance that follows takes in. The balance stage now makes both kinds of
swap, all on the routed wires (commit 7d363b9): a register clock pin over
70 ps at SS (the flow has no TT view, and every other register stays under
it) gives its net's driver the next faster flavour, and a hold path under
2 ps after the reroute gives its launching register the next slower flavour
while the setup at its pins keeps 10 ps::

    clock slew: 94.1 ps at regularized_inverse.rows_valid$_SDFFE_PP0P_/CLK, driven by clkbuf_2_3_0_core_clk_regs (BUFx8_ASAP7_75t_L)
    clock slew: 78.7 ps at transform_engine.butterflies[1].b_held[4]$_SDFF_PP0_/CLK, driven by clkbuf_2_0_0_core_clk_regs (BUFx8_ASAP7_75t_L)
    cfg_clk balance: gap +10.7 ps (SS), +6.3 ps (FF) before
    cfg_clk balance: cfg_clk_balance_3 to BUFx4_ASAP7_75t_SL, gap -3.0 ps (SS), +2.6 ps (FF)
    hold: -0.8 ps at psum0.ram/ce_in; probe_accumulator.psum_chip_enable\[0\]$_SDFF_PP0_ to SDFHx1_ASAP7_75t_R, hold 9.9 ps, setup 334.7 ps at its pins
    hold: worst 5.5 ps after the stage's swaps

Only the balance stage and those after it ran again, from G3's ECO
database. Clock slew at TT is then 59.1 ps against 60 ps, the smallest
margin in the run. A register left on a trunk net is the cause, and a tree
that keeps registers on leaf nets would remove it, which needs a run from
the clock tree stage on.

Sign-off
--------

The record run ``g3r`` (``make signoff SIGNOFF_RECORD=--record`` at
63497de, with the views of the new database committed) ended ``SIGNOFF
PASS peq_solver: 29 passed; not applicable: frozen, antenna, levels,
faults, record`` and wrote ``runs/signoff.csv``. The own checks ended ``9
passed, 0 failed``::

    PASS cfg_clk balance at SS: mean arrival 303.4 ps against core_clk's 306.4 ps, -3.0 ps (limit 10 ps)
    PASS cfg_clk balance at FF: mean arrival 190.6 ps against core_clk's 188.0 ps, +2.6 ps (limit 10 ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - G2, ``g2r2`` (6fb1ea2)
     - G3, ``g3r`` (63497de)
   * - Worst setup
     - +6.0 ps (func, SS)
     - +17.8 ps (func, SS, ``wbuf0.ram/wd_in[113]``)
   * - Worst hold
     - +8.2 ps (func, FF)
     - +5.5 ps (func, FF, ``compounder.rows_lane``)
   * - ``cfg_clk`` against ``core_clk``, SS and FF
     - -0.1 and +11.5 ps (limit 10)
     - -3.0 and +2.6 ps
   * - Clock pin slew, TT
     - 29.5 ps
     - 59.1 ps (limit 60)
   * - Port skew, ``core_clk``, SS
     - 39.2 ps
     - 32.3 ps (limit 47.2)
   * - IR drop, VDD and VSS
     - 1.23% and 1.03%
     - 1.38% and 1.11%
   * - Power at TT on the workload
     - 49.1 mW
     - 49.1 mW
   * - Cells placed
     - 60,924
     - 61,319
   * - SLVT share
     - 14.27%
     - 10.57%

The release run, ``make signoff SIGNOFF_RECORD=--release`` at 1919f56 (tag
``v1.2``), built the balance stage and those after it again, since the
balance script's comment had changed, with the same six swaps. It ended
``SIGNOFF PASS peq_solver: 30 passed; not applicable: frozen, antenna,
levels, faults``, with ``record`` within 2% of ``g3r``, and the own checks
again 9 of 9.

Setup and hold rest on the SRAMs' typical-only Liberty and are estimates.
Sign-off's ``rtl`` check proved 20,736 of 20,739 compare points equal to the
RTL of 40907b1 and left three to 20,000 random cycles, with no difference.
Not run on G3: a rebuild from a clean clone of the final commit in one
``make signoff``. The stages up to the ECO were built in a clone of
40907b1, whose flow files match the final commit's except the balance
stage, and only the balance stage and what follows it were built again.
