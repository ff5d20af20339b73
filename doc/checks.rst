Project checks
==============

Sign-off measures timing, power, layout and the testbench, but not every target of the specification. Checks of
the project's own cover the rest: a shift simulation through every scan chain, a four-state simulation from an
unknown start, the threshold mix and hold-buffer area, a dry run of the ECO on the base, and the count of cells that
the ECO changed. The starting utilization is
held by ``scripts/check_floorplan.py``, which ``make check-floorplan`` runs in CI.

Each check reads the layout that the make variables name, by default the final routed design:
``CHECK_NETLIST`` (``build/flow/final.v``), ``CHECK_DEF`` (``build/flow/final.def``) and ``CHECK_SPEF``
(``build/flow/final.spef``). The placed design can be checked as well, for example with
``CHECK_NETLIST=build/flow/placed.v``, and an empty ``CHECK_SPEF`` has the wires estimated. Products go to
``build/checks/``. A check passes only when it ran to the end and found nothing. A missing file, a
line that it cannot parse, a tool error or a timeout fails it. Each check has a bad case in ``tests/cases/checks/``
and a target ``check-NAME-fails`` that passes only when the check fails that case with the lines of the case's
``expected.txt`` in its report.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Target
     - Bad case
     - What is wrong in it
   * - ``check-scan``
     - ``scan_gated``, ``scan_broken``, ``scan_table``
     - a clock gate whose test enable is tied low, a scan input tied to a constant, and a chain table that gives
       one chain a length and polarity other than the netlist's
   * - ``check-chain-notes``
     - ``chain_notes``
     - the grade's chain table in a copy of the notes, with chain 4 one flip-flop short
   * - ``check-lite-offset``
     - ``lite_offset``
     - the grade's bound on the AXI4-Lite clock's offset, 1 ps beyond what its layout allows each way
   * - ``check-models``
     - ``model_early_arc``
     - the base's FF timing model without the early clock-to-output arc of ``irq``, as a fast model that carries
       the slow corner's clock-to-output would be
   * - ``check-fourstate``
     - ``fourstate_unreset``
     - a stand-in for the block with two output registers that have no reset
   * - ``check-cell-mix``
     - ``cell_mix``
     - 30% SLVT cells and 16% hold-buffer area
   * - ``check-eco``
     - ``eco_overload``
     - an input straight into a register and an inverter driving 200 fF
   * - ``check-async-fanout``
     - ``async_bad``
     - a synchronizer whose output gates ``s_axil_awready`` and, through that gate, reaches a register's data pin
       and a clock gate's enable
   * - ``check-eco-changes``
     - ``eco_cap``, ``eco_removed``, ``eco_moved``
     - one cell added and one resized, and two cells removed, each against a base of 40 cells, 5%; a macro moved,
       one cell moved and one flipped, with no cell added

``make checks`` runs the scan, four-state, threshold-mix, ECO dry-run and synchronizer fan-out checks, and ``make
checks-fail`` runs every bad case.

Reset synchronizers
-------------------

``make check-async-fanout`` reads a netlist with the kit's Liberty files and finds each reset synchronizer's two
asynchronous-reset flip-flops. It follows every output through combinational cells to the first register, clock
gate, macro pin or output port. The first stage may reach only the second, and the second only the resampling
flip-flop of its ``sre_reset`` and the handshake ports. Any other register, clock gate or macro fails, as does a
netlist in which no synchronizer is found. The check is structural, so a register whose data pin the logic masks
would still fail. Each database's own checks run it on the final netlist (``ASYNC_NETLIST``, by default
``CHECK_NETLIST``), and CI runs it on the base's synthesized netlist (``make check-async-fanout-synth``).

The ECO layout gets the same checks on its own files, through ``make own-checks-eco``: the clock report on its DEF
and SPEF with its own SDCs, the scan shift, the four-state check and the threshold mix on its netlist and DEF, the
count of changed cells, and the equivalence proof of its netlist against the RTL (``make eq-eco``). Their products
go to ``build/checks_eco/`` and ``build/eco/``. ``make signoff`` runs each database's own checks beside the next
database's sign-off, with three clock-report sessions at a time (``CLOCK_JOBS=3``, six by default), and the grade's
own checks and then the hand-off checks beside the stepping's sign-off. Their output follows the sign-off's in the
log, and any failure fails ``make signoff``. In release 1.4's run used memory peaked at 31.5 GB of the machine's
47 GB with checks beside a sign-off, against 24.8 GB for a sign-off alone (``runs/release_5.rst``).

