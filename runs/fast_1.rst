1.6 GHz grade, trials at 625 ps
===============================

The grade is the next stepping's RTL (release 1.0 with ``eco2/rtl.patch``) synthesized afresh at a core period of
625 ps and placed on the released floorplan by the flow's own stages, with the next stepping's SDC (10 ps hold
uncertainty, 90 ps data transition) and ``fast/sre_func.sdc.patch`` for the period. Each trial below was judged at
placement or global route on the flow's own timing at the slow corner (SS, OCV, 20 ps setup uncertainty), and only
the last was routed. The trials ran on commit 76f6587 plus the files of ``fast/`` as they stood at the time, with
8 threads for the routed run and 5 or 6 for the others.

Trial 1, the flow unchanged
---------------------------

Synthesis at the default effort estimated the clock missed by 20 ps. After global route 218 endpoints failed, with
a worst slack of -37.9 ps and a total of -2,255 ps. The failing endpoints fell into groups that had one cause each.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - Group
     - Ends
     - Worst (ps)
     - Cause
   * - head clock gate of the corrected stream, from ``m_axis_cd_tready``
     - 1
     - -37.9
     - the gate stood at x = 142 um, 227 um from its input pin, and its clock pin arrives 160 ps before the
       registers' mean, so the enable had 120 ps, most of it wire
   * - estimator subset trees
     - 115
     - -31.5
     - ``u_em.cell_bins`` stood 90 um west of the trees, on a gated branch 60 to 70 ps later than the trees' own
   * - ``m_axis_cd_tdata``, ``m_axis_cd_tuser``, ``m_axis_cd_tvalid``
     - 74
     - -23.7
     - head registers 230 um from their pins, and the handshake gated by the core reset synchronizer near the
       clock entry on the south edge
   * - output queue control (``queue_count``, ``beats_loaded``)
     - 6
     - -24.8
     - the same distance from ``m_axis_cd_tready``
   * - decoder lanes
     - 12
     - -17.6
     - carry chains of the check-node update, mostly LVT
   * - ``s_axis_rd_tready``, stripe combiner, estimator search
     - 10
     - -14.2
     - handshake gating from the reset synchronizer, and logic depth

Setup repair stopped early (RSZ-0062), with the note that the miss was over 4% of the period and that the default
price of area against period was low for a die with room to spare.

Bounds tried and dropped
------------------------

A bound that held the whole output unit at the east edge, queue included, pulled the stripe word registers, which
load the queue too, away from the stripe combiner, and the combiner's result then missed by 232 ps at placement
(122 ps once the queue was left out of the bound but the estimator was bounded as well). A bound that held all of
the estimator's trees with their bin registers displaced the estimator's search, which missed by 150 to 246 ps at
placement. Both were dropped.

Kept changes
------------

- Synthesis at high effort (``SYNTH_EFFORT=high``), which the estimate of trial 1 pointed to. It gave 90,542 cells
  against 91,904, and placement without bounds met timing with ideal clocks (+0.3 ps).
- Repair settings in ``tools/fast_repair.tcl``: setup repair pays up to 20% of area for 1% of period and closes
  every end within reach when the worst one cannot meet. With these alone the failing ends at global route fell
  from 218 to 36 (worst -47.6 ps, total -204 ps).
- Bound ``corrected_stream`` (x 338 to 366 um, y 70 to 130 um): the head register, its clock gate and the queue's
  control beside the corrected-stream pins, the queue's entries left out. Global route then read 48 failing ends,
  all in the estimator's subset trees (worst -28.1 ps).
- Bound ``estimator_cells`` (x 112 to 176 um, y 48 to 110 um): the 192 bin registers beside the probability and
  pair registers and the trees. Global route then read one failing end, the enable of a row clock gate of the
  transposer buffer (-15.0 ps), and detailed routing closed it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage, slow corner unless noted
     - Trial 1
     - High effort, repair settings
     - Plus output bound
     - Kept
   * - placement, ideal clocks, worst (ps)
     - -4.6
     - +0.3
     - -103.6
     - -25.3
   * - global route, worst setup (ps)
     - -37.9
     - -47.6
     - -28.1
     - -15.0
   * - global route, total negative (ps)
     - -2,255
     - -204
     - -537
     - -15.0
   * - global route, failing ends
     - 218
     - 36
     - 48
     - 1
   * - SLVT share at global route
     - 14.7%
     - 11.0%
     - 19.4%
     - 22.9%
   * - hold cells, share of cell area
     - 5.93%
     - 6.00%
     - 5.95%
     - 6.09%

The kept trial, routed: 0 router violations, 0 antenna violations, setup +7.8 ps at SS and hold +0.8 ps at FF by
the flow's extraction. Sign-off's ``slack`` and ``electrical`` checks on that layout read setup +20.5 ps and hold
+0.17 ps, and 13 pins over the 90 ps transition limit (142 ps at SS in the shift mode), which the closing stages
repair.

