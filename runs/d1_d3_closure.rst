Closure runs D1 to D3
=====================

Runs D1 to D3 rebuilt the block from a clean clone with every fix that the
record of run C3 asked for: the RTL without its own redundancy
(``rtl_check.rst``), scan chains ordered by clock gate and HB delay cells for
hold (``scan_order.rst``), the bump map and the denser M8 and M9 grid
(``ir_grid.rst``), buffers on every port at placement, a 10 ps hold margin on
input ports in the flow's constraints, and setup margins of 20 ps after the
tree and 10 ps after global route. Each ran ``make signoff FLOW_THREADS=12
SIGNOFF_THREADS=12 SIGNOFF_RECORD=--record`` in the same clone, so a later
run kept the stages whose inputs had not changed.

D1: port buffers stacked up
---------------------------

D1 (commit 1d24f12) was stopped at the start of detailed routing, because
global route's repair ended far off::

    After repair: 197 ports had lost their buffer and got a new one   (clock tree)
    After repair: 8 ports had lost their buffer and got a new one     (global route)
    tns max -185.1
    wns max -30.8

The worst paths were all inputs. On ``coef_in_tdata[18]`` the path ran
through three buffers and two HB4xp67 cells of 110 ps each at SS::

    port_buffer_7074/Y (BUFx2_ASAP7_75t_R)     32.3
    hold7062/Y (HB4xp67_ASAP7_75t_R)          111.3
    port_buffer_6848/Y (BUFx2_ASAP7_75t_R)     46.3
    input4972/Y (BUFx2_ASAP7_75t_R)            37.5
    hold5996/Y (HB4xp67_ASAP7_75t_R)          108.9

Setup repair had taken 197 of the buffers that ``buffer_ports`` put on the
ports at placement, and ``buffer_bare_ports`` put them back after the
repairs, unrepaired. It also counted a hold repair's HB cell on a port net as
logic, so each stage put one more buffer in front of it. The fixes
(e298864): HB cells count as buffers, and the port hold margin went from 20
to 10 ps, which still covers the 8 to 10 ps that C3's input paths lost after
global route. The port buffers are now held ``dont_touch`` during setup
repair (2396b47).

D2: hold repair and held buffers
--------------------------------

D2 (commit e298864) stopped in the clock-tree stage::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'probe_tlast'.

With the port buffer ``dont_touch``, hold repair tried to buffer the port
net with no load left to move. The hold is now lifted before hold repair,
which adds cells and removes none (1084f52).

D3
--

D3 (commit 1084f52) kept D1's stages up to global placement.
Its figures, stage by stage, from the flow's logs (``slack_summary`` at
both corners; the flow times ``flow.sdc``, with scan_en free and the 10 ps
input hold margin, so its hold is stricter than sign-off's):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Other
   * - clock tree, after repair
     - +1.3
     - -1.8
     - 0 ports rebuffered; 1,235 hold cells (1,234 HB4xp67, 126.0 um^2)
   * - global route, before repair
     - -17.5 (TNS -124.9)
     - -0.7
     -
   * - global route, after repair
     - +9.8
     - +5.4
     - no overflow; 1,247 hold cells, 127.2 um^2
   * - detailed route
     -
     -
     - 0 violations (16,978, 2,316, 1,416, 53, 0 by iteration), 1 h 47 min at 12 threads, peak 26.7 GB
   * - extracted, before ECO
     - +1.3
     - +1.6
     -
   * - extracted, after ECO (2 threshold swaps)
     - +11.8
     - +1.6
     - no port without a buffer

Global route against extraction, for the margins of the repairs: setup lost
8.5 ps (+9.8 to +1.3) and hold at FF 3.8 ps (+5.4 to +1.6). C3 lost 3.9 ps
of setup over the same step. The 10 ps setup margin after global route is
therefore about right, and the ECO's swaps found 10 ps more with two cells.

Hold cells against run C3, at the clock-tree stage: 5,011 BUFx2 (365.3
um^2) in C3, 1,235 cells (126.0 um^2) in D3, from the scan order by clock
gate and the HB4xp67 cells (``scan_order.rst``).

