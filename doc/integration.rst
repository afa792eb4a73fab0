Integration notes
=================

The solver is delivered as one flat ASAP7 hard macro, ``peq_solver``, with
seven SRAM macros inside, signal pins on all four edges and one supply pair
on M9. These notes give what the chip must provide for the block's
sign-off to hold: where the block goes, how it is clocked, reset, fed and
tested, and what its timing models contain. Register and port behaviour is
in the interface specification.

Measured figures are taken from run G3 (sign-off run ``g3r``, commit
63497de), and are
collected in the section `Figures of run G3`_ at the end, so that a later run
replaces them in one place. Everything else here follows from the specification and
the scripts.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views`` from the
final database ``build/flow/10_final.odb``. The LEF and the two Liberty
files of run G3 are committed under ``views/`` (``make
views-release`` copies them there), and sign-off's ``rebuilt`` check holds
them equal to the ones that a rebuild writes. GDS, netlist, SDC and SPEF
are rebuilt by ``make views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``peq_solver.gds``
     - the layout, streamed with the platform's layer map. The SRAMs are
       references to the kit's fakeram cells, which have no drawn layout.
   * - ``peq_solver.lef``
     - abstract with the outline, the signal pins, the VDD and VSS straps on
       M9 as pins, and one obstruction over the whole outline on every layer
       that the block uses
   * - ``peq_solver.v``
     - final netlist without taps, fill and decap cells
   * - ``peq_solver_func.sdc``, ``peq_solver_shift.sdc``
     - each mode as signed off, with the driver and load of every port and
       each port budget's reference register written out by name. Those
       registers lie inside the block, so the files serve flat timing with
       the netlist and SPEF, not the Liberty models.
   * - ``peq_solver_ss.spef``, ``peq_solver_ff.spef``
     - parasitics of the final layout. ASAP7 has one set of extraction rules,
       so both files hold the same extraction, named by corner.
   * - ``peq_solver_ss.lib``, ``peq_solver_ff.lib``
     - timing models of the functional mode at SS and FF, each written in a
       session with only its own corner loaded, from the extracted parasitics
       and from an SDC with no input driver and no output load

``scripts/check_views.py`` (run by ``make views-check`` and by the own
checks) holds these views against the routed block. It compares every
Liberty arc with OpenSTA on the routed database at that corner, within 2 ps
or 1%, and the LEF's pins, labels, outline and obstructions with the GDS.
Each output of the models carries its port wire's capacitance as pin
capacitance (0.11 to 3.37 fF in run F1's SS model), which OpenSTA adds to the
load of the chip's net, so the clock-to-output tables are read at the chip's
load plus that.

Placement
---------

The outline is a rectangle of 202.392 x 184.41 um with the core inset by
1.08 um on every side (200.232 x 182.25 um). It has been fixed since the RTL
freeze. Place the block unrotated (R0): its pins face the neighbours that
the port budgets assume, the burst receiver to the west and the MAC's
coefficient streams to the east, and the power analysis was made in that
orientation.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Layer
     - Pins lie between
   * - west
     - probe stream
     - ``probe_*``
     - M6
     - y = 55.32 and 129.09 um
   * - east
     - coefficient streams and request
     - ``coef_in_*``, ``coef_req_*``, ``coef_out_*``
     - M6
     - y = 27.66 and 156.75 um
   * - north
     - AXI4-Lite
     - ``csr_*``
     - M5
     - x = 40.48 and 161.91 um
   * - south
     - clocks, resets and scan
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``,
       ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - M5
     - x = 70.84 and 131.55 um

Within each interface the pins follow the order of their names, so buses
keep their bit order along the edge, at least four tracks apart. The LEF
gives each pin's exact rectangle.

Signals inside the block route on M2 to M7 (clock trees on M4 to M7), and the
power grid owns M8 and M9. The LEF therefore obstructs every metal layer
from M1 to M9 over the whole outline, and the chip can route nothing across
the block. It connects only to the pins: signal pins on M5 and M6 at the
edges, and the VDD and VSS straps on M9, which run north to south, 1.6 um
wide, one pair every 8.334 um.

Around the block the chip should keep the rules that the block keeps around
its own SRAMs: a placement halo of at least 2 um, and no channel narrower than
14 um between the block and another macro or the core edge, because rows in
such a gap get no tap cells. The strips in front of the pin spans must stay
open on the pins' own layers, so that every pin can be reached from outside.

Clocks
------

``core_clk`` (943 ps) and ``cfg_clk`` (1,886 ps) enter as pins on the south
edge. The chip divides ``cfg_clk`` from ``core_clk`` by two, with its rising
edges aligned to every second rising edge of ``core_clk``, and must deliver
the two within 25 ps of each other at the block's pins at every corner. The
block times every path between the clocks as one ``core_clk`` period and has
closed those paths with the 25 ps added to the uncertainty (53 ps for setup,
33 ps for hold), so a larger skew at the pins breaks timing that the views do
not show.

Each clock has its own tree inside the block. The ``cfg_clk`` tree is much
smaller, and buffers at its root bring its mean arrival at the registers to
that of ``core_clk`` at the slow corner, so the chip must deliver the pins
aligned rather than skewed. The insertion delay of each tree is in
`Figures of run G3`_, and the Liberty models give its minimum and maximum
for each clock pin at their corner. The block was closed with every input,
clock pins included, driven by a ``BUFx4_ASAP7_75t_L``, so the chip's clock
drivers should give edges no slower than that.

In scan shift the chip must bypass its divider, so that both clock pins
carry the same 10 ns shift clock, again within 25 ps of each other. With the
divider running, ``cfg_clk`` would be 20 ns against 10 ns on the core side.

Resets
------

Both resets are synchronous to their own clocks and active low. The block
registers each twice on entry and passes it through two more registers, so
a reset acts four rising edges of its clock after the pin: outputs with a
reset value take it at the fifth rising edge after the pin falls, and can
leave it from the fifth after it rises. The clocks must run throughout the
reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Minimum length
     - Input budget
   * - ``core_rst_n``
     - ``core_clk``
     - 16 ``core_clk`` cycles
     - 471.5 ps
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 ``cfg_clk`` cycles
     - 943 ps

The entry registers are timed as ordinary synchronous inputs with the budget
above, not as a synchronizer. The chip must therefore drive each reset pin
from a register on that pin's clock (the output of its own reset
synchronizer, for example), never from an asynchronous source.

