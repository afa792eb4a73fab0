Jubail-PEQ solver specification
===============================

The solver computes upstream OFDMA pre-equalizer coefficients for one channel of
a DOCSIS 4.0 receiver. It sums up to four probe symbols of per-subcarrier
channel estimates for one modem, takes the sum to the tap domain with a
2048-point inverse transform, windows and denoises the taps, transforms back,
and forms the regularized inverse conj(H)/(abs(H)^2 + lambda) on every
subcarrier. The inverse is multiplied into the modem's current coefficient
set, which the MAC streams in, and the new set streams out. The block is a
flat ASAP7 hard macro (top module ``peq_solver``) closed at 1.06 GHz at the
slow corner, with seven SRAM macros.

What is seen at the ports and registers is in the interface specification.
This document gives the arithmetic, the units and
their schedule, the clocks and resets, and the unit boundaries inside the
block. The reference model (``model/peq_model.py``) implements the arithmetic
below bit for bit.

Data flow
---------

Data enters on the west edge and leaves on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Job
     - Memories
   * - ``probe_accumulator``
     - Takes probe beats, sums them into the bank of the head request with a
       read-modify-write, and owns both banks' ports (load, clear, sweep).
     - ``psum0``, ``psum1``
   * - ``transform_engine``
     - Loads a bank into the working buffer and runs 11 inverse and 11
       forward radix-2 stages with ``BUTTERFLIES`` butterflies.
     - ``wbuf0`` to ``wbuf3``, ``twid``
   * - ``window_denoise``
     - Noise statistics on the writes of the last inverse stage, zeroing on
       the reads of the first forward stage.
     -
   * - ``regularized_inverse``
     - Forms abs(H)^2 + lambda, six ``reciprocal_unit`` instances, and the
       conj(H) product.
     -
   * - ``compounder``
     - Multiplies the gains into the current set from ``coef_in_*`` and drives
       ``coef_out_*``.
     -
   * - ``scheduler``
     - The 16-entry ready queue, bank ownership, configuration slots,
       ``coef_req_*`` and the core side of the register map.
     -
   * - ``csr_block``
     - The AXI4-Lite slave on ``cfg_clk``, the configuration registers and the
       transfers between the two clocks.
     -
   * - wrappers
     - ``sram_2048x39``, ``sram_256x128``, ``sram_256x32`` and
       ``clock_gate``, the only modules that name kit cells.
     -

Number formats
--------------

All values are two's complement unless marked unsigned. ``rhe(x / 2^n)``
rounds a scaled integer to the nearest integer with ties to even, and
``sat_b(x)`` clamps to the signed ``b``-bit range.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Channel estimate (probe beat)
     - 16-bit I and Q, Q1.15
   * - Bank word
     - 19-bit I sum ``[18:0]``, 19-bit Q sum ``[37:19]``, exclusion flag ``[38]``
   * - Transform sample
     - 16-bit I and Q
   * - Twiddle word
     - cosine ``[15:0]`` and sine ``[31:16]``, Q1.15
   * - lambda
     - 32-bit unsigned, LSB weight 2^-30 (the weight of abs(H)^2)
   * - Denoise multiple
     - 8-bit unsigned, four fraction bits
   * - Gain G
     - 24-bit I and Q, 16 fraction bits (s7.16)
   * - Coefficient
     - 16-bit I and Q, s1.14

Accumulation
------------

The accumulator works on the request at the head of the ready queue, with
modem ID ``M`` and probe count ``P`` (1 to 4), in a bank that holds no sums.
A beat whose TUSER equals ``M`` is summed into word ``k`` (its subcarrier
index) as follows.

* ``I_sum = sat_19(I_sum + I)`` and ``Q_sum = sat_19(Q_sum + Q)``
* ``excluded = excluded | beat[43]``

A beat whose TUSER differs is dropped. A TLAST beat ends a probe. A probe of
modem ``M`` counts towards ``P``, and a probe of any other modem is counted
as dropped. When ``P`` probes of ``M`` have been summed, the request leaves
the queue and its bank waits for the transform engine.

The bank is single-ported, so each beat takes a read and a write. Reads fall
on even cycles and the write of the new sum lands three cycles after its
read. A beat whose word is still being written takes the new sum from a
bypass instead of the stale read data. The accumulator therefore accepts at
most one beat every two cycles.

Each bank word is cleared as the load reads it. Both banks are swept clear
after a core reset (2,048 cycles), and a bank is swept clear after an abort
before any request uses it. A subcarrier that no probe of the request covered
therefore enters the transform as zero.

Load and transforms
-------------------

