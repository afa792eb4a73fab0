Jubail-PEQ solver interface
===========================

This is what the solver shows at its ports and registers. The arithmetic
behind the coefficients is in the specification, and a testbench needs
both.

Ports
-----

Every output is driven from a register, and every input passes at most a few
gates before its first register or clock gate, so no input reaches an output
in the same cycle. ``coef_in_tready`` is driven from a register with a skid
entry behind it, and each AXI4-Lite ready from a register in front of a
channel that holds one request. ``probe_tready`` is a register that rises at
most every second cycle, so a beat is always taken before the next one can
arrive and no skid entry is needed. ``coef_out_tready`` feeds the enable of
the output register, as an AXI4-Stream source must.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - ``core_clk`` divided by two, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous reset of the core, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - synchronous reset of the register block, active low
   * - ``probe_tvalid``, ``probe_tready``
     - in, out
     - 1, 1
     - ``core_clk``
     - probe stream handshake
   * - ``probe_tdata``
     - in
     - 64
     - ``core_clk``
     - I ``[15:0]`` and Q ``[31:16]`` (Q1.15), subcarrier index ``[42:32]``,
       exclusion flag ``[43]``, ``[63:44]`` ignored
   * - ``probe_tuser``
     - in
     - 8
     - ``core_clk``
     - modem ID
   * - ``probe_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a probe symbol
   * - ``coef_req_valid``, ``coef_req_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - request for a modem's current set
   * - ``coef_req_modem``
     - out
     - 8
     - ``core_clk``
     - modem ID of the request
   * - ``coef_in_tvalid``, ``coef_in_tready``
     - in, out
     - 1, 1
     - ``core_clk``
     - current set handshake
   * - ``coef_in_tdata``
     - in
     - 64
     - ``core_clk``
     - coefficient 2k in ``[31:0]``, 2k + 1 in ``[63:32]``, each I below Q,
       s1.14
   * - ``coef_in_tuser``
     - in
     - 8
     - ``core_clk``
     - modem ID
   * - ``coef_in_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat (beat 1023) of the set
   * - ``coef_out_tvalid``, ``coef_out_tready``
     - out, in
     - 1, 1
     - ``core_clk``
     - new set handshake
   * - ``coef_out_tdata``, ``coef_out_tuser``, ``coef_out_tlast``
     - out
     - 64, 8, 1
     - ``core_clk``
     - new set, laid out as ``coef_in_*``
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``cfg_clk``
     - AXI4-Lite write address
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata``, ``csr_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``cfg_clk``
     - AXI4-Lite write data
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp``
     - out, in, out
     - 1, 1, 2
     - ``cfg_clk``
     - AXI4-Lite write response
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr``
     - in, out, in
     - 1, 1, 12
     - ``cfg_clk``
     - AXI4-Lite read address
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata``, ``csr_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``cfg_clk``
     - AXI4-Lite read data
   * - ``csr_irq``
     - out
     - 1
     - ``cfg_clk``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     -
     - scan chains

The block has the parameter ``BUTTERFLIES`` (1 to 4, default 2), which
changes only the solve time.

Solving a modem
---------------

The host pushes a solve request (modem ID and probe count) into the ready
queue through ``PUSH``. The accumulator takes the request at the head of the
queue and sums that modem's probes from the probe stream. Once the stated
number of probes has been summed, the request leaves the queue and the solve
runs. When the solve reaches its last phase, the block raises
``coef_req_valid`` with the modem ID. After the handshake the MAC sends the
modem's current set on ``coef_in_*``, and the block sends the new set on
``coef_out_*`` while the current set is still arriving. ``SOLVE_DONE`` is set
when the last beat of the new set has been accepted.

A solve uses the ``LAMBDA``, ``WINDOW`` and ``DENOISE`` settings that stand
when its load starts (``STARTED`` increments). A write answered before then
is used by it, and a later one by the next solve.

A set has 1,024 beats, two coefficients a beat, subcarriers in ascending
order. ``coef_out_tuser`` carries the modem ID and ``coef_out_tlast`` marks
beat 1023.

The block has no set buffer: it consumes ``coef_in_*`` only as fast as it
produces ``coef_out_*``. The MAC must therefore accept the new set while it
is still sending the current one. Sets leave in the order of their requests.

Probe stream
   The accumulator accepts at most one beat every two cycles.
   ``probe_tready`` is low while the queue is empty, while no bank is free,
   during the sweep after a core reset and during the sweep after an abort. A
   beat whose TUSER is not the head request's modem is accepted and dropped,
   and a dropped probe (counted at its TLAST) increments ``DROPPED`` and sets
   ``PROBE_DROPPED``. Beats dropped during a resync or after an abort are not
   counted. Beats of the head modem are summed by subcarrier index. Each
   beat is summed or dropped by its own TUSER, and a probe counts for the
   modem in its TLAST beat's TUSER.
   Several beats of one probe for the same subcarrier are all summed. A
   probe may cover any subset of the subcarriers, and subcarriers that no
   probe of the request covered are solved from zero.

