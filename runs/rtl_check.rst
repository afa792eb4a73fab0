RTL comparison of the netlist
=============================

The ``rtl`` check of sign-off runs ``first`` and ``second`` found 468 of
6,679 registers whose next state differs from the RTL, although ``gatesim``
passes all 16 runs on the same netlist. We ran the check alone
(``signoff run ... --only rtl``) on synthesized netlists from scratch
configurations under ``build/``, which differ from
``signoff/peq_solver.toml`` only in ``files.synth`` and ``files.odb``.

Causes
------

Two effects account for every failing point.

Yosys's FSM pass re-encoded ``transform_engine.load_shift`` (values 0, 1
and 2) as three bits and kept the RTL's bit names for bits of another
meaning. The check paired ``load_shift[0]`` by name, so the 128 bits of
``operand_lanes.sample`` that read it through ``load_sample`` differed.
Synthesis now runs with ``-nofsm`` (commit 0161bee), and those 129 points
pass (run ``rtl_nofsm``).

The other points come from registers without a reset that Yosys merges or
replaces by a constant, treating their power-up value as don't-care. The
RTL and the netlist then differ only from start states that the design
never reaches after its first clock edges. Read from the RTL:

.. list-table::
   :header-rows: 1

   * - Failing points
     - Netlist change
     - Why the state is never reached
   * - ``pre_a``, ``pre_u_*``, ``pre_v_*`` of both butterflies and
       ``window.sample_a`` (232)
     - ``a_select[3]`` merged with ``b_select[7]``
     - both load ``!single && next_slot == 3`` on every edge, so they are
       equal from the first edge on
   * - ``regularized_inverse.product_rows`` (66)
     - ``quotient[23+24k]`` and ``taken_quotient[23]`` replaced by 1
     - ``quotient`` always loads a leading 1, and ``product_rows`` loads
       only after ``quotient_valid``, which resets to 0
   * - ``compounder.sum_i`` (40)
     - ``rows[1][1]`` replaced by 1
     - it is the majority of a bit, 1 and an inverted carry LSB that is
       always 0, and ``sum_i`` loads only after ``rows_valid``
   * - ``window.outside_b`` (1)
     - ``sample_tap_b[10]`` and ``square_tap_b[10]`` replaced by 1, bits
       9 to 0 merged into the tap A registers
     - tap B is tap A with bit 10 set, and both load only behind valid
       flags that reset to 0

Runs
----

Each variant below is the flow's synthesis written out pass by pass with
one change; ``control`` has none and reproduces the failure.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Cells
     - Area (um^2)
     - Result
   * - ``rtl_nofsm``
     - flow, ``-nofsm``
     - 59,347
     - 20,201.7
     - 338 of 6,682 registers differ
   * - ``rtlprobe_control``
     - written out, no change
     - 59,285
     - 20,187.4
     - 339 of 6,682 differ
   * - ``rtlprobe_keepff``
     - ``keep`` on every flip-flop
     - 59,872
     - 20,262.6
     - 107 of 6,679 differ (the constant registers)
   * - ``rtlprobe_keepdc``
     - ``-keepdc`` on ``opt_expr``, ``opt`` and ``wreduce``
     - 60,233
     - 20,303.0
     - pass, 6,726 of 6,762 registers proved, 36 by 64 random runs of
       20,000 cycles

``-keepdc`` clears the check for 886 more cells and 88 more flip-flops,
every one of them constant, a duplicate or holding its own value. ORFS
passes ``SYNTH_ARGS`` only to ``synth``, which has no such option, so it
needs a synthesis script of our own. The flow has not taken it yet, so
``rtl`` stays open in ``signoff/pending``. The variant netlists were not
placed or simulated. A few points (``window.square_outer``,
``square_rows``, ``row_sum_*``) are undecided by the solver in the flow's
netlist, and the ``rtl_nofsm`` run has no random item, so those were not
tested there.
