Sign-off 4
==========

One ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 47f9b0d, with an empty build
folder. It synthesized the frozen RTL, built the base to GDS, ran the ECO on the routed base and merged its GDS, wrote
the views of both, and then ran the whole sign-off and the own checks of the base (run 18) and of the ECO (run 19).
It took 108 minutes, of which 43 went to each sign-off. The checkout had no lock folder beside it, so the ``lock``
check was not applicable in either run; it compares in CI and in the release runs.

Run 18, the base
----------------

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed       VDD 0.874%, 5.51 mV; VSS 0.960%, 6.05 mV
   PASS  mutants      2 of 2 items passed       29 of 30 caught, 19 of 20 in control
   PASS  goals        2 of 2 items passed       iteration 2092 (at most 2300), die_area_um2 85703 (at most 85703)
   PASS  drc          3 of 3 items passed       the deck ran on 178 of the die's 888 windows
   PASS  routing      6 of 6 items passed
   figures: ... die_area_um2=85703 ... power_mw=167.85 period_ns=0.66665 setup_slack_ns=0.024387 hold_slack_ns=0.000721
   SIGNOFF PASS sre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks passed: the clock report at every corner and mode, the floorplan and scan check (outline frozen,
62.0% starting utilization), the scan shift through all 16 chains, the four-state check with every assertion on,
the threshold mix (SLVT 10.9%, hold buffers 5.03%) and the ECO dry run.

Run 19, the ECO
---------------

::

   PASS  frozen       7 of 7 items passed       cells_added 1669, cells_removed 0, cells_resized 0, cells_moved 0
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed     worst slew rebuffer10137/Y 0.08505 ns (at most 0.09)
   PASS  ir           2 of 2 items passed       VDD 0.874%, 5.51 mV; VSS 0.961%, 6.06 mV
   PASS  goals        2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed       0 of 134796 signal nets open
   figures: ... cell_area_um2=20381 ... power_mw=168.03 period_ns=0.66665 setup_slack_ns=0.024387 hold_slack_ns=0.001564
   SIGNOFF PASS sre_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The own checks of the ECO layout passed: the clock report (insertion 316.6 ps and skew 33.1 ps at SS, clock slew
59.3 ps), the scan shift through all 16 chains, the four-state check, the threshold mix (SLVT 10.8%, hold buffers
5.02%), the cell count (1,669 added, 0 resized, 1.29% against a cap of 3,879) and the equivalence proof of the ECO
netlist against the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 18
     - ECO, run 19
   * - hold uncertainty in the SDC
     - 5 ps
     - 10 ps
   * - worst hold, FF
     - +0.7 ps
     - +1.6 ps
   * - worst setup, SS
     - +24.4 ps
     - +24.4 ps
   * - data transition limit
     - 120 ps
     - 90 ps, worst 85.1 ps
   * - placed cells
     - 129,312
     - 130,981
   * - cell area
     - 20,260 um2
     - 20,381 um2
   * - power at SS
     - 167.9 mW
     - 168.0 mW
   * - nets rerouted by the ECO
     -
     - 3,766

Both runs wrote their figures to ``runs/signoff.csv``.