Either reset can be applied alone, at any time:

* A core reset alone empties the ready queue, drops any solve in progress,
  clears the core registers and counters, and then sweeps both probe banks
  for 2,048 cycles, during which ``probe_tready`` stays low. A set on
  ``coef_out_*`` is cut short. Until the next ``coef_req_*`` handshake the
  block accepts and drops ``coef_in_*`` beats, so the MAC must finish or
  drop every set that was requested before it. The configuration registers
  and the twiddle table keep their values.
* A ``cfg_clk`` reset alone returns the configuration registers to their
  reset values and ends any AXI4-Lite access in progress without a
  response. The chip must reset the AXI4-Lite master with it, or the master
  waits for ever. A solve that has started keeps the configuration that it
  captured.

The order of release is free. The core starts nothing until the host pushes
a request through the register block, and the transfers between the clocks
are cleared on both sides while either reset is applied. When the core reset
comes first at power-up, the AXI4-Lite master must keep ``csr_bready`` and
``csr_rready`` low until the cfg reset has acted, or the core must be reset
again after it, because the register block's power-up state could otherwise
pass the core an access (see the interface specification, Resets). After a core
reset, an access to a core register that starts within 16 ``core_clk``
cycles of ``core_rst_n`` rising can still complete with SLVERR and no
effect, so the host should wait that long. After power-up the host must load the twiddle table while the engine
is idle, before the first solve. The table survives later resets and scan
shift, since every SRAM's chip enable is held low while ``scan_en`` is high.

Streams
-------

The block holds no coefficient set. It takes a beat of the current set on
``coef_in_*`` only as fast as it sends a beat of the new set on
``coef_out_*``, so the MAC must accept the new set while it is still sending
the current one. A MAC that sends a whole current set before it takes any of
the new one stalls both streams. Sets leave in the order of their requests.

The block accepts at most one probe beat every two cycles. After a core
reset alone it drops the rest of a probe that the reset cut, however the
burst receiver spaces the beats. A reset of either domain alone, that is
with a beat accepted since the other domain's last reset, leaves the
block's view of the probe stream as it is. Both resets with no beat accepted
between them, together or in either order, make the block take the stream
to be between probes, so the receiver must then begin a new probe with its
first beat after the resets. The rest of a probe begun before them would be
summed as a probe (see the interface specification, Resets).

Power
-----

