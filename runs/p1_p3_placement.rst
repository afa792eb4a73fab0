P1 to P3: first placements at 943 ps
====================================

The flow runs ORFS synthesis and then our own stages (``flow/flow.mk``):
floorplan, scan flop swap, taps and grid, global placement with timing-driven
repair, chain stitching and a report in each mode. The floorplan check
(``scripts/check_floorplan.py``) passed on P2 with no failures: 56.0%
utilization, core 199.37 x 182.25 um (aspect 1.094), every macro at its side
and orientation, six gaps under 14 um blocked, and 12 chains of 549 to 550
flops.

P1 placed a working tree in which the transform engine was still being
reworked. Its worst paths ran from each butterfly's shared twiddle register
through a chain of placement buffers into the 17 x 8 partial products::

    Startpoint: transform_engine.butterflies[1].unit_butterfly.twiddle_y[11]$_DFF_P_
    Endpoint: transform_engine.butterflies[1].unit_butterfly.vi_yh[21]$_DFF_P_
    ...
    -188.2   slack (VIOLATED)

The fix in commit f178a4f gave each butterfly its own twiddle, kept as Booth
digits, summed the products as carry-save rows, split the window squarers and
the noise sum over two cycles and shortened the threshold divider. P2 placed
that RTL. Its 197 failing endpoints came from two fan-outs outside the
engine, 141 from the compounder's lane bit and 52 from the accumulator's bank
select::

    Startpoint: compounder.subcarrier[0]$_SDFFE_PP0P_
    Endpoint: compounder.rows[77]$_DFF_P_
     9    8.9   58.5   53.0  209.9 ^ place8959/Y (BUFx2_ASAP7_75t_L)
    ...
    -58.8   slack (VIOLATED)

Commit 9479bb2 drives the coefficient selects from a one-hot register pair
and bypasses the accumulator's add from a private copy of the last sum. P3
placed it at -18.3 ps, within the 5% of the period that we set as the limit
for leaving placement. Its remaining worst paths are spread over three units
and none is a fan-out::

    -18.3 regularized_inverse.square_rows[100] -> regularized_inverse.divisor[29]
    -18.1 transform_engine.butterflies[0].unit_butterfly.digits_x[5] -> row_sum_i[14]
     -8.9 compounder.select_even -> compounder.rows[71]
     -7.0 regularized_inverse.divisor[2] -> unit[2].reciprocal.divisor_fraction[27]

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Placement congestion (GPL weighted)
     - Std cell area (um^2)
   * - P1
     - -188.2
     - -63,012.9
     - not counted
     - 0.959
     - 10,300
   * - P2
     - -58.8
     - -5,590.1
     - 197
     - 1.004
     - 8,983
   * - P3
     - -18.3
     - -102.2
     - not counted
     - 1.015
     - 8,918

.. image:: images/p3_placed.png
   :width: 400

Not checked in these runs: hold (no clock tree yet), global routing and its
overflow. The shift mode was only reported: in P3 it has no setup
violation (worst slack 4,862.8 ps at 10 ns).
