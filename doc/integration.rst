Integration notes
=================

The controller holds two instances of ``sre``, one for each group of eight flash channels. Each instance is a hard
macro with its own power grid, and the notes below are what the chip level must provide around it. The ports, the
register map and the reset behaviour are in interface.rst.

Clocks
------

``clk_core`` runs at 1.5 GHz. ``s_axil_aclk`` must be ``clk_core`` divided by two outside the block, with rising
edges aligned, because paths between the two domains are timed as single-cycle paths of the core clock and have no
synchronizer. The two trees inside the block are balanced to the same insertion delay, and the block's neighbours on
both streams are expected to be balanced to that delay as well, so that the stream ports can be timed as
single-cycle paths. The insertion delay of each tree is at most 380 ps. The block's timing views give the measured
value, and the chip-level tree must launch and capture the stream and AXI4-Lite signals against it.

In scan shift both clock ports carry the 10 ns shift clock.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Ports
     - Edge
     - Budget outside the block
   * - ``s_axis_rd_tdata``, ``_tvalid``, ``_tlast``, ``_tuser``
     - west
     - arrive by 270 ps after the core clock
   * - ``s_axis_rd_tready``
     - west
     - the neighbour may use 300 ps
   * - ``m_axis_cd_tdata``, ``_tvalid``, ``_tlast``, ``_tuser``
     - east
     - the neighbour may use 300 ps
   * - ``m_axis_cd_tready``
     - east
     - arrive by 270 ps after the core clock
   * - ``s_axil_*``, ``irq``
     - south
     - 600 ps in and out, on ``s_axil_aclk``
   * - ``scan_*``
     - south
     - 30% of the shift period

Budgets count from the mean clock arrival at the block's registers. Every port is timed with a ``BUFx4`` driver
and a 5 fF load. ``rst_core_n`` and ``s_axil_aresetn`` are asynchronous and may change at any time, subject to the
minimum reset lengths of interface.rst.

Power
-----

The block's supply pins are on M9. The chip-level grid connects to them from above. The block's own static IR drop
is judged with feed points on its M9 pins, so the chip level must budget its own drop from the bumps to those pins
on top, within the controller's total. The block uses M1 to M7 for signals, and M8 and M9 only for its power mesh.

Test
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` give 16 chains that the chip-level scan controller drives in
shift mode. No chain mixes the two functional clocks. The four reset synchronizer stages are not on any chain.
``scan_en`` must be 0 in functional operation, and it opens every clock gate of the block when 1.

Hand-off views
--------------

``make views`` writes the views below into ``build/views/`` from the routed layout as the flow left it. It never
reruns a flow stage, so the layout must be built first (``make gds``).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - How it is made
     - What it leaves out
   * - ``sre.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database. Pins keep the shapes and edges of the
       layout, and the supply pins are the M9 straps of ``VDD`` and ``VSS``.
     - Routing across the block, because every layer that the block uses is blocked over the whole die. It has no
       antenna figures.
   * - ``sre_SS.lib``, ``sre_TT.lib``, ``sre_FF.lib``
     - ``write_timing_model`` on the final database with its extracted parasitics, under the functional
       constraints without their ``set_driving_cell`` line, in one session for each corner.
     - Shift mode, clock uncertainty and power. ``scan_en`` is held at 0 and has no check, and inputs that the block
       never reads have no arc. The on-chip variation derates are counted into the input checks, but not into the
       clock-to-output arcs or the clock-tree paths.
   * - ``sre.v``
     - Copy of the final netlist.
     - Tap and filler cells, and supply connections.
   * - ``sre.spef``
     - Copy of the final extraction.
     - Corner-specific parasitics, because one extraction serves every corner.
   * - ``sre.gds``
     - Copy of the final GDS, with the kit's cell layouts merged in.
     - The SRAMs, which stay black boxes because the kit has no layout of them.
   * - ``sre_func.sdc``, ``sre_shift.sdc``
     - Copies of the block's constraints for each mode.
     - Nothing. Note that they source the sign-off command's ``sdc.tcl`` for the mean clock arrival that the port
       budgets count from, so they load only where that file is installed.

The timing models drop the driving cell, so that no arc counts the clock port's driver and the chip level adds its
own. Each corner is written in a session of its own, because with several corners loaded the fast model takes the
slow corner's minimum period. The SRAM views are typical only, so the SRAM part of every corner is an estimate.
Sign-off times the block at SS and FF only, so the TT model is not checked by it.
