Hold cells at global route
==========================

Runs 6 to 8 settled how the global-route stage repairs hold around its slew repairs. The specification allows hold
cells under 7% of the cell area after the ECO, which raises the hold uncertainty from 5 to 10 ps, so the base
layout keeps a 5 ps margin from the clock tree on and leaves the ECO room.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Global-route repairs
     - Hold cells
     - Share of cell area
     - Hold at route, SS (ps)
     - Hold at route, FF (ps)
   * - slews, setup, hold (run 6)
     - 16,343
     - 5.24%
     - 7.3
     - 4.2
   * - slews with 15% in hand, setup, hold, slews, hold with the 5 ps margin
     - 21,786
     - 6.62%
     - -0.9
     - 4.6
   * - the same with ``-hold_missed_only`` on both hold repairs
     - 11,091
     - 3.77%
     - -0.8
     - -6.6
   * - the same with no margin on the second hold repair (run 7)
     - 16,727
     - 5.30%
     - -2.4
     - 3.1
   * - run 7, then setup and hold repair on extracted wires (run 8)
     - 16,207
     - 5.05%
     - 9.5
     - 3.7

With a margin, the second repair also pads every narrow end for coupling (RSZ-9495, 4,383 ends, 4,455 cells).
``-hold_missed_only`` left ends short of zero. The flow keeps the second repair at no margin and repairs setup
and hold once more on extracted wires after detailed routing, which settled both at 16,207 cells, 5.05% of the
cell area.
