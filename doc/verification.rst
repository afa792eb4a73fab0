Verification
============

The top-level testbench (``tb/peq_solver_tb.sv``, module ``peq_solver_tb``)
drives ``peq_solver`` only through its ports and checks every new set bit for
bit against the reference model. It was written from the interface
specification and the specification, without reference to the RTL. Each run
is one Verilator simulation started from the project root with its plusargs
and ``+period_ns``. A run passes when it ends with ``BENCH PASS``. A failed
check prints ``BENCH FAIL`` with the run, the set and beat or the register,
and the values seen and expected.

How the bench drives the block
------------------------------

``core_clk`` takes its period from ``+period_ns`` (0.943 ns in sign-off).
``cfg_clk`` is made in the same process and toggles on every rising
``core_clk`` edge, so its rising edges line up with every second core edge, as
the chip's divider delivers it. Inputs change on falling core edges and
outputs are sampled there, which keeps the bench free of races on either
clock. Every run except ``power_up`` starts with both resets low from time
zero for exactly 16 ``core_clk`` cycles (8 ``cfg_clk`` cycles), and no output
is judged before then. The bench turns the RTL's immediate assertions off at
time zero and on once both resets have acted, because they hold only after
reset, so every run can also start from a random state.

A case is a folder of ``$readmemh`` files that the reference model's case
generator writes into ``tests/cases/``. For each case the bench loads the
twiddle table while the engine is idle, writes the first solve's
configuration, pushes every request, and then streams the probes. A MAC model
answers each ``coef_req`` with the case's current set for that request, and a
monitor compares every ``coef_out`` beat, its TUSER and its TLAST with the
expected set. At the end of a case ``SOLVED``, ``SET_ERRORS`` and, where the
stream allows it, ``DROPPED`` must have risen by the expected counts.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Solves
     - Contents
   * - ``workload``
     - 4
     - four full probes per modem, a different lambda, window and denoise
       multiple for each modem
   * - ``partial``
     - 3
     - probes over subcarriers 74 to 1973 after a full-band modem in the same
       bank, excluded subcarriers, and repeated beats for one subcarrier back
       to back and in alternating pairs
   * - ``dropped``
     - 2
     - probes of other modems before, inside and after a request's probes,
       and an early probe of the next request's modem
   * - ``extremes``
     - 5
     - zero divisors, gains beyond s7.16, saturating sums and loads, an empty
       window, a window over every tap and the largest denoise multiple
   * - ``reset``
     - 2
     - one full probe per modem, the short case that the reset and error runs
       replay

Pacing the configuration
~~~~~~~~~~~~~~~~~~~~~~~~

lambda, the window and the denoise multiple are captured when a solve's load
starts, which ``STARTED`` counts. The bench paces by ``coef_req`` instead of
polling that register. It holds back the beat that
completes request *n* (the TLAST of its last probe), so the load of request
*n* cannot start early. When request *n* needs other settings than request
*n* - 1, the bench waits for the ``coef_req`` of request *n* - 1. That
handshake comes in the last phase of that solve, after its load, so the bench
can then write the new settings and release the beat. In the back-to-back
workload the ``coef_req`` comes long before the next request's last probe, so
the stream is never held.

Rules the checks apply
~~~~~~~~~~~~~~~~~~~~~~

* Throughout, a beat of the current set with the wrong TUSER gives a zero new
  beat. After an early TLAST the remaining new beats are zero, and the TLAST
  beat itself is compounded as usual, as in the reference model.
* The core reset is pipelined on entry, so a register access that starts
  within 16 ``core_clk`` cycles after ``core_rst_n`` rises may still answer
  SLVERR. It must then have had no effect. A later access must answer OKAY.
* A PUSH that was waiting when a core reset began must not answer OKAY
  after the reset ends.
* An access that a core reset cuts may answer either way, but its effect
  must agree with the answer. A write answered SLVERR must have left the
  register unchanged and one answered OKAY must have changed it, and a read
  answered SLVERR must return zero.
