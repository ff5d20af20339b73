Release 1.4
===========

Release 1.4 was signed off by one ``make signoff SIGNOFF_FLAGS=--release METAL_SIGNOFF_FLAGS=`` on a clean checkout
of commit c4e7340 with the lock beside it and an empty build folder. The layout tool kept the results of earlier
builds of the same inputs, and reused them where its inputs and thread count were the same. The base, ECO,
functional ECO and 1.6 GHz grade were signed off with ``--release``, and the metal-only stepping with no flag, as
the stepping's open ``frozen`` item allows no release run. The run built the five layouts and their views, checked
the three released DEFs and netlists and the grade's against the digests in ``runs/released.sha256`` (``make
check-released``, and ``make check-held`` again before the stepping's sign-off), and then ran the five sign-offs
one at a time, each database's own checks beside the next sign-off, and the grade's own checks and the hand-off
checks beside the stepping's. Every held DEF and netlist came out byte for byte equal to its digest, so the
databases of this run are those of runs 68, 70, 71 and 87, and the stepping is the one that the metal script makes
on that grade (run 86).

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

Run 88, the base
----------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1502 s
   PASS  mutants      2 of 2 items passed, 2772 s
   PASS  routing      6 of 6 items passed, 3475 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=89930 ... cell_area_um2=20338 ... power_mw=167.78 period_ns=0.66665 setup_slack_ns=0.025569 hold_slack_ns=0.001271
   SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the base: clock report (insertion 313.0 ps, skew 25.3 ps, clock slew 60.0 ps at SS), floorplan and
scan (62.0% starting utilization, 0 misplaced ports, 27,850 scan flip-flops in 16 chains of 85 to 1,851), scan
shift (16 of 16 chains shift and equal ``doc/chains/base.txt``), four-state (RTL and netlist), cell mix (SLVT 14.4%,
hold buffers 5.07%), the ECO dry run (253 instances against a cap of 3,972) and the asynchronous fan-out (2
synchronizers, no register, gate or macro outside them reached), all passed.

Run 89, the ECO
---------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 851 s
   PASS  slack        42 of 42 items passed, 1650 s
   PASS  mutants      2 of 2 items passed, 2368 s
   PASS  routing      6 of 6 items passed, 3746 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=89930 ... cell_area_um2=20449 ... power_mw=167.97 period_ns=0.66665 setup_slack_ns=0.025518 hold_slack_ns=0.00181
   SIGNOFF PASS sre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on the ECO: clock report (insertion 313.0 ps, skew 25.3 ps, clock slew 60.0 ps at SS), scan shift (16
of 16, as ``doc/chains/base.txt``), four-state (RTL and netlist), cell mix (SLVT 14.3%, hold buffers 5.06%), the
asynchronous fan-out, the change count (1,522 added, 0 removed, 0 resized, 1.15% against a cap of 3,972, and 0 of
144,999 kept cells and macros moved) and equivalence with the RTL (eqcheck: equivalent), all passed.