Load scaling
   The load divides the sum by the probe count rounded up to a power of
   two: ``x = sat_16(rhe(sum / 2^m))`` with ``m`` = 0, 1, 2, 2 for ``P`` = 1,
   2, 3, 4. A word whose exclusion flag is set loads as zero.

Twiddles
   ``twid`` holds one octant, entries ``r`` = 0 to 255, written by the host.
   The default table is ``C[r] = min(32767, rhe(32768 cos(2 pi r / 2048)))``
   and ``S[r] = rhe(32768 sin(2 pi r / 2048))``. For an exponent ``k`` from 0
   to 1023 with octant ``o = k >> 8`` and ``r = k & 255`` the cosine and sine
   ``(c, s)`` are:

   .. list-table::
      :header-rows: 1

      * - ``o``
        - ``(c, s)`` for ``r > 0``
        - ``(c, s)`` for ``r = 0``
      * - 0
        - ``(C[r], S[r])``
        - ``(C[0], S[0])``
      * - 1
        - ``(S[256 - r], C[256 - r])``
        - ``(23170, 23170)``
      * - 2
        - ``(-S[r], C[r])``
        - ``(-S[0], C[0])``
      * - 3
        - ``(-C[256 - r], S[256 - r])``
        - ``(-23170, 23170)``

   The forward twiddle is ``W^k = c - js`` and the inverse one is
   ``c + js``.

Inverse transform
   A radix-2 decimation-in-frequency transform over 11 stages with spans
   1024, 512, ..., 1. A stage of span ``s`` pairs positions ``i`` and
   ``i + s`` where ``i mod 2s < s``, with exponent ``k = (i mod s) * 1024 / s``.
   With ``d = a - b`` and the inverse twiddle ``(c, s)``:

   * ``a' = sat_16(rhe((a + b) / 2))`` for I and Q alike
   * ``b'.I = sat_16(rhe((d.I c - d.Q s) / 2^16))``
   * ``b'.Q = sat_16(rhe((d.Q c + d.I s) / 2^16))``

   The scaling by 1/2 per stage gives the 1/2048 of an inverse DFT. The
   output is in bit-reversed order: position ``p`` holds tap ``bitrev11(p)``.

Forward transform
   A radix-2 decimation-in-time transform over 11 stages with spans 1, 2,
   ..., 1024, on the bit-reversed output of the inverse, so that its output
   is in natural order. Pairs and exponents are as above. The product is
   rounded once and then added:

   * ``t.I = rhe((b.I c + b.Q s) / 2^15)`` and ``t.Q = rhe((b.Q c - b.I s) / 2^15)``
   * ``a' = sat_16(a + t)`` and ``b' = sat_16(a - t)``

   The forward transform is unscaled and saturates.

Window and denoise
   The window is a start tap ``w0`` (11 bits) and a length ``L`` (12 bits,
   values above 2048 act as 2048). Tap ``t`` is inside when
   ``(t - w0) mod 2048 < L``. On the writes of the last inverse stage the
   engine sums the power ``I^2 + Q^2`` of the taps outside the window into
   ``noise_sum`` (43 bits) and counts them in ``noise_count`` (12 bits). On
   the reads of the first forward stage a tap outside the window reads as
   zero, and a tap inside reads as zero when
   ``16 (I^2 + Q^2) noise_count < multiple * noise_sum``. With every tap
   inside the window both sides are zero and nothing is zeroed, and a
   multiple of zero zeroes nothing.

Regularized inverse and compounding
-----------------------------------

For each subcarrier ``k`` in order 0 to 2047, with ``H`` the forward
transform's output:

* ``D = H.I^2 + H.Q^2 + lambda``, 33 bits unsigned.
* ``n`` is the number of leading zeros of ``D`` in 33 bits and
  ``Dn = D << n``, so ``2^32 <= Dn < 2^33``.
* The reciprocal unit gives the truncated quotient
  ``Q = floor((2^56 - 1) / Dn)``, 24 bits, and ``n``.
* ``G.I = sat_24(rhe(H.I Q 2^(n - 25)))`` and
  ``G.Q = sat_24(rhe(-H.Q Q 2^(n - 25)))``. Where ``n >= 25`` the product is
  shifted left exactly and then saturated.
* For ``D = 0`` (``H = 0`` and ``lambda = 0``) the gain is zero.

The compounder takes coefficient ``C`` for subcarrier ``k`` from the current
set and gives the new coefficient ``N``:

* ``N.I = sat_16(rhe((G.I C.I - G.Q C.Q) / 2^16))``
* ``N.Q = sat_16(rhe((G.I C.Q + G.Q C.I) / 2^16))``