* The port values listed for each reset are checked in the last cycle of
  every reset pulse of minimum length.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Run (plusargs)
     - What it does
     - Review findings
   * - ``+test=workload``
     - Streams the ``workload`` case with four full probes per modem back to
       back, checks every set and prints ``FIGURE solve_interval``. This is
       the worst of the steady-state intervals between the ends of successive
       new sets (sets 1 to 2 and 2 to 3, leaving out the first). It is also
       the run whose activity gives power. At the end ``STARTED`` must equal
       the number of solves.
     - R1, R2
   * - ``+test=cases``
     - ``partial``, ``dropped`` and ``extremes`` at full rate, with ``DROPPED``
       checked against the model's count of dropped probes.
     - R2, R3, R4, R9, R10
   * - ``+test=backpressure +seed=1``
     - ``partial`` and ``dropped`` with random gaps in ``probe_tvalid`` and
       ``coef_in_tvalid`` (35%), ``coef_out_tready`` high 55% of the time,
       ``coef_req_ready`` high 5% of the time, and AXI4-Lite address and data
       in random order with random ``bready`` and ``rready``.
     - R10
   * - ``+test=registers``
     - ``ID`` and reset values, read-write fields and reserved bits, reads of
       write-only registers, unmapped and misaligned addresses, partial
       strobes, a write and a read of one register raised together (the write
       wins), probe counts 0, 5 and 7, a push to a full queue, aborts with an
       empty queue and with stale and later sequence numbers, sequence numbers
       after a core reset, twiddle access while idle and refused while busy
       with no effect on the solve, and the three interrupts with their
       enables and clearing.
     - R8, S4
   * - ``+test=abort``
     - Solves 0 and 1 of ``extremes`` take both banks. Then a request for four
       probes sums one and a half probes and is aborted, after two refused
       aborts with stale and later sequence numbers. Because solve 1 still
       holds the other bank, the next request must use the aborted bank, and
       its set must equal the clean solve 0. The ``reset`` case is then
       replayed.
     - R7, S1, S4
   * - ``+test=sets``
     - The ``reset`` case twice, with a wrong TUSER on beat 100, an early TLAST
       on beat 700, three extra beats after beat 1023, and a MAC that sends
       the whole current set before it takes the new one. The block must
       stall ``coef_in`` with no beat lost. ``SET_ERRORS`` must count three.
     - R8
   * - ``+test=coef_reset``
     - A core reset while a new set is half out and a probe is half in, with
       the MAC and the probe source holding their beats across the reset. The
       cut set already has a wrong TUSER on beat 100, and no set error may
       follow the reset into the replay. The old current set must be taken
       and dropped, and STATUS must show the resync. The replay starts with the cut probe's modem, so any beat of
       the cut probe that was kept shows in its set.
     - R8, S3
   * - ``+test=resets``
     - An access in the first cycle after each reset, with the core released
       on both phases of ``cfg_clk``. Both resets released in six orders and
       phases. A core reset, a ``cfg_clk`` reset and both together started in
       each cycle of a PUSH. After each, the queue must hold exactly the
       requests that were answered, unchanged 40 cycles later, and the next
       PUSH must take sequence number 0 after a core reset. Then the
       ``reset`` case is replayed after a core reset in mid-traffic, carried
       through a ``cfg_clk`` reset during its first solve, and replayed after
       both resets in mid-traffic, released in either order.
     - R5, S2
   * - ``+test=reset_cuts``
     - A core reset cuts a probe after beat 999, with the sender paused
       between beats and, in a second pass, holding beat 1000 across the
       reset. The tail must be dropped with ``STATUS[9]`` high and no count in
       ``DROPPED``, and a probe raised during the sweep after a reset between
       probes must be summed. A core reset then falls in each cycle from 6
       before to 12 after the handshake of a ``TWIDDLE`` write and of a
       ``TWIDDLE`` read, and every answer must agree with its effect.
     - R8, S2
   * - ``+test=power_up +order=cfg_first``, ``+order=core_first``
     - Both pins stay high for 16 cycles while the block runs from its start
       state. Then the resets come one at a time: the cfg reset and the core
       reset 25 to 60 cycles after its release, or the core reset and the
       cfg reset 20 to 59 cycles after its release. 2,300 cycles after the
       core release ``STATUS`` must read 0 and ``probe_tready`` must have
       stayed low, and a 40-beat probe of modem 21 after a PUSH must be
       summed (``HEAD`` 0x00009215, ``DROPPED`` 0). The same order is then
       repeated with the receiver stopped in the middle of a probe, which
       must not leave a resync. A probe raised during the sweep after a core
       reset alone must be summed, and so must a 7-beat probe raised during
       the sweep after both resets and pushed 30 cycles later, whose request
       must then start a solve.
     - S2
   * - ``+test=reset_alone``, ``+case=NAME`` for one case
     - Four cases, each after both resets together, check that a reset of
       one domain alone keeps the open-probe record and any drop, and that
       both resets with no beat between them clear them. In
       ``abort_after_cfg`` the receiver pauses 20 to 420 beats into a probe
       of modem 52, the head, and a cfg reset alone and an ``ABORT`` follow.
       The ``ABORT`` must take 16 cycles or more, the next beat must wait
       for the abort's sweep, and the rest of the probe must be dropped and
       not counted (``HEAD`` 0x00018234 after a new request for two probes,
       ``DROPPED`` 0). ``abort_after_cfg_other`` pauses in a probe of modem
       53 instead, with the same outcome. In ``drop_across_cfg`` a core reset
       cuts a probe of modem 54 after 300 to 800 beats, and a cfg reset
       alone comes 20 to 320 beats into the drop of its rest, which arrives
       with 1 to 6 idle cycles between beats. ``STATUS[9]`` must stay high
       up to the TLAST and be low after it (``HEAD`` 0x00008236, ``DROPPED``
       0). In ``abort_drop_both`` a core reset cuts a probe of modem 56, the
       new head is aborted after the sweep, and a cfg reset follows the
       abort's sweep with no beat accepted since the core reset. The probe,
       sent again from its first beat, must be summed (``HEAD`` 0x00019238,
       ``DROPPED`` 0). In the first three cases a whole probe after the
       checked TLAST must then be summed. With no ``+case`` the run plays
       all four.
     - R8, S1, S2

