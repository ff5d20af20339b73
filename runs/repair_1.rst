RTL repairs 1
=============

Three faults of the released RTL were mended in every database: a design assertion that fired on a legal abort,
a discarded beat missing from ``DROPPED``, and the lite reset's asynchronous stage reaching the AXI4-Lite front
end's registers. Repairs 2 and 3 change gates. The three 1.5 GHz databases carry no spare cells, and a metal-only
change of the grade cannot pass sign-off's ``frozen`` check on this kit (the ``tool:`` row of the metal-only
stepping), so every database was laid out again from the mended RTL with the project's own stages, and the ECO,
the functional ECO and the metal-only stepping were made again on the new layouts by their scripts. No ECO or
metal script was left without a use.

Faults and tests
----------------

An abort reaching the load sweep in the cycle in which the next pair's first fill is issued stops the drain of the
pair before, but not the row already in flight, and the sweep's row-order assertion then fired about 9 core cycles
after the abort write's handshake. Only the check was wrong, since the transposer's contents are discarded after
an abort, so the order checks now hold for sweeps that were not aborted. The bench's ``abort`` run sweeps the abort
write over member B's first load and over member A's load after an estimation round, at both phases of the lite
clock, and checks error code 4 within 64 core cycles and a correct job after it. On the previous RTL the assertion
fired 7 times in that run (Poppy) and stopped it (Verilator).

The ingest checked a beat in the cycle after its handshake and counted a discard only while no abort was seen, so
a loose beat taken just before an abort was lost from ``DROPPED``. It now counts every loose beat it took, and an
abort leaves the frame state as it is until the next start, so a beat inside the frame that the abort ends is not
counted. The ``dropped`` run streams loose beats across an abort at 14 offsets, with and without an open frame, and
compares ``DROPPED`` with the beats taken at the port. On the previous RTL it read 54 where 55 beats were taken, in
8 of the 28 steps.

The front end formed its transfer terms from the handshake outputs that the synchronizer's asynchronous stage
forces low, so the pin's fall reached about 90 flip-flops in one cycle at their own delays. The transfer terms now
use the front end's own ready and valid registers. ``make check-async-fanout`` traces each asynchronous stage
through gates to the first registers. On a synthesis of the previous RTL it failed:

::

   u_second: 120 combinational cells, 80 endpoints (u_rst_lite.reset_first$_DFF_P_/D; 79 outside), ports s_axil_arready s_axil_awready s_axil_bvalid s_axil_rvalid s_axil_wready
   FAIL async fan-out: 2 synchronizers, 4 stages, 79 registers, gates or macros outside the synchronizers reached, 0 other faults

and on the mended RTL both synchronizers reach only their resampling flip-flop and the handshake ports. The 79 are
every register of the 89 that the RTL gives those terms that synthesis kept.

Layouts
-------

Run 64 judged the first base layout of the mended RTL with ``--only slack,electrical``: hold in shift mode missed at
SS (-5.2 ps) and TT (-3.8 ps) on three endpoints, each an AXI4-Lite address or data input into its request
register, which now passes one gate fewer. In shift mode those inputs count from the scan clock's mean arrival,
that of the core tree, and their registers sit on the lite tree about 60 ps later, while the flow times only the
functional constraints. The base now runs ``eco/eco_hold.tcl`` on its routed database in shift mode at SS with its
own 5 ps of uncertainty and 2 ps in hand. That stage first read the miss as +2.4 ps: the port budgets' reference
register is chosen when the SDC is read, and without wires it was another register than sign-off's. With the wires
extracted before the SDC is read it read -6.9 ps against 7 ps, added 5 cells and closed at +4.7 ps, and run 66
passed ``slack`` (setup +25.6 ps, hold +1.3 ps at FF). The ECO's and the grade's hold stages take the same script.

::

   [INFO RCX-0910] Routed: setup slack 6656.457, total 0.000, hold slack -6.898, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 6656.457, total 0.000, hold slack 4.744, pins at or over limits 0.

The grade's spare stage gives the densest grid, and the lite spare flip-flops, to the south gap that holds the mean
place of the register block and the front end. In the new grade that place lies at x = 130.2 um, 1 um west of the
south-centre gap (131.2 to 208.0 um), so the gap got the ordinary 30 um grid: 45 groups, 585 cells, 90 core and no
lite spare flip-flops, against 66, 908, 132 and 50 in release 1.3's grade. Run 69 took the nearest south gap as the
dense one and placed all 66 groups, but closed at -11.7 ps of setup at SS (TNS -58.2 ps): the estimator's
``cell_bins`` registers, behind the clock gate ``u_em.u_cell_gate``, are clocked 81 ps after the sum-tree registers
that they feed. The tree builder reached that gate through one more buffer than in the 45-group layout, and the
closing stages' threshold swaps and repair left -8.5 ps and -11.7 ps. The grade of this record therefore keeps the
stage as released, with 45 groups, and closed at +9.2 ps of setup on the flow's timer. Its layout is byte for byte
the one that ``runs/released.sha256`` holds, and CI's clean build of commit f0fdc46 matched that digest before it
built the stepping.

