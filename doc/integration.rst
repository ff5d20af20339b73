Integration notes
=================

The controller holds two instances of ``sre``, one for each group of eight flash channels. Each instance is a hard
macro with its own power grid, and the notes below are what the chip level must provide around it. The ports, the
register map and the reset behaviour are in interface.rst.

Clocks
------

``clk_core`` runs at 1.5 GHz, and at 1.6 GHz on the 1.6 GHz grade. ``s_axil_aclk`` must be ``clk_core`` divided by two outside the block, with rising
edges aligned, because paths between the two domains are timed as single-cycle paths of the core clock and have no
synchronizer. The two trees inside the block are balanced to the same insertion delay, and the block's neighbours on
both streams are expected to be balanced to that delay as well, so that the stream ports can be timed as
single-cycle paths. The insertion delay of each tree is at most 380 ps. The block's timing views give the measured
value, and the chip-level tree must launch and capture the stream and AXI4-Lite signals against it.

The paths between the two domains lie inside the block, where chip-level timing on the block's views does not see
them, so the chip-level tree must keep the two clock pins within the bound below. Each figure is the smallest slack
of the crossings that a lite clock arriving late (lite-to-core setup, core-to-lite hold) or early (lite-to-core hold,
core-to-lite setup) takes from, at SS, TT and FF with the database's own OCV derates and uncertainty, timed in
OpenSTA from the database's view files alone (``scripts/lite_offset.tcl``). The bound is that slack rounded down to
the ps. ``make check-lite-offset`` times every database again with ``s_axil_aclk`` moved by the bound each way and
fails if any crossing then misses setup or hold, and ``make check-lite-offset-fails`` shows it failing on a bound 1 ps
wider than the grade allows. The chip's own margin for its tree comes out of the bound.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Database
     - Bound, ps
     - ``s_axil_aclk`` late: binding crossing
     - ``s_axil_aclk`` early: binding crossing
   * - base
     - 25 late, 23 early
     - core-to-lite hold into ``u_axil.irq`` at FF, 25.7 ps
     - lite-to-core hold into ``u_regs.cfg_em_after`` at FF, 23.9 ps
   * - ECO
     - 20 late, 18 early
     - core-to-lite hold into ``u_axil.irq`` at FF, 20.6 ps
     - lite-to-core hold into ``u_regs.cfg_em_after`` at FF, 18.96 ps
   * - functional ECO
     - 20 late, 18 early
     - core-to-lite hold into the AXI4-Lite read data (``s_axil_rdata[1]``) at FF, 20.9 ps
     - lite-to-core hold into ``u_regs.cfg_em_after`` at FF, 18.97 ps
   * - 1.6 GHz grade
     - 16 late, 23 early
     - core-to-lite hold into ``u_axil.irq`` at FF, 16.7 ps
     - lite-to-core hold into ``u_regs.cfg_em_rounds`` at FF, 23.8 ps
   * - metal-only stepping
     - 16 late, 14 early
     - core-to-lite hold into ``u_axil.irq`` at FF, 16.7 ps
     - lite-to-core hold from ``u_axil.request_write`` through the spare gates into ``u_regs.response_rdata[1]`` at
       FF, 14.4 ps

The ECO and functional ECO carry 10 ps of hold uncertainty against the base's 5 ps, which is most of the difference
between their bounds and the base's. The metal-only stepping's early bound is the grade's less the hold slack that
its new read data path gives up: the spare gates of the ``ID`` change give ``request_write`` a path into that
register with less delay than any that the grade has.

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

Databases
---------

