Sign-off 3
==========

The third whole sign-off ran on the layout of run 10, the first with the denser supply grid and buffered ports,
with ``-j 8``. It took 37 minutes and ended in ``SIGNOFF FAIL`` on the record check alone.

Results
-------

::

   PASS  slack        42 of 42 items passed          setup_slack_ns=0.024387 hold_slack_ns=0.000721
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed            VDD 5.5 mV (0.87%), VSS 6.1 mV (0.96%)
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs, gatesim, rtl, equiv, crossings, structure, power, parasitics, macros, grid, placement, sdc,
         constrained, exceptions, corners, bench, coverage, mutants, goals
   ERROR record       runs/signoff.csv has no row for sre: run once with --record, and commit it
   SIGNOFF FAIL sre (not signed off): 28 passed; failed: record

The routing check passed although the tiles of the second run's partial check held 50 to 67 markers each:
those lay on the tiles' edges, which the check leaves out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 2
     - Sign-off 3
   * - VDD drop
     - 31.2 mV (4.95%)
     - 5.5 mV (0.87%)
   * - VSS drop
     - 23.4 mV (3.71%)
     - 6.1 mV (0.96%)
   * - ports without a buffer
     - 58
     - 0
   * - worst setup slack, sign-off
     - pass
     - 24.4 ps
   * - worst hold slack, sign-off
     - pass
     - 0.7 ps
   * - power at SS
     - 136 mW
     - 168 mW

Hold ends 0.7 ps above zero at sign-off, where the flow read 5.8 ps at FF on its own extraction, so the 5 ps margin
of the clock-tree and global-route repairs is what covers the difference between the two extractions. Power rose
from 136 to 168 mW; the estimator's RTL also changed between the two runs, and the causes were not separated.
The same layout, run again whole with ``--record`` and ``-j 8`` in 36 minutes, wrote its 17 figures to
``runs/signoff.csv`` and ended in ``SIGNOFF PASS sre: 28 passed``.
