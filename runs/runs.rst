Runs
====

Each row is one run of the flow from the placed database onward, or one sign-off run on a final layout. Setup
figures are at SS in functional mode and hold figures are the worse of SS and FF, both as the flow's own timer
reads them on estimated (clock tree, global route) or extracted (detailed route) wires, unless the row is a
sign-off run. Cell area counts standard cells without taps and fillers; the macros add 36,820 um2. The records
named in the last column give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 14 9 11 8 9 16 12 15

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC markers
     - Cell area (um2)
     - Record
   * - 1
     - clock tree
     - -372.4
     - -584,075
     - -55.7
     -
     -
     - 21,902
     - ``clock_tree.rst``
   * - 2
     - clock tree
     - -38.2
     - -182
     - 5.2
     -
     -
     - 20,409
     - ``clock_tree.rst``
   * - 3
     - detailed route
     - 16.4
     - 0
     - 1.2
     - 0
     - 10 router, 4,074 checker
     - 20,590
     - ``macro_spacing.rst``
   * - 4
     - detailed route
     - -18.0
     - -129
     - 6.8
     - 0
     - 0 router
     - 20,520
     - ``signoff_1.rst``
   * - 5
     - sign-off of run 4, stopped in the routing check
     - -24.7
     - -113
     - pass
     - 0
     - 375 checker in 9 of the tiles, 9 rules beyond stock
     - 20,520
     - ``signoff_1.rst``
   * - 6
     - detailed route
     - 20.7
     - 0
     - 4.2
     - 0
     - 0 router
     - 20,356
     - ``clock_tree.rst``
   * - 7
     - detailed route
     - 11.3
     - 0
     - -3.4
     - 0
     - 0 router
     - 20,664
     - ``hold_cells.rst``
   * - 8
     - detailed route
     - 6.4
     - 0
     - 3.7
     - 0
     - 0 router
     - 20,370
     - ``signoff_2.rst``
   * - 9
     - sign-off of run 8, stopped in the routing check
     - pass
     - 0
     - pass
     - 0
     - none beyond stock rules; 275 checker in 7 tiles
     - 20,370
     - ``signoff_2.rst``
   * - 10
     - detailed route
     - 21.4
     - 0
     - 5.8
     - 0
     - 0 router
     - 20,260
     - ``signoff_3.rst``
   * - 11
     - sign-off of run 10, whole
     - 24.4
     - 0
     - 0.7
     - 0
     - none beyond stock rules, routing check clean
     - 20,260
     - ``signoff_3.rst``
   * - 12
     - sign-off of run 10, whole, with ``--record``: SIGNOFF PASS
     - 24.4
     - 0
     - 0.7
     - 0
     - none beyond stock rules, routing check clean
     - 20,260
     - ``signoff_3.rst``
   * - 13
     - sign-off's slack, electrical and clocks on the base of run 12, rebuilt
     - 24.4
     - 0
     - 0.7
     - 0
     - not run
     - 20,260
     - ``hold_gap.rst``, ``timing_base.rst``
   * - 14
     - ECO repair stage, hold margin on the repair command
     - 19.2
     - 0
     - 3.8
     - 0
     - 0 router
     - not measured, 5,227 cells added
     - ``eco_1.rst``
   * - 15
     - ECO, hold margin on the uncertainty; sign-off slack, electrical, frozen
     - 24.4
     - 0
     - 1.6
     - 0
     - 0 router
     - 20,371
     - ``eco_1.rst``
   * - 16
     - ECO, slews with 8% in hand; sign-off slack, electrical, frozen
     - 24.4
     - 0
     - 1.6
     - 0
     - 0 router
     - 20,381
     - ``eco_1.rst``
   * - 17
     - ECO with the slew stage on the extractor's parasitics; sign-off slack, electrical, frozen: pass
     - 24.4
     - 0
     - 1.6
     - 0
     - 0 router
     - 20,381
     - ``eco_1.rst``

   * - 18
     - ``make signoff`` from a clean checkout, base sign-off with ``--record``: SIGNOFF PASS
     - 24.4
     - 0
     - 0.7
     - 0
     - none beyond stock rules, routing check clean
     - 20,260
     - ``signoff_4.rst``
   * - 19
     - the same ``make signoff``, ECO sign-off with ``--record``: SIGNOFF PASS
     - 24.4
     - 0
     - 1.6
     - 0
     - none beyond stock rules, routing check clean
     - 20,381
     - ``signoff_4.rst``

   * - 20
     - base sign-off with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 0.7
     - 0
     - none beyond stock rules, routing check clean
     - 20,260
     - ``release_1.rst``
   * - 21
     - ECO sign-off with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 1.6
     - 0
     - none beyond stock rules, routing check clean
     - 20,381
     - ``release_1.rst``

   * - 22
     - functional ECO, trial 1 (inner layout nets reused), routed and extracted
     - -208.1
     - -9,252
     - -16.7
     - 0
     - 0 router
     -
     - ``eco2_1.rst``
   * - 23
     - functional ECO, trial 2, through the ECO's repair stages; sign-off frozen, slack, electrical: fail
     - 24.4
     - 0
     - 1.6
     - 0
     - 0 router
     - 20,543
     - ``eco2_1.rst``
   * - 24
     - functional ECO, trial 3; ``sre_eco2`` sign-off with ``--record``: SIGNOFF PASS
     - 24.4
     - 0
     - 1.6
     - 0
     - none beyond stock rules, routing check clean
     - 20,549
     - ``eco2_1.rst``
   * - 25
     - base sign-off ``--only lock,sdc,clocks,constrained,exceptions`` after the views change: 5 passed
     - -
     - -
     - -
     - -
     - -
     - 20,260
     - ``view_timing.rst``
   * - 26
     - ECO sign-off with the same ``--only``: 5 passed
     - -
     - -
     - -
     - -
     - -
     - 20,381
     - ``view_timing.rst``
   * - 27
     - functional ECO sign-off with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 1.6
     - 0
     - none beyond stock rules, routing check clean
     - 20,549
     - ``eco2_1.rst``
   * - 28
     - base sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 0.7
     - 0
     - none beyond stock rules, routing check clean
     - 20,260
     - ``release_2.rst``
   * - 29
     - ECO sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 1.6
     - 0
     - none beyond stock rules, routing check clean
     - 20,381
     - ``release_2.rst``
   * - 30
     - functional ECO sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 1.6
     - 0
     - none beyond stock rules, routing check clean
     - 20,549
     - ``release_2.rst``
   * - 31
     - 1.6 GHz grade, trial 1, global route
     - -37.9
     - -2,255
     - 5.5
     - 0
     -
     - 21,775
     - ``fast_1.rst``
   * - 32
     - 1.6 GHz grade, high effort and repair settings, global route
     - -47.6
     - -204
     - 4.8
     - 0
     -
     - 21,220
     - ``fast_1.rst``
   * - 33
     - 1.6 GHz grade, plus the output bound, global route
     - -28.1
     - -537
     - 6.0
     - 0
     -
     - 21,802
     - ``fast_1.rst``
   * - 34
     - 1.6 GHz grade, kept settings, detailed route
     - 7.8
     - 0
     - 0.8
     - 0
     - 0 router, 0 antenna
     - 22,316
     - ``fast_1.rst``
   * - 35
     - 1.6 GHz grade, sign-off ``slack`` and ``electrical`` on run 34
     - 20.5
     - 0
     - 0.2
     - 0
     - 13 pins over 90 ps
     - 22,316
     - ``fast_1.rst``
   * - 36
     - 1.6 GHz grade, sign-off ``slack`` and ``electrical`` after the closing stages
     - 20.5
     - 0
     - 2.3
     - 0
     - no pin over 90 ps
     - 22,318
     - ``fast_1.rst``
   * - 37
     - 1.6 GHz grade, full sign-off of run 36, stopped after ``ir``: ``frozen`` failed on pins and pin order
     - 20.5
     - 0
     - 2.3
     - 0
     - not run
     - 22,318
     - ``fast_1.rst``
   * - 38
     - 1.6 GHz grade with the released pins and the SLVT stage, full sign-off stopped after ``macros``, since the
       hold-cell share read 7.02%
     -
     -
     -
     - 0
     - not run
     - 23,162
     - ``fast_1.rst``
   * - 39
     - 1.6 GHz grade with the delay-cell stage, full sign-off with ``--record``: SIGNOFF PASS
     - 0.4
     - 0
     - 0.3
     - 0
     - none beyond stock rules, routing check clean
     - 23,218
     - ``fast_1.rst``
   * - 40
     - 1.6 GHz grade with more margin in its closing stages, full sign-off with ``--record``: SIGNOFF PASS
     - 6.7
     - 0
     - 3.5
     - 0
     - none beyond stock rules, routing check clean
     - 23,223
     - ``fast_1.rst``, ``timing_1600.rst``
   * - 41
     - base sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 0.7
     - 0
     - none beyond stock rules, routing check clean
     - 20,260
     - ``release_3.rst``
   * - 42
     - ECO sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 1.6
     - 0
     - none beyond stock rules, routing check clean
     - 20,381
     - ``release_3.rst``
   * - 43
     - functional ECO sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 1.6
     - 0
     - none beyond stock rules, routing check clean
     - 20,549
     - ``release_3.rst``
   * - 44
     - 1.6 GHz grade sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 6.7
     - 0
     - 3.5
     - 0
     - none beyond stock rules, routing check clean
     - 23,223
     - ``release_3.rst``
   * - 45
     - grade with spares, closing stages; spare flip-flops as tree sinks
     - -32.2
     - -1,071.9
     - 4.8
     - 0
     - 0 router
     - 23,221
     - ``spares_1.rst``
   * - 46
     - as 45, clock gates beside their tree roots
     - -12.4
     - -295.2
     - 4.8
     - 0
     - 0 router
     - 23,175
     - ``spares_1.rst``
   * - 47
     - as 46, the tree evened out once more; stopped after the tree
     - -96.3
     - -1,842.7
     - 4.5
     - 
     - 
     - 22,398
     - ``spares_1.rst``
   * - 48
     - closing stages; core spare flip-flops off the tree, on the nearest register's leaf
     - -8.5
     - -8.5
     - 3.8
     - 0
     - 0 router
     - 23,428
     - ``spares_1.rst``
   * - 49
     - as 48, leaf copies beside far pairs; stopped after detailed route
     - -33.0
     - -332.7
     - 2.9
     - 0
     - 0 router
     - 
     - ``spares_1.rst``
   * - 50
     - as 48, BUFx16f beside the leaf for far pairs; stopped after the tree
     - -77.1
     - -211.8
     - 5.0
     - 
     - 
     - 21,779
     - ``spares_1.rst``
   * - 51
     - closing stages; core spare flip-flops beside a register, on its leaf
     - 8.2
     - 0
     - 4.4
     - 0
     - 0 router
     - 23,293
     - ``spares_1.rst``
   * - 52
     - as 51, two groups in each pin channel
     - -7.6
     - -29.5
     - 4.0
     - 0
     - 0 router
     - 23,063
     - ``spares_1.rst``
   * - 53
     - as 51, tie nets renamed; the grade's layout
     - 8.2
     - 0
     - 4.4
     - 0
     - 0 router
     - 23,293
     - ``spares_1.rst``
   * - 54
     - metal-only stepping, spares on the old data nets
     - -4.1
     - -4.1
     - 4.4
     - 0
     - 0 router
     - 23,293
     - ``spares_1.rst``
   * - 55
     - metal-only stepping, spares ahead of the last hold cell
     - 8.2
     - 0
     - 4.4
     - 0
     - 0 router
     - 23,293
     - ``spares_1.rst``
   * - 56
     - grade sign-off with ``--record``: SIGNOFF PASS
     - 11.2
     - 0
     - 2.8
     - 0
     - none beyond stock rules, routing check clean
     - 23,293
     - ``spares_1.rst``
   * - 57
     - stepping sign-off: SIGNOFF FAIL on its mutants' keep list alone
     - 11.2
     - 0
     - 2.8
     - 0
     - none beyond stock rules, routing check clean
     - 23,293
     - ``spares_1.rst``
   * - 58
     - stepping sign-off with ``--record``: SIGNOFF OPEN, ``frozen`` ``layer/M1`` in ``tb/pending``
     - 11.2
     - 0
     - 2.8
     - 0
     - none beyond stock rules, routing check clean
     - 23,293
     - ``spares_1.rst``
   * - 59
     - base sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 0.7
     - 0
     - none beyond stock rules, routing check clean
     - 20,260
     - ``release_4.rst``
   * - 60
     - ECO sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 1.6
     - 0
     - none beyond stock rules, routing check clean
     - 20,381
     - ``release_4.rst``
   * - 61
     - functional ECO sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 24.4
     - 0
     - 1.6
     - 0
     - none beyond stock rules, routing check clean
     - 20,549
     - ``release_4.rst``
   * - 62
     - grade sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 11.2
     - 0
     - 2.8
     - 0
     - none beyond stock rules, routing check clean
     - 23,293
     - ``release_4.rst``
   * - 63
     - stepping sign-off in ``make signoff``, no flag: SIGNOFF OPEN, ``frozen`` ``layer/M1`` in ``tb/pending``
     - 11.2
     - 0
     - 2.8
     - 0
     - none beyond stock rules, routing check clean
     - 23,293
     - ``release_4.rst``
   * - 64
     - base of the mended RTL, ``--only slack,electrical``: FAIL, shift-mode hold at SS and TT on three AXI4-Lite inputs
     - 25.6
     - 0
     - -5.2
     - 0
     - not run
     - 20,338
     - ``repair_1.rst``
   * - 65
     - grade of the mended RTL before the hold stages read wires, ``--only slack,electrical``: PARTIAL, both passed
     - 12.0
     - 0
     - 4.6
     - 0
     - not run
     - 22,724
     - ``repair_1.rst``
   * - 66
     - base with the shift-mode hold stage, ``--only slack,electrical``: PARTIAL, both passed
     - 25.6
     - 0
     - 1.3
     - 0
     - not run
     - 20,338
     - ``repair_1.rst``
   * - 67
     - base sign-off with ``--record``, stopped: its GDS was written before the hold stage, and sign-off found 39 fillers out of place
     - not read
     - not read
     - not read
     - 0
     - not read
     - 20,338
     - ``repair_1.rst``
   * - 68
     - base sign-off with ``--record``: SIGNOFF PASS
     - 25.6
     - 0
     - 1.3
     - 0
     - none beyond stock rules, routing check clean
     - 20,338
     - ``repair_1.rst``
   * - 69
     - grade flow run with the nearest south gap as the dense one, 66 spare groups, closing stages
     - -11.7
     - -58.2
     - 3.0
     - 0
     - not run
     - 23,467
     - ``repair_1.rst``
   * - 70
     - ECO sign-off with ``--record``: SIGNOFF PASS
     - 25.5
     - 0
     - 1.8
     - 0
     - none beyond stock rules, routing check clean
     - 20,449
     - ``repair_1.rst``
   * - 71
     - functional ECO sign-off with ``--record``: SIGNOFF PASS
     - 19.7
     - 0
     - 1.8
     - 0
     - none beyond stock rules, routing check clean
     - 20,602
     - ``repair_1.rst``
   * - 72
     - grade sign-off with ``--record``: SIGNOFF PASS
     - 12.0
     - 0
     - 4.6
     - 0
     - none beyond stock rules, routing check clean
     - 22,722
     - ``repair_1.rst``
   * - 73
     - stepping sign-off with ``--record``: SIGNOFF FAIL, ``electrical`` failed on 46 slews at SS, ``slack`` and ``frozen`` open
     - -34.8
     - -34.8
     - 4.6
     - 0
     - none beyond stock rules, routing check clean
     - 22,722
     - ``repair_1.rst``
   * - 74
     - grade sign-off with ``--record``: SIGNOFF PASS
     - 14.6
     - 0
     - 4.1
     - 0
     - none beyond stock rules, routing check clean
     - 22,891
     - ``spares_2.rst``
   * - 75
     - grade flow run with the dense gap taken by its count of register-block and front-end cells, 66 spare groups, closing stages
     - -11.7
     - -
     - -
     - 0
     - not run
     - -
     - ``spares_2.rst``
   * - 76
     - grade clock tree with 60 ps of useful skew on the layout of run 75: the tree equal to run 75's, stopped
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``spares_2.rst``
   * - 77
     - grade flow run with the estimator's bins in a 24 um box beside the subset trees, closing stages
     - 7.0
     - 0
     - -
     - 0
     - not run
     - -
     - ``spares_2.rst``
   * - 78
     - as run 77 with the box across the band, 7 threads, closing stages
     - 5.3
     - 0
     - -
     - 0
     - not run
     - -
     - ``spares_2.rst``
   * - 79
     - as run 77 with 35 ps of repair margin on ``u_regs`` and ``u_axil``, 7 threads, closing stages
     - 12.4
     - 0
     - -
     - 0
     - not run
     - -
     - ``spares_2.rst``
   * - 80
     - as run 77 with 50 ps of repair margin on ``u_regs`` and ``u_axil``, closing stages: the layout of run 74
     - 10.7
     - 0
     - 4.1
     - 0
     - not run
     - 22,891
     - ``spares_2.rst``
   * - 81
     - metal-only stepping on run 77
     - -21.4
     - -
     - -
     - -
     - 0 router
     - -
     - ``spares_2.rst``
   * - 82
     - metal-only stepping on run 79, gates taken by the register's place: 10 pins over 90 ps at SS
     - -
     - -
     - -
     - -
     - 0 router
     - -
     - ``spares_2.rst``
   * - 83
     - metal-only stepping on run 80, gates taken by the register's place: 3 pins of 90.4 to 90.6 ps at SS
     - 10.7
     - 0
     - -
     - -
     - 0 router
     - 22,891
     - ``spares_2.rst``
   * - 84
     - metal-only stepping on run 80, gates taken by the mean place of register and drivers: no pin over 85.6 ps
     - 10.7
     - 0
     - 4.0
     - -
     - 0 router
     - 22,891
     - ``spares_2.rst``
   * - 85
     - stepping sign-off on run 84: stopped, its build folder lost
     - -
     - -
     - -
     - -
     - -
     - -
     - ``spares_2.rst``
   * - 86
     - stepping sign-off with ``--record`` on a new build: SIGNOFF OPEN, ``frozen`` open on ``layer/M1`` alone
     - 14.5
     - 0
     - 4.1
     - 0
     - none beyond stock rules, routing check clean
     - 22,891
     - ``spares_2.rst``
   * - 87
     - grade sign-off with ``--record`` on the same build: SIGNOFF PASS, every figure as run 74's
     - 14.6
     - 0
     - 4.1
     - 0
     - none beyond stock rules, routing check clean
     - 22,891
     - ``spares_2.rst``
   * - 88
     - base sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 25.6
     - 0
     - 1.3
     - 0
     - none beyond stock rules, routing check clean
     - 20,338
     - ``release_5.rst``
   * - 89
     - ECO sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 25.5
     - 0
     - 1.8
     - 0
     - none beyond stock rules, routing check clean
     - 20,449
     - ``release_5.rst``
   * - 90
     - functional ECO sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 19.7
     - 0
     - 1.8
     - 0
     - none beyond stock rules, routing check clean
     - 20,602
     - ``release_5.rst``
   * - 91
     - grade sign-off in ``make signoff`` with ``--release``: SIGNOFF PASS
     - 14.6
     - 0
     - 4.1
     - 0
     - none beyond stock rules, routing check clean
     - 22,891
     - ``release_5.rst``
   * - 92
     - stepping sign-off in ``make signoff``, no flag: SIGNOFF OPEN, ``frozen`` ``layer/M1`` in ``tb/pending``
     - 14.5
     - 0
     - 4.1
     - 0
     - none beyond stock rules, routing check clean
     - 22,891
     - ``release_5.rst``

