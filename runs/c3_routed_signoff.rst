Routed sign-off, the ECO stage, and run C3
==========================================

Sign-off run b2full
-------------------

``signoff run signoff/peq_solver.toml -j 6 --record`` on run B2's routed
database (commit 0161bee). B2's ECO stage had failed, so ``9_eco.odb`` is a
copy of ``8_route.odb`` and the final stage, the GDS (the platform's
``do-gds``) and the views were run by hand with the flow's own scripts and
settings. This is the first whole sign-off run on a routed database. It took
42 minutes at 6 threads and ended::

    SIGNOFF FAIL peq_solver (not signed off): 14 passed; failed: routing, power,
    drc, lvs, corners, parasitics, sdc, constrained, exceptions; open: rtl, ir,
    slack, clocks, electrical

Each of the nine failed checks failed only on its ``pending/*`` item: the
check passed, and its pending row, written for the unrouted database of the
earlier runs, had to go. Every item of routing, LVS, DRC (258 rules, no
marker), parasitics, power and the constraint checks passed. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup, func, SS
     - -23.1 ps, transform_engine.last_unit[8] to twid.ram/addr_in[2], 2 of 14,102 endpoints
   * - slack
     - hold, func and shift, SS / TT / FF
     - -14.0 / -2.5 / -4.6 ps, scan inputs to scan flops (scan_in[9] to compounder.beat_main[1]/SI at SS)
   * - clocks
     - clock-pin slew at TT
     - 114.6 ps against 60 ps at cfg_reset_pipe.entry[0], 16 of 6,633 pins over
   * - clocks
     - port-register skew, SS
     - passes: 39.0 ps against 47.15 ps (core_clk), 12.2 ps against 94.3 ps (cfg_clk)
   * - electrical
     - port_buffers
     - nine inputs meet logic with no buffer: coef_in_tvalid, csr_rready, csr_wstrb[1:0], probe_tvalid, scan_in[3], scan_in[4], scan_in[8], scan_in[9]
   * - ir
     - static drop
     - VDD 3.92% (27.4 mV at clkbuf_2_0__f_core_clk), VSS 5.39% (37.7 mV at psum0_ram_clk), against 3%
   * - rtl
     - registers
     - 339 of 6,684 next states differ (``rtl_check.rst``)

Power on the workload at TT is 48.98 mW (sign-off's power check, SRAMs
included).

IR drop
~~~~~~~

The worst drop in each 25 um tile, in mV, from sign-off's
``ir/VSS.voltage.csv`` (north at the top, west on the left; the zeros are
tiles with no cell pin, inside psum1)::

    35.3  33.5  30.8  30.6  33.4  29.1  27.4  27.4  27.3
    37.7  36.7  30.6  33.6  34.1  29.7  30.9  28.3  27.6
    34.4  34.4  32.8  30.9  30.4  29.7  30.3  28.0  27.6
    35.0  35.0   0.0  34.7  28.7  27.7  29.6  28.8  28.0
    37.4  35.6  32.4  34.0  29.5  29.5  28.1  28.5  28.2
    34.3  34.3   0.0  30.7  28.9  28.8  28.1  28.2  28.2
    34.6  34.6  33.7  31.7  30.7  29.1  30.1  28.8  28.7
    34.9  34.9   0.0  32.4  31.8  29.8  29.2  29.1  29.0

No VSS pin in the block is less than 27 mV below its feed points, and the
drop varies by only 10 mV across the block. Most of the drop therefore lies
between the M9 feed points and the cells' M1 rails, not in the spread across
the block. VSS has 9 feed points to VDD's 16 (the 50 um lattice offset by
half a pitch leaves VSS one column and one row short inside the die), and
VDD's drop is 10 to 27 mV. The fix belongs to the grid (more cuts between M1
and M2, denser or wider lower straps) and has not been made; the grid and
feed points are unchanged since B2.

The ECO stage
-------------

Four trials on B2's routed database decided the ECO stage (commits b001d48
and d9de036). All read B2's extracted parasitics at both corners.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Result
   * - B2's ECO stage
     - repair on placement estimates, all cells free in legalisation
     - 1,018 hold buffers, wires of 3,250 nets removed; detailed route broke connectivity on many nets
   * - swap and hold, no route
     - threshold swaps only for setup, hold buffers, on extracted parasitics
     - 16 swaps: setup -23.1 to +5.6 ps; 22 buffers: hold -14.3 to +5.1 ps (before rerouting)
   * - router alone
     - ``detailed_route`` on the unchanged routed database, 8 threads
     - 244 violations at 30% and 389 at 60% of the first pass; stopped there
   * - ECO without the global routes
     - margins 10 ps setup and 8 ps hold; only new cells move
     - 30 swaps, 25 hold buffers, wires of 180 nets removed; 721,961 violations at 30% of the first pass; stopped
   * - ECO with the global routes read back
     - the database's guides written out and read into the global router ahead of the parasitics; input ports buffered; stopped before detailed routing
     - 30 swaps (setup +10.0 ps), 9 port buffers, 110 hold buffers (hold +8.1 ps), wires of 526 nets removed, 305 of them for changed guides alone

With the guides read back, an incremental global route with no edit at all
changed the guides of 560 of 65,292 nets, each losing an M1 guide or two,
and kept the rest. Without them, the incremental route in a fresh session
gave the design 592,420 guides against the routed database's 585,023, and
the detailed router met the 721,961 violations. That the second is caused by
guides that the wires no longer follow is likely and not proven.

Reading the guides after the parasitics changed the hold repair: 3 buffers
and -7.1 ps left (RSZ-0064), against 25 buffers and +8.1 ps when they are read
first. The stage reads them first.

No trial ran the ECO's detailed route to the end on B2; C3's ECO stage
tried it, below.

One more trial, on C3's routed database: the router alone after fill was
removed and placed again, ``global_connect`` and ``set_routing_layers``, at
3 threads, met 250 violations at 30% of its first pass and was stopped. So
fill, supply connection and layer settings do not cause the 700,000. A
last trial read the guides back, started and ended the incremental global
route with no edit, and ran the router at 8 threads: 250 violations at 30%
and 40%, stopped. The incremental global route alone is therefore not the
cause either; the edits themselves (new cells, removed wires, swaps made by
the resizer) remain the suspects.

C3
--

C3 is ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12
SIGNOFF_RECORD=--record`` on a clean clone. Its stages up to placement were
kept from B2: their inputs are unchanged since commit 0161bee, so the flow's
content hashes matched and ``make`` reported each as ``inputs unchanged``.
From the clock tree on it ran with commit b001d48 (far-sink clock buffers of
693937a, the global route's incremental route started ahead of each repair).
The ECO stage and those after it were run again as the stage changed, last
with commit 7ef9b96; each time ``make`` kept the routed database, whose
inputs were unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (slow corner setup, worst hold, ps)
   * - Clock tree and repair
     - 5,011 hold buffers; setup -17.0 (twid.ram/addr_in[7]), hold +7.8
   * - Global route and repair
     - no overflow (M3 at 31.6%, M2 at 27.8%); setup -1.9, hold +5.2
   * - Detailed route
     - 0 violations and 0 antenna violations, 1 h 27 min at 12 threads, peak 26.3 GB
   * - Routed, extracted
     - setup -5.8 (compounder.rows[137]), hold -6.8 (fast corner, csr_block.config_window_length[11]/SI)
   * - ECO with reroute (d9de036)
     - 41 swaps, 71 hold buffers, 7 port buffers; detailed route at 700,526 violations at 30% of the first pass, stopped
   * - ECO, swaps by the resizer (34b1fe6)
     - 16 threshold swaps: setup +10.0 in the ECO's session; hold -6.8, -3.1 and -1.6 left on three scan-input paths. Sign-off then found 44 nets of the swapped cells open (lvs, parasitics) and 6 wires missing from the GDS; the run was stopped
   * - ECO, swaps by odb (7ef9b96)
     - the same 16 swaps made by ``eco_apply.tcl``; the final stage's extraction reads setup +1.1, hold -6.8

The layout picture is ``images/c3_routed.png``, drawn from
``10_final.def`` by ``flow/scripts/layout_image.py``.

Sign-off run ``full`` of C3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran the whole sign-off run with ``--record`` (44 minutes
for the make target at 12 threads) and the own checks::

    SIGNOFF FAIL peq_solver (not signed off): 23 passed; failed: clocks;
    open: rtl, ir, slack, electrical
    own checks: 6 passed, 1 failed (clock_tree)
    make signoff: FAIL

``clocks`` passed every item (clock-pin slews now within 60 ps after the
far-sink buffers) and failed only because its pending row was left from
b2full; the row is removed. Routing, DRC, LVS, parasitics, power (49.0 mW
at TT), corners, constraints, bench, coverage (98.9% of lines and
branches), mutants (96.7% of all, 100% of control), gatesim and equiv
pass. Open, with the figures in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - C3
     - b2full
   * - setup, worst of every mode and corner
     - +1.1 ps
     - -23.1 ps
   * - hold, worst
     - -3.3 ps, func FF, scan_in[5] to csr_block.config_window_length[11]/SI (one endpoint)
     - -14.0 ps
   * - port_buffers
     - 7 inputs
     - 9 inputs
   * - IR drop VDD / VSS
     - 3.94% / 5.38%
     - 3.92% / 5.39%
   * - rtl
     - 339 registers
     - 339 registers

The own clock check (extracted parasitics, slow corner): core_clk
registers 249.2 to 342.7 ps (mean 301.0), the worst 51.8 ps early against
47.2 ps (``scheduler.accumulate_modem[6]``); SRAMs within +41.3 ps of the
register mean and clock-pin slews at 35.2 and 27.7 ps now pass. The other
six own checks pass: 12 chains of 552 to 553 flops, scan shift through every
chain, 7.96% SLVT cells, the floorplan, the four-state reset simulation and
the reciprocal latency (15 cycles).

Next work
~~~~~~~~~

- Find why the ECO's detailed route meets 700,000 violations: the router
  alone, after fill was placed again, and after an incremental global route
  with no edit, stays near 250 at 30%. Until
  then, buffer the seven inputs at placement and give the scan inputs'
  hold paths margin there.
- Strengthen the grid between M9 and M1 for IR drop, and give VSS as many
  feed points as VDD.
- Decide on ``-keepdc`` synthesis for the ``rtl`` check.
