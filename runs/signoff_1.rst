Sign-off 1
==========

The first whole sign-off ran on the layout of run 4 with ``-j 4``. It was stopped after 40 minutes, in the
routing check, once every other check had reported; the deck had then covered 74 of its 178 windows.

Results
-------

::

   ERROR rtl, structure, crossings, equiv, power, ir, gatesim
         ERROR: Cannot add cell `\sram_clock_0' because a signal with the same name was already created
   FAIL  parasitics   4 of 138795 loaded nets have no or partial parasitics: sram_clock_0 ... sram_clock_3
   FAIL  slack        setup/func/SS: -0.024695 ns, m_axis_cd_tready to u_front.u_out.g_queue[2].u_gate.u_gate/ENA;
                      13 of 59550 endpoints miss, by 0.1131 ns in all
   FAIL  electrical   slew/func/SS: 70 pins over; worst _4576_/A 0.1584 ns, hold52254/A 0.1583 ns (at most 0.12)
   FAIL  clocks       slew/func/TT: 110.12 ps (at most 60), u_front.u_stripe.group_flip_enable[4]$_DFF_P_/CLK;
                      306 of 27854 pins over
                      port_skew/func/SS/core_clk: 0.084953 ns (at most 0.033333),
                      u_front.u_ingest.input_kind[1]$_DFF_P_/CLK at 0.3701, mean 0.2851
   PASS  lvs, macros, grid, placement, design, bench, coverage, corners, sdc, constrained, exceptions

Hold passed at every corner and mode, so the flow's 5 ps margin on estimated wires and its repair to zero on
extracted ones correlate with sign-off at this size.

Diagnosis and fixes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Cause and fix
   * - name clash, missing parasitics
     - The SRAM clock buffers and their nets were both named ``sram_clock_N``. Buffers are now
       ``sram_clock_N_buffer``, and the lite chain's buffers and nets have names apart too.
   * - clock slew, port skew, gate setup
     - SRAMs on far leaves and on shared leaves (``clock_tree.rst``). With the SRAMs kept as sinks and the
       trees aimed at 52 ps, the clock report reads a worst tree slew of 58 ps at SS.
   * - data slew
     - Most pins over the limit were inputs of hold-cell chains, whose slews were never repaired after hold
       repair. Global route now repairs slews with 15% in hand before setup and to the limit after hold.
   * - deck, M6.W.2 (80 markers)
     - M6 landing pads of the M5 to M8 supply stacks were as tall as the 1.6 um M8 straps; M6 allows 0.64 um.
       The stacks now take six rows of cuts at most, 0.45 um tall.
   * - deck, M4.W.5, M5.W.5, M6.W.5, M4.S.2, M2.A.1, M3.A.1, V1.M2.EN.2 (under 200 markers)
     - Short jogs and small areas of signal wire: the routed database was written after extraction, which drops
       the router's patches. It is now written after ``finish_route`` and before extraction.
   * - deck, GCUT.AUX.1 (180 markers)
     - Gate-cut shapes at the edge of mirrored flip-flops (``SDFHx1`` in MX) beside inverters; not mended.
   * - routing check, 375 markers in 9 tiles
     - End-of-line keep-out on M2 to M5 (237), metal spacing (65), minimum width (28), end-of-line spacing (22),
       corner spacing (23), all on signal nets. The router reports none of them.
