Spare plan and stepping on the mended RTL
=========================================

The grade of run 72, laid out from the mended RTL, carried 45 spare groups, 585 spare cells and 90 core and no lite
spare flip-flops, against the specification's 66, 908, 132 and 50, and its metal-only stepping (run 73) missed
setup at SS by 34.8 ps and the 90 ps transition limit on 46 pins at SS and 2 at TT. This record follows the runs
that brought both back to the specification, rows 74 to 87 of the run table. The trials, rows 75 to 85, ran before
the grade's sign-off of run 74 and are numbered after it.

The check
---------

``make check-spares`` (``scripts/check_spares.py``) counts the spare groups, cells and flip-flops of each clock in
the grade's closed netlist, the flip-flops by the clock port that their clock pins reach, against the table in
``fast/fast.mk``. On the netlist of run 72 it failed::

   spares: 45 groups, 585 cells, 90 flip-flops on clk_core, 0 flip-flops on s_axil_aclk
   FAIL groups: 45, the table gives 66
   FAIL cells: 585, the table gives 908
   FAIL flip-flops on clk_core: 90, the table gives 132
   FAIL flip-flops on s_axil_aclk: 0, the table gives 50

The cause
---------

``fast/spares.tcl`` gave the dense grid and the lite spare flip-flops to the south gap whose x span held the mean
place of ``u_regs`` and ``u_axil``. In the global placement of the mended RTL that mean lay at x = 130.2 um, 1 um
west of the south-centre gap (131.2 to 208.0 um), although the gap held 670 of their 988 cells, so no gap got the
grid. The stage now gives it to the south gap that holds the most of those cells in its span and stops if none
holds one. Its other choices read the fixed macro places alone (the macro row of a group by its place, a channel or
a gap by its width), so no other choice hangs on the placement. With the mend the stage placed the 66 groups, and
the grade of that trial (run 75) closed at -11.7 ps of setup at SS, as run 69 had, on the paths from the sum-tree
registers into the estimator's ``cell_bins`` registers behind ``u_em.u_cell_gate``, which the tree clocks 81 ps
after the registers that feed them.

Three attempts at the grade
---------------------------

1. Useful skew in the tree builder (run 76, ``-useful_skew 60``). The tree came out identical to run 75's, since
   the builder's skew limit binds before it, and the run was stopped at the tree.
2. The estimator's placement bound. The bound ``estimator_cells`` (x 112 to 176 um, y 48 to 110 um) held the 192
   bin registers on its west edge, 70 um from the subset trees that they feed, with the rest of its 4,000 um2 empty,
   and at global route those paths missed by 134 ps. A 24 um box at the trees' west side (x 160 to 184 um, y 60 to
   84 um) let the trees gather round the registers: the grade (run 77) closed at +7.0 ps with 145,239
   cells and SLVT at 11.8%. A box across the band (run 78, 7 threads) closed at +5.3 ps and was dropped.
3. Room for the metal-only change. On run 77 the stepping's ``ID`` change took 53 ps from the read data's paths and
   missed by 21.4 ps on ``response_rdata[0]`` (run 81), since the repairs had left those ends near zero slack. The grade's
   repairs now hold the ends of ``u_regs`` and ``u_axil`` to 50 ps of setup slack over the SDC's 20 ps of
   uncertainty (``tools/fast_repair.tcl``), while sign-off times them at the SDC's own. With 50 ps (run 80) the grade closed at +10.7 ps on the flow's timer, 154,406 cells, 22,891 um2, SLVT 19.8% and hold
   cells 6.03%; with 35 ps (run 79, 7 threads) at +12.4 ps, but its stepping read 10 pins over 90 ps at SS (run 82).

The stepping's slews came from the metal script's choice of gate: each spare was the free one of its kind nearest
the register that the change serves, so a gate that took an earlier spare's output could stand far from it, and the
decode's NAND drove 34 um to its two loads, which left 3 pins at 90.4 to 90.6 ps on run 80 (run 83). The script now takes the free spare nearest the mean place of the
register and of its inputs' drivers. On run 80 the 16 gates then come from five groups of the south-centre gap, the
changed pins keep 62.7, 69.9 and 99.7 ps of setup slack and no pin of the change reads more than 85.6 ps (flow's
timer, run 84). Run 80 is the grade of the scripts, and a second build at 8 threads gave the same DEF byte for byte
(digest ``ad960ece``).

Sign-off
--------

Run 74, the grade's sign-off with ``--record``, passed (SIGNOFF PASS ``sre_1600``, 29 passed): setup +14.6 ps at
SS, hold +4.1 ps at FF, 22,891 um2 of cell area, 186.43 mW, static IR drop 1.31% on VDD and 1.25% on VSS (an
estimate on the typical-only SRAM views). Its mutant draw leaves the two survivors of the functional ECO's.

Run 85, the stepping's sign-off on the same build, was stopped with no result when its build folder was lost. A
new build from an empty folder gave all five layouts byte for byte as ``runs/released.sha256`` holds them
(``make check-released``), and the stepping and the grade were signed off on it:

::

   OPEN  frozen       7 of 8 items passed, 783 s
           fail layer/M1: 42 changes: _0148_ (VIA12 new at 139.077 10.413), ... and 37 more [open: tool: ...]
   PASS  electrical   13 of 13 items passed, 1606 s
   PASS  slack        42 of 42 items passed, 1627 s
   SIGNOFF OPEN sre_1600_metal (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

   SIGNOFF PASS sre_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, run 72
     - Grade, run 87
     - Stepping, run 73
     - Stepping, run 86
   * - spare groups, cells
     - 45, 585
     - 66, 908
     - 45, 585
     - 66, 908
   * - spare flip-flops, core and lite
     - 90, 0
     - 132, 50
     - 90, 0
     - 132, 50
   * - setup WNS at SS (ps)
     - +12.0
     - +14.6
     - -34.8
     - +14.5
   * - hold WNS at FF (ps)
     - +4.6
     - +4.1
     - +4.6
     - +4.1
   * - worst data transition at SS (ps)
     - 80.3
     - 84.5
     - 132.9, 46 pins over 90
     - 84.5
   * - cell area (um2)
     - 22,722
     - 22,891
     - 22,722
     - 22,891
   * - core clock insertion, skew at SS (ps)
     - 351.4, 47.0
     - 319.1, 31.8
     - 351.4, 47.0
     - 319.1, 31.8

Run 87 repeats every figure of run 74. The stepping's ``frozen`` check is open on its ``M1`` item alone, the row of
``tb/pending`` whose reason starts with ``tool:``, and ``make check-held-m1`` found no M1 wire changed and all 56
new and 42 removed VIA12 enclosures inside M1 pins. The stepping's draw leaves the three survivors of run 73, and
the grade's the two of run 72. The own checks of both passed, ``make check-spares`` among them::

   pass spares: 66 groups, 908 cells and 132 flip-flops on clk_core, 50 flip-flops on s_axil_aclk as the table gives

On the same build ``make check-hand-off`` passed on all five databases (``view_timing.rst``): the views of the
grade and the stepping time within 0.04 ps of runs 87 and 86, every model within 2 ps of flat timing, and the
crossings between the clocks meet the new bounds, 16 ps late and 23 ps early on the grade and 16 and 14 on the
stepping. The stepping's early bound is the hold slack of its new read data path from ``u_axil.request_write``
into ``u_regs.response_rdata[1]`` (14.4 ps at FF).

The clean ``make signoff`` from an empty build folder that declares the release with the three RTL repairs ran
afterwards as release 1.4's run, rows 88 to 92 (``release_5.rst``).
