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
   * - ``rtl_3`` (commit 495a752)
     - flow, ``-nofsm``, RTL changed as below
     - 59,521
     - 20,216.7
     - pass, 6,659 of 6,662 registers proved, 3 by 64 random runs of
       20,000 cycles

``-keepdc`` clears the check for 886 more cells and 88 more flip-flops,
every one of them constant, a duplicate or holding its own value, so we
did not take it into the flow. The variant netlists were not placed or
simulated.

Fix in the RTL
--------------

We removed the redundancy from the RTL itself, so that every register that
Yosys merged or tied off no longer exists there. No change alters a value
that a remaining register or an output sees.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``transform_engine``
     - The selects are decoded combinationally and registered once.
       ``b_select[7]`` is taken from ``a_select[3]``, and ``b_select[0]``,
       which no mode ever sets, is a constant 0.
   * - ``reciprocal_unit``, ``regularized_inverse``
     - ``quotient`` and ``taken_quotient`` store only bits 22 to 0 and get
       the leading 1 by assignment. The port ``quotient`` keeps its 24 bits.
   * - ``compounder``
     - Bits 1 and 0 of ``rows[1]`` are not stored, and the sum adds the
       constant ``2'b11`` in their place.
   * - ``window_denoise``
     - ``sample_tap_b`` and ``square_tap_b`` are gone, along with the
       inputs ``statistics_tap_b`` and ``zero_tap_b``. The window test forms
       tap B as tap A with bit 10 set.

Synthesis of commit 495a752 keeps 6,630 flip-flops, as many as the
``rtl_nofsm`` netlist, where Yosys had removed the same registers. The
netlist has 174 more cells (20,216.7 against 20,201.7 um^2), which we did
not trace to a module. The check was run alone on the synthesized netlist, with
``files.odb`` pointed at ``build/flow/1_synth.odb`` in a scratch
configuration, since no layout of this RTL exists yet:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 370 s
           note: not a full proof: 3 of 20732 compare points rest on 20000
           random cycles (regularized_inverse.square_rows[34],
           regularized_inverse.square_rows[35], regularized_inverse.square_rows[68])

On the same commit the unit testbenches pass, and the sign-off run
``function`` passes the bench, coverage (1,406 of 1,422 lines and 525 of
531 branches) and mutants (29 of 30 over all modules, with the known
``window_length[11]`` survivor, and 20 of 20 in control logic). The
four-state simulation passes on the synthesized netlist. Gate-level
simulation was not run.

The final netlist has not been checked, so the ``rtl`` row of
``signoff/pending`` stands until the layout is rebuilt from this RTL. The
three ``square_rows`` points rest on random runs only. Registers that are
constant 0 (``rows[3][1:0]`` of ``compounder``, for example) are still in
the RTL. The check passes on them, and we left them as they are.
