S1 and S2: choosing BUTTERFLIES from the cell count
===================================================

The requirements accept 1 to 4 butterflies and ask for the value nearest the
planned 51,000 placed cells, with 2 as the planned value. We synthesized the
whole block with ORFS at the slow corner (``flow/config.mk``, flat,
``-noabc``, LVT, RVT and SLVT) at 2 and 3 butterflies, on the RTL of commit
a39f770.

.. list-table::
   :header-rows: 1

   * - Run
     - BUTTERFLIES
     - Cells
     - Area with macros (um^2)
   * - S1
     - 2
     - 67,783
     - 20,957
   * - S2
     - 3
     - 79,950
     - 22,385

Two butterflies already exceed the planned count, and the transform engine's
unit tests show that 3 gives no speed-up with four samples a word (a word
pair still takes two beats). BUTTERFLIES therefore stays at 2. Four was not
synthesized, because it can only be larger than 3. After the engine was
pipelined (commit f178a4f) the count at 2 fell to 58,785 (run P2), still
over the estimate. The locked ceiling is 102,000 cells.
