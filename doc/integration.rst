Integration notes
=================

The solver is a flat hard macro with one supply pair on M9 and signal pins
on three edges. These are the conditions that the chip must meet for the
block's sign-off to hold.

Clocks
------

``cfg_clk`` must be ``core_clk`` divided by two, with its rising edges
aligned to every second rising edge of ``core_clk``. At the block's pins the
two clocks must arrive within 25 ps of each other at every corner. The block
times every path between them as one ``core_clk`` period and has closed them
with those 25 ps added to the uncertainty, so a larger skew breaks timing
that the block's views do not show.

In scan shift the chip must bypass its divider, so that both clock pins
carry the same 10 ns shift clock. With a running divider ``cfg_clk`` would be
20 ns against 10 ns on the core side.

Resets
------

Both resets are synchronous to their own clocks and active low. Hold
``core_rst_n`` low for at least 16 ``core_clk`` cycles and ``cfg_rst_n`` for
at least 8 ``cfg_clk`` cycles. Either can be applied alone. The interface
specification lists what each one clears and what each port does meanwhile.

Streams
-------

The block has no buffer for a coefficient set. The MAC must accept
``coef_out_*`` while it is still sending ``coef_in_*``, because the block
takes a current-set beat only as fast as it sends a new-set beat. A MAC that
sends a whole current set before taking any of the new one stalls both
streams.

After a core reset the block drops ``coef_in_*`` beats until its next
``coef_req_*`` handshake. The MAC must finish or drop every set that was
requested before that handshake.

The burst receiver must keep ``probe_tvalid`` high from the moment it
raises it until the beat is accepted, as AXI4-Stream requires. The block
relies on this to find the start of a probe after a core reset.

Power
-----

The block's supply pins are straps on M9. The static IR-drop budget of 3%
per rail holds with the chip feeding each rail at points on a 50 um grid,
VDD and VSS interleaved. A coarser bump pitch (100 um) does not hold 3%.
The budget is the block's alone; the chip's own grid drop adds to it.

Signal pins
-----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Budget in func
   * - west
     - ``probe_*``
     - 425 ps in and out
   * - east
     - ``coef_in_*``, ``coef_req_*``, ``coef_out_*``
     - 520 ps
   * - north
     - ``csr_*``
     - 755 ps on ``cfg_clk``
   * - south
     - clocks, resets, ``scan_*``
     - 50% of the period, 40% of 10 ns in shift

Budgets count from the mean clock arrival at the block's registers. Inputs
are timed with a BUFx4_ASAP7_75t_L driver and outputs with a 5 fF load.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``peq_solver.gds``
     - the layout, streamed with the platform's layer map; the SRAMs are
       references to the kit's fakeram cells, which have no drawn layout
   * - ``peq_solver.lef``
     - abstract with one obstruction per used layer over the whole outline,
       signal pins on M5 (north and south) and M6 (west and east), VDD and
       VSS straps on M9
   * - ``peq_solver_ss.lib``, ``peq_solver_ff.lib``
     - timing models of the functional mode at SS and FF, each written with
       that corner alone, from the extracted parasitics and without an input
       driver, so the chip's own drivers count once
   * - ``peq_solver.v``
     - netlist without taps, fill and decap cells
   * - ``peq_solver.spef``
     - parasitics of the final layout
   * - ``peq_solver.sdc``
     - the functional mode as signed off, with each port budget's reference
       register named

The Liberty models give the standard-cell area, not the outline, and have
no shift mode. The SDC names internal register clock pins, so it serves
flat timing with the netlist, not the Liberty models.