::

   spares: 66 groups (24 band, 13 channel, 4 gap, 25 register), 908 cells, 117.3 um2, 132 core and 50 lite flip-flops
   eco: slow setup wns -11.7 ps tns -58.2 ps, hold wns 11.7 ps tns 0.0 ps
   spares: 45 groups (24 band, 13 channel, 8 gap), 585 cells, 67.6 um2, 90 core and 0 lite flip-flops
   eco: slow setup wns 9.2 ps tns 0.0 ps, hold wns 16.6 ps tns 0.0 ps

The functional ECO's new flip-flops now end chains 2, 3 and 4, and the lite chain of the base is chain 3, so
``signoff/sre_eco2.toml`` names ``scan_out[2]``, ``[3]`` and ``[4]``, and its list of removed cells is the one that
``make check-eco2-changes`` wrote for this layout (382 cells).

Sign-off
--------

Each database was signed off with ``--record`` at its own limits, one run at a time on ``-j 8``, and its own checks
ran beside the next one. The base's first full run (run 67) was stopped after its GDS check found 39 fillers out of
place: the GDS had been written before the shift-mode hold stage changed the DEF, and run 68 ran on a GDS written
from the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 8 22 28 14 14 14

   * - Run
     - Database
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Minutes
   * - 68
     - base
     - SIGNOFF PASS, 28 passed
     - +25.6
     - +1.3
     - 36
   * - 70
     - ECO
     - SIGNOFF PASS, 29 passed
     - +25.5
     - +1.8
     - 38
   * - 71
     - functional ECO
     - SIGNOFF PASS, 29 passed
     - +19.7
     - +1.8
     - 43
   * - 72
     - 1.6 GHz grade
     - SIGNOFF PASS, 29 passed
     - +12.0
     - +4.6
     - 40
   * - 73
     - metal-only stepping
     - SIGNOFF FAIL, 26 passed, ``electrical`` failed, ``frozen`` and ``slack`` open
     - -34.8
     - +4.6
     - 42

::

   SIGNOFF PASS sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sre_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sre_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL sre_1600_metal (not signed off): 26 passed; failed: electrical; open: frozen, slack; not applicable: antenna, rebuilt, levels, faults, record

The functional ECO's and the grade's draws now include the ingest and the load sweep, and each leaves two
survivors: the reset bit of the extrinsic macros' address register, as before, and the front end's write-accept
term ``awready && wready && s_axil_awvalid`` stuck at 1, which only a master that drops ``AWVALID`` before its
handshake could tell apart (``doc/checks.rst``). The stepping's draw leaves those two and a third, the front end's
return from the write response to its read-accept state instead of idle, which costs one ``s_axil_aclk`` cycle
before the next request, a latency that the interface leaves open and the bench does not time. The base's and the
ECO's draws leave release 1.0's two.

The stepping was made by ``metal/metal.tcl`` on the grade of 45 groups. Its ``ID`` read data takes gates of groups
on the 30 um grid and of a pin channel (``spare_35``), and the path from ``u_axil.request_address[4]`` into
``u_regs.response_rdata[1]``, launched on the lite tree 68 ps after its core capture register, missed setup at SS by
34.8 ps. The spare gates' wires left 46 pins over the 90 ps transition limit at SS and 2 at TT, which a metal-only
change cannot buffer. ``tb/pending`` lists both with that cause, beside the ``frozen`` item ``layer/M1``, whose 36
changes are VIA12s at new places (``make check-held-m1``: 44 new and 31 gone, every enclosure inside an M1 pin).

::

   fail slew/func/SS: 46 pins over; worst spare_36_ao1/A1 0.1329 ns (at most 0.09), spare_37_nor1/A 0.1327 ns (at most 0.09)
   fail setup/func/SS: -0.034785 ns (at least 0), u_axil.request_address[4]$_DFFE_PP_/QN to u_regs.response_rdata[1]$_DFFE_PP_/D

Own checks
----------

On every database the clock report, the floorplan and scan checks, the scan shift against its chain table, the
four-state check with every assertion on, the threshold mix, the synchronizer fan-out, the change counts and the
equivalence proofs passed. The first scan runs failed only where the chains differed from the tables of release
1.3's layouts, and passed against the tables traced from these layouts. The hand-off checks are in
``runs/view_timing.rst``: the views of all five time within 0.05 ps of sign-off, the timing models pass, and the
lite clock's offset check passes at the new bounds on all but the stepping.

The clean ``make signoff`` from an empty build folder that declares a release ran later, on the layouts of
``spares_2.rst``, as release 1.4's run (``release_5.rst``).
