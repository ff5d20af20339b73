Release 1.3
===========

Release 1.3 was signed off by one ``make signoff SIGNOFF_FLAGS=--release METAL_SIGNOFF_FLAGS=`` on a clean checkout
of commit beb3f9d with the lock beside it, on a machine whose build folder and layout tool had no earlier results.
The base, ECO, functional ECO and 1.6 GHz grade were signed off with ``--release``, and the metal-only stepping
with no flag, as the stepping's open ``frozen`` item allows no release run. The run built the five layouts and
their views, checked the three released DEFs and netlists and the grade's against the digests in
``runs/released.sha256`` (``make check-released``, and ``make check-held`` again before the stepping's sign-off),
and then ran the five sign-offs one at a time, each database's own checks beside the next sign-off, and the
grade's own checks and the hand-off checks beside the stepping's. Every held DEF and netlist came out byte for byte
equal to its digest, the grade's included, so the grade of run 62 is the layout of run 56.

::

   sha256sum --strict -c runs/released.sha256
   build/flow/final.def: OK
   build/eco/final.def: OK
   build/eco2/final.def: OK
   build/flow/final.v: OK
   build/eco/final.v: OK
   build/eco2/final.v: OK
   build/fast/eco/final.def: OK
   build/fast/eco/final.v: OK

Run 59, the base
----------------

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 1343 s
   PASS  mutants      2 of 2 items passed, 1994 s
   PASS  routing      6 of 6 items passed, 3145 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=20260 ... power_mw=167.85 period_ns=0.66665 setup_slack_ns=0.024387 hold_slack_ns=0.000721
   SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the base: clock report (insertion 316.6 ps, skew 33.1 ps, clock slew 59.4 ps at SS), floorplan and
scan (62.0% starting utilization, 0 misplaced ports, 27,850 scan flip-flops), scan shift (16 of 16 chains shift
and equal ``doc/chains/base.txt``), four-state, cell mix (SLVT 10.9%, hold buffers 5.03%) and the ECO dry run
(259 instances against a cap of 3,880), all passed.

Run 60, the ECO
---------------

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 1194 s
   PASS  slack        42 of 42 items passed, 1528 s
   PASS  routing      6 of 6 items passed, 3382 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=20381 ... power_mw=168.03 period_ns=0.66665 setup_slack_ns=0.024387 hold_slack_ns=0.001564
   SIGNOFF PASS sre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on the ECO: clock report (insertion 316.6 ps, skew 33.1 ps, clock slew 59.3 ps at SS), scan shift
(16 of 16, as ``doc/chains/base.txt``), four-state, cell mix (SLVT 10.8%, hold buffers 5.02%), the change count
(1,669 added, 0 removed, 0 resized, 1.29% against a cap of 3,879, and 0 of 141,907 kept cells and macros moved)
and equivalence with the RTL (eqcheck: equivalent), all passed.

Run 61, the functional ECO
--------------------------

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       8 of 8 items passed, 713 s
   PASS  mutants      12 of 12 items passed, 838 s
           note: survivor 11 (all): ... sre_front.sv:209: bit 5 of a constant inverted in 'if (reset) begin', in the logic of u_front.ext_addr
   PASS  slack        42 of 42 items passed, 1905 s
   PASS  routing      6 of 6 items passed, 3535 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=90347 ... cell_area_um2=20549 ... power_mw=168.09 period_ns=0.66665 setup_slack_ns=0.024386 hold_slack_ns=0.001575
   SIGNOFF PASS sre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on the functional ECO: clock report (insertion 320.4 ps, skew 36.6 ps, clock slew 59.3 ps at SS), scan
shift through all 16 chains as ``doc/chains/eco2.txt`` lists them, four-state, cell mix (SLVT 10.8%, hold buffers
5.08%), the change count (2,325 added, 222 removed, 0 resized, 1.94% against a cap of 3,929, and 0 of 143,354 kept
cells and macros moved) and equivalence with the patched RTL (eqcheck: equivalent), all passed.

Run 62, the 1.6 GHz grade with spares
-------------------------------------

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 626 s
   PASS  mutants      12 of 12 items passed, 828 s
           note: survivor 11 (all): ... sre_front.sv:209: bit 5 of a constant inverted in 'if (reset) begin', in the logic of u_front.ext_addr
   PASS  slack        42 of 42 items passed, 1281 s
   PASS  routing      6 of 6 items passed, 2940 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=90516 ... cell_area_um2=23293 ... power_mw=186.94 period_ns=0.625 setup_slack_ns=0.011237 hold_slack_ns=0.00282
   SIGNOFF PASS sre_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record matched all 19 of run 56's main figures. Own checks on the grade, beside the stepping's sign-off:
floorplan and scan (62.1% starting utilization, 0 misplaced ports, 28,042 scan flip-flops), clock report at every
corner and mode (insertion 343.2 ps, skew 38.1 ps, clock slew 67.8 ps at SS), scan shift through all 16 chains as
``doc/chains/1600.txt`` lists them, four-state, cell mix (SLVT 19.3%, hold buffers 5.73%) and equivalence with the
patched RTL (eqcheck: equivalent), all passed.

Run 63, the metal-only stepping
-------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  frozen       7 of 8 items passed, 648 s
           fail layer/M1: 41 changes: _0147_ (VIA12 new at 155.007 10.071), _0148_ (VIA12 new at 137.241 11.655), ... and 36 more [open: tool: ...]
   PASS  mutants      13 of 13 items passed, 789 s
           note: survivor 9 (all): ... sre_front.sv:209: bit 5 of a constant inverted in 'if (reset) begin', in the logic of u_front.ext_addr
   PASS  slack        42 of 42 items passed, 1323 s
   PASS  routing      6 of 6 items passed, 2775 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=91060 ... cell_area_um2=23293 ... power_mw=186.94 period_ns=0.625 setup_slack_ns=0.011237 hold_slack_ns=0.00282
   SIGNOFF OPEN sre_1600_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

The stepping ran without a flag, since a release run cannot leave an item open. Every check passed but
``frozen``, whose one open item, ``layer/M1``, is the row of ``tb/pending`` whose reason starts with ``tool:``:
sign-off 1.6d still counts each VIA12 at a new place as a change of M1. The record matched all 19 of run 58's main
figures.

Own checks on the stepping, after its sign-off: clock report at every corner and mode (insertion 343.2 ps,
skew 38.1 ps, clock slew 67.8 ps at SS), scan shift through all 16 chains as ``doc/chains/1600.txt`` lists them,
four-state with ``ID`` expected as 0x5352_4502, cell mix (SLVT 19.3%, hold buffers 5.73%), equivalence with the
stepping's patched RTL (eqcheck: equivalent) and ``make check-held-m1`` (10,206 M1 wire segments compared, 0 differ;
49 VIA12 new and 37 gone, none with an enclosure outside the M1 pins), all passed.

