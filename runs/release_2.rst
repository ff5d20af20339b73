Release 1.1
===========

Release 1.1 was signed off by one ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout with the lock beside
it, so every configuration's sign-off in that run is its ``--release`` run. A clean checkout of commit 27947f6 built
the three layouts and their views (32 minutes, ``-j 8``), and the base, ECO and functional ECO DEFs came out byte
for byte equal to those of runs 18, 19 and 24. The checkout then moved to commit 65c9e17, which changes the next
stepping's bench patch, its generated cases, the documents and one make variable, and nothing that the layouts
read, and ``make signoff`` ran there. It rebuilt the patched bench and ran the three sign-offs and every own check
in turn. ``record`` held each run's main figures to the rows of runs 18, 19 and 24.

Run 28, the base
----------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  routing      6 of 6 items passed, 2793 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=20260 ... power_mw=167.85 period_ns=0.66665 setup_slack_ns=0.024387 hold_slack_ns=0.000721
   SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the base: clock report (insertion 316.6 ps, skew 33.1 ps, clock slew 59.4 ps at SS), floorplan and
scan, scan shift (0 of 16 chains failed), four-state, cell mix (SLVT 10.9%, hold buffers 5.03%) and the ECO dry
run, all passed.

Run 29, the ECO
---------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 638 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=20381 ... power_mw=168.03 period_ns=0.66665 setup_slack_ns=0.024387 hold_slack_ns=0.001564
   SIGNOFF PASS sre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on the ECO: clock report, scan shift, four-state, cell mix (hold buffers 5.02%), ECO cell count and
equivalence, all passed.

Run 30, the functional ECO
--------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 587 s
   PASS  mutants      12 of 12 items passed, 674 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=90347 ... cell_area_um2=20549 ... power_mw=168.09 period_ns=0.66665 setup_slack_ns=0.024386 hold_slack_ns=0.001575
   SIGNOFF PASS sre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutants ran on the bench of commit 6db5fea: 29 of 30 caught, with one more drawn mutant proved equivalent, and
20 of 20 in control. Coverage of the patched RTL was 99.46% of lines and 99.38% of branches. Own checks on the
functional ECO: clock report (insertion 320.4 ps, skew 36.6 ps, clock slew 59.3 ps at SS), scan shift through all
16 chains, four-state, cell mix, the change count (2,325 added, 222 removed, 0 resized, 1.94% against a cap of
3,929) and equivalence with the patched RTL, all passed.

Outcome
-------

All three sign-offs passed with the release bars and every own check passed, so ``make signoff`` ended without an
error. Every main figure of the three runs equals the one that runs 18, 19 and 24 recorded. The whole run took
163 minutes after the layouts stood, with ``-j 8``, about 50 for each sign-off and the rest in the own checks.

What this run does not show is listed in the README: the one mutant of the functional ECO's draw that survives, the
decoding weaknesses of the model, the thin hold margin at FF, the deck's sampled windows, and every power, IR-drop
and SRAM-path figure, which rests on the kit's typical-only SRAM views and is an estimate.
