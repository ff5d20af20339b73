Sign-off 2
==========

The second whole sign-off ran on the layout of run 8 with ``-j 8``. It was stopped after 35 minutes, in the
routing check, once every other check had reported.

Results
-------

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 178 of the die's 888 windows
         note: 153340 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs, gatesim, rtl, equiv, crossings, structure, power, parasitics, macros, grid, placement, sdc,
         constrained, exceptions, corners, bench, coverage, mutants
   FAIL  electrical   port_buffers: 58 ports meet logic with no buffer or pad between: rst_core_n,
                      s_axil_araddr[10], s_axil_araddr[11], s_axil_araddr[2], s_axil_araddr[3] and 53 more
   FAIL  ir           drop/VDD: 4.9511 % (at most 2), 31.2 mV at rebuffer14055 (365.931, 113.13)
                      drop/VSS: 3.714 % (at most 2), 23.4 mV at ... (365.715, 141.48)
   routing (stopped)  275 markers in its first 7 tiles: end-of-line keep-out 183, metal spacing 46,
                      minimum width 18, end-of-line spacing 15, corner spacing 13, all on signal nets

The fixes of the first sign-off held: setup, hold, slews, clock-pin slews at TT and port skew pass at every
corner, the deck finds no rule beyond the stock ones, and the netlist reads back.

Diagnosis and fixes
-------------------

Supply drop. Logic and SRAMs draw 46 and 90 mW at SS. The drop grew with the distance to the nearest M5 strap
pair: up to 12 mV in the west, 17 to 21 mV over the lane array, and 31 mV at the east edge, which lay 30 um
from the last pair. The M5 to M8 stacks had also lost two thirds of their cuts to the six-row cap of the M6 fix.
The grid now has M5 pairs at most 10 um apart and 2 um inside each core edge (53 pairs, was 29), and M8 straps
0.6 um wide every 4 um, whose full stacks keep the M6 pads under 0.64 um. The flow's own drop estimate, with
Liberty's default activity and feeds at the M9 straps, fell from 67.9 to 14.9 mV on VDD on the same netlist.

Port buffers. The ports of the synthesized netlist reached the logic directly. Placement now runs
``buffer_ports`` with BUFx2 and ``set_opt_config -keep_port_buffers 1``; left to choose, the tool took the
smallest delay cell, HB1xp67 in SLVT, for the 400 port buffers.

Routing check. The markers lie where two vias of one net stand close on M2 to M5, or at short jogs, and the
router counts none of them although its rule report says it holds the end-of-line keep-out. OpenROAD's own
router was tried as a repair on the routed DEF: its pin access alone took 17 minutes at 4 threads for the
130,000 cells and then found no guides for the routed nets, so it was not pursued. The item stays open.
