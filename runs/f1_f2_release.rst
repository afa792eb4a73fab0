Runs F1 and F2: the rebuild for release 1.0
===========================================

F1 rebuilt the block with every fix that D3's sign-off run called for, and
F2 repeated it from the clock tree with the SRAM clock branches changed.

F1
--

F1 is ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12
SIGNOFF_RECORD=--record`` in a clean clone of commit fdf02f5, every stage
run from synthesis, in 191 minutes. Against D3 it has the tie repair at
stitching (five TIELOx1 for the one that D3's sign-off found), repair of
slew and capacitance 10% inside their limits after the tree and after
global route, and no ``electrical`` row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (setup at SS, worst hold, ps)
   * - Clock tree and repair
     - setup +1.3, hold -1.8 (RSZ-0064, flow view)
   * - Global route and repair
     - setup +9.1, hold +6.2; no overflow (M3 31.85%, M2 27.72%)
   * - Detailed route
     - 0 violations, 0 antenna violations, 1 h 33 min at 12 threads, peak
       26.2 GB
   * - Routed, extracted (ECO stage)
     - setup +5.6, hold +2.2 (FF); ``ECO: setup and hold met, nothing to
       change``, no swap

Sign-off run ``full`` of F1 (``build/signoff/full``)::

    SIGNOFF PASS peq_solver: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's own folder,
where the locked limits are not beside it. Figures: setup +5.6 ps (``func``
at SS), hold +2.2 ps (FF), static IR drop 0.94% on VDD and 1.07% on VSS,
power 49.14 mW at TT, 60,982 placed cells with 8,576.83 um^2 of cell area,
clock skew at the port registers 41.3 ps, clock-pin slew 28.3 ps,
``electrical`` 13 of 13 items passed. ``runs/signoff.csv`` holds this
run's figures.

Own checks on F1 (``scripts/own_checks.sh``): floorplan, SLVT (14.70%),
chains, scan shift, four-state, reciprocal latency and views pass. The
views now agree on every arc: clock-to-output within 0.35 ps at SS and
0.34 ps at FF on all 274 arcs. ``clock_tree`` fails at SS and FF on the
same two SRAMs as in D3::

    core_clk at SS: 6457 registers, insertion 272.5 to 359.9 ps, mean 315.1 ps
    FAIL core_clk SRAMs at SS: worst psum0.ram at 363.2 ps, +48.1 ps from
    the register mean, registers at 272.5 to 359.9 ps, outside: psum0.ram,
    psum1.ram

``cfg_clk``'s mean arrival is 3.9 ps after ``core_clk``'s at SS and 4.0 ps
at FF, against 10 ps.

The SRAM branches
-----------------

D3's extracted database shows where the SRAMs' lateness comes from. Each
SRAM's buffer sits beside its clock pin and is fed from the net above its
nearest leaf. Midway between early and late arrival at SS:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Buffer input
     - SRAM clock pin
     - Nearest leaf's input
     - Its registers (mean)
   * - psum0
     - 313.1
     - 361.1
     - 310.8
     - 352.2
   * - psum1
     - 312.4
     - 360.5
     - 310.8
     - 352.2
   * - twid
     - 304.7
     - 351.4
     - 303.0
     - 340.6
   * - wbuf0
     - 297.5
     - 343.0
     - 301.8
     - 344.0
   * - wbuf1
     - 289.2
     - 333.8
     - 287.6
     - 325.2
   * - wbuf2
     - 270.6
     - 310.7
     - 267.9
     - 300.0
   * - wbuf3
     - 266.2
     - 306.3
     - 266.1
     - 295.8

The buffer's input arrives within 5 ps of the nearest leaf's, so the
branch is placed right; the stage into the SRAM's 25 fF clock pin takes 40
to 48 ps, where a leaf takes 30 to 42 ps to its registers. psum0 and psum1
hang on the part of the tree that also carries the latest registers, and
the extra stage delay puts them a few picoseconds past the latest.

A larger buffer does not help: on the SS Liberty at 30 fF and 45 ps input
slew, BUFx12f takes 37.5 ps, BUFx16f 38.2 ps and BUFx24 40.9 ps (rising).
Commit 41b6c58 therefore lets each SRAM be fed one tree level higher: a
second buffer, of the same cell as the driver of the SRAM's parent net and
beside it, is fed from the net above and drives the SRAM's buffer. Each
SRAM keeps the branch whose slow-corner arrival on the placement estimate
lies nearer the register mean. On F1's placement the estimate gave:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Beside the leaf
     - One level higher
     - Kept
   * - psum0
     - 405.5
     - 343.5
     - one level higher
   * - psum1
     - 404.0
     - 334.3
     - one level higher
   * - twid
     - 388.8
     - 332.0
     - one level higher
   * - wbuf0
     - 389.7
     - 321.5
     - one level higher
   * - wbuf1
     - 358.1
     - 318.7
     - beside the leaf
   * - wbuf2
     - 342.1
     - 311.9
     - beside the leaf
   * - wbuf3
     - 333.7
     - 310.4
     - beside the leaf

The estimate put the registers at 306.2 to 397.5 ps (mean 345.8 ps) with
every SRAM beside its leaf, and 306.2 to 388.2 ps with every SRAM one
level higher. It reads the SRAMs' branches later than extraction does: on
D3's placement it had psum0 59.7 ps after the register mean, where the
extracted database has 47.3 ps, and wbuf0 62.9 ps against 29.2 ps. Taking
D3's extracted arrivals and the estimate's change, wbuf0 one level higher
lands near 275 ps, close to the earliest register (272.5 ps in F1). F2
measures it.

F2
--

F2 ran in a clean clone of commit 41b6c58 with F1's stages up to stitching
copied in: their inputs are unchanged, so ``make`` kept them by content
hash. Its clock tree and global route ran at 3 threads beside F1's
detailed route, and its detailed route at 12 threads once F1's had ended.
The ECO stage and the stages after it were run again in the project folder
as the ECO stage changed (commits 4740e0f to d1de4a9), each time with the
routed database kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (setup at SS, worst hold, ps)
   * - Clock tree and repair
     - psum0, psum1, twid and wbuf0 fed one level higher, wbuf1 to wbuf3
       beside the leaf; setup +1.3, hold -1.8 (RSZ-0064, flow view)
   * - Global route and repair
     - setup +10.4, hold +5.9; no overflow (M3 31.89%, M2 27.72%)
   * - Detailed route
     - 0 violations, 1 h 53 min at 12 threads beside F1's sign-off, peak
       27.1 GB
   * - Routed, extracted
     - setup -2.6, hold -5.4 (FF, ``psum0.ram/addr_in[0]``)
   * - ECO, threshold swaps only (first ECO stage)
     - 4 swaps for setup (+12.0); hold -5.4 left: the stage did not repair
       hold without rerouting

The hold miss is on psum0's address, one of the inputs that an SRAM clocked
earlier than before now catches sooner::

    probe_accumulator.bank[0].address[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  32.7
    hold5756/Y (HB4xp67_ASAP7_75t_R)                                      44.6
    _079322_/Y (INVx1_ASAP7_75t_R)                                        20.6
    psum0.ram/clk at 206.2 ps, library hold time 50.0 ps       slack  -5.4

Both logic cells are RVT already, so the ECO stage now also slows a
launching register's flavour, and undoes a swap that leaves the cell's
setup or its own inputs' hold under the margin (commits 4740e0f to
d1de4a9). On F2's routed database it made 7 hold swaps, three address
registers and four BUFx2 from LVT to RVT, and stopped at +2.1 ps (flow
view, FF), where the path to ``psum0.ram/addr_in[0]`` had no cell left to
slow. With the 4 setup swaps, ``eco_apply.tcl`` made 11 swaps and every wire
stayed as routed.

The release commit bd48aef added F2's LEF and Liberty under ``views/``,
the ``[[rebuilt]]`` entries and an empty pending list. ``make signoff
FLOW_THREADS=12 SIGNOFF_THREADS=12 SIGNOFF_RECORD=--release`` in the
project folder, with ``build`` linked to F2's build folder, kept every stage
by content hash and ran the release run and the own checks side by side in
26 minutes (a first start with ``--release --record`` stopped at once:
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``)::

    SIGNOFF PASS peq_solver: 30 passed; not applicable: frozen, antenna,
    levels, faults
    own checks: 9 passed, 0 failed
    make signoff: PASS

Figures: setup +12.0 ps (``func`` at SS), hold +2.1 ps (FF), worst slew
0.284 ns, static IR drop 0.94% on VDD and 1.07% on VSS, power 49.15 mW at
TT, 60,832 placed cells with 8,562.24 um^2 of cell area, port-register skew
40.2 ps, clock-pin slew 28.2 ps. ``record`` compared them with F1's
``runs/signoff.csv`` and passed (cell area 8,562.2 against 8,576.8, within
172). ``lock`` and ``rebuilt`` passed. The own clock check put every SRAM
inside the register range: at SS the registers at 271.5 to 357.8 ps (mean
315.0 ps) and the SRAMs at 292.1 ps (wbuf0) to 339.7 ps (wbuf1), psum0 at
317.5 ps; at FF the SRAMs at 174.5 to 203.2 ps against 164.7 to 224.6 ps.
wbuf0 came 20.6 ps above the earliest register, where the estimate's
correction had put it within a few.

Tag ``v1.0`` marks bd48aef. The commits after it change only records and
documents.