Rows 14 to 17 are ECO runs on the base of run 12, and they and rows 19, 21, 29 and 30 give hold at the ECO's 10 ps of
uncertainty. Rows 28 to 30 are the release run of release 1.1, one ``make signoff`` on a clean checkout of commit
65c9e17 whose layouts are byte for byte those of runs 18, 19 and 24. Rows 41 to 44 are the release run of release
1.2, one ``make signoff`` on a clean checkout of commit 8715556 whose layouts are byte for byte those of runs 18,
19, 24 and 40. Rows 59 to 63 are the release run of release 1.3, one ``make signoff`` on a clean checkout of
commit beb3f9d with an empty build folder, whose held layouts are byte for byte those of runs 18, 19, 24 and 56,
and whose stepping the metal ECO built again on that grade. Rows 88 to 92 are the release run of release 1.4, one
``make signoff`` on a clean checkout of commit c4e7340 with an empty build folder, whose held layouts are byte for
byte those of runs 68, 70, 71 and 87, and whose stepping the metal script built again on that grade.

Rows 25 and 26 ran on commit a2acccc, on the databases of runs 18 and 19 as the cache held them (a clean build
of the ECO database is byte-identical), after the views' SDCs changed. Those SDCs are not sign-off inputs, so the
runs take the constraint checks and the lock only. Rows 22 to 24 are runs of the next stepping's functional ECO on the routed ECO database of run 19, at the same
uncertainty. Run 24 ran on a build of commit 7f32810 and used the ECO database of release 1.0 as the cache held it.