Current set checks
   Beat ``j`` of the current set is expected to carry the requested modem in
   TUSER and TLAST exactly on beat 1023. Otherwise:

   * A beat with another TUSER gives zero for both of its new coefficients.
   * A TLAST before beat 1023 ends the current set. The remaining new
     coefficients are zero and no more ``coef_in_*`` beats are taken for
     this set.
   * With no TLAST on beat 1023, the block accepts and drops further beats up
     to and including the next TLAST.

   Each of these increments ``SET_ERRORS`` once for the set and sets
   ``SET_ERROR``. ``SET_ERRORS`` and ``SET_ERROR`` change at the end of the
   set, when its last coefficient is compounded, so a W1C during the set
   leaves ``SET_ERROR`` set. The new set always has 1,024 beats.

Registers
---------

The AXI4-Lite port is on ``cfg_clk`` with 12-bit byte addresses and 32-bit
data. Registers are word aligned, and an address whose bits [1:0] are not
zero is not listed. A write with ``csr_wstrb`` other than ``4'b1111``, and
any access to an address not listed, completes with SLVERR and has no
effect. Reading a write-only register returns zero with OKAY, and a write to
a read-only register is ignored with OKAY. The strobe rule applies first. A
read that completes with SLVERR returns zero. Reserved bits read as zero and
are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Side
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - cfg
     - ``0x5045_5101``
   * - 0x004
     - ``LAMBDA``
     - RW
     - cfg
     - ``[31:0]`` lambda, LSB 2^-30 (0)
   * - 0x008
     - ``WINDOW``
     - RW
     - cfg
     - ``[10:0]`` start tap (0), ``[27:16]`` length (2048)
   * - 0x00C
     - ``DENOISE``
     - RW
     - cfg
     - ``[7:0]`` multiple, four fraction bits (0)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - cfg
     - ``[0]`` solve done, ``[1]`` set error, ``[2]`` probe dropped (0)
   * - 0x020
     - ``STATUS``
     - RO
     - core
     - ``[4:0]`` queued requests, ``[8]`` engine busy, ``[9]`` resync,
       ``[10]`` sweep, ``[11]`` accumulating. ``[8]`` is high from a solve's
       load start (``STARTED`` increments) to the end of its forward
       transform.
   * - 0x024
     - ``HEAD``
     - RO
     - core
     - ``[7:0]`` head modem, ``[10:8]`` probe count, ``[14:12]`` probes
       summed, ``[15]`` head valid, ``[23:16]`` head sequence number. All
       fields read zero while ``[15]`` is low.
   * - 0x028
     - ``PUSH``
     - WO
     - core
     - ``[7:0]`` modem, ``[10:8]`` probe count
   * - 0x02C
     - ``ABORT``
     - WO
     - core
     - ``[7:0]`` sequence number of the head request
   * - 0x030
     - ``IRQ_STATUS``
     - W1C
     - core
     - ``[0]`` solve done, ``[1]`` set error, ``[2]`` probe dropped (0)
   * - 0x034
     - ``SOLVED``
     - RO
     - core
     - number of sets completed, wraps (0)
   * - 0x038
     - ``DROPPED``
     - RO
     - core
     - number of probes dropped, wraps (0)
   * - 0x03C
     - ``SET_ERRORS``
     - RO
     - core
     - number of current sets with an error, wraps (0)
   * - 0x040
     - ``STARTED``
     - RO
     - core
     - number of solves whose load has started, wraps (0)
   * - 0x400 to 0x7FC
     - ``TWIDDLE[r]``
     - RW
     - core
     - twiddle entry ``r`` = (offset - 0x400) / 4, cosine ``[15:0]``, sine
       ``[31:16]``

``csr_irq`` is high while any bit of ``IRQ_STATUS`` is set with its enable.
It is driven from a ``cfg_clk`` register.

Ready queue
   ``PUSH`` appends a request and gives it the next sequence number, which
   starts at zero after a core reset and wraps at 256. A push to a full
   queue (16 requests) or with a probe count outside 1 to 4 completes with
   SLVERR and changes nothing. ``STATUS[4:0]`` counts the requests in the
   queue, the head included, until the head's last probe has been summed.

Abort
   ``ABORT`` removes the head request only if the written sequence number
   equals the head's. Otherwise, or with an empty queue, it completes with
   SLVERR and changes nothing. This keeps an abort from removing a later
   request when the head completes just before the write arrives. A head is
   being accumulated from when it is given a bank (``STATUS[11]`` high),
   whether or not a beat has been summed. If the head was being accumulated,
   the rest of any probe in progress, of whatever modem, is dropped up to its
   TLAST and not counted in ``DROPPED``, and the bank is swept clear (2,048
   cycles) before any request uses it. The next request then starts in a
   clean bank.

   An abort of a head that is being accumulated waits 16 ``core_clk`` cycles
   before it answers. If the head's last probe has already been summed when
   the abort reaches the accumulator, the abort loses: the request leaves the
   queue and is solved as usual, and ``ABORT`` completes with SLVERR.