Five databases are delivered. The current controller stepping takes the base database, signed off with 5 ps of
hold uncertainty and a data transition limit of 120 ps. The ECO database, which the script in ``eco/`` makes from
the routed base database, has the base's function and is signed off with 10 ps of hold uncertainty and a data
transition limit of 90 ps. The next stepping takes the third database, which the functional ECO in ``eco2/`` makes
from the routed ECO database at the same limits, and which adds the ``EXT_LIMIT`` field and the limit on member
A's extrinsic. All three have the same ports, pin shapes, outline, macros and clock tree buffers. The ECO moves no
cell of the base, and the functional ECO moves no cell of the ECO database, removes 382 of its cells and adds ten
flip-flops on existing leaf clock nets. The fourth database, ``sre_1600``, is the next stepping's function laid out
afresh for a core clock of 1.6 GHz, at the ECO's limits, for the controller's high-end part (see below). It shares
only the die, ports, pin shapes and pin order with the others, and it is the only one that carries spare cells. The
fifth, ``sre_1600_metal``, is the grade's first metal-only stepping: its base layers are the grade's, and it
changes two reset constants by rewiring the grade's spare cells on V1 to M7.

The three 1.5 GHz databases carry no spare cells, so a change to any of them after its base layers are made needs
new base layers as well as new metal masks. Release 1.2's grade, whose layout had no spares, is withdrawn.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * -
     - Base
     - ECO
     - Functional ECO
     - 1.6 GHz grade
     - Metal stepping
   * - stepping
     - current
     - release 1.0's database for the next stepping, kept for a controller that needs 1.0's function
     - next
     - next, high-end part
     - next, high-end part, first metal-only stepping
   * - clocks
     - 1.5 GHz and 750 MHz
     - 1.5 GHz and 750 MHz
     - 1.5 GHz and 750 MHz
     - 1.6 GHz and 800 MHz
     - 1.6 GHz and 800 MHz
   * - constraints
     - ``constraints/sre_func.sdc``, ``sre_shift.sdc``
     - the same files with ``eco/*.sdc.patch`` applied by make: hold uncertainty 10 ps, max transition 90 ps
     - the ECO's constraints
     - the ECO's constraints with ``fast/sre_func.sdc.patch``: core period 625 ps
     - the grade's
   * - RTL
     - ``rtl/``
     - ``rtl/``
     - ``rtl/`` with ``eco2/rtl.patch``, in ``build/eco2/rtl``
     - the functional ECO's RTL
     - the grade's RTL with ``metal/rtl.patch``, in ``build/metal/rtl``
   * - cells
     - the routed layout of the flow
     - the base cells in their places, plus 1,522 cells that the ECO adds for slews and hold
     - the ECO's cells in their places, less the replaced cones, plus the new logic and its repair
     - a layout of its own with 66 spare groups, in ``build/fast/eco``
     - the grade's cells, fillers and taps in their places, 16 spare gates rewired, in ``build/metal``
   * - scan
     - 16 chains of 85 to 1,851 flip-flops
     - the base's chains
     - the base's chains, with the new flip-flops at the ends of chains 2, 3 and 4 (see below)
     - 16 chains of its own, 136 to 1,861 flip-flops (see below)
     - the grade's chains
   * - views
     - ``build/views/base/``
     - ``build/views/eco/``
     - ``build/views/eco2/``
     - ``build/views/1600/``
     - ``build/views/metal/``
   * - masks
     - all
     - all
     - all
     - base layers (every layer up to M1 and V0) and V1 to M9
     - V1 to M9; every layer up to M1 and V0 from the grade
   * - sign-off
     - ``signoff/sre.toml``
     - ``signoff/sre_eco.toml``, with a ``[frozen]`` table against the base
     - ``signoff/sre_eco2.toml``, with a ``[frozen]`` table against the ECO database
     - ``signoff/sre_1600.toml``, with a ``[frozen]`` table against the base for ports, pins, pin order and outline
     - ``signoff/sre_1600_metal.toml``, with a ``[frozen]`` table against the grade for base layers, ports, pins,
       pin order, outline, clock tree and layers V0 and M1

Each database's views, timing models and SDCs belong to its own netlist. The functional ECO appends its new
flip-flops at the ends of three chains. Chain 4 gains the eight group flags of the stripe combiner and grows from
1,851 to 1,859 flip-flops, chain 2 gains ``EXT_LIMIT`` and grows to 1,852, and chain 3 gains the AXI4-Lite write data
bit 20 and grows from 85 to 86. Chain 3 changes its polarity, and the test program of the next stepping must use the
new lengths and polarities. The chains of the base and the ECO are
listed chain by chain in ``doc/chains/base.txt`` and those of the functional ECO in ``doc/chains/eco2.txt``, and the
tables below are written from these files. ``make check-scan`` on each database traces every chain, shifts a
pattern through it, and fails when a chain differs from its file. Chain 3 is clocked by ``s_axil_aclk``, the others
by ``clk_core``.

Base and ECO:

.. chains base: written by scripts/chain_table.py from doc/chains/base.txt

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Flip-flops
     - From ``scan_in`` to ``scan_out``
   * - 0, 1, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15
     - 1,851
     - inverted
   * - 3
     - 85
     - inverted

.. end of chains base

Functional ECO:

.. chains eco2: written by scripts/chain_table.py from doc/chains/eco2.txt

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Flip-flops
     - From ``scan_in`` to ``scan_out``
   * - 0, 1, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15
     - 1,851
     - inverted
   * - 2
     - 1,852
     - inverted
   * - 3
     - 86
     - not inverted
   * - 4
     - 1,859
     - inverted

.. end of chains eco2

1.6 GHz grade
~~~~~~~~~~~~~

The controller's high-end part runs the engine's core clock at 1.6 GHz and takes the fourth database, ``sre_1600``.
It has the next stepping's function, ``EXT_LIMIT`` included, so firmware and the register map are those of the
functional ECO database, and every cycle count of interface.rst holds. Each time in microseconds is 15/16 of the
1.5 GHz figure: an iteration of 2,092 cycles takes 1.31 us and the rerun's 251,040 cycles take 157 us. The grade is
a layout of its own, synthesized and placed afresh at 625 ps, with the die, ports, pin shapes and pin order of the
released databases, so it takes the same place in the controller's floorplan. Its cells, clock tree and scan chains
are its own.

At the top, ``clk_core`` runs at 1.6 GHz and ``s_axil_aclk`` at 800 MHz. The AXI4-Lite clock must still be the core
clock divided by two, with rising edges aligned, because paths between the two domains are timed as single-cycle
paths of 625 ps. The AXI4-Lite interconnect and its master therefore run at 800 MHz, with 600 ps of each 1,250 ps
period outside the block as before. The stream budgets stay at 270 ps in and 300 ps out, so the neighbours on both
streams must meet their own paths at 1.6 GHz too. Port budgets count from the mean arrival at the block's
registers, and the grade's tree is its own (319.1 ps at its latest sink at SS, with 31.8 ps of skew), so the
chip-level tree balances the neighbours to the grade's views, not to the 1.5 GHz figures.

The crossings between the two clocks lie inside the block and are timed with both clock pins switching together.
On the grade, ``s_axil_aclk`` may reach its pin at most 16 ps after ``clk_core`` and at most 23 ps before it, less
the chip's own margin (see Clocks above, where ``make check-lite-offset`` holds every database to its bound).

The grade's workload power at SS is 186.4 mW against 168.0 mW for the functional ECO database at 1.5 GHz (runs 74
and 71), 11% more for a clock 6.7% faster, since the grade has 11% more cell area. Both figures are estimates, because
most of the power is SRAM power from the typical-only views and the figure per macro that sign-off adds (1.28 mW on
the grade, 1.2 mW at 1.5 GHz). The grade's static IR drop in run 74 reads 1.31% on VDD and 1.25% on VSS against the
limit of 2%, an estimate for the same reason.

The grade's chains have other lengths and polarities than the released ones, and the test program of the grade
must use them. They are listed chain by chain in ``doc/chains/1600.txt``, and the table below is written from that
file. ``make own-checks-fast`` traces the chains in the grade's netlist, shifts a pattern through each, and fails
when a chain differs from the file, and ``make check-chain-notes`` fails when this table differs from it. Chain 4 is
clocked by ``s_axil_aclk``, the others by ``clk_core``.

.. chains 1600: written by scripts/chain_table.py from doc/chains/1600.txt

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Flip-flops
     - From ``scan_in`` to ``scan_out``
   * - 0, 2, 5, 6, 8, 10, 11, 13, 15
     - 1,860
     - not inverted
   * - 1, 3, 7, 9, 12, 14
     - 1,861
     - inverted
   * - 4
     - 136
     - not inverted

.. end of chains 1600

Metal-only stepping of the 1.6 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sre_1600_metal`` takes every layer up to M1 and V0 from the grade, whose closed DEF and netlist
``make check-held`` holds to the digests in ``runs/released.sha256``, and only V1 to M9 from its own layout. The
wafers of the grade and of the stepping share their base layers, and the stepping's metal masks fit only those.
Firmware sees two changes: ``ID`` reads 0x5352_4502 (0x5352_4501 on the grade) and ``DEC_CFG`` resets to
0x0110_0015, with ``MAX_ITER`` at 21 (0x0110_0014 on the grade). Firmware that writes ``DEC_CFG`` whole for each
job, as the sequence under Firmware does, sets ``MAX_ITER`` itself and sees no other difference. The revision byte
``ID[7:0]`` is the only way to tell the stepping from the grade. Cycle counts, ports, pins, chains and the clock
tree are the grade's. The stepping's timing views in ``build/views/metal/`` belong to its own netlist, whose
response and reset paths through the rewired spares differ from the grade's. The stepping is not signed off, since
sign-off's ``frozen`` check cannot pass its ``M1`` item (see the specification's section on the stepping).

Hand-off views
--------------

``make views`` writes the views below into ``build/views/base/``, ``build/views/eco/``, ``build/views/eco2/``,
``build/views/1600/`` and ``build/views/metal/`` from the routed layouts as the flow and the ECO stages left them. It never reruns a layout stage for a view, so it builds the layouts first if they
are missing.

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
     - ``write_timing_model`` on the final database with ``sre.spef``, under the corner's functional view SDC
       without its ``set_driving_cell`` line, in one session for each corner. It reads the same libraries as
       ``make check-views``.
     - Shift mode, clock uncertainty and power. ``scan_en`` is held at 0 and has no check, and inputs that the block
       never reads have no arc. The on-chip variation derates are counted into the input checks, but not into the
       clock-to-output arcs or the clock-tree paths.
   * - ``sre.v``
     - Copy of the final netlist.
     - Tap and filler cells, and supply connections.
   * - ``sre.spef``
     - Extracted again from the final DEF by OpenROAD with the kit's extraction rules and the platform's via
       resistances, exactly as sign-off extracts the layout.
     - Corner-specific parasitics, because one extraction serves every corner.
   * - ``sre.gds``
     - Copy of the final GDS, with the kit's cell layouts merged in.
     - The SRAMs, which stay black boxes because the kit has no layout of them.
   * - ``sre_func_SS.sdc`` to ``sre_shift_FF.sdc``
     - The database's constraints for each mode and corner, with the port budgets' reference registers written
       out by ``scripts/view_sdc.tcl`` (see below).
     - Nothing that the database's constraints state. They read on their own, in any timer that takes
       ``-reference_pin``.

The timing models drop the driving cell, so that no arc counts the clock port's driver and the chip level adds its
own. Each corner is written in a session of its own, because with several corners loaded the fast model takes the
slow corner's clock-to-output and minimum period, which hides hold misses at the chip level. The models come from
the same netlist, parasitics and SDC that ``make check-views`` holds to sign-off, and they are written with
OpenSTA's rule for gate inputs that share one net (``tools/model_settings.tcl``), so that a chip-level timer reads
the same hold at every input as flat timing does. ``make check-models`` puts each model and the flat view netlist
in one wrapper under one top-level SDC at each corner and compares the worst setup and hold slack at every data
port, as the project's checks describe. The SRAM views are typical only, so the SRAM part of every corner is an
estimate.
Sign-off times the block at SS and FF only, so the TT model is not checked by it.

Constraints of the views
------------------------

Each port budget of the block's SDC counts from the mean clock arrival at the block's registers. In the database's
own constraints, the sign-off command's ``at_mean_arrival`` measures that mean when the SDC is read, and it returns
the clock pin of the register nearest to it as the budget's ``-reference_pin``. The register is a rising-edge
flip-flop of that clock, and its arrival is taken midway between early and late. Macros and clock gates are not
counted. Sign-off reads each corner in a session of its own, and the nearest register differs between corners, so
the views hold one SDC for each mode and corner. ``scripts/view_sdc.tcl`` reads the view netlist and ``sre.spef``
in OpenROAD at one corner, sources the mode's SDC behind the built tree, and writes it again with three changes:

- The line that sources ``sdc.tcl`` becomes ``set_propagated_clock [all_clocks]``.
- Each ``at_mean_arrival`` call becomes a variable (``core_reference``, ``lite_reference`` or ``shift_reference``)
  that holds the clock pin of one flip-flop of the block, with the clock's mean arrival at that corner in a comment
  above it.
- Each ``set_input_delay`` and ``set_output_delay`` names the clock and that pin in place of the helper's words.

Clocks, uncertainty, derates, case analysis, design rules, driving cells, loads and the reset exceptions stay as the
database's SDC states them. Each SDC must be used at its own corner. At another corner its reference is still near
the mean, but a port path can move by about a picosecond, because flip-flops with the same midpoint differ in their
early and late arrivals.

``make check-views`` times each mode at SS, TT and FF, one corner a session, from the view netlist, ``sre.spef``,
the corner's view SDC and the kit's Liberty alone. It fails where a worst setup or hold slack is more than 0.5 ps
from the database's sign-off run, or cannot be read. ``make check-views-fails`` shows it failing on a copy of the
base's constraints with one budget changed, and ``runs/view_timing.rst`` records the last comparison. The session
runs on-chip variation with recovery, removal and clock-gating checks, as sign-off does. Shift mode holds
``scan_en`` at 1, and OpenSTA then passes no clock through the kit's ``ICGx1`` with the condition that the Liberty
puts on its falling clock arc. The session therefore reads run-time copies of the kit's sequential libraries without
that condition, as sign-off reads them, and an integrator who times shift mode in OpenSTA must do the same.

Because each reference is a clock pin inside the block, a budget follows whatever latency reaches ``clk_core`` or
``s_axil_aclk`` at the top, and it assumes that the neighbour at the other end of the port is clocked at the same
time as the block's mean register. The integrator changes the constraints in these cases:

- A neighbour that is not balanced to the block's mean arrival. Let d be the neighbour's clock arrival minus the
  block's mean arrival at the same corner. Its interface's input delays then grow by d, both ``-max`` and ``-min``,
  and its output delays shrink by d.
- A timer without ``-reference_pin``. Each budget then becomes a plain delay on the clock, because a delay on a
  propagated clock otherwise counts from the clock's edge at the port. The mean arrival of the comment is added to
  each input delay and taken from each output delay.
- Another netlist. The reference is a flip-flop of this database's netlist, and each database's views name their
  own, so the SDC of one database must not be used with the netlist of the other.

Firmware
--------

Firmware runs a two-member job with the reset value of ``DEC_CFG`` (``MAX_ITER`` 20, no estimation, ``OFFSET`` 1)
and uses the frames only when the converged flag (``TUSER[2]``, ``RESULT[1]``) is set. When A fails, B is decoded
from A's extrinsic and can collapse, as the specification's member decoding section describes. Both frames, B's and
``hd(B) xor S`` for A, then carry up to 23,883 wrong bits, more than B's own reads in 12 of 22 collapses. The flag
is clear on both, and none of the 1,493 second-member decodes of the study converged to a wrong codeword.

When ``RESULT[1]`` is 0 after a two-member job, firmware sends the same sense reads and good members again and runs
the job once more with ``DEC_CFG`` at 0x0101_0F3C (``MAX_ITER`` 60, ``EM_AFTER`` 15, ``EM_ROUNDS`` 1, ``OFFSET`` 1).
Where the channel has drifted from the programmed tables, estimation is what recovers stripes, 10 of 48 against 2
for the same rerun without it. Run as a job of its own on every stripe, this setting made B collapse in 1 of 179
decodes, against 22 of 188 with the reset value. The rerun takes at most 120 iterations, 251,040 cycles or 167 us,
plus its sweeps.

The table gives the jobs recovered out of 48 stripes at each point of the study in the specification, with the same
reads in every run. At noise 0.71 and 0.72 no setting recovered any of the 96 stripes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Setting
     - 7 reads, noise 0.69
     - 7 reads, noise 0.70
     - 3 reads, noise 0.64
     - 7 reads, noise 0.59, drift -0.3
   * - reset value
     - 47
     - 21
     - 40
     - 0
   * - reset value, then the rerun above
     - 47
     - 26
     - 45
     - 10
   * - reset value, then ``MAX_ITER`` 60 without estimation
     - 47
     - 27
     - 45
     - 2
   * - ``MAX_ITER`` 60, ``EM_AFTER`` 15, ``EM_ROUNDS`` 1 alone
     - 46
     - 23
     - 41
     - 10
   * - ``MAX_ITER`` 20, ``EM_AFTER`` 5, ``EM_ROUNDS`` 1
     - 46
     - 15
     - 38
     - 3
   * - ``MAX_ITER`` 8
     - 38
     - 4
     - 19
     - 0
   * - B decoded first
     - 47
     - 21
     - 40
     - 0
   * - B alone in a one-member job
     - 0
     - 0
     - 0
     - 0
   * - ``OFFSET`` 2
     - 0
     - 0
     - 0
     - 0

Estimation belongs in the rerun rather than the first job, because where the tables fit it loses stripes (15
against 21 at noise 0.70). A lower ``MAX_ITER`` makes A fail more often and B collapse more, in 57 of 276 decodes at
8. Decoding B without A's extrinsic does not help. The registers do that only by swapping the members, with B's reads
sent as member A's, and B's start is then the stripe image of A's start, which differs only where an LLR sum is 0,
so it recovered the same stripes. A one-member job for B drops the stripe and recovered none.

Next stepping
~~~~~~~~~~~~~

On the next stepping, ``DEC_CFG.EXT_LIMIT`` (bit 20) limits member A's extrinsic to -4 .. 4 and is 1 after reset,
so the reset value of ``DEC_CFG`` is 0x0110_0014. Firmware that writes ``DEC_CFG`` in full must write bit 20 as well:
0x0110_0014 for the first job, and the same value again after a rerun, or the limit stays off until the next
write or core reset. Release 1.0 ignores the bit, so one firmware image can write it on both steppings.

The advice stays the same. Firmware runs the first job with the limit on and reruns a job whose ``RESULT[1]`` is 0
with ``DEC_CFG`` at 0x0101_0F3C, which turns the limit off. The table gives the jobs recovered out of 48 stripes at
the points of the study, from ``python3 model/member_b_study.py --frames 48 --seed 1000 --ext-limit 4`` and the
rerun pairs of the specification's study.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Setting
     - 7 reads, noise 0.69
     - 7 reads, noise 0.70
     - 3 reads, noise 0.64
     - 7 reads, noise 0.59, drift -0.3
   * - reset value, limit on
     - 47
     - 27
     - 44
     - 0
   * - reset value, limit on, then the rerun above
     - 47
     - 28
     - 45
     - 10
   * - reset value, limit on, then the rerun with the limit on (0x0111_0F3C)
     - 47
     - 29
     - 45
     - 11

The pair with the limit on in both jobs recovers one stripe more at 0.70 and on the drifted channel, but it loses a
drifted stripe (seed 1002) that release 1.0's pair recovers, while the pair with the limit off in the rerun loses
none. Firmware may choose either. With the limit on, a collapse that remains can end with more wrong bits than
release 1.0's (up to 25,795 on the drifted channel), always with the converged flag clear.