Results
-------

All runs below were made with Verilator 5.046 in the sign-off run
``function6`` (``--only lock,design,bench,coverage,mutants``) on the RTL of
``40907b1`` and the bench of ``4f45a02`` at ``BUTTERFLIES`` = 2, with
registers starting at zero.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - CPU time (s)
   * - ``+test=workload``
     - pass, ``solve_interval`` 16,450 cycles
     - 0.9
   * - ``+test=cases``
     - pass, 10 sets
     - 1.2
   * - ``+test=backpressure +seed=1``
     - pass, 5 sets
     - 0.7
   * - ``+test=registers``
     - pass
     - 0.3
   * - ``+test=abort``
     - pass
     - 0.6
   * - ``+test=sets``
     - pass, ``coef_in`` stalled at beat 4 while the new set was held
     - 0.5
   * - ``+test=coef_reset``
     - pass
     - 0.7
   * - ``+test=resets``
     - pass. A PUSH takes 10 ``core_clk`` cycles. A PUSH in the first cycle
       after a core reset alone answers SLVERR with no effect. Of the 12 core
       reset starts across a PUSH, 11 answered OKAY and 1 SLVERR.
     - 1.4
   * - ``+test=reset_cuts``
     - pass. A ``TWIDDLE`` write answers SLVERR with the entry unchanged
       when ``core_rst_n`` falls up to the cycle of its handshake, and OKAY
       with the entry changed from one cycle after it. A ``TWIDDLE`` read
       answers SLVERR with zero data up to 2 cycles after its handshake.
     - 0.7
   * - ``+test=power_up +order=cfg_first``
     - pass
     - 0.1
   * - ``+test=power_up +order=core_first``
     - pass
     - 0.1
   * - ``+test=reset_alone``
     - pass, all four cases
     - 0.3

Together the twelve runs take 7.3 s of CPU time. In ``function6``
coverage reached 98.9% of lines (1,422 of 1,438) and 98.9% of branches (535
of 541), and the benches caught 29 of 30 drawn mutants and 20 of 20 in
control logic. One drawn mutant survives there, ``window_length[11]`` stuck
at 0 in the noise count. It changes the count only for a window length above
2048, where no tap lies outside the window, the noise sum is zero and
nothing is zeroed, so no input can show it.

A random start matters for the power-up runs, so ``tests/powerup/run.sh``
builds the bench with ``--x-initial unique`` and runs both orders from 20
random starts (``+verilator+rand+reset+2``, seeds 1 to 20) and from all ones
(``+verilator+rand+reset+1``). On ``e8c6347`` and on ``40907b1`` all 42 runs
pass. On the RTL
of release 1.1 (``56dc1c8``) all 42 fail: a random start left a probe open
in seeds 12 and 20, and there, and in every run's repeat with a probe left
open, the sweep ended in a resync (``STATUS`` 0x00000200, ``probe_tready``
high with an empty queue) and the first probe was dropped (``HEAD``
0x00008215). Every run's 7-beat probe after both resets was dropped too.
Every one of the eleven runs was also run with that runner's build of
``d3dfea0`` from seeds 1 and 2 and from all ones, and all 33 passed.

``tests/resetalone/run.sh`` builds the bench at 1, 2 and 4 butterflies and
runs each ``reset_alone`` case from seeds 1 to 4, the last two from a random
start. With the RTL of ``40907b1`` all 48 runs pass. With the RTL frozen
before it (``e8c6347``) all 48 fail, each with the outcome that the earlier
rule gave.
The rest of the paused probe of modem 52 is summed after the abort
(``HEAD`` 0x00019234), and that of modem 53 is counted as a dropped probe
(``DROPPED`` 1). The cfg reset ends the drop of the cut probe of modem 54,
so its rest is summed (``HEAD`` 0x00009236) and ``STATUS[9]`` falls early.
The drop after the abort outlives the reset of both domains, so the new
probe of modem 56 is dropped (``HEAD`` 0x00018238).

The bench does not cover scan, and only ``reset_alone`` is run at a
``BUTTERFLIES`` value other than 2. Scan shift and the four-state state
after reset have checks of their own, on the layout's netlist
(``tests/scanshift``) and the synthesized netlist (``tests/fourstate``). The
four-state check runs the ports idle after each reset and has no traffic in
it. Some behaviour is not visible at the ports, so the bench leaves it
unchecked: which bank a request uses, and whether the tail of an aborted
probe counts in ``DROPPED`` when no reset came before the abort. Writes to
read-only registers are not tested.