``signoff.csv`` holds the figures of runs 68 (``sre``), 70 (``sre_eco``), 71 (``sre_eco2``), 87 (``sre_1600``) and
86 (``sre_1600_metal``), written with ``--record``, against which later sign-off runs hold their main figures. The
timing summaries ``timing_base.rst``, ``timing_eco.rst``, ``timing_eco2.rst``, ``timing_1600.rst`` and
``timing_1600_metal.rst`` are made from those runs by ``make timing-summary``. ``released.sha256`` holds the digests
of the DEFs and netlists that those runs judged.

Rows 64 to 73 are the databases of the mended RTL, laid out again and signed off one at a time
(``repair_1.rst``). Rows 64 to 67 and 69 are trials: sign-off's timing checks alone on the first base and grade
layouts, the base's first full run, stopped on a GDS older than its DEF, and a flow run of the grade with 66 spare
groups.

Rows 74 to 87 bring the grade back to the specification's 66 spare groups and remake its metal-only stepping on it
(``spares_2.rst``). Rows 75 to 85 ran before run 74 and are numbered after it: the flow runs of the grade and the
stepping that led to the layout of run 74 (rows 75 to 84, at 8 threads unless the row says otherwise), and the
stepping's first sign-off (row 85), stopped with no result when its build folder was lost. Runs 86 and 87 ran on a
new build from an empty build folder, whose five layouts equal the digests of ``released.sha256`` byte for byte.
``signoff.csv`` holds the figures of runs 87 (``sre_1600``, equal to run 74's) and 86 (``sre_1600_metal``).

Rows 31 to 40 are the 1.6 GHz grade at 625 ps, on commits 76f6587 to 372b26d with the grade's files as
``runs/fast_1.rst`` describes them. Rows 31 to 33 ran the flow's stages from the scan database by hand into folders
of their own, with the settings of the row, and rows 34 to 40 ran through ``make fast`` and ``make fast-eco``. Row 38
passed every check that ran before it was stopped, ``frozen`` included, and its slack was not read. Run 39 ran on a
build of commit 970a78b and run 40 on one of commit 372b26d, whose figures ``signoff.csv`` holds as ``sre_1600``.

Two sign-offs side by side do not fit this machine. ``signoff run`` of ``sre`` and of ``sre_eco`` with
``--release``, at ``-j 4`` each, started together on commit becf678. Within 8 minutes, with the base past ``coverage`` and
the ECO past ``equiv`` and ``grid``, used memory reached the machine's
47 GB, the kernel stopped a 14 GB process of one run, and both runs were stopped. Every check that had finished by
then had passed. One sign-off at ``-j 8`` peaked at about 31 GB (runs 39 and 40), so ``make signoff`` runs its
sign-offs one at a time, 43 to 46 minutes each for the grade.

Rows 45 to 55 lay the 1.6 GHz grade out again with spare cells from its global placement, at 8 threads, and make
its metal-only stepping on the result; rows 56 to 58 are their sign-offs, one at a time. Their figures are the
flow's own on the closing stages' extraction, except the sign-off rows. ``spares.png`` marks the grade's spare groups
on its cell density, drawn by ``make spares-picture``.

``floorplan.png``, the README's picture, shows the macros, channels and cell density of the base, drawn by
``make floorplan-picture``. ``layout.png`` is the routed base layout without the supply mesh above M7, drawn by
``make layout-picture``.
