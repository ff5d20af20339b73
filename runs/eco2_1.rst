Functional ECO 1
================

The functional ECO of the next stepping runs on the routed ECO database of release 1.0 (``build/eco/final.def``,
run 19), with the synthesis of the patched RTL (90,373 cells, against 90,064 for release 1.0). Each trial ran the
stages of ``eco2/`` at ``THREADS=8``. The flow's timer read the patched database after routing, and sign-off's
``frozen``, ``slack`` and ``electrical`` checks judged the first complete result with ``signoff/sre_eco2.toml``.

Changed endpoints
-----------------

The two syntheses differ in structure at 12,634 endpoints, nearly all of them rebuilds of logic that the patch
does not touch. 513 change in function, all because their cones reach a new register: the 512 write-data pins of
the extrinsic macros of bit-planes 0 to 3 and bit 20 of the register block's read data. Ten registers are new.
Every one of the 12,121 rebuilt endpoints keeps its layout logic, and the equivalence proof of each patched
netlist against the patched RTL passed.

Trials
------

Trial 1 copied the cones but took 421 inner nets of the layout that compute the same value as a net of the
patched synthesis, instead of copying their logic. It added 914 cells and removed 145, and routed with no router
violation, but after routing setup at SS missed by 208.1 ps on 180 endpoints, all of them extrinsic write-data
pins. The reused net of the worst path is driven by an ``INVx1`` at x = 175 um, while the new logic that reads it
sits at x = 57 to 88 um and the register at x = 71 um, so the weak inverter drives 100 um of wire in each
direction. The ECO's repair stage reached -104 ps within its rounds but kept none of them.

::

   164.0  738.3 ^ rebuffer11737/Y (INVx1_ASAP7_75t_L)
   164.0  902.3 ^ eco2_cell627/Y (OA331x1_ASAP7_75t_L)
   -208.1   slack (VIOLATED)

Trial 2 takes register outputs at the registers' own pins and copies all logic behind them. It added 1,346 cells
and removed 222. After routing, setup missed by 90.2 ps (TNS -537 ps), now on paths from the new group flags of
the stripe combiner, each of which drives 64 gates of its group through one inverter. The ECO's repair stage,
unchanged, closed that in its first round, and the later stages left the flow's timer at +12.3 ps of setup and
+2.4 ps of hold at FF, with 2,294 cells added and 222 removed in all.

::

   [INFO RCX-0910] Routed: setup slack -90.247, total -550.842, hold slack -25.038, pins at or over limits 2638.
   [INFO RCX-0911] Round 1 kept: setup slack 12.271, total 0.000, hold slack 1.437, pins at or over limits 20.

Sign-off passed ``slack`` on trial 2 (setup +24.4 ps, hold +1.6 ps), but ``electrical`` failed on its port-buffer
rule, because the copied cones read three input ports directly, and ``frozen`` failed until the changed cells were
listed as its exceptions.

::

   fail port_buffers: 3 ports meet logic with no buffer or pad between: s_axil_awvalid, s_axil_wdata[20], s_axil_wvalid

Trial 3 takes an input port's value behind its existing input buffer, and gives ``s_axil_wdata[20]``, which
release 1.0 leaves unread, a buffer of its own. It adds 1,347 cells with the patch and 2,325 in all, removes the
same 222 cells as trial 2, and leaves the flow's timer at +12.5 ps of setup and +2.4 ps of hold at FF.

Sign-off
--------

Run 24 signed off trial 3 with ``signoff run signoff/sre_eco2.toml --record`` on a build of commit 7f32810.
A clean checkout of commit f9d1b0d, built by CI, gave the same ECO and functional ECO DEFs byte for byte.

::

   PASS  frozen       8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      12 of 12 items passed
   figures: ... cell_area_um2=20549 power_mw=168.09 period_ns=0.66665 setup_slack_ns=0.024386 hold_slack_ns=0.001575
   SIGNOFF PASS sre_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make own-checks-eco2`` passed on the same build: the clock report (core skew 36.6 ps and insertion 320.4 ps at
SS, against 33.1 and 316.6 ps before, from the ten new sinks), the scan shift through all 16 chains, the four-state
check on the patched RTL and on the netlist, the cell mix, the cell count and the equivalence proof against the
patched RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ECO database, run 19
     - Trial 1, routed before repair, flow timer
     - Trial 3, run 24
   * - setup at SS (ps)
     - +24.4
     - -208.1
     - +24.4
   * - hold at FF (ps), 10 ps uncertainty
     - +1.6
     - -16.7
     - +1.6
   * - cells
     - 130,981
     - 131,750
     - 133,084
   * - cells added, removed
     -
     - 914, 145
     - 2,325, 222
   * - cell area (um2)
     - 20,381
     - not measured
     - 20,549
   * - hold buffers, share of cell area
     - 5.02%
     - not measured
     - 5.08%

Not checked: the Liberty views of the functional ECO database against sign-off, and B's restart after an
estimation round with the limit on in the bench (a model test covers it).