The 1.6 GHz grade gets them through ``make own-checks-fast``, and its metal-only stepping through ``make
own-checks-metal``, with the grade's chain table and ``FOURSTATE_ARGS=+id=53524502``, so that the four-state bench
expects the stepping's ``ID``. The stepping's cells, fillers and taps against the held grade are judged by sign-off's
``frozen`` check (``base_layers``) alone, and the project writes no copy of it. ``make check-held-m1`` stands in for
that check's ``layer/M1`` item (below).

ECO cells
---------

``scripts/eco_changes.py`` reads the standard cells of the base DEF and the ECO DEF, leaving out taps, fillers and
macros. A cell whose name is new counts as added, a base cell that is gone counts as removed, and a cell whose
master changed counts as resized. The check fails when the three together exceed 3% of the base's cells, rounded
down. Every component that both DEFs hold, macros and taps included, must also keep its place and orientation,
and one that moved or flipped fails the check. Fillers are left out of that comparison, because the ECO stages
remove and insert them again. Sign-off's ``frozen`` check holds placement too, but the functional ECO lists the
four extrinsic SRAMs under its exceptions, and this comparison is what still holds their places. The functional
ECO of the next stepping (``make check-eco2-changes``) is counted and compared the same way against the ECO
database.

M1 of the metal-only stepping
-----------------------------

Sign-off's ``frozen`` check with the layers V0 and M1 held counts every VIA12 at a new place as a change of M1,
because DEF writes the V1 via on M1. ``scripts/check_held_m1.py`` reads the NETS and SPECIALNETS sections of the
held grade's DEF and the stepping's DEF. Every M1 wire and shape must be the same in both, and every VIA12 that
the stepping adds or removes must keep the M1 enclosure of the technology LEF's ``VIA12`` inside one M1 pin or
obstruction shape of a cell under it, placed and oriented as the COMPONENTS section gives. ``make check-held-m1``
fails on a difference, on a via whose enclosure leaves the pins, and on a line it cannot parse. The bad case
``held_m1`` moves one M1 wire, adds a VIA12 that overhangs a pin and one inside a pin, and must fail on the first
two alone. On the stepping of run 86 it compared 10,206 M1 segments with no difference and found 56 VIA12 new and
42 gone, all inside pins.

Spare cells
-----------

``scripts/check_spares.py`` counts the spare cells of the grade's closed netlist, the instances named
``spare_NN_*`` with ``NN`` their group, and the spare flip-flops among them by the clock port that each one's clock
pin reaches through the tree's buffers and inverters. ``make check-spares``, one of the grade's own checks, fails
when the groups, the cells or the flip-flops of either clock differ from the specification's spare table (66
groups, 908 cells, 132 flip-flops on ``clk_core`` and 50 on ``s_axil_aclk``, ``FAST_SPARE_TABLE`` in
``fast/fast.mk``), when a spare flip-flop's clock reaches no port or one that the table does not name, and when the
netlist cannot be read. On the grade of run 72 it failed with 45 groups, 585 cells and 90 and 0 flip-flops. The bad
case ``spares_short`` is a netlist of one group with two core flip-flops and none on the lite clock, which must
fail on all four counts. The check does not judge where the groups stand, which the plan's spare section and
``runs/spares.png`` give.

Scan shift
----------

``scripts/scan_shift.py`` traces each chain in the netlist from ``scan_in[i]`` through buffers, inverters and scan
flip-flops to ``scan_out[i]``, and takes from the netlist the chain's length and whether it inverts. Every ASAP7
scan flip-flop has only a QN output, so a chain of odd length returns the complement of what was shifted in. The
trace fails on a chain that breaks, branches to two scan inputs, reaches another chain's output or meets a
flip-flop twice, and on a scan flip-flop that is on no chain.