The block has one supply pair, VDD and VSS, at 0.70 V at the typical corner
and 0.63 V at the slow one. Its supply pins are the M9 straps. Power and
current in `Figures of run G3`_ are sign-off's figures for the final
netlist on the bench's sustained workload at the typical corner; the
current per rail is that power divided by 0.70 V.

For the SRAMs, sign-off takes the specification's estimates in place of the
fakeram models' own power:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Estimate each
     - Total
   * - ``fakeram7_2048x39``
     - ``psum0``, ``psum1``
     - 3.0 mW
     - 6.0 mW
   * - ``fakeram_256x128``
     - ``wbuf0`` to ``wbuf3``
     - 2.5 mW
     - 10.0 mW
   * - ``fakeram7_256x32``
     - ``twid``
     - 0.8 mW
     - 0.8 mW

The 16.8 mW of SRAMs makes the block's power, current and IR drop
estimates.

The IR-drop figures in `Figures of run G3`_ are the block's own static
drop, from the M9 feed points listed under ``[power]`` in the sign-off
configuration, which stand in for the chip's bumps. The specification limits the block to 3% per rail. The chip's own drop,
from the bumps through its package and grid to those points, adds to the
block's, so the chip must budget the sum.

Bump map
~~~~~~~~

The chip feeds the block through 32 bumps on its M9 straps, 16 for each
rail. They stand in four rows 50 um apart and eight columns 25 um apart, and
VDD and VSS alternate along every row and every column, so a rail's bumps are
50 um apart along a row. Each bump has a square pad of 16 um. The block's M9
straps alternate between VDD and VSS every 4.167 um, so each pad covers four
straps, and it must be joined to the two of its own rail.

The table gives the rail of each bump by its centre, in um from the die's
lower left corner: the first column holds each row's y, and the header each
column's x. North is at the top. Every pad lies wholly inside the 202.392 by
184.41 um die.

.. list-table::
   :header-rows: 1

   * - y (um)
     - 12.33
     - 37.33
     - 62.33
     - 87.33
     - 112.33
     - 137.33
     - 162.33
     - 187.33
   * - 167.2
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 117.2
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 67.2
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 17.2
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Sign-off feeds each rail at points along its own straps under each pad
(``scripts/power_sources.py`` writes them), so moving a bump, or changing the
pad size, changes the block's IR drop.

Timing
------

The block was closed to the port budgets below in ``func``
(``flow/constraints/peq_solver.sdc``). Each budget is an input or output
delay counted from the mean clock arrival at the block's registers, which the
SDC views name as a reference register. For example, ``probe_tdata`` must
reach its pin no later than 425 ps after a ``core_clk`` edge reaches the
block's registers, which is 425 ps plus the tree's mean insertion delay after
the edge at the pin. The minimum of every budget is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max
     - Output, max
   * - ``probe_*``
     - ``core_clk``
     - 425 ps
     - 425 ps
   * - ``coef_in_*``, ``coef_req_*``, ``coef_out_*``
     - ``core_clk``
     - 520 ps
     - 520 ps
   * - ``csr_*``
     - ``cfg_clk``
     - 755 ps
     - 755 ps
   * - ``core_rst_n``, ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - ``core_clk``
     - 471.5 ps
     - 471.5 ps
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 943 ps
     -
   * - every port in ``shift``
     - its interface's clock, 10 ns
     - 4,000 ps
     - 4,000 ps

Inputs were timed with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a
5 fF load. Both modes carry the specification's uncertainty (28 ps setup,
8 ps hold) and 5% derates on cells and nets, early and late. ``scan_en`` is
held at 0 in ``func`` and at 1 in ``shift``.

The Liberty models contain, for the functional mode at their corner:

* the pin directions and input capacitances,
* the setup and hold time of every timed input against its clock pin, one
  value each for a rising and a falling input,
* the clock-to-output delay of every output against the load, with its
  output transition,
* the minimum and maximum insertion delay of each clock pin.

They leave out:

* the outline (their area is the standard-cell area) and the shift mode,
* OCV derates and uncertainty, which the chip's own SDC must apply. A
  ``-cell_delay`` derate at the chip scales the clock-to-output arcs but
  leaves setup and hold alone, since those are checks, so they carry none of
  the block's own 5%,
* the input transition: setup and hold are single values for an ideal input
  edge,
* the resistance of the wire between an output's driver and its pin, so the
  clock-to-output is slightly optimistic at large loads.
  ``scripts/check_views.py`` prints the difference at 5 fF,
