Clock tree and SRAM clock pins
==============================

Runs 1, 2 and 6 decided how the SRAM clock pins join the core tree and how the lite tree is balanced.

Run 1
-----

All 26 SRAM clock pins were taken off before the tree was built and put back on the leaf net that clocks the
most of their launch registers. Five extrinsic SRAMs landed on one leaf, and the lite tree was left at its own
depth.

::

   network latency u_front.u_ext0.u_ram/clk   965.9 ps
   core_clk latency 317.4 - 339.7 ps (registers), lite_clk 70.7 - 71.3 ps
   slow setup wns -372.4 ps tns -584074.8 ps, fast hold wns -55.7 ps
   Inserted 24748 hold buffers

The leaf drove five macros across 100 um, so the SRAMs were clocked 600 ps late, and every path between the two
clocks met a 250 ps skew. The pins then went to the nearest leaf with launch registers within 40 um, and a chain
of buffers at the lite clock port brings that tree's mean arrival within 10 ps of the core tree's (run 2: WNS
-38.2 ps and 9,947 hold cells against 24,876).

Run 2 to run 4
--------------

Front-store SRAMs have their launch registers behind clock gates, so no leaf of their own ungated root stood
near them, and copies of a leaf buffer fed from parents up to 165 um away clocked them late. Three edge-sign SRAMs
shared one leaf buffer.

::

   sram_clock_1/Y (BUFx6f)  73.9 ps;  u_front.u_bin_b1.u_ram/clk at 253.0 ps, launch register at 168.2 ps (FF)
   u_front.u_bin_b1.u_ram/wd_in[3]  hold -107.3 ps before repair, four HB4xp67 cells after
   clkbuf_leaf_47: 34 flip-flops and 3 SRAM clock pins of 25 fF, clock slew 232 ps at SS

An SRAM clock pin loads 25 fF, as much as fifty flip-flops. The tree builder of this flow balances SRAM pins as
sinks to the registers' mean arrival (a trial with all pins left on gave SRAMs within 5 ps of the mean at SS and
FF). The fix keeps an SRAM on the tree as a sink unless most of its launch registers hang from its own clock net,
and gives each SRAM that is moved its own copy of the leaf buffer, fed from the leaf's parent, beside its pin.

Run 6
-----

Six SRAMs (the FIFO and edge-sign macros, whose launch registers share the decoder's gated clock) are moved; the
other 20 stay sinks.

.. list-table::
   :header-rows: 1

   * - Figure at SS, final layout
     - Run 4
     - Run 6
   * - core_clk insertion
     - 378.0 ps
     - 294.7 ps
   * - core_clk skew over all sinks
     - 115.2 ps
     - 31.3 ps
   * - worst clock-tree slew
     - 159.6 ps (401 pins over 70 ps)
     - 65.4 ps
   * - hold cells
     - 5.95% of cell area
     - 5.24% of cell area

The trunk rule asks for double spacing alone. Double width cannot be drawn on M4 to M7, whose width tables allow
the least width and then five times it: the router wrote 14,978 um of double-width trunk as tapers of least width
and spacing (DRT-9973).
