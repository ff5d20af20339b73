Spare cells in the 1.6 GHz grade and its metal-only stepping
=============================================================

Runs 45 to 55 laid the grade out again from its global placement with the spare stage added, at 8 threads, and
made the metal-only stepping on the result. Every run reused the stages ahead of the one that changed. The figures
are the flow's own, on the closing stages' extraction, unless a row names the clock report (``make clock-report``,
func mode at SS).

Spare flip-flops as sinks of the tree builder
---------------------------------------------

Run 45 put all 182 spare flip-flops on the port nets of their clocks before the tree, as the plan first had it. The
grade closed at -32.2 ps of setup, and the clock report failed with 90.2 ps of core skew, 396.6 ps of insertion and
112.6 ps of slew. The worst paths ran from ``u_em.cell_bins`` into the estimator's sum trees, launched 125 ps after
their capture registers. The tree builder had moved the clock gate ``u_em.u_cell_gate`` to 152.8, 111.5 um, 49 um
from the root buffer of its own tree, where release 1.2's tree had it beside that buffer, and the gate's ``ICGx1``
drove the 49 um with a 112 ps edge.

Run 46 moved any clock gate standing more than 10 um from the root buffer of its tree to beside it, after the tree.
Setup improved to -12.4 ps, but the clock report still read 73.8 ps of skew, with spare flip-flops in the band
among the latest sinks at 373.7 ps. On its own estimate the tree builder reported 70.3 ps of skew against 29.7 ps
in release 1.2's grade (``CTS-0901``), so the sinks themselves reshaped the tree. Run 47 evened the tree out once
more with the tree builder's repair pass: skew fell to 52.7 ps on placement estimates, but setup after the tree
fell from -59 to -96 ps, and the run was stopped.

Spare flip-flops off the tree
-----------------------------

From run 48 the core spare flip-flops leave the tree while it is built. The tree builder then reported 41.3 ps of
skew. Run 48 put each on the leaf of the nearest register after the tree, and closed at -8.5 ps with 135 pins over
their slew limit: far spares hung long branches on their leaves, and the clock pins of the pairs in the channels
and the east gaps read up to 136 ps. Run 49 gave each far pair a copy of its leaf's buffer beside the pair, fed from
the leaf's parent; the parents then drove long branches, 112 pins failed their slew limit after the tree, and setup
there read -110.6 ps. Run 50 put a ``BUFx16f`` beside the leaf's buffer to drive the far pair; several pairs shared
one parent, whose inputs then read 112 ps, and the run was stopped after the tree.

Run 51 moved the cause into the spare stage: each core spare flip-flop stands beside the nearest register of the
core clock's ungated tree, and joins that register's leaf after the tree. The tree builder reported 27.0 ps of
skew, and the grade closed at +8.2 ps of setup and +4.4 ps of hold at FF with no pin over its slew limit. The clock
report passed at 343.2 ps of insertion and 38.1 ps of skew on the core clock, 6.1 ps on the lite clock, and 67.8 ps
of clock slew at worst. The lite spare flip-flops stayed sinks of the small lite tree in every run.

Run 52 gave each pin channel two groups, at a quarter and three quarters of its height, in place of one at
mid-height, 79 groups in all. Several groups then shared one register's leaf, whose clock pins read 71.5 ps, and
the grade closed at -7.6 ps with 29 pins over their slew limit, so the channels keep one group each. Run 53 is run
51 with the tie nets renamed (``spare_NN_hi`` and ``spare_NN_lo``), since a net and an instance named alike stopped
sign-off's netlist reader. Its figures are run 51's, and it is the layout that sign-off run 56 judged.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Spare flip-flops of the core clock
     - Tree skew (ps)
     - After route (ps)
     - Closed (ps)
     - Slew misses
   * - 45
     - sinks of the tree builder
     - not read
     - -31.6
     - -32.2
     - 5
   * - 46
     - sinks, clock gates beside their roots
     - 70.3
     - -33.3
     - -12.4
     - 2
   * - 48
     - off the tree, nearest register's leaf
     - 41.3
     - -5.4
     - -8.5
     - 135
   * - 51
     - beside a register, on its leaf
     - 27.0
     - +3.0
     - +8.2
     - 0
   * - 52
     - as 51, two groups a channel
     - 29.0
     - -16.9
     - -7.6
     - 29

The tree skew is the tree builder's own estimate, and the slew misses are the pins over their limit at SS after the
closing stages.

Metal-only stepping
-------------------

Run 54 made the stepping on run 53's database with the spare gates on the old data nets of the three flip-flops.
It routed without a violation and read -4.1 ps at SS into ``u_regs.response_rdata[0]``, which had 55.4 ps on the
grade: the path went through three hold cells and then the new ``AO21x1`` and its wires. Run 55 puts the spare on
the input of the last hold cell where a data pin hangs from one, so that the spare's delay replaces that cell's.
The three data pins then read 14.8, 22.6 and 86.9 ps of setup at SS and 37.5, 14.5 and 59.6 ps of hold at FF, and
the stepping's worst setup is the grade's +8.2 ps. It used 16 of the 594 spare gates, routed 26 nets again and
added branches to 12.

Sign-off's ``frozen`` check on run 55 kept every cell, filler and tap, the ports, pins, pin order, outline, clock
tree and V0, and reported 45 nets rerouted, but failed ``layer/M1`` with 41 changes, each a VIA12 at a new place.
DEF writes the V1 via on M1, and the check counts it there. A scan of both DEFs found 49 VIA12 new and 37 gone:
the output pins of the 16 spares, the spare inputs that the router entered at another place than the tie net had,
and the tie nets routed again. ``make check-held-m1`` found the M1 wires of both DEFs equal and every one of the 86
vias' M1 enclosures inside a single M1 pin rectangle, so the stepping changes no M1 shape outside the pins. The item
stays in ``tb/pending`` as a limit of the check.

Own checks and hand-off checks
------------------------------

The own checks ran on both layouts between and after the sign-offs, one at a time to stay within the machine's
memory beside a sign-off, with the settings of ``make own-checks-fast`` and ``make own-checks-metal``. The clock
report passed at SS, TT and FF in both modes on both layouts, with the same figures, since the stepping changes no
clock net: 343.2 ps of insertion and 38.1 ps of skew on the core clock at SS, 6.1 ps on the lite clock, and 67.8 ps
of clock slew at worst. The floorplan and scan check passed on the grade's placement, which the stepping keeps.
Every one of the 16 chains shifted its pattern on both netlists and matched ``doc/chains/1600.txt``. The four-state
check passed on the grade's RTL and netlist and on the stepping's with ``+id=53524502``, whose netlist returned the
new ``ID`` through the rewired spares. The cell mix read 19.3% SLVT and 5.73% hold cells on both. The equivalence
proof found the grade's closed netlist equal to the next stepping's RTL and the stepping's netlist equal to its own
RTL, and, run once by hand, found the stepping's netlist different from the grade's RTL at 18 points.

The views of both were written again. ``make check-views`` matched sign-off's setup and hold WNS within 0.05 ps at
every corner and mode on both, and ``make check-models`` held every port's Liberty model within 0.7 ps of flat
timing. The lite clock's offset bounds were read from the views at SS, TT and FF. On the grade the late bound is set
by the core-to-lite hold into ``u_axil.irq`` at FF (18.2 ps) and the early one by the lite-to-core hold into
``u_regs.response_error`` at FF (20.6 ps). On the stepping the early bound falls to 10.2 ps, from
``u_axil.request_write`` through two spare ``AO21x1`` into ``u_regs.response_rdata[1]``.
