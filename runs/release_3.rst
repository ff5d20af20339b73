Release 1.2
===========

Release 1.2 was signed off by one ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 8715556
with the lock beside it, so every sign-off in that run is a ``--release`` run, the grade's included
(``FAST_SIGNOFF_FLAGS`` defaults to ``SIGNOFF_FLAGS``). The build folder was empty. The run built the four layouts
and their views, checked the three released DEFs and netlists against the digests of release 1.1
(``make check-released``), and then ran the four sign-offs one at a time, each followed by its own checks. Every
DEF came out byte for byte equal to its signed-off one: the base, ECO and functional ECO to runs 18, 19 and 24, and
the grade to run 40 (SHA-256 ``ff1c0255...`` of ``build/fast/eco/final.def``).

::

   sha256sum --strict -c runs/released.sha256
   build/flow/final.def: OK
   build/eco/final.def: OK
   build/eco2/final.def: OK
   build/flow/final.v: OK
   build/eco/final.v: OK
   build/eco2/final.v: OK

Run 41, the base
----------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  routing      6 of 6 items passed, 2268 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=20260 ... power_mw=167.85 period_ns=0.66665 setup_slack_ns=0.024387 hold_slack_ns=0.000721
   SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the base: clock report (insertion 316.6 ps, skew 33.1 ps, clock slew 59.4 ps at SS), floorplan and
scan, scan shift (0 of 16 chains failed), four-state, cell mix (SLVT 10.9%, hold buffers 5.03%) and the ECO dry
run, all passed.

Run 42, the ECO
---------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 471 s
   PASS  routing      6 of 6 items passed, 2338 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=20381 ... power_mw=168.03 period_ns=0.66665 setup_slack_ns=0.024387 hold_slack_ns=0.001564
   SIGNOFF PASS sre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on the ECO: clock report (insertion 316.6 ps, skew 33.1 ps, clock slew 59.3 ps at SS), scan shift
(16 of 16), four-state, cell mix (SLVT 10.8%, hold buffers 5.02%), the change count (1,669 added, 0 removed,
0 resized, 1.29% against a cap of 3,879, and 0 of 141,907 kept cells and macros moved) and equivalence with the
RTL, all passed.

Run 43, the functional ECO
--------------------------

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  mutants      12 of 12 items passed, 344 s
           note: survivor 11 (all): ... sre_front.sv:209: bit 5 of a constant inverted in 'if (reset) begin', in the logic of u_front.ext_addr
   PASS  frozen       8 of 8 items passed, 486 s
   PASS  routing      6 of 6 items passed, 2955 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=90347 ... cell_area_um2=20549 ... power_mw=168.09 period_ns=0.66665 setup_slack_ns=0.024386 hold_slack_ns=0.001575
   SIGNOFF PASS sre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on the functional ECO: clock report (insertion 320.4 ps, skew 36.6 ps, clock slew 59.3 ps at SS), scan
shift through all 16 chains, four-state, cell mix (SLVT 10.8%, hold buffers 5.08%), the change count (2,325 added,
222 removed, 0 resized, 1.94% against a cap of 3,929, and 0 of 143,354 kept cells and macros moved) and
equivalence with the patched RTL, all passed.

Run 44, the 1.6 GHz grade
-------------------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 483 s
   PASS  mutants      12 of 12 items passed, 873 s
           note: survivor 11 (all): ... sre_front.sv:209: bit 5 of a constant inverted in 'if (reset) begin', in the logic of u_front.ext_addr
   PASS  slack        42 of 42 items passed, 957 s
   PASS  routing      6 of 6 items passed, 2276 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=90516 ... cell_area_um2=23223 ... power_mw=186.47 period_ns=0.625 setup_slack_ns=0.006678 hold_slack_ns=0.003499
   SIGNOFF PASS sre_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's release run passes 30 checks against 29 in run 40, because the lock is compared here. Its record
matched all 19 of run 40's main figures. Own checks on the grade: floorplan and scan (62.1% starting utilization,
0 misplaced ports, 27,860 scan flip-flops), clock report at every corner and mode (insertion 335.3 ps, skew
48.0 ps, clock slew 63.9 ps at SS), scan shift through all 16 chains, four-state, cell mix (SLVT 18.9%, hold
buffers 6.02%) and equivalence with the patched RTL, all passed.

Time and memory
---------------

``make signoff`` started at 13:00 and ended without an error after 220.7 minutes. The layouts and views stood after
34 minutes, because the layout tool reused its results for stages whose inputs were unchanged. The four sign-offs
took 38, 39, 49 and 38 minutes, and the own checks 5 to 6 minutes after each. Used memory peaked at 31.4 GB,
during the base's sign-off, sampled every 30 s.

Checks after the run
--------------------

The checks below were added after commit 8715556 and were not part of the run. They ran on the same databases,
from DEFs and netlists byte for byte equal to the run's.

- The scan chains of all four netlists against the committed chain tables in ``doc/chains/``: 16 of 16 chains shift
  and equal their table on each (``make check-scan`` with the tables, on the run's netlists).
- The offset bound of the AXI4-Lite clock (``make check-lite-offset``): base 16 ps late and 32 ps early, ECO 11 and
  27, functional ECO 12 and 12, grade 18 and 27, each met at SS, TT and FF.
- The timing models against flat timing (``make check-models``): these failed on the models of commit 8715556, by
  up to 11.1 ps of hold at 13 inputs, and pass on models written with OpenSTA's rule for gate inputs on one net
  (``runs/view_timing.rst``). The models of release 1.2 are those rewritten models. Only the models changed among
  the views, and the sign-off reads no view.

The release checkout then moved to commit e8e1388, where ``make views`` rewrote the twelve timing models (80 s;
the grade's closing stages ran again because ``fast/fast.mk`` changed, and gave run 40's DEF again, and
``runs/released.sha256`` still held) and ``make check-hand-off`` passed in 34 minutes: ``check-views`` within
0.05 ps of each sign-off summary in both modes at SS, TT and FF on all four databases, ``check-lite-offset`` at each
database's bound, and ``check-models`` with 0.82 ps between a model and flat timing at worst.

::

   1600: the views time as sign-off does
   pass lite offset eco2: every crossing meets setup and hold with s_axil_aclk 12 ps late and 12 ps early at SS, TT, FF
   pass lite offset 1600: every crossing meets setup and hold with s_axil_aclk 18 ps late and 27 ps early at SS, TT, FF
   1600: the models time every port as the flat netlist does

Outcome
-------

All four sign-offs passed with the release bars, and every own check passed, so release 1.2 is declared: the base,
ECO and functional ECO of release 1.1 and the 1.6 GHz grade ``sre_1600``, as the scripts of commit 8715556 build
them, with the timing models of commit e8e1388. What stays open is in the README.