Hand-off checks
---------------

``make check-hand-off`` ran beside the stepping's sign-off, after the grade's own checks, from 08:44 to 09:34 UTC:
``check-views`` found the views of all five databases within 0.5 ps of their timing summaries in ``runs/``,
``check-lite-offset`` met each database's bound at SS, TT and FF, and ``check-models`` held every port of every
Liberty model within 2 ps of flat timing, all passed.

::

   pass lite offset base: every crossing meets setup and hold with s_axil_aclk 16 ps late and 32 ps early at SS, TT, FF
   pass lite offset eco: every crossing meets setup and hold with s_axil_aclk 11 ps late and 27 ps early at SS, TT, FF
   pass lite offset eco2: every crossing meets setup and hold with s_axil_aclk 12 ps late and 12 ps early at SS, TT, FF
   pass lite offset 1600: every crossing meets setup and hold with s_axil_aclk 18 ps late and 20 ps early at SS, TT, FF
   pass lite offset metal: every crossing meets setup and hold with s_axil_aclk 18 ps late and 10 ps early at SS, TT, FF
   metal: the views time as sign-off does
   metal: the models time every port as the flat netlist does

Time and memory
---------------

``make signoff`` started at 03:50 UTC and ended without an error after 354 minutes: sign-off gives an open verdict
whose open items are all pending rows exit status 0. The steps' start times, from ``build/signoff/steps.log``:

::

   04:53:08 digests of the released databases
   04:53:21 sign-off of sre
   05:46:11 sign-off of sre_eco, own checks of sre beside it
   06:43:06 sign-off of sre_eco2, own checks of sre_eco beside it
   07:42:34 sign-off of sre_1600, own checks of sre_eco2 beside it
   08:32:06 digests of the grade
   08:32:15 sign-off of sre_1600_metal, own checks of sre_1600 and hand-off checks beside it
   08:44:31 hand-off checks beside the sign-off of sre_1600_metal
   09:34:27 own checks of sre_1600_metal
   09:44:27 end

The layouts and views took 63 minutes, since the build folder was empty and the layout tool had no results to
reuse. The sign-offs took 53, 57, 59, 50 and 46 minutes, against 38, 39, 49 and 38 in release 1.2's
run; sign-off's ``routing`` check alone took 3,145, 3,382, 3,535, 2,940 and 2,775 s. The own checks of each
database ended within the next sign-off, so they added no time, and the hand-off checks ended 16 minutes after the
stepping's sign-off. The whole run, 5.9 hours, stays over the aim of about five and a half hours by the slower
sign-offs.

Used memory, sampled every 30 s (``scripts/memory_peak.py``)::

   memory: peak 29.6 GB used at 05:55:09 UTC, during sign-off of sre_eco, own checks of sre beside it; 583 samples

The base's sign-off alone peaked at 25.4 GB, and each later sign-off with own checks or hand-off checks beside it at
28.3 to 29.6 GB, so 17 GB of the machine's 47 GB stayed free. Running
the hand-off checks beside a sign-off is within the machine's memory; two sign-offs side by side are not.

Outcome
-------

The base, ECO, functional ECO and grade passed with the release bars, and every own check and hand-off check
passed, so release 1.3 is declared: the base, ECO and functional ECO of release 1.1 and the 1.6 GHz grade
``sre_1600`` with spare cells, as the scripts of commit beb3f9d build them. It withdraws release 1.2's grade, which
has no spare cells. The metal-only stepping ``sre_1600_metal`` is SIGNOFF OPEN on its ``tool:`` row alone and is
not signed off, so it is not part of the release. What stays open is in the README.