The simulation then holds ``scan_en`` and both resets high and every other input low, drives both clock ports
from one 100 MHz shift clock, and shifts a different pseudo-random pattern into each chain. Each pattern starts
with ``00110101``, and runs for the longest chain's length plus 64 cycles. A chain passes when every bit that
leaves it after its traced length equals the bit shifted in that many cycles earlier, complemented when the chain
inverts. An unknown bit is a wrong bit. On a failure the report also says at which delay and polarity the pattern
comes out, if at any.

Icarus Verilog simulates in four states with the kit's RVT cell models, read where they lie. The netlist's LVT and
SLVT cells are renamed to their RVT twins, which have the same function. The check simulates only the cells that
can reach a scan input, scan enable, clock or clock-gate pin or a scan output. With ``scan_en`` at 1 a scan
flip-flop ignores its D input, so the logic that reaches only D pins cannot change the shift, and D pins are tied
to 0. A flip-flop whose scan enable is not at 1 then loads that constant and its chain fails. On the routed design
47,000 of 135,000 cells remain, and the run takes about 6 minutes, nearly all of it in the simulator. A whole
netlist took twice as long in Icarus, and Verilator took over 15 minutes to build a reduced one.

The traced chains are then compared with the database's committed chain table (``CHECK_CHAINS``): ``doc/chains/base.txt``
for the base and the ECO, ``doc/chains/eco2.txt`` and ``doc/chains/1600.txt`` for the functional ECO and the grade.
Each line gives a chain, its flip-flops and whether it inverts, and a chain that differs in any of the three, or
that only one side has, fails the check. The integration notes' chain tables are written from these files by
``scripts/chain_table.py``, and ``make check-chain-notes`` fails when a table in the notes differs from its file.