Run 90, the functional ECO
--------------------------

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       8 of 8 items passed, 796 s
   PASS  mutants      10 of 10 items passed, 1664 s
           note: survivor 23 (all): .../eco2/rtl/sre_front.sv:209: bit 5 of a constant inverted in 'if (reset) begin', in the logic of u_front.ext_addr (Yosys's $mux, pin B, bit 5 of 8)
           note: survivor 25 (all): .../eco2/rtl/sre_axil.sv:63: 'awready && wready && s_axil_awvalid' stuck at 1, in the logic of u_axil.write_taken
   PASS  slack        42 of 42 items passed, 2310 s
   PASS  routing      6 of 6 items passed, 3792 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=90422 ... cell_area_um2=20602 ... power_mw=168.02 period_ns=0.66665 setup_slack_ns=0.019729 hold_slack_ns=0.00181
   SIGNOFF PASS sre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on the functional ECO: clock report (insertion 313.0 ps, skew 25.5 ps, clock slew 60.6 ps at SS), scan
shift through all 16 chains as ``doc/chains/eco2.txt`` lists them, four-state (RTL and netlist), cell mix (SLVT
14.1%, hold buffers 5.11%), the asynchronous fan-out, the change count (2,402 added, 382 removed, 0 resized, 2.08%
against a cap of 4,017, and 0 of 146,139 kept cells and macros moved) and equivalence with the patched RTL
(eqcheck: equivalent), all passed.

Run 91, the 1.6 GHz grade with spares
-------------------------------------

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 623 s
   PASS  slack        42 of 42 items passed, 1410 s
   PASS  mutants      10 of 10 items passed, 1438 s
           note: survivor 23 (all): .../eco2/rtl/sre_front.sv:209: bit 5 of a constant inverted in 'if (reset) begin', in the logic of u_front.ext_addr (Yosys's $mux, pin B, bit 5 of 8)
           note: survivor 25 (all): .../eco2/rtl/sre_axil.sv:63: 'awready && wready && s_axil_awvalid' stuck at 1, in the logic of u_axil.write_taken
   PASS  routing      6 of 6 items passed, 3445 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=90360 ... cell_area_um2=22891 ... power_mw=186.43 period_ns=0.625 setup_slack_ns=0.014641 hold_slack_ns=0.004112
   SIGNOFF PASS sre_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record matched all 19 of run 87's main figures.

Own checks on the grade, beside the stepping's sign-off: floorplan and scan (62.1% starting utilization, 0
misplaced ports, 28,042 scan flip-flops in chains of 136 to 1,861), clock report at every corner and mode
(insertion 319.1 ps, skew 31.8 ps, clock slew 63.6 ps at SS; lite insertion 297.6 ps, skew 3.6 ps), scan shift
through all 16 chains as ``doc/chains/1600.txt`` lists them, four-state (RTL and netlist), cell mix (SLVT 19.8%,
hold buffers 6.03%), the asynchronous fan-out, the spare count and equivalence with the patched RTL (eqcheck:
equivalent), all passed::

   pass spares: 66 groups, 908 cells and 132 flip-flops on clk_core, 50 flip-flops on s_axil_aclk as the table gives

Run 92, the metal-only stepping
-------------------------------

::

   PASS  lock         2 of 2 items passed, 1 s
   OPEN  frozen       7 of 8 items passed, 704 s
           fail layer/M1: 42 changes: _0148_ (VIA12 new at 139.077 10.413), _0149_ (VIA12 new at 139.293 10.413), ... and 37 more [open: tool: ...]
   PASS  electrical   13 of 13 items passed, 1366 s
   PASS  slack        42 of 42 items passed, 1384 s
   PASS  mutants      13 of 13 items passed, 1851 s
           note: survivor 9 (all): .../metal/rtl/sre_front.sv:209: bit 5 of a constant inverted in 'if (reset) begin', in the logic of u_front.ext_addr (Yosys's $mux, pin B, bit 5 of 8)
           note: survivor 10 (all): .../metal/rtl/sre_axil.sv:63: 'awready && wready && s_axil_awvalid' stuck at 1, in the logic of u_axil.write_taken
           note: survivor 20 (all): .../metal/rtl/sre_axil.sv:166: bit 1 of a constant inverted in 'if (bvalid && s_axil_bready) begin', in the logic of u_axil.state (Yosys's $mux, pin B, bit 1 of 3)
   PASS  routing      6 of 6 items passed, 3524 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=91695 ... cell_area_um2=22891 ... power_mw=186.43 period_ns=0.625 setup_slack_ns=0.014459 hold_slack_ns=0.004112
   SIGNOFF OPEN sre_1600_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

The stepping ran without a flag, since a release run cannot leave an item open. Every check passed but
``frozen``, whose one open item, ``layer/M1``, is the row of ``tb/pending`` whose reason starts with ``tool:``:
sign-off 1.6d still counts each VIA12 at a new place as a change of M1, with the same 42 changes as run 86. The
record matched all 19 of run 86's main figures, and the draw left the same three survivors.

Own checks on the stepping, after its sign-off: clock report at every corner and mode (insertion
319.1 ps, skew 31.8 ps, clock slew 63.6 ps at SS), scan shift through all 16 chains as ``doc/chains/1600.txt``
lists them, four-state (RTL and netlist) with ``ID`` expected as 0x5352_4502, cell mix (SLVT 19.8%, hold buffers
6.03%), the asynchronous fan-out, equivalence with the stepping's patched RTL (eqcheck: equivalent) and ``make
check-held-m1``, all passed::

   held M1: 10206 M1 wire segments compared, 0 differ; 56 VIA12 new, 42 gone, 0 with an enclosure outside the pins

Hand-off checks
---------------

``make check-hand-off`` ran beside the stepping's sign-off, after the grade's own checks, from 12:09 to 13:16
UTC: ``check-views`` found the views of all five databases within 0.05 ps of the timing summaries in ``runs/``
(within the check's 0.5 ps), ``check-lite-offset`` met each database's bound at SS, TT and FF, and
``check-models`` held every port of every Liberty model within 2 ps of flat timing, all passed.

::

   pass lite offset base: every crossing meets setup and hold with s_axil_aclk 25 ps late and 23 ps early at SS, TT, FF
   pass lite offset eco: every crossing meets setup and hold with s_axil_aclk 20 ps late and 18 ps early at SS, TT, FF
   pass lite offset eco2: every crossing meets setup and hold with s_axil_aclk 20 ps late and 18 ps early at SS, TT, FF
   pass lite offset 1600: every crossing meets setup and hold with s_axil_aclk 16 ps late and 23 ps early at SS, TT, FF
   pass lite offset metal: every crossing meets setup and hold with s_axil_aclk 16 ps late and 14 ps early at SS, TT, FF
   metal: the views time as sign-off does
   metal: the models time every port as the flat netlist does

Time and memory
---------------

``make signoff`` started at 06:33 UTC and ended without an error after 416 minutes: sign-off gives an open
verdict whose open items are all pending rows exit status 0. The steps' start times, from
``build/signoff/steps.log``:

::

   07:50:29 digests of the released databases
   07:50:41 sign-off of sre
   08:49:12 sign-off of sre_eco, own checks of sre beside it
   09:52:26 sign-off of sre_eco2, own checks of sre_eco beside it
   10:56:15 sign-off of sre_1600, own checks of sre_eco2 beside it
   11:54:21 digests of the grade
   11:54:29 sign-off of sre_1600_metal, own checks of sre_1600 and hand-off checks beside it
   12:09:12 hand-off checks beside the sign-off of sre_1600_metal
   13:16:14 own checks of sre_1600_metal
   13:29:29 end

The layouts took 35 minutes, since the layout tool reused its results of earlier builds of the same inputs, and the
views 42. The sign-offs took 58, 63, 64, 58 and 59 minutes; sign-off's ``routing`` check alone took 3,475, 3,746,
3,792, 3,445 and 3,524 s. From 09:47 to 10:28 UTC a run of ``.ci/run`` on a clean checkout of commit 57436c6 (the
release commit with a README table mended) ran beside the functional ECO's sign-off at the lowest CPU priority and
in a memory group held to 11 GB; it passed, and it slowed that sign-off. The own checks of each database ended
within the next sign-off, so they added no time, and the hand-off checks and the stepping's own checks took
36 minutes after the stepping's sign-off.

Used memory of the whole machine, sampled every 30 s (``scripts/memory_peak.py``)::

   memory: peak 35.9 GB used at 10:04:02 UTC, during sign-off of sre_eco2, own checks of sre_eco beside it; 678 samples

The peak includes the CI run beside the functional ECO's sign-off. Outside that run's window the highest sample was
31.5 GB at 12:38 UTC, during the stepping's sign-off with the hand-off checks beside it, and the base's sign-off
alone peaked at 24.8 GB, so a sign-off with checks beside it leaves about 15 GB of the machine's 47 GB free.

Outcome
-------

The base, ECO, functional ECO and grade passed with the release bars, every own check and hand-off check passed,
and every held DEF and netlist equals its digest, so release 1.4 is declared: the base, ECO, functional ECO and the
1.6 GHz grade ``sre_1600`` of the mended RTL, as the scripts of commit c4e7340 build them. It replaces release 1.3.
The metal-only stepping ``sre_1600_metal`` is SIGNOFF OPEN on its ``tool:`` row alone and is not signed off, so it
is not part of the release. What stays open is in the README.