Clock gate enables are the class that the shorter period hits hardest. A gate's clock pin arrives ahead of its own
subtree, 120 to 250 ps before the registers' mean, so its enable path has that much less time than a register's.
Every gate enable met at 666.65 ps, and three of the worst paths of the trials ended on one.

Released pins
-------------

The first full sign-off of the kept layout failed ``frozen`` on two items: the floorplan stage had placed the pins
again for the grade's netlist, so 401 of the 428 signal pins stood elsewhere than in the released base (up to
70.8 um away) and the pin order differed on every edge. Every other check that ran passed (``lock``, ``size``,
``structure``, ``bench``, ``crossings``, ``design``, ``equiv``, ``placement``, ``coverage``, ``gatesim``,
``mutants``, ``rtl``, ``grid``, ``power``, ``lvs``, ``parasitics``, ``electrical``, ``slack``, ``corners``,
``macros`` and ``ir``), and the run was stopped before ``routing`` and ``drc``. The grade's floorplan now takes the
layer, shape and place of every signal pin from the released base's floorplan (``fast/pins.tcl``), and the layout
was built again from the floorplan on.

With the released pins, the clock entry moves 9 um east and the corrected stream's pins fill y = 86.7 to
139.7 um. Placement read -50.7 ps with ideal clocks and global route -15.9 ps on 50 ends, 46 of them in the
estimator's subset trees, whose bin registers still hang on a gated branch about 70 ps later than the trees'
(derated). Detailed routing read -5.8 ps by the flow's extraction, with SLVT at 25.3% of cells, over the limit of
25%. The setup repair at global route had taken SLVT from 23.6% to 25.3% on ends that the routes would have met.

SLVT recovery
-------------

The closing stages now begin with ``fast/vt_recover.tcl``. On the router's extraction it takes the SLVT cells off
the clock network whose LVT twin has the same footprint, orders them by their setup slack, and swaps them back to
LVT in batches from the most slack down, while neither the worst nor the total negative setup slack gets worse than
at the start, until the share reaches 20% or the slack left is under 30 ps. A batch that worsens either is taken back
and tried in halves. On the routed layout above it swapped 8,000 cells in 15 seconds, from 25.3% to 20.2%, with the
worst slack unchanged at -5.8 ps. The swap keeps every cell's footprint and pins, so no wire changes.

Delay cells of setup repair
---------------------------

The layout with the released pins and the SLVT stage passed every own check but one. ``make check-cell-mix``
counted 24,393 hold cells, 1,627.0 of 23,162.3 um2 or 7.02% of cell area, over the limit of under 7%. The check
counts every HB delay cell, and 3,914 of them were named by setup and slew repair (``rebuffer``, ``load_slew``,
``input``), which takes the smallest HB cell as a light buffer, while hold repair had inserted 20,479. A trial with
2 ps of hold margin before the routes, in place of 5 ps, gave about as many hold cells (5.99% by the flow's count)
and a worse global route (-65.4 ps), and was dropped. ``fast/delay_cells.tcl`` now swaps each HB cell that hold repair
did not insert for BUFx2 of the same threshold, one site wider, with every other cell locked, and routes the touched
nets again (0 router violations). The share fell to 6.02% (20,481 cells), with setup +6.0 ps and FF hold +1.6 ps by
the flow's extraction, SLVT 18.9%, and the closing stages' check of router violations and slack passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Closed layout
     - First (run 36)
     - Released pins
     - Released pins and delay cells
   * - flow setup at SS after closing (ps)
     - +7.8
     - +6.8
     - +6.0
   * - flow hold at FF after closing (ps)
     - +4.1
     - +3.5
     - +1.6
   * - SLVT share, ``make check-cell-mix``
     - 22.9%
     - 18.9%
     - 18.9%
   * - hold cells, ``make check-cell-mix``
     - 6.57%
     - 7.02%
     - 6.02%
   * - core clock insertion and skew at SS, ``make clock-report``
     - 333.1 and 37.5 ps
     - 335.3 and 48.0 ps
     - 335.3 and 48.0 ps

Margins
-------

Run 39 signed the layout above off with setup +0.4 ps at SS, on the path from ``m_axis_cd_tready`` to the output
queue's count, and hold +0.3 ps at FF, where the flow had read +6.0 ps and +1.6 ps. The flow reads port paths in a
session with both corners loaded and the SLVT stage had slowed every path it judged to have 30 ps in hand, so the
closing stages now keep more in hand: the SLVT stage swaps only cells with 40 ps of slack and repairs the failing
ends by threshold swaps to 10 ps, and the grade's hold stages repair to 13 ps of uncertainty (the grade's 10 ps and
3 ps in hand) where the ECO keeps 1 ps. Sign-off's ``slack`` and ``electrical`` checks on the result read setup
+6.7 ps and hold +3.5 ps with every pin within 90 ps, and the SLVT share (18.9%) and hold-cell share (6.02%) were
unchanged. Run 40 is the full sign-off of that layout.

Not checked here: before run 39 no layout was signed off in full, and the placement figures of the bounded trials
before routing are the flow's estimates only.