The check does not cover capture, the timing of the shift (sign-off's shift mode does) or the macros, which are on
no chain.

Clock offset between the domains
--------------------------------

The paths between ``clk_core`` and ``s_axil_aclk`` are single-cycle paths inside the block, so an offset between
the two clock pins at the top moves their slack one for one, and timing on the block's views alone cannot see
it. ``scripts/lite_offset.tcl`` times a database from its view files, one corner a session, with the source
latency of the lite clock set to 0, to the late bound and to minus the early bound of ``LITE_OFFSET_NAME`` in
``scripts/views.mk``. At each offset it takes the worst setup and hold slack of the paths that start at a register
of one clock and end at the other clock. Port paths are left out, because their budgets count from a register of
their own clock and move with it. ``scripts/check_offset.py`` fails when a figure is missing or unparsed, or when
any of them is negative at either bound, and it prints the bound that the slacks at offset 0 allow. ``make
check-lite-offset`` runs it on all five databases at SS, TT and FF.

Four states
-----------

``tests/fourstate/sre_fourstate_tb.sv`` runs the RTL and then the netlist in the simulator, in four states and from
an unknown start. Both resets are low from time 0 for exactly their minimum length, 8 cycles of their own clock.
The inputs stay idle except for one AXI4-Lite write of ``JOB_TAG``, its read back and a read of ``ID``, which must
return the written value and the ID with ``OKAY``. The ID is 0x5352_4501 unless the run gives another as
``+id=HEX``. From the release of the later reset for 400 core cycles, every
output but ``m_axis_cd_tdata`` is sampled at each edge of the core clock, and any unknown or floating bit fails the
run. The report names each output that was unknown, when it first was, and in how many samples.

In the netlist ``scan_out`` carries the last flip-flop of each chain, which holds data and need not be reset, so it
is not judged there. In the RTL it is tied low and is judged. The RTL runs with every assertion on, and a failed
one fails the check. Because the reset register is still unknown on the first clock edge, the assertions count an
unknown reset as asserted. The kit's clock gate and asynchronous flip-flop, which the RTL instantiates as LVT cells,
pass through ``tests/fourstate/kit_cells.sv`` to the kit's RVT models. The 256 x 128 macro uses the kit's model,
whose read data is unknown while the macro is not enabled, and the 64 x 256 macro the project's model. The whole
check takes a few seconds.

Timing models
-------------

``make check-models`` compares each database's Liberty timing models with flat timing of its view netlist, at SS,
TT and FF. ``scripts/check_models.py`` writes a wrapper, ``sre_wrapper``, that holds the block as ``u_sre`` and
brings every port out, and one top-level SDC per corner from the corner's functional view SDC, as an integrator
whose timer has no ``-reference_pin`` would write it. Each budget becomes a plain delay with the mean arrival of its
comment added to an input delay and taken from an output delay, the driving cell becomes a 30 ps input transition,
and clocks, uncertainty, derates, case analysis, loads and false paths stay. The resets' maximum delay becomes an
input delay of 0, because a model's setup arc cannot carry ``-ignore_clock_latency``. A view SDC line that the
script does not know fails the check.

``scripts/model_timing.tcl`` times the wrapper in OpenSTA twice, once with the corner's model and once with the
view netlist and ``sre.spef`` read under ``u_sre``. OpenSTA keeps a port net's parasitics on the instance's inner
net but times the port net as the wrapper's, so the port nets are read a second time as wrapper nets. Without that
step flat output setup read 1.5 to 2.2 ps better than it is. Link, SDC and SPEF must read without a message.
For every data port the check takes the worst setup and hold slack on both sides, and it fails where they are more
than 2 ps apart, where a port has a figure on only one side, or where a report is missing or cannot be parsed. The
largest difference on the four databases is 0.82 ps, from the model's pin capacitance on the load and from the
tables' interpolation, and 2 ps stays well under the 5 and 10 ps of hold uncertainty. Ports that reach no cell of
the block (AXI4-Lite ``PROT`` and the two low address bits, among others) have no figure on either side and are
listed, and ``scan_en`` and the resets' hold are left out, because case analysis holds the first and hold does not
apply to the others. The check does not compare the models' clock-port arcs (minimum period, pulse width), shift
mode, input transitions other than 30 ps, or the endpoints inside the block.

Threshold mix and hold buffers
------------------------------

``scripts/cell_mix.py`` reads the components of a DEF and the cells' sizes from the kit's LEF. Cells are the
standard cells of LEF class ``CORE``, tie cells included, and without taps, fillers and decaps (``CORE WELLTAP``,
``CORE SPACER``). Macros are not cells.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Figure
     - What is counted
     - Fails when
   * - SLVT share
     - cells whose name ends in ``_ASAP7_75t_SL``, over all cells
     - above 25%
   * - hold-buffer area
     - the area of every HB delay cell, whatever step placed it, and of every BUF cell that hold repair inserted,
       over the area of all cells
     - 7% or more

Hold repair names its buffers ``hold`` and a number, so a buffer counts as inserted by it when the last part of its
instance name matches ``hold*``, or when a file given with ``--hold-list`` names it. Repair steps use HB cells as
ordinary buffers too (1,445 on the placed design before any hold repair), so the figure can only overstate the
hold buffers. Inverter pairs that a repair inserts for hold are not counted unless the flow lists them.

ECO dry run
-----------

``scripts/eco_dry_run.tcl`` times a layout at the fast corner in both modes, ``func`` and ``shift``, with the
ECO's limits in place of the base ones: 10 ps of hold uncertainty on every clock and a data transition limit of
90 ps. It reads the DEF with the kit's LEF, the FF Liberty of the LVT, SLVT and RVT cells, the macros' typical views
and the mode's SDC. It reads the SPEF when ``CHECK_SPEF`` names one, and otherwise estimates the wires from the
placement with the platform's layer values. Before the clock tree is built, a clock port that drives more than 100
pins directly stays an ideal clock. After it, clocks are propagated.

The ECO must touch at least one cell for each endpoint that fails hold, a delay cell in its path, and one for each
net with a pin over the transition limit, its driver resized or a buffer added. The check counts the failing hold
endpoints over both modes, by pin, and the nets over the limit, and compares their sum with 3% of the design's
instances, which are every cell and macro but taps, fillers and decaps. It fails when the sum is larger. It writes
the endpoints and nets to ``eco_pins.txt``, and each mode's transition report, whose count must agree with the
timer's.

The count is an estimate. One cell can mend several endpoints that share a net, and a fix that costs setup or
moves a cell can touch more. Estimated parasitics read hold a few ps differently from extracted ones, so the figure
on a routed database is the one that counts. On the placed design, before the clock tree and hold repair, the
figure says little. The check takes a few seconds there.

On the routed base the dry run counted 251 hold endpoints and 8 nets, 259 cells. The ECO itself added 1,669 cells,
because the transition limit binds at SS, where 1,486 pins of weak delay cells and their loads lie between 90 and
120 ps, and the dry run times FF only. Its hold count was high the other way: the ECO needed 46 hold cells.

Mutant results
--------------

Sign-off's ``mutants`` check changes one bit of the RTL at a time and counts a mutant as caught when a testbench
run fails or hangs. With its default seed (``signoff run signoff/sre.toml --only mutants``) it draws 30
mutants over all modules and 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Testbench
     - All modules, bar 26 of 30
     - Control logic, bar 14 of 20
   * - commit ``761de7a``
     - 27 of 30
     - 19 of 20
   * - with the ``em_boundary`` case and the ``dropped`` run
     - 29 of 30
     - 19 of 20

Two estimator mutants survived the earlier testbench, because no case had a table entry close enough to a
rounding boundary. One inverts bit 4 of the threshold table, which moves every ``C_m`` by 16. The other holds bit 3
of one of the 64 probability lookups at 0, which lowers ``p(P)`` by 8 for a posterior of -3 to 0 on estimator lane
23 (the cells whose index is 23 modulo 64). The case ``em_boundary`` catches both. Its table gives bins 3 and 4 the
same entry, 0, so the way their cells are split between the two bins does not change the decode before the first
estimate. ``model/gen_cases.py`` runs that decode and then sets the middle read of those cells so that bin 4 holds a
cell with a posterior of -3 to 0 on every estimator lane and has ``y > x`` with ``floor(4096 y / x)`` equal to
``C_1`` = 6,753. The estimate sets ``TABLE_A[4]`` to -1. Any larger ``C_1``, or a lower probability for any cell of
bin 4, gives 0 instead, and the testbench reads the table back at the end of the job.

The other two survivors change no transfer at the ports, for the reasons below.

Code table order
~~~~~~~~~~~~~~~~

The mutant inverts bit 3 of the code table's address, so position ``j`` of every block row looks up the circulant
of position ``j ^ 8``. The decoder then visits the 32 circulants of a block row in another order. Everything that a
position carries belongs to the circulant looked up for it, in phase 1, in phase 2 and in the next iteration alike,
because bank, word address and rotation travel with the read through the link pipeline, the edge sign and the
FIFO entry are stored by position, and the record's ``idx`` names a position.

- Bank rule. The bank of position ``j`` is the parity of its block column, which is ``(j >> 1) & 1``. Position
  ``j ^ 8`` has the same bit 1, so every position keeps its bank, and the read and the write of one cycle still use
  different banks. The single-port assertion on the posterior banks in ``sre_dec_ctrl`` holds.
- Posterior hazard. The assertion that no read meets a word still in the 41 stages of the link pipeline depends on
  which words a row group touches, not on their order. The words of one row group differ, since a block row uses
  each block column once, and the shift rule keeps every word of row group ``g`` out of row groups ``g - 1`` and
  ``g - 2``. Both hold for any order within a row, so no read meets a pending write, and every read returns the
  value of the plain layered loop, since the last write of row group ``g - 3`` lands 23 cycles before the first
  read of row group ``g``.
- Check record. ``min1``, ``min2`` and ``sp`` depend on the row's clipped magnitudes and signs, not on their order.
  ``idx`` is the first position, in visiting order, of the smallest magnitude. Where that magnitude occurs once,
  ``idx`` names the same circulant in either order, because phase 2 and the next iteration's ``R_old`` compare it
  with positions of that same order. Where it occurs more than once, ``min2`` equals ``min1`` and every message of
  the row has the magnitude ``max(min1 - OFFSET, 0)``, whichever circulant ``idx`` names.

Every ``R_new``, ``P_new``, check parity and changed decision is therefore the same, and so are the posterior words,
the convergence decision and every output. ``idx`` itself is seen only in the check-message memory. The model's
test ``test_order_within_a_row_keeps_every_posterior`` decodes a frame with both orders and finds the same posterior
after each of four iterations, with ``idx`` naming another circulant in some rows.

Member bit between frames
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts the condition under which ``sre_out`` loads the member bit of the corrected stream's ``TUSER``,
so that the bit follows the sequencer's ``frame_member`` in every cycle except those in which ``frame_start`` is
high. The sequencer sets ``frame_member`` only on the edge that raises ``frame_start``, and both are 0 after reset.
The mutant's member bit therefore differs only in the cycle after ``frame_start``, where it still holds the
previous frame's member. ``TVALID`` is low in that cycle. The previous frame's last beat was taken before
``frame_done``, which ``frame_start`` waits for. The first beat of the new frame comes from the sweep that
``unload_start`` starts on the same edge, which reads four words before its first drain, and the drain passes
``drain_valid`` and ``out_beat_valid`` before the head register, so ``TVALID`` rises 10 cycles after
``frame_start`` at the earliest. The interface leaves ``TUSER`` undefined while ``TVALID`` is low, and the testbench
samples it only on transfers, so no test that keeps to the interface can catch this mutant. Sign-off judges every
output in every cycle and keeps it as a survivor.

Mutants of the next stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/sre_eco2.toml`` keeps the units that the next stepping leaves unchanged out of the draw, so its 30 and 20
mutants fall on the changed units (the register block, the front end with the stripe combiner, the top) and on the
AXI4-Lite front end and reset synchronizers around them. ``sre_reset`` and ``sre_axil`` stay in the draw, because
keeping them as written stops the reset runs, and a kept ``sre_axil`` cuts out proofs that the bar needs. Two
register-block mutants survived the first draw: the estimator's table write-back going to table A for both
members, and bit 0 of ``TABLE_B`` entry 3 stuck at 1. The case ``em_two_tables`` catches both, since B's rebuilt
table there differs from A's and entry 3 of B's table is even.

A later survivor, the match on the write-accept state of the AXI4-Lite write response inverted, loses ``SLVERR``
for a write taken while the core is in reset. The front end raises ``AWREADY`` and ``WREADY`` only while it sees
the core out of reset, so such a write is taken only when the synchronized reset rises between the two edges of
the accept, 2 to 4 core cycles after the pin falls. ``min_resets`` accepts ``OKAY`` for a write in that window that
the reset then clears. The core-reset run now drops the pin in half-cycle steps across a write that follows an
``OKAY`` write, and requires ``SLVERR`` and ``JOB_TAG`` at 0 for every write taken 3 or more core cycles
after the fall and before the rise. A hand-made copy of the mutant fails it. With these tests the bench catches 29
of 30 and 20 of 20, and sign-off proved one further drawn mutant equivalent.

One mutant survives: bit 5 of the reset value of the extrinsic macros' address register inverted. The register and
the macros' chip enable are loaded under the same synchronous reset, so the reset value is on the address only in
cycles in which the enable is low. The address has no other load than the five extrinsic macros, and the macro
ignores its address with the enable low (the model writes nothing and drives unknown read data), so no port and no
later macro content depends on the bit. Sign-off's rule for idle RAM pins would set it aside, but its analysis does
not finish on this design.

The draws of runs 71 and 74, which now include the ingest and the load sweep, leave a second survivor: the term
``awready && wready && s_axil_awvalid`` of the front end's ``write_taken`` stuck at 1. The front end enters its
write-accept state only with both readies set and with ``AWVALID`` and ``WVALID`` high, and an AXI4-Lite master holds
``AWVALID`` until its handshake and drives every valid low in reset. In that state the term is therefore 1 for
every master that keeps to the protocol, and the mutant differs only where a master drops ``AWVALID`` before its
handshake while ``WVALID`` stays high, which the interface does not allow, so no test that keeps to the interface
can catch it.

The stepping's draw (runs 73 and 86) leaves one more: bit 1 of ``STATE_IDLE`` inverted where the write response ends, so
the front end goes to its read-accept state instead of idle. With ``ARREADY`` low it takes nothing there and
returns to idle on the next edge, so the next request is accepted one ``s_axil_aclk`` cycle later. The interface
gives no accept latency, and the bench, which keeps to it, does not time the front end's accept, so the mutant is
not caught. A bench check of the latency from ``BVALID`` to the next ``AWREADY`` would catch it.