Twiddles
   ``TWIDDLE`` can be read and written only while the transform engine is
   idle (``STATUS[8]`` low). An access while it is busy completes with
   SLVERR and has no effect. The host must load the table before the first
   solve, and a table loaded during a solve is refused. Twiddle contents
   survive scan shift and resets.

Order of requests
   The slave serves one access at a time. Write address and write data may
   arrive in either order or together. When a read and a complete write are
   waiting in the same cycle the write is served first. A read is served
   while a write waits for its other half. A core register
   access takes a few ``core_clk`` cycles to complete. A write to
   ``IRQ_STATUS`` that clears a bit in the cycle in which a new event of that
   bit arrives leaves the bit set.

Resets
------

The minimum lengths are 16 ``core_clk`` cycles for ``core_rst_n`` and 8
``cfg_clk`` cycles for ``cfg_rst_n``. Each reset may be applied alone or
with the other, at any time. A reset acts four rising edges of its clock
after the pin, so the outputs below take their reset values at the fifth
rising edge after the pin falls and can leave them from the fifth after it
rises.

While the core is in reset ``probe_tready``, ``coef_in_tready``,
``coef_req_valid``, ``coef_out_tvalid`` and ``coef_out_tlast`` are low. A
set on ``coef_out_*`` is cut short by a core reset. Data outputs
(``coef_out_tdata``, ``coef_out_tuser`` and ``coef_req_modem``) are
undefined until their valid is first asserted, and may be unknown in
simulation until then. While ``cfg_clk``'s domain is in reset
``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``,
``csr_rvalid`` and ``csr_irq`` are low.

A core reset alone empties the queue, drops any solve in progress, clears
the core registers (``STATUS``, ``HEAD``, ``IRQ_STATUS`` and the counters)
and sweeps both banks, which takes 2,048 cycles with ``probe_tready`` low.
The configuration registers and the twiddle table keep their values. An
access to a core register while the core is in reset completes with SLVERR
and has no effect, and so does an access that the core had not answered
when its reset began. An access that the core answered before then keeps
its answer and its effect, even when the response reaches the host during
the reset. A ``TWIDDLE`` write is answered in the cycle that writes the
table. The register block sees the core's reset state a few cycles
late, so an access that starts within 16 ``core_clk`` cycles after
``core_rst_n`` rises can also complete with SLVERR and no effect.

After a core reset the accumulator must find the start of a probe. It
records whether a probe is open, that is whether the last beat it accepted
had TLAST low. A reset is alone when the block has accepted a beat since
the other domain's last reset, and a beat accepted on an edge at which a
reset acts counts before that reset, in the record too. A core reset alone
leaves the record as it is. When the sweep ends with a probe open, beats are accepted and
dropped up to and including the next TLAST and are not counted in
``DROPPED`` (``STATUS[9]`` is high meanwhile, and ``probe_tready`` can be
high with an empty queue). The sender may pause between beats, as
AXI4-Stream allows. With no probe open, the next beat starts a probe, even
when the sender raised it during the sweep. So after a core reset alone the
block drops exactly the rest of the probe that the reset cut.

A ``cfg_clk`` reset alone leaves the record as it is, and a beat accepted
while it acts counts in the record like any other. It also leaves any drop in progress, of the rest of a probe cut by
a core reset or of the rest of a probe after an abort. Both resets, applied
together or one after the other in either order with no beat accepted
between them, clear the record and end every drop (``STATUS[9]`` falls).
Once they have been applied and the sweep has ended, the next beat
accepted starts a probe, even when the burst receiver raised it during the
sweep, and no beat is dropped as the rest of a cut probe. This settles the
record at power-up in either order of the resets.

Across a reset of both domains with no beat between them the burst
receiver must therefore begin a new probe with the first beat that it
sends after the resets, as it does when it is reset with the block, and
never send the rest of a probe that it began before them. That rest would
be summed for the head request when its modem matches, and counted at its
TLAST like any probe.

After a core reset the block also accepts and drops ``coef_in_*`` beats
until its next ``coef_req_*`` handshake. The MAC must finish or drop every
set requested before that handshake, so that the first beat after it is
beat 0 of the requested set. A beat accepted in the cycle of the handshake
already belongs to the requested set.

A ``cfg_clk`` reset alone returns the configuration registers to their
reset values and ends any access in progress without a response. An access
to a core register that had already reached the core may still take effect
there. A solve
that has started keeps the configuration that it captured, and the next
solve uses the reset values unless the host writes new ones. Neither reset
alone creates or repeats a request between the clocks.

At power-up the register block runs from its power-up state until the cfg
reset acts, and it can hold a response that no access asked for. If the
AXI4-Lite master completes such a response, the block can then pass the
core an access that no host made. A later core reset undoes what that
access did, except a ``TWIDDLE`` write, and the host loads the table after
power-up anyway. So when the core reset comes first at power-up, the master
must keep ``csr_bready`` and ``csr_rready`` low until the cfg reset has
acted, or the host must apply the core reset again after it.