Quotient digits
   Each ``reciprocal_unit`` retires one radix-4 digit a cycle from a
   carry-save remainder, selecting the digit (-2 to 2) from a 7-bit estimate
   of the remainder. Twelve digits give 24 bits. One cycle normalizes the
   divisor, one corrects the last digit and converts the redundant quotient,
   and one registers the result, so the latency from operands to quotient is
   15 cycles against the bound of 17. The digit loop is the one path in the
   block that cannot be pipelined.

Solve schedule
--------------

``N`` = 2048 samples make 512 words of four samples. A buffer word holds
samples ``n``, ``n + 512``, ``n + 1024`` and ``n + 1536``, so sample index
bits 10:9 pick the lane and bits 8:0 are the word address ``w``. The buffer
has two halves, A = {``wbuf0``, ``wbuf1``} and B = {``wbuf2``, ``wbuf3``}.
Within a half, word ``w`` lies in the macro given by the parity (exclusive
OR of all bits) of ``w``, at address ``w[8:1]``. For spans of 256 and less
the partner word ``w + s`` has the other parity, so both are read in one
cycle, and all four lanes share one twiddle. For spans 512 and 1024 both
operands lie in one word.

Stage ``j`` (1 to 22) writes half A when ``j`` is odd and half B when even,
and reads the other half. Stage 1 is the load fused with the first inverse
stage (span 1024): the engine reads the four bank words of a buffer word,
clears each, and writes the butterflies' results to half A. The 22 stages
therefore end in half B, which the regularized inverse reads while the next
solve's load writes half A.

.. list-table:: Cycle budget at ``BUTTERFLIES`` = 2
   :header-rows: 1

   * - Phase
     - Cycles
     - Note
   * - load and inverse stage 1
     - 4,100
     - four reads and four clears of the bank per buffer word
   * - inverse stages 2 to 11
     - 5,712
     - 512 cycles a stage plus the drain, stage 11 at 1,024
   * - threshold
     - 6 to 18
     - the denoise threshold from the noise statistics
   * - forward stages 1 to 11
     - 6,232
     - stage 1 at 1,024
   * - regularized inverse and compounding
     - 4,474
     - 2,048 quotients over six units, 13 cycles each

The figures are the transform engine's and the east band's unit tests
(commit f178a4f). The last inverse stage and the first forward stage run
at one butterfly a cycle, because each sample there also goes through the
noise statistics or the threshold, and squaring four samples a cycle would
cost about 8,000 more cells. A stage may not read a word before the
previous stage has written it, so each stage waits for the drain (8
cycles).

Because the load of the next solve runs under the regularized inverse of the
current one, and its stage 2 waits until the regularized inverse has read
half B (4,446 cycles), the solver repeats every 5,712 + 6,232 + 4,446 plus
about 60 cycles of drains and threshold, close to 16,450 cycles. That is
the bound under sustained probing, with 550 cycles of margin to the goal.
transform_done comes 16,101 cycles after solve_start. At one butterfly a solve takes about 25,800 cycles from
solve_start to transform_done, and at four about 12,000. At four
butterflies, with words issued in address order, the three stages of span
512 and 1024 (two of span 512, one of span 1024) would need two twiddle
words a cycle, so they run at two butterflies a cycle. Three butterflies
gain nothing over two, because a word pair still takes two beats.

The accumulator sets the other bound. Four probes of 2,048 estimates at one
estimate every two cycles take 16,384 cycles, just under the solver's own
interval. The bench's workload run measures 16,450 cycles against the goal
of 17,000.

Configuration slots
   lambda, the window, the denoise multiple, the modem ID and the probe count
   are captured when a solve's load starts, and travel with that solve. Two
   slots are needed because the next load overlaps the current regularized
   inverse. A register write during a solve takes effect at the next solve.

Floorplan
---------

The core is sized from synthesis at 56% utilization. Synthesis of commit
f2b54e0 gives 7,689 um^2 of standard cells and the seven SRAMs take
12,743 um^2, so the core needs 36,486 um^2. Its height is fixed by the
buffer columns: two 84.0 um ``fakeram_256x128`` stacked from the south edge
(168.24 um on the row grid) plus a 14 um strip for the register block above
them, 182.25 um in all. The width follows from the area, 200.232 um, so the
aspect ratio is 1.099. The die adds 1.08 um on every side (four rows), which
keeps the outer followpins and their vias whole, so the outline is
202.392 x 184.41 um. This outline is fixed from the RTL freeze on, and the
floorplan stage stops if synthesis would size the core more than 1% away
from it. Synthesis without state-machine extraction sizes it at
199.80 um wide (7,646 um^2 of cells), so the frozen core holds 55.9%.

