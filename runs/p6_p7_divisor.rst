P6 and P7: the divisor add
==========================

P5 left the regularized inverse's divisor stage at -64.3 ps: the two
squares leave their multipliers as four carry-save rows, and one cycle held
the 4:2 compression and the 33-bit add. Synthesis without ABC maps a plain
``+`` to a ripple of about 20 gates (``AO21``, ``OA211``, ``OR3``), and that
ripple was most of the path.

P6 (commit 4caf6f0) wrote the add as a Kogge-Stone prefix adder in the same
stage. Yosys recognised the generate and propagate terms as full adders and
mapped them back into a chain of ``MAJx2`` cells, so the stage got slower::

      2.7   19.5   31.5  972.7 v _090795_/Y (MAJx2_ASAP7_75t_SL)
      0.9   14.2   26.8  999.6 v _090796_/Y (MAJx2_ASAP7_75t_SL)
      0.8   11.8   27.6 1027.2 ^ _090797_/Y (XNOR2x2_ASAP7_75t_SL)
                     0.1 1027.3 ^ regularized_inverse.divisor[29]$_DFF_P_/D
                         -140.3   slack (VIOLATED)

P7 (commit f2b54e0) splits the add at bit 16 instead, as a carry select.
The low 16 bits and both versions of the upper 17 bits (carry in 0 and 1)
are three separate adds of half the length, and the low half's carry picks
the upper one. Latency and the 13-cycle read frame are unchanged, so
nothing outside the stage moved. The same commit gives ``coef_out_tlast`` a
reset, found by the four-state netlist simulation. Both commits pass all
twelve bench runs bit-exact with a solve interval of 16,450 cycles.

P7's worst functional path is still the divisor stage, now with slack::

    Startpoint: regularized_inverse.square_rows[42]$_DFF_P_
    Endpoint: regularized_inverse.divisor[32]$_DFF_P_
                              10.4   slack (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Divisor add
     - Cells (synthesis)
     - WNS func (ps)
     - TNS func (ps)
     - GPL weighted congestion
   * - P5
     - 50d7409
     - ``+``, one cycle
     - 58,834
     - -64.3
     - -388.9
     - 0.93
   * - P6
     - 4caf6f0
     - Kogge-Stone, as written
     - not read
     - -140.3
     - -25,023.4
     - 0.93
   * - P7
     - f2b54e0
     - carry select at bit 16
     - 59,667
     - +10.4
     - 0.0
     - 0.97

Timing is at SS with ideal clocks, from ``flow/scripts/report.tcl``. The
shift mode has +4,854.9 ps of setup slack in P7. Hold before the clock
tree (-35.8 ps func, -10.8 ps shift) is not meaningful. Under the flow's
own SDC, with ``scan_en`` free, P7 reads -1,286.2 ps: that is the
``scan_en`` tree at the functional clock, which the later stages exclude
(``flow/constraints/flow.sdc``).

.. image:: images/p7_placed.png
   :width: 400
