Project checks
==============

Sign-off measures timing, power, layout and the testbench, but not every target of the specification. Four
checks of the project's own cover the rest: a shift simulation through every scan chain, a four-state simulation
from an unknown start, the threshold mix and hold-buffer area, and a dry run of the ECO. The starting utilization is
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
     - ``scan_gated``, ``scan_broken``
     - a clock gate whose test enable is tied low, and a scan input tied to a constant
   * - ``check-fourstate``
     - ``fourstate_unreset``
     - a stand-in for the block with two output registers that have no reset
   * - ``check-cell-mix``
     - ``cell_mix``
     - 30% SLVT cells and 16% hold-buffer area
   * - ``check-eco``
     - ``eco_overload``
     - an input straight into a register and an inverter driving 200 fF

``make checks`` runs the four checks and ``make checks-fail`` runs the four bad cases.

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

The check does not cover capture, the timing of the shift (sign-off's shift mode does) or the macros, which are on
no chain.

Four states
-----------

``tests/fourstate/sre_fourstate_tb.sv`` runs the RTL and then the netlist in the simulator, in four states and from
an unknown start. Both resets are low from time 0 for exactly their minimum length, 8 cycles of their own clock.
The inputs stay idle except for one AXI4-Lite write of ``JOB_TAG``, its read back and a read of ``ID``, which must
return the written value and the ID with ``OKAY``. From the release of the later reset for 400 core cycles, every
output but ``m_axis_cd_tdata`` is sampled at each edge of the core clock, and any unknown or floating bit fails the
run. The report names each output that was unknown, when it first was, and in how many samples.

In the netlist ``scan_out`` carries the last flip-flop of each chain, which holds data and need not be reset, so it
is not judged there. In the RTL it is tied low and is judged. The RTL runs with every assertion on, and a failed
one fails the check. Because the reset register is still unknown on the first clock edge, the assertions count an
unknown reset as asserted. The kit's clock gate and asynchronous flip-flop, which the RTL instantiates as LVT cells,
pass through ``tests/fourstate/kit_cells.sv`` to the kit's RVT models. The 256 x 128 macro uses the kit's model,
whose read data is unknown while the macro is not enabled, and the 64 x 256 macro the project's model. The whole
check takes a few seconds.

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