From west to east the core holds ``psum0`` (mirrored, pins east), a 22 um
channel for the accumulator, ``psum1`` (pins west), the left buffer column
(``wbuf2`` under ``wbuf0``, mirrored, pins east), the butterfly channel,
the right buffer column (``wbuf3`` under ``wbuf1``, pins west) and a 34 um
band for the regularized inverse and the compounder along the east edge.
The butterfly channel takes the remaining width (70.06 um), since it is the
part that grows with ``BUTTERFLIES``. ``twid`` stands at the north edge in
the middle of the butterfly channel. Every SRAM faces its pins to the logic
that uses it, and the 50 ps hold of their inputs is met with buffers placed
in front of the pins. Each SRAM then moves by 6 to 24 nm, off the row
grid, so that the centres of its pins lie on M4 tracks, south where that
keeps it in the core and north otherwise. A gap under 14 um between a
macro and an edge or another macro is blocked to placement, because its
rows would get no tap cells.

Pins follow the data flow: ``probe_*`` on the west edge (M6), the
coefficient streams on the east edge (M6), ``csr_*`` on the north edge (M5)
and clocks, resets and scan on the south edge (M5). Signals route on M2 to
M7 and the clock trees on M4 to M7. The grid has M1 and M2 followpins, M5
and M6 straps at a 5.4 um pitch (M5 also over the SRAMs, onto their M4
supply bars), M7 straps at 13.5 um for each rail, and M8 and M9 straps
1.6 um wide with a VDD and VSS pair every 8.334 um, with the block's supply
pins on M9. The M2 rails join the M5 straps through stacked vias. From M5
up each layer connects only to the next one, because a stack from M5 to M8 leaves a 1.6 um pad on M6, over
M6's width limit of 640 nm (M6.W.2 in the first whole sign-off run).

Clock trees are built for ``core_clk`` and ``cfg_clk`` after placement,
from leaf clusters of at most 20 sinks within 40 um. The SRAMs are clocked
from the register tree, each through a buffer of its own beside its clock
pin, so that they see the registers' arrival rather than a macro tree of
their own. That buffer is fed from the net above the SRAM's nearest leaf,
or one level higher through a second buffer beside that net's driver,
whichever puts the SRAM's arrival at the slow corner nearer the registers'
mean arrival. A sink more than 30 um from its leaf buffer gets a buffer of its
own, shared by such sinks within 40 um of each other. The ``cfg_clk`` tree
is small (176 sinks in run B1) and came out 138.1 ps ahead of
``core_clk``'s mean arrival there, so buffers at its root bring its mean
arrival at the registers to within one buffer's delay of ``core_clk``'s at
the slow corner. In B1 six BUFx4 of 24.4 ps each left it 7.3 ps behind.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 943 ps
     - input port
   * - ``cfg_clk``
     - 1,886 ps
     - input port, ``core_clk`` divided by two outside the block, rising
       edges aligned with every second ``core_clk`` edge

The clocks are synchronous and timed together, so every path between them is
one ``core_clk`` period. The chip delivers ``cfg_clk`` within 25 ps of
``core_clk``, and the block closes those paths with 25 ps added to the
uncertainty.

The core does not know which of its edges is a ``cfg_clk`` edge. Requests
from ``cfg_clk`` to the core are therefore toggles: the ``csr_block``
toggles a register once per request and the core acts when its copy differs.
Responses from the core are toggles too, so that no pulse length matters.
While either domain is in reset the core's copy of the request toggle
follows it and no request is raised. Every request that reaches the core is
answered once: by the core, or with an error when a core reset meets it
unanswered. The response toggle survives a core reset, and only a
``cfg_clk`` reset, which ends the access without a response, clears it.

Each reset is active low and synchronous to its own clock. It is registered
twice on entry and twice more, and the last register drives its domain's
synchronous reset, so a reset acts four rising edges after the pin changes.
A register group with a reset value opens its clock gate during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - the ready queue, solves in progress, both banks (swept after the
       reset), the core status, counters and interrupt bits
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - the AXI4-Lite slave, the configuration registers and the response
       toggle

Both resets with no probe beat accepted between them, together or in
either order, also clear the accumulator's record of an open probe and end
any drop of the rest of a probe. Either reset alone keeps both (interface
specification, Resets).

The lengths cover the four registers on the way in and the toggles' copies
in the other domain, with margin.