* the earliest clock-to-output. One table serves both setup and hold, and it
  holds the latest arrival, so a hold check at the chip's receiving register
  is optimistic by the spread of the block's output registers.
  ``scripts/check_views.py`` prints that spread too,
* power and leakage, and every path inside the block, which only flat timing
  with the netlist and SPEF shows.

Because every output is driven from a register and every input enters a
register or clock gate after a few gates, none of the port arcs passes
through an SRAM. The SRAMs do bind inside the block. The fakeram Liberty has
one typical view, which serves both corners with a 10% derate either way on
its delay arcs and 10% added to its setup and hold times. The slack of every
path into or out of an SRAM, and with it the block's worst setup and hold in
`Figures of run G3`_, is therefore an estimate. So are the
power, current and IR drop (see `Power`_). The GDS has no layout inside the
SRAMs, so DRC and LVS do not see them.

Test
----

Scan is full. Every flop is a scan flop (``SDFH``) on one of 12 chains, each
chain from ``scan_in[i]`` to ``scan_out[i]`` for i = 0 to 11. The chains
are stitched after placement along a space-filling curve over the die, in
slices of equal length, so their lengths differ by at most one flop (see
`Figures of run G3`_). Within a chain the flops of each clock stay together,
and where a chain changes from one clock to the other a lockup latch
(``scan_lockup_i``) lies between them. ``SDFH`` has only an inverting
output, so data is inverted once per flop and a chain of odd length inverts.

In shift, ``scan_en`` is high and both clock pins carry the same 10 ns clock
(100 MHz) with the divider bypassed. Every clock gate is then open, since its
test enable is ``scan_en``, and every SRAM's chip enable is held low, so
shifting never writes or reads an SRAM. In functional mode ``scan_en`` must
be held low. It is a constant in both signed-off modes, so its own
transitions are not timed: change it with the clocks stopped, or allow it at
least one shift period before the next rising edge (not verified). A
capture mode and ATPG patterns are not part of the hand-off.

``tests/scanshift/run.sh`` simulates shift in Icarus on the final netlist,
without delays. It reads the chains from the netlist, shifts an all-zero
flush and then a random pattern through every chain at the same time, and
requires each output to be its input delayed by the chain's length and
inverted by its parity. It also preloads every SRAM and fails if a word
changes or an SRAM is enabled during shift. Timing in shift is sign-off's
``shift`` mode. Its result for run G3 is in `Figures of run G3`_.

Figures of run G3
-----------------

Run G3 carries the RTL of 40907b1. Its sign-off run ``g3r`` is ``make
signoff SIGNOFF_RECORD=--record`` at commit 63497de, with the own checks.
Figures are with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G3
     - From
   * - ``core_clk`` insertion delay to the registers, SS
     - 252.9 to 346.3 ps, mean 306.4 ps
     - own clock check
   * - ``core_clk`` insertion delay to the registers, FF
     - 147.8 to 213.7 ps, mean 188.0 ps
     - own clock check
   * - ``cfg_clk`` mean insertion delay, SS and FF
     - 303.4 ps and 190.6 ps
     - own clock check
   * - SRAM clock pins, SS
     - 253.9 to 305.0 ps
     - own clock check
   * - Worst setup, every mode and corner
     - +17.8 ps (``func``, SS)
     - sign-off
   * - Worst hold, every mode and corner
     - +5.5 ps (``func``, FF)
     - sign-off
   * - Worst clock pin slew, TT
     - 59.1 ps (limit 60 ps)
     - sign-off
   * - Power at TT on the workload, SRAM estimates included
     - 49.1 mW
     - sign-off
   * - Current per rail at TT
     - 70.1 mA
     - 49.08 mW / 0.70 V
   * - Static IR drop, VDD
     - 9.63 mV (1.38%)
     - sign-off
   * - Static IR drop, VSS
     - 7.75 mV (1.11%)
     - sign-off
   * - Scan chains
     - 12 of 552 or 553 flops, one lockup latch
     - own chain check
   * - Scan shift simulation
     - pass, every chain, no SRAM written or enabled
     - ``tests/scanshift``
   * - Cells placed
     - 61,319
     - own SLVT check

The views of run G3 were held against the block by
``scripts/check_views.py``: setup, hold, clock insertion, LEF pins and
layers agree, and every clock-to-output arc is within 0.39 ps at SS and
0.37 ps at FF at 1.44 fF.
