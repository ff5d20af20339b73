Release 1
=========

After the ``make signoff`` of runs 18 and 19 passed, both configurations ran once more with ``--release``, which
fails any open item, on the same build and on a checkout of commit b640ea8, which differs from 47f9b0d only in
documents, records and ``runs/signoff.csv``. This checkout had the lock beside it, so ``lock`` compared the limits,
and ``record`` held each run's main figures to the rows that runs 18 and 19 wrote. The base run took 46 minutes and the ECO run
37, with ``-j 8``.

Run 20, the base
----------------

::

   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   figures: ... die_area_um2=85703 ... power_mw=167.85 period_ns=0.66665 setup_slack_ns=0.024387 hold_slack_ns=0.000721
   SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 21, the ECO
---------------

::

   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  record       19 of 19 items passed
   figures: ... cell_area_um2=20381 ... power_mw=168.03 period_ns=0.66665 setup_slack_ns=0.024387 hold_slack_ns=0.001564
   SIGNOFF PASS sre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs passed every check with the release bars, and their figures equal those of runs 18 and 19.
