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