Modes
   ``func`` runs both clocks. In ``shift`` both clock pins carry the same
   10 ns shift clock, ``scan_en`` is high, every clock gate is open (its test
   enable is ``scan_en``) and every SRAM's chip enable is held low. Scan is
   full, on 12 chains from ``scan_in[i]`` to ``scan_out[i]``. They are
   stitched after global placement along a space-filling curve over the
   die, in slices of equal length, so their lengths differ by at most one
   flop. Within a chain the flops of each clock stay together, so a chain
   changes clock at most once, through a lockup latch, and no chain ends on
   a register that samples the other clock's registers directly. The scan
   flop (``SDFH``) has only an inverting output, so a chain inverts once per
   flop.

Unit boundaries
---------------

Every signal below is on ``core_clk`` and driven from a register. A pulse is
high for one cycle.

``scheduler`` to ``probe_accumulator``
   ``accumulate_start`` (pulse) with ``accumulate_bank``,
   ``accumulate_modem[7:0]`` and ``accumulate_probes[2:0]``;
   ``accumulate_abort`` (pulse). Back: ``accumulate_done`` (pulse, every
   write has landed), ``abort_done`` (pulse, the bank has been swept),
   ``probes_summed[2:0]``, ``probe_dropped`` (pulse per dropped probe),
   ``accumulator_ready`` (the sweep after reset is over), ``resync_active``.

``transform_engine`` to ``probe_accumulator`` (load)
   ``load_read`` (pulse, at most every second cycle) with ``load_bank`` and
   ``load_index[10:0]``. The accumulator reads the word, clears it in the
   next cycle, and returns ``load_data[38:0]`` with ``load_valid`` three
   cycles after the strobe.

``scheduler`` to ``transform_engine``
   ``solve_start`` (pulse) with ``solve_bank``, ``solve_probes[2:0]``,
   ``solve_window_start[10:0]``, ``solve_window_length[11:0]`` and
   ``solve_denoise[7:0]``; ``half_b_free`` (level, no regularized inverse is
   reading half B). Back: ``load_done`` (pulse, the bank is clear),
   ``transform_done`` (pulse, half B holds the result) and ``engine_idle``.
   Twiddle access while idle: ``twiddle_access`` (pulse) with
   ``twiddle_write``, ``twiddle_index[7:0]`` and ``twiddle_wdata[31:0]``;
   back ``twiddle_done`` (pulse) and ``twiddle_rdata[31:0]``.

``regularized_inverse`` to ``transform_engine`` (result read)
   ``result_read`` (pulse, up to one a cycle) with ``result_index[10:0]``;
   back ``result_data[31:0]`` (I in ``[15:0]``) with ``result_valid`` two
   cycles later. The regularized inverse keeps its full rate for latencies
   up to seven cycles.

``scheduler`` to ``regularized_inverse`` and ``compounder``
   ``inverse_start`` (pulse) with ``inverse_lambda[31:0]`` (to the
   regularized inverse) and ``inverse_modem[7:0]`` (to the compounder);
   ``coef_request_accepted`` (pulse in the cycle after the ``coef_req_*``
   handshake). The scheduler starts a solve's inverse phase only after the
   previous solve's ``set_done``, and raises ``coef_req_valid`` with
   ``inverse_start``. Back: ``inverse_reads_done`` (pulse, half B is
   free), ``set_done`` (pulse, the last beat of the new set was accepted) and
   ``set_error`` (pulse).

``regularized_inverse`` to ``compounder``
   ``gain_valid``, ``gain_ready`` and ``gain_data[47:0]`` (G.I in
   ``[23:0]``, G.Q in ``[47:24]``), in subcarrier order. The regularized
   inverse issues an operand only when its results have room.

``csr_block`` to ``scheduler`` (core side)
   ``core_access_valid`` (pulse) with ``core_access_write``,
   ``core_access_address[11:0]`` and ``core_access_wdata[31:0]``; back
   ``core_access_done`` (pulse), ``core_access_error`` and
   ``core_access_rdata[31:0]``. The configuration registers (lambda, window and
   denoise multiple) are ``cfg_clk`` registers that the core samples
   directly. The core's interrupt status goes back as a level, and the
   interrupt enables stay in ``csr_block``.

SRAM wrappers
   Each wrapper takes ``clk``, ``scan_en``, ``chip_enable``,
   ``write_enable``, ``address`` and ``write_data``, and gives
   ``read_data`` from the macro's output, one cycle after the access. It
   holds the macro's ``ce_in`` low while ``scan_en`` is high. Read data is
   unknown after a cycle with ``chip_enable`` low. The macro instance inside
   every wrapper is named ``ram``, and the wrappers stand in ``peq_solver``
   as ``psum0``, ``psum1``, ``wbuf0`` to ``wbuf3`` and ``twid``.