Sign-off run ``d3`` (``signoff run signoff/peq_solver.toml -j 10 --out
build/signoff/d3 --record``) was started by hand as soon as the GDS stage
had finished, beside the views stages, and the own checks ran beside it, to
save the time that ``make signoff`` spends running them one after the other
(the Makefile now runs them side by side, 3fbf1a7). It took 25 minutes and
ended::

    SIGNOFF FAIL peq_solver (not signed off): 26 passed; failed: electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every item that C3 left open passes except electrical: setup +11.8 ps (SS),
hold +1.6 ps (FF), no port without a buffer, static IR drop 0.94% on VDD and
1.07% on VSS, and ``rtl`` with every register proved or matched in 64 random
runs. The ``electrical`` item fails on slew at two nets::

    fail slew/func/SS: 2 pins over; worst _109199_/A 0.3369 ns (at most 0.32), _109201_/A 0.3358 ns (at most 0.32)
    fail slew/func/FF: 13 pins over; worst _109199_/A 0.3419 ns (at most 0.32), _109201_/A 0.3407 ns (at most 0.32)

The first is a TIELOx1 at the south edge whose net reaches five loads over
180 um. The ECO stage had seen it (``ECO: 1 tie cells with more than one
load``), but splitting it needs new cells and wires, which the ECO can't yet
reroute. The other eleven pins at FF are loads of one BUFx10 net with 62
loads, at 0.320 to 0.330 ns. Both are fixed in the flow for the next run:
``repair_tie_fanout`` after stitching (4fa29ed, five tie cells for the one on
the trial placement), and electrical repair 10% inside the limits after the
tree and after global route (29a6482).

.. list-table::
   :header-rows: 1

   * - Figure
     - C3 (sign-off ``full``)
     - D3 (sign-off ``d3``)
   * - Verdict
     - FAIL, 23 passed
     - FAIL, 26 passed, electrical failed
   * - Setup, worst (ps)
     - +1.1
     - +11.8
   * - Hold, worst (ps)
     - -3.3
     - +1.6
   * - Ports without a buffer
     - 7
     - 0
   * - Static IR drop, VDD / VSS
     - 3.94% / 5.38%
     - 0.94% / 1.07%
   * - rtl
     - 339 registers differ
     - pass
   * - Placed cells
     - 65,040
     - 60,975
   * - Cell area (um^2)
     - 8,869.64
     - 8,576.07
   * - SLVT share of cells
     - 7.96%
     - 14.72%
   * - Power at TT (mW)
     - 49.0
     - 49.13

Own checks on D3's final database: floorplan, SLVT, chains, scan shift,
four-state and reciprocal latency pass. Two fail, and stand in
``signoff/pending``:

- ``clock_tree``: ``cfg_clk``'s mean arrival is 5.6 ps after ``core_clk``'s
  at SS and 5.0 ps at FF (limit 10 ps), but psum0 and psum1 are clocked
  2.7 ps after the latest ``core_clk`` register at SS (361.1 ps against
  358.4 ps) and 1.6 ps at FF. The check holds each SRAM inside its tree's
  register range, our reading of the specification's "see the registers'
  arrival", which gives no figure.
- ``views``: 50 of 274 clock-to-output arcs of the Liberty are early by up
  to 11.75 ps at SS (``csr_awready``, 459.1 ps against the block's 464.6 ps)
  and 5.1 ps at FF. Setup, hold, insertion, LEF pins and layers agree. The
  cause was in the check (commit bc94e2b): the model gives each output its
  port wire's capacitance as pin capacitance, which OpenSTA adds to the
  load, and the check read the tables without it. Read with it, D3's views
  pass, 274 of 274 arcs within 0.38 ps.

The ECO stage with new cells (``ECO_REROUTE=1``) was not tried on D3: the
routed database was ready only when sign-off had to start, and a second
detailed route beside sign-off risked the memory of both.

ECO trials on D3's routed database
----------------------------------

Trials E1 and E2 are in ``eco_trials.rst``. The first account of E1 here
put its legalisation failure on ``remove_fillers`` leaving the decap cells;
that was the trial's own script, which locked the cells before removing the
fill.
