Design review
=============

The plan was reviewed twice before design work, from the requirements and the
plan alone. The first review (R1 to R14) worked cases through the data path,
the error paths and the budgets. The second (S1 to S5) took the resets, the
abort and the transfers between the clocks further. Every fix is in the
specification. The cover column names the test or run that shows each case,
and its result.

Bench runs (``+test=NAME``) are those of sign-off run ``full`` of run F1
(commit fdf02f5, RTL frozen at ad37c7b), where all eight passed on the RTL
and, in sign-off's ``gatesim``, on the synthesized and the final netlists
from four initial states each. The layout figures come from the same run
and its own checks. On commit f6f0778, with the same RTL, the model tests
(60 of 60) and the unit testbenches (5 of 5) passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Four consecutive samples a word: stage 5 (span 64) needs twiddles 64,
       80, 96 and 112 at once from a single-port RAM, and the interval grows
       to about 22,000 cycles.
     - serious
     - A word holds samples n, n + 512, n + 1024 and n + 1536, so the
       butterflies issued together share one stored twiddle.
     - ``workload``: solve interval 16,450 cycles against 17,000;
       ``model/check_schedule.py`` in the model tests: pass
   * - R2
     - lambda captured at solve start changes under the last 500 quotients,
       because the next load overlaps the regularized inverse.
     - moderate
     - Two configuration slots travel with their solves.
     - ``workload`` (different settings per modem): pass
   * - R3
     - The exclusion flag needs storage beyond the load.
     - moderate
     - The flag zeroes the sample at the load and is not kept.
     - ``cases`` (partial probes): pass
   * - R4
     - A partial probe leaves power-up X or another modem's sums in the bank.
     - serious
     - The load clears each word it reads, and both banks are swept after a
       core reset.
     - ``cases`` (partial probes): pass; four-state simulation
       (``tests/fourstate``) on F1's synthesized netlist: pass, with the
       ports idle after reset only
   * - R5
     - The chip's divider skews ``cfg_clk``, a one-cycle pulse can be lost,
       and in shift the divider halves ``cfg_clk``.
     - serious
     - Toggles across the clocks, 25 ps of skew in the uncertainty, the
       divider bypassed in shift (integration notes).
     - sign-off timing of F1 with the 25 ps in the uncertainty: setup
       +5.6 ps, hold +2.2 ps at every corner of both modes; ``resets``: pass;
       ``shift`` mode with both clocks at 10 ns: met (setup +4.7 ns at SS);
       scan shift simulation with both clock pins on one clock: pass
   * - R6
     - Queue pointers behind a clock gate stay X after reset, because the
       gate never opens.
     - serious
     - A group with reset values opens its gate during reset.
     - four-state simulation on F1's synthesized netlist: pass; control
       unit test: pass
   * - R7
     - A lost probe holds every later request for ever.
     - serious
     - Abort of the head request and a status register.
     - ``abort``: pass
   * - R8
     - Full queue, twiddle access while busy, shift writing the macros, core
       reset mid-set, mismatched or short current set.
     - moderate
     - SLVERR for the first two, ``ce_in`` low during shift, defined outcomes
       for the rest.
     - ``registers``, ``sets``, ``coef_reset``: pass; scan shift simulation
       (``tests/scanshift``) on F1's final netlist: every chain shifts, no
       SRAM word changed and no SRAM enabled
   * - R9
     - Window over every tap gives 0/0, and lambda = 0 with H = 0 a zero
       divisor.
     - minor
     - Compare by multiplying, and a zero gain for a zero divisor.
     - ``cases`` (extremes): pass; model tests: pass
   * - R10
     - A second beat for one subcarrier reads the word one edge before the
       first beat's write lands, and one probe is lost.
     - serious
     - Same-address bypass from the sum register.
     - ``cases`` (partial probes): pass; accumulator unit test: pass
   * - R11
     - A 15 um load band keeps 11 um of rows, under the 14 um tap rule.
     - moderate
     - No band, the load bus crosses psum1 on M6, a 65 um butterfly channel.
     - ``scripts/check_floorplan.py`` on F1: pass; F1's detailed route: 0
       violations
   * - R12
     - twid rotated puts its M4 rails parallel to the M5 straps and leaves
       4 um gaps.
     - moderate
     - twid unrotated and centred.
     - ``scripts/check_floorplan.py`` on F1 (twid unrotated): pass;
       sign-off's grid, macros and drc checks in F1: pass
   * - R13
     - At 1.1 W/mm^2 a feed every 100 um fails 3% of drop.
     - moderate
     - Feed points on a 50 um grid, a requirement on the chip.
     - sign-off's ir check in F1: pass, VDD 0.94% and VSS 1.07% against 3%,
       fed at the bump map of the integration notes (16 bumps a rail on the
       50 um grid, each modelled as the M9 strap points under its 16 um pad)
   * - R14
     - Butterfly count and scan_out constraints were open.
     - minor
     - The RTL accepts 1 to 4, every port has a delay in both modes.
     - transform unit test at 1, 2 and 4 butterflies: pass;
       sign-off's constrained and sdc checks in F1: pass
   * - S1
     - Aborting a partly summed request leaves its sums in the bank for the
       next modem.
     - serious
     - After an abort the rest of the probe is dropped and the bank is swept
       before reuse.
     - ``abort`` (abort, then a solve in the same bank): pass
   * - S2
     - A reset of one domain alone after an odd number of requests makes the
       toggle and its copy differ, which raises a request nobody made.
     - serious
     - The receiving copy follows the toggle while either domain is in
       reset, and each reset state reaches the other side first.
     - ``resets``: pass; control unit test: pass
   * - S3
     - After a core reset the rest of an old current set is compounded as the
       start of a new one.
     - serious
     - ``coef_in_*`` beats are dropped until the next ``coef_req_*``
       handshake, and the MAC finishes older sets first.
     - ``coef_reset`` (core reset mid-set): pass
   * - S4
     - The head completes just before an abort arrives, and the abort removes
       the next request.
     - serious
     - The abort carries the head's sequence number and is refused on a
       mismatch.
     - ``abort``, ``registers`` (stale abort): pass
   * - S5
     - A response held three core cycles is seen by two ``cfg_clk`` edges.
     - moderate
     - Responses are toggles too.
     - control unit test (both phases): pass
