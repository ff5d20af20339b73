ECO 1
=====

The ECO runs on the routed base database of run 12, which the frozen RTL and scripts rebuild byte for byte
(``build/flow/final.def``, sha256 ``aefef6cf``). Each trial below ran the ECO stages of its time on that database at
``THREADS=8``, and sign-off's ``slack``, ``electrical`` and ``frozen`` checks judged the result with
``signoff/sre_eco.toml`` (``--only``, ``-j 8``, about ten minutes).

Before the ECO
--------------

At 10 ps of hold uncertainty the base fails hold at FF by 3.9 ps in ``func`` and 4.3 ps in ``shift``, each on one
endpoint, the port path from ``scan_in[9]`` and a scan input of the shift mode. These figures are sign-off's own
endpoint slacks of run 13 (the base at 5 ps) less the 5 ps of added uncertainty. The transition limit binds far more:
on sign-off's parasitics 1,454 nets are over 90 ps at SS and 3 at FF, nearly all driven by the weak HB delay cells of
the base's hold repair, whose output slew passes 100 ps at SS from about 5.5 fF of load.

Trials
------

Run 14 repaired slews and hold in one session with both corners and a hold margin of +1 ps given to the repair
command. The slews took 1,489 buffers, as expected, but the hold repair found 4 endpoints under the margin and
inserted 3,738 buffers, because a positive margin of the command also pads every end that meets hold narrowly, for
coupling. That is over the cap, so the run went no further.

::

   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3738 hold buffers.

Run 15 put the margin on the uncertainty instead (11 ps, with the command's margin at -0.1 ps) and added the two
fast-corner hold stages. It added 1,540 cells, and sign-off passed slack (hold +1.6 ps) but failed electrical on
six pins at SS up to 95.1 ps. ``frozen`` failed only on its ``except`` entry for fillers, which matched no change:
fillers taken out and placed again do not count, so the entry was removed.

::

   fail slew/func/SS: 6 pins over; worst hold62143/A 0.0951 ns (at most 0.09), rebuffer4342/Y 0.09502 ns (at most 0.09)

Run 16 repaired slews with 8% in hand. Two pins of one net were still over, at 95.2 and 95.1 ps. The router's own
extraction reads that net at 3.77 fF and 80.0 ps, OpenROAD's extractor, which sign-off uses, at 4.60 fF. Over all
32,156 nets above 2 fF the extractor reads a median 0.93 of the router's capacitance, but 1% of them 8% or more
higher and ten nets 23 to 40% higher. A larger margin would have cost too many cells (4,222 pins over 72 ps at SS),
so run 17 added a stage that extracts the layout with OpenROAD's extractor and repairs what is still over 90 ps on
those parasitics, with 3% in hand. That stage found the one net and buffered it.

Run 17 passed all three checks.

::

   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=0.66665 setup_slack_ns=0.024387 hold_slack_ns=0.001564

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (runs 12, 13)
     - ECO (run 17)
   * - hold endpoints failing at 10 ps, func SS / FF
     - 0 / 1
     - 0 / 0
   * - hold endpoints failing at 10 ps, shift SS / FF
     - 0 / 1
     - 0 / 0
   * - worst hold at 10 ps, FF
     - -4.3 ps
     - +1.6 ps
   * - nets over 90 ps, SS / FF
     - 1,454 / 3
     - 0 / 0
   * - cells added and resized, cap 3,879
     - none
     - 1,669 added, 0 resized (1.29%)
   * - hold-buffer area
     - 5.03%
     - 5.02%
   * - SLVT share
     - 10.9%
     - 10.8%
   * - worst setup at SS, func
     - +24.4 ps
     - +24.4 ps
   * - router markers
     - 0
     - 0

The hold-buffer share falls a little, because the ECO's slew buffers are BUF cells that add area without being hold
buffers. The ECO's whole sign-off is run 19.
