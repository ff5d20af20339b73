Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases
through it. A second reading added cases C1 to C4. Each row gives the failing case in short, its severity, the fix,
and the test or run that covers it. The failing cases are written out below the table.

.. list-table::
   :header-rows: 1
   :widths: 6 26 10 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - South macro row of the centre and east overflows by 6.8 um before any channel
     - serious
     - FIFO macros F0 and F1 moved to the north row
     - floorplan stage and the floorplan check (macros inside their regions, channel widths)
   * - R2
     - Posterior bank chosen by residue class stalls every row-group change
     - serious
     - Bank by block-column parity, parity pattern 0, 0, 1, 1 by position, fixed read-to-write distance of 42
       cycles, and no hazard stalls, because a column's shift steps by 0 or 1 modulo 4 between consecutive block
       rows
     - RTL assertions in the decoder (no bank conflict, no read of a pending word), code-table rule check in the
       generator, bench figure ``iteration_cycles``
   * - R3
     - First member never delivered when only the second converges
     - serious
     - Every job sends one frame per failing member, A first, the other as the XOR with the stripe XOR
     - bench case ``second_only``
   * - R4
     - Synchronous reset cannot reach registers behind a closed clock gate
     - serious
     - Gates forced open while their domain is in reset, minimum reset length covers the gate latch
     - four-state simulation from X, bench reset runs at minimum length, first job after power-up
   * - R5
     - Ports handshake for up to three cycles after a reset pin asserts
     - serious
     - The asynchronously asserting synchronizer stage forces every handshake output low
     - bench assertions on every handshake output while its reset pin is low, resets in mid-traffic
   * - R6
     - A register-stage budget of 500 ps leaves nothing for skew
     - serious
     - Budget of 440 ps of logic and wire per stage
     - placed timing at SS with scan, gates, OCV and uncertainty
   * - R7
     - Hold buffering of about 3,840 SRAM inputs breaks the 7% area limit and the ECO's 3% cap
     - serious
     - HB delay cells allowed, a macro clocked from the leaf of its launch registers where those share one clock
       net, room in the channels, ECO dry run on each routed base
     - ``make check-cell-mix`` (5.0% of cell area on the routed base) and ``make check-eco`` (259 instances against
       a cap of 3,880)
   * - R8
     - Convergence needs the sign of P in phase 2, which nothing stores
     - moderate
     - Delay line of ``hd(P)`` beside the lanes
     - bench case ``flip_last``
   * - R9
     - IR-drop budget taken at 0.7 V and on SRAM power alone
     - moderate
     - Power and drop judged at SS, 12.6 mV, workload power with SRAM clock energy, M5 straps about 30 um apart
     - sign-off ``ir`` at SS, 0.96% on the routed base
   * - R10
     - Interrupt lost or stranded by a reset of one domain alone
     - moderate
     - Pending bits in the core register file, ``irq`` a lite register that copies their level
     - bench reset runs with an interrupt pending
   * - R11
     - The ECO's 10 ps hold uncertainty might not bind ahead of the locked entries
     - moderate
     - None needed. The locked clock entries give only periods and one catch-all uncertainty, and a named entry
       after the catch-all binds ahead of it.
     - ECO sign-off run at 10 ps hold uncertainty (open until the ECO)
   * - C1
     - Clipping ``Q`` before the write-back removes evidence that a later row subtracts again
     - serious
     - Phase 2 takes the unsaturated ``Q``. Magnitude bits 5 and 4 travel in the delay line, and ``P_new`` is
       saturated to 6 bits. Only the check-node input is clipped.
     - reference model and bench cases (bit-exact comparison of every frame)
   * - C2
     - An asynchronously asserted reset reaches synchronous-reset registers on different edges
     - serious
     - Two more stages resample the synchronizer's output, so both edges of the reset are synchronous and timed.
       The asynchronous stage gates only the handshake outputs, and every unit forms its transfer terms from its
       own ready and valid registers, not from the gated outputs.
     - ``make check-async-fanout`` (a netlist check that traces each asynchronous stage's fan-out to the first
       flip-flops and fails on any flip-flop outside ``sre_reset``), bench reset runs in each cycle of a transfer
       between the clocks, timing of the reset paths
   * - C3
     - After a core reset in mid-frame, the rest of the old frame is taken as a new frame
     - serious
     - A first-beat mark in ``TUSER[0]``. Ingest discards beats until a mark, and a wrong ``TLAST`` ends the job
       with an error.
     - bench reset run in mid-frame, bench frame-error run
   * - C4
     - The output is undefined when neither of two failing members converges
     - moderate
     - Exactly one frame per failing member. When neither converges, ``hd(B)`` and its XOR with the stripe are
       sent with the converged flag clear.
     - bench case ``neither``
   * - C5
     - A 6-bit posterior saturates below the sum of the messages that built it, and nearly decoded frames collapse
     - serious
     - LLRs in units of one natural logarithm, and the check-node input capped at 12, so that messages stay well
       below the posterior's limit
     - the model's stability test (``model/test_model.py``), and every bench case compared bit for bit with the model

Failing cases
-------------

R1. The centre and east south row held six 16.72 um macros and the two 33.25 um FIFO macros, 166.8 um, in the
160 um left beside the 50 um south-centre gap. The north row of that region had 110 um to spare.

R2. With the write of row group ``g`` meeting the read of ``g + 1`` about ten columns later and the read of
``g + 2`` about 22 columns earlier, opposite residue-class banks require the shift parities to alternate around a
cycle of odd length. Searched orders stalled 127 to 374 cycles an iteration against 252 available. A stall of one
phase alone also moves the read-to-write offset and breaks any fixed parity pattern, so the design removes stalls
altogether.

R3. Two failing members. A reaches the iteration limit and leaves uncorrected, B is initialized over the posterior
memory and converges. A was to be B XOR the stripe XOR, but its frame had already gone.

R4. After power-up a unit's run flag resets to 0, so its gate passes no clock, and its counters keep random values
through the reset.

R5. A reset pin falls just after a core edge. The synchronizer stages capture it on the next two edges and the
registers clear on the third, so ready and valid outputs can complete transfers while the pin is low.

R6. A scan flip-flop at SS gives about 89 ps clock-to-output with derate and needs 22 ps setup, so a 666.7 ps
period less 20 ps uncertainty leaves 536 ps before skew. With 60 ps skew and OCV on the unshared branches, a stage
has about 440 ps.

R7. Each SRAM input needs 55 ps of hold at FF, 65 ps after the ECO, against about 32 ps of launching clock-to-output.
At 13 ps a buffer that is three to five buffers an input, 840 to 1,400 um2 against a limit near 1,150 um2.

R8. Phase 1 reads ``P = +3`` and ``R_old = +5``, so ``Q = -2``. Phase 2 gets ``R_new = -4`` and writes ``P_new = -6``.
The hard decision changed, but phase 2 holds only the magnitude and new sign of ``Q``.

R9. 2% of 0.63 V is 12.6 mV, and the plan's first figure of 14 mV was 2.2% there. Each 256 x 128 macro's Liberty
charges about 4 mW of clock energy at 1.5 GHz on top of the 1.2 mW that sign-off adds.

R10. A lite reset alone cleared a lite-side interrupt register while a job finished, so the interrupt was lost.
Kept through the lite reset instead, a core reset alone would leave ``irq`` high while the registers read idle.

R11. The sign-off command skips an entry that lacks a key and places a named entry that follows a catch-all ahead
of it, so the ECO's named uncertainty binds.

C1. A bit in four block rows has a prior of +15. Row 1 returns +14, so ``P = 29``. Row 2 clips ``Q`` from 29 to 15 and
returns -10, so ``P = 5``. Rows 3 and 4 return 0. In the next iteration row 1 computes ``Q = 5 - 14 = -9``, where the
exact value is +5, so a correct bit sends the wrong sign.

C2. A lite reset falls close to an ``s_axil_aclk`` edge. The synchronizer output falls with the pin and reaches the
front end's registers at different times, directly or through a handshake output that it gates and that a transfer
term reads, so a request register keeps its 1 while the address and data registers clear, and the core performs a
false register write during a job.

C3. ``rst_core_n`` is asserted alone after 100 beats of a good member's frame. The upstream block holds beat 100 with
``TVALID`` high. After the next start the remaining 156 beats enter at address 0, and every later frame is displaced.

C4. Member A reaches its limit, its extrinsic is stored, and B also reaches its limit. One reading of the plan sends
no frame, another sends two frames with the flag clear, so a host built for one reading hangs on the other.

C5. One member at noise 0.35 with offset 1 and a check-node input of up to 15: after the second iteration nearly
every posterior is at 31 and every message at 14, although a bit of column weight 4 holds about 70 of evidence. One
weak bit lowers ``min1`` of its checks, the other 31 bits of each check drop from 31 to about 18, their ``Q`` in the
next row is about 4, and the error spreads over the graph. 12 of 100 such frames ended with more than 2,000 wrong
bits.

Next stepping
-------------

The next stepping's limit on member A's extrinsic (``DEC_CFG.EXT_LIMIT``, bit 20, reset 1) and the functional ECO that
brings it to the ECO database were reviewed in the same way. The cases were worked through the specification, the
interface, the reference model, ``eco2/rtl.patch``, ``eco2/tb.patch`` and the report of ``make eco2-patch``. Rows N1
to N15 hold every case that was worked, including those in which the design holds, which have the severity none.
Two runs made for this review alone are quoted as evidence but cover nothing: a simulation of the patched
``sre_stripe`` over every sum from -31 to 31, and the model run on committed cases with the clamp altered.

Rows G1 to G13 review the 1.6 GHz grade of the next stepping (``sre_1600``) in the same way, against its section of
the specification, its locked limits and its closed layout. The evidence is sign-off's ``slack`` and ``electrical``
run on the closed layout (setup +20.5 ps, hold +2.3 ps), the layout's logs and the grade's own checks
(``make own-checks-fast``). Path terms beyond sign-off's own reports were read in a timing session on sign-off's
extracted layout and parasitics of the grade with the grade's SDC. Its slacks equal sign-off's to 0.1 ps, and it
covers nothing. Sign-off's ``frozen``, ``clocks``, ``power`` and ``ir`` had not run on the grade, so the rows that
depend on them rest on the layout files or stay estimates. Times are at SS in the functional mode unless a row names
another corner. The rows were worked on the first closed layout (run 36 of ``runs/``). The layout was then built
again with the released pins (G9) and two more closing stages (G6), and the fixes below give the figures of that
layout where they changed; its full sign-off is run 40.

.. list-table::
   :header-rows: 1
   :widths: 6 26 10 30 28

   * - No.
     - Case
     - Severity
     - Finding and resolution
     - Covered by
   * - N1
     - ``EXT_LIMIT`` written while a job runs, in ingest, in member A, during the extrinsic sweep and at member B's
       start
     - none
     - The write is answered with ``SLVERR`` and changes nothing, because ``STATUS.busy`` is 1 from the second cycle
       after the start until after the last extrinsic write and the drain of an abort. A job keeps the value that it
       started with, as the interface states.
     - bench run ``ext_limit`` (refused writes in four phases, jobs started with each value, every frame and result
       against the model), assertion ``no_config_change_while_busy``, which reads bit 20 through ``dec_cfg_value``
   * - N2
     - A ``DEC_CFG`` write in the cycle of ``CTRL.start``, and one just before a start while the previous job's
       interrupt is pending
     - none
     - The first cannot happen. The front end passes one access at a time, the next access comes 8 core cycles
       after the start's at the earliest, and ``busy`` is 1 from the second. The second is taken with ``OKAY`` and
       the job runs with it, because ``busy`` falls on the edge that sets the interrupt and the write path does not
       read the interrupt state.
     - every bench case writes ``DEC_CFG`` just before ``CTRL``. No run writes the field with an interrupt pending,
       so that order is not covered.
   * - N3
     - Member B's start with ``E_A`` at the ends of the limit: 15, 5, -5 and -15 stored as 4 or -4, 4 and -4 kept
     - serious
     - The RTL clamps correctly, and B's start ``L_B + flip(S, E_A)`` stays within -19 to 19. ``ext_limit_on`` alone
       does not check the clamp, because it ends with the same frames when 5 and -5 or 15 and -15 are left
       unlimited, or when only negative values are limited. The case ``ext_limit_clamp`` stops both members after
       three iterations with a ``TABLE_B`` of up to 10, so B's frame still shows its start, and every wrong clamp
       of the generator's list changes it in 46 to 484 cells. Copies of the patched RTL that keep 5 and -5, that
       limit negative values only, or that limit to 5 each fail the run.
     - bench run ``ext_limit`` (``ext_limit_clamp``, every frame and result against the model),
       ``check_ext_limit_clamp`` in ``model/gen_cases.py``, model test
       ``test_limit_bounds_the_stored_extrinsic``
   * - N4
     - B restarts after an estimation round with the limit
     - moderate
     - Only A's prepass and the extrinsic sweep write the extrinsic macros, so every load of B reads the same
       limited ``E_A``. The case ``em_member_b_limited`` is ``em_member_b`` with the field at 1. B restarts once
       after its estimate and ends one check short, with ``RESULT`` 0x0005_0201 against 0x0005_0203 with the field
       at 0.
     - bench run ``ext_limit`` (``em_member_b_limited`` against the model), model test
       ``test_every_start_of_member_b_reads_the_limited_extrinsic``
   * - N5
     - The prepass that writes ``flip(S, L_B)`` for member A is limited as well
     - none
     - The flags follow the sweep's saturate setting, which is 0 in every load, so the prepass keeps -15 .. 15. A
       limited prepass would end ``ext_limit_on`` with ``RESULT`` 0x0014_0001 instead of 0x0006_0003.
     - bench run ``ext_limit`` (``ext_limit_on``, whose tables hold 5 and -5), model test
       ``test_limit_leaves_member_a_and_its_prepass_alone``
   * - N6
     - A one-member job, and a two-member job in which A converges
     - none
     - The sequencer runs the extrinsic sweep only after a member A of a two-member job that did not converge, so
       the field has no effect. With the field at 1 the model also leaves ``second_only`` and ``neither``
       unchanged, and ends ``em_member_b`` with ``RESULT`` 0x0005_0201, as the specification states.
     - bench run ``ext_limit`` (``one_member`` and ``workload`` with the field at 1 against their release outputs),
       model test ``test_limit_leaves_a_one_member_job_alone``
   * - N7
     - A's write-back of ``E_A`` against B's read at B's start
     - none
     - The last word is written 5 cycles before B's load reads address 0, and B reads that word about 510 cycles
       after it was written, so no word is read before it is written.
     - sweep assertion that no sweep starts while one is busy, bench run ``ext_limit``
   * - N8
     - The limit flags against the data that they limit while the sweep pauses with the gate closed
     - none
     - The flags are taken on the combiner's gated clock with the sums, so the gate holds both through the pause
       after every fourth drain, and their inputs are static through the sweep anyway. In the simulation of the
       combiner the field changed in every pause and flags and data stayed together, while a variant with the
       flags on the free clock failed.
     - bench run ``ext_limit``, equivalence proof of the placed patch against the patched RTL
       (``make eq-eco2-placed``, equivalent)
   * - N9
     - New flip-flops on the scan chains
     - serious
     - Ten flip-flops are new and follow the last flip-flop of a chain of their clock, and the order of the others
       is unchanged. On the present layouts chains 2 and 4 grow to 1,852 and 1,859 and still invert, while the
       lite chain 3 grows to 86 and no longer inverts. The integration notes now give the new lengths and
       polarities for the test program of the next stepping.
     - ``make check-scan`` in ``make own-checks-eco2`` traces and shifts every chain (16 of 16 pass) and prints
       length and polarity. Nothing holds the chains to the delivered description automatically.
   * - N10
     - Shift-mode hold and clock of the new flip-flops
     - none
     - Each new flip-flop takes the clock leaf and the scan enable of the nearest flip-flop with the same clock
       source. The new scan hops run from about 2.3 to 40.9 um between leaves of different gates, so their hold at
       FF rests on the ECO's hold stages, which ``eco2/eco2.mk`` runs in both modes on the patched database.
     - hold stages of ``make eco2``, sign-off ``slack`` of ``sre_eco2`` in the shift mode (run 24, hold +1.6 ps at
       FF)
   * - N11
     - Reset of the new flip-flops
     - none
     - ``group_limit`` resets to 0 behind a gate that the reset holds open. ``cfg_ext_limit`` resets to 1 with the
       core and keeps its value through a lite reset alone. ``request_wdata[20]`` resets with the AXI4-Lite domain
       and is read only under a request.
     - bench run ``ext_limit`` (a lite reset keeps 0x0100_0014, a core reset gives 0x0110_0014), bench run
       ``regs``, four-state check of the patched RTL and netlist in ``make own-checks-eco2`` (passed)
   * - N12
     - The new AXI4-Lite write-data bit that crosses to the core
     - none
     - ``request_wdata[20]`` is new in the netlist because synthesis of the release removed the unused bit. It loads
       with the other data bits, is held from request to acknowledge (assertion ``request_stable``) and reaches
       ``cfg_ext_limit`` on a single-cycle path between the synchronous clocks, like every other configuration
       bit. It stands on the AXI4-Lite chain.
     - equivalence proof of the placed patch, bench runs ``regs`` and ``ext_limit``, sign-off ``crossings`` and
       ``slack`` of ``sre_eco2`` (run 24, passed)
   * - N13
     - Sign-off configuration of the stepping
     - serious
     - ``signoff/sre_eco2.toml`` freezes ``logic``, ``placement`` and ``clock_tree`` against the ECO database, as
       the hold ECO does, but the patch adds logic cells and clock sinks and removes cells of that database, so the
       ``frozen`` check must fail. Open: freeze what the patch keeps (ports, pins, pin order, outline) or list the
       patch's cells as exceptions with their reason, and count the change with ``make check-eco2-changes``.
     - The configuration now lists the new flip-flops, the changed endpoints, the three chain ends and the 382
       removed cells under ``except``, with one reason, and ``make check-eco2-changes`` counts the change. Sign-off
       ``frozen`` of ``sre_eco2`` passed in run 24, and on the present layouts in run 71.
   * - N14
     - Firmware's first job after a rerun on the next stepping
     - moderate
     - The rerun value 0x0101_0F3C clears ``EXT_LIMIT``, as the specification intends, but the integration notes
       give the first job's value by its fields without the new one. Firmware that writes it back as 0x0100_0014
       decodes every later job as release 1.0 until a core reset. The integration notes now give 0x0110_0014 for
       the first job on the next stepping and say that it must be written again after a rerun.
     - document, no test
   * - N15
     - Specification text beside the new subsection
     - moderate
     - The member decoding table and the units table give ``E_A`` and the combiner without the limit, the study
       paragraph still says that the RTL stays frozen, and the ECO section says that the ECO changes no function
       and keeps the scan order, with nothing on the functional ECO, its stages, checks and sign-off. The tables
       and the study paragraph now give the limit, and a section on the functional ECO follows the ECO's.
     - document, no test
   * - G1
     - SRAM read stage at 625 ps on the typical-only views
     - none
     - The plan leaves about 310 ps of wire and logic after the macro's 240 ps of clock-to-output. The worst of the
       4,224 SRAM read endpoints, ``u_front.u_ext4.u_ram/rd_out[40]`` to ``u_front.ext_word[552]``, uses 75.4 ps
       and meets by +241.7 ps, and the worst posterior read meets by +281.4 ps. Every SRAM figure rests on the
       typical-only views and is an estimate.
     - sign-off ``slack`` of ``sre_1600``
   * - G2
     - SRAM inputs at 625 ps, setup at SS and hold at FF with 10 ps of uncertainty
     - none
     - The worst setup, ``u_front.u_stripe.group_limit[4]`` to ``u_front.u_ext1.u_ram/wd_in[76]``, meets by
       +52.5 ps with 198 ps of hold cells in its path. The worst hold of the 3,808 macro inputs,
       ``u_dec.write_odd[2][55]`` to ``u_dec.u_post_o2.u_ram/wd_in[55]``, needs 78.5 ps from its launch clock
       (55 ps of hold, 10 ps of uncertainty and 13.5 ps of skew, since the posterior macros stay sinks of the tree)
       and has 83.6 ps, +5.2 ps.
     - sign-off ``slack`` of ``sre_1600`` at SS and FF
   * - G3
     - A stream input with 270 ps outside and an output with 300 ps outside, against the plan's port rows
     - moderate
     - Sign-off takes the reference register, the one nearest the mean arrival of 312.8 ps, at its late arrival of
       338.8 ps on every port path, and the port's own register at its early (input) or late (output) arrival,
       with no common-path credit. The plan counts 16 ps of derate on the port's register alone, so its input
       window of 297 ps is 28 ps wider than the 269 ps that ``s_axis_rd_tdata[84]`` gets, and its output window of
       289 ps is 12 ps narrower than the 301 ps to ``m_axis_cd_tdata[124]``. The layout meets, worst input
       ``m_axis_cd_tready`` to the head clock gate at +24.0 ps, worst output ``m_axis_cd_tvalid`` at +49.2 ps.
       The specification's port rows now count the reference and the capture register as sign-off does.
     - sign-off ``slack`` of ``sre_1600`` (input, output and gating paths)
   * - G4
     - Lite clock at 800 MHz against the core clock, paths in both directions
     - none
     - With the lite period exactly twice the core one and no falling-edge register, every crossing is a path of
       one core cycle, 625 ps, and only the front end's own paths get 1,250 ps. The five ``BUFx4`` at
       ``s_axil_aclk`` (322.1 ps against 322.3 ps at the clock tree stage) put the lite tree's mean at 319.1 ps
       against the core's 312.8 ps at SS, and at 189.0 ps against 194.0 ps at FF. The trees share no buffer, so a
       crossing gets no common-path credit. Lite to core meets setup by +43.8 ps and hold by +26.9 ps at FF, core to
       lite setup by +134.1 ps and hold by +12.6 ps at FF.
     - sign-off ``slack`` of ``sre_1600``
   * - G5
     - ``s_axil_aclk`` reaches its pin 13 ps after ``clk_core`` at FF, from a divider that the chip level does not
       balance to the core clock
     - moderate
     - ``u_regs.interrupt_pending`` to ``u_axil.irq`` misses hold by 0.4 ps. A lite clock 27 ps early breaks the
       hold of ``u_axil.request_wdata[24]`` to ``u_regs.cfg_offset[0]``, and one 44 ps late at SS the setup of
       ``u_axil.request_address[4]`` to ``u_regs.cfg_em_after[2]``. These paths lie inside the block, so chip-level
       timing on the block's views does not see them, and the integration notes ask for aligned edges without a
       tolerance. The integration notes now bound the offset at the pins for every database, less the chip's own
       margin: 25/23 ps late and early on the base, 20/18 ps on the ECO and the functional ECO, 16/23 ps on the
       grade and 16/14 ps on the metal-only stepping.
     - ``make check-lite-offset``: each database's views timed with the lite clock moved by its bound each way,
       at SS, TT and FF, on all five databases
   * - G6
     - Hold at FF with 10 ps of uncertainty after the SLVT share rose from 10.8% to 22.9%
     - moderate
     - Hold meets by +2.3 ps at FF in both modes, on a scan hop into ``u_dec.u_rev2.word_out[66]``, as thin as
       release 1.1's +1.6 ps at the same uncertainty (base +1.1 ps and +0.7 ps at 5 ps), and 2,677 endpoints are
       within 10 ps. Hold buffers take 6.57% of cell area, 0.43 points or about 95 um2 under the limit, against
       5.08% on the functional ECO database. The specification quotes 6.09%, the flow report's count of cells named
       for hold repair, which leaves out 1,836 HB cells placed by other repairs. The documents now give the check's
       figure. With the released pins the check read 7.02%, over the limit, with 3,914 HB cells of setup and slew
       repair, and the closing stage ``fast/delay_cells.tcl`` now turns those into buffers: 6.02% on the layout of
       run 40, where sign-off reads hold +3.5 ps at FF in both modes.
     - ``make check-cell-mix`` in ``make own-checks-fast``, sign-off ``slack`` of ``sre_1600`` at FF in both modes
   * - G7
     - An RTL stage for the groups of the trials (clock gate enables, reset-gated handshake outputs), where the plan
       states that no RTL change is needed
     - none
     - None is needed. The head gate's enable from ``m_axis_cd_tready`` meets by +24.0 ps and the transposer's row
       gate by +31.3 ps. ``m_axis_cd_tvalid`` and ``s_axis_rd_tready``, forced low by ``u_rst_core.u_sync.u_second``
       near the south edge, meet by +49.2 ps and +81.0 ps. The grade's worst path is the one-cycle check-node
       update in ``u_dec.lanes[36]`` at +20.5 ps, with 71.6 ps of hold cells at its end, and the estimator's count
       trees follow at +20.6 ps.
     - sign-off ``slack`` of ``sre_1600``, ``runs/fast_1.rst``
   * - G8
     - The next stepping's test program applied to the grade
     - serious
     - The grade's chains are stitched after its own placement. In the present grade nine hold 1,860 flip-flops and
       shift uninverted, six hold 1,861 and invert, and chain 4 holds 136 on ``s_axil_aclk``. Against the functional
       ECO database, whose lite chain is chain 3, every chain differs in length and eleven in polarity, and every
       order follows the grade's placement. The integration notes now give the grade's lengths and polarities and
       require its own test program.
     - ``make check-scan`` in ``make own-checks-fast``: 16 of 16 chains shift and equal ``doc/chains/1600.txt``,
       from which the notes' table is written and which ``make check-chain-notes`` holds the notes to
   * - G9
     - The grade in the released block's place in the controller's floorplan
     - serious
     - The grade's floorplan stage places the pins again for the grade's netlist. Against the released base DEF, 401
       of the 428 signal pins have moved, by up to 70.8 um and 15.6 um at the median, and the order differs on the
       west, east and south edges, where the specification and the integration notes state the released pin
       placement. Macros, die and core are unchanged. The configuration's ``[frozen]`` table (ports, pins, pin order
       and outline against the released base DEF) is the right test, which this layout cannot pass, but it runs only
       in the full sign-off, and the grade's floorplan check compares pin sides alone and is not in CI. The grade's
       floorplan now takes every signal pin's layer, shape and place from the released base's floorplan
       (``fast/pins.tcl``), and the layout was closed again. The pin comparison stays sign-off's own, and CI does
       not run it.
     - sign-off ``frozen`` of ``sre_1600`` (4 of 4 passed in runs 38 to 40)
   * - G10
     - Clock insertion cap of 380 ps against the period of 625 ps
     - none
     - The cap comes from the neighbours and stays, at 61% of the period. The core tree reads 333.1 ps at its latest
       sink and 312.8 ps at its mean, with 37.5 ps of skew and 62.9 ps of slew at worst, and the lite tree 320.2 ps
       with 0.9 ps of skew. The functional ECO database read 320.4 ps, so neighbours must be balanced to the grade's
       views, as the integration notes now say.
     - ``make clock-report`` in ``make own-checks-fast``
   * - G11
     - Static IR drop at 1.28 mW per SRAM macro
     - none
     - The specification scales run 28's drop to 6.45 mV (1.02%) on VSS and 5.88 mV (0.93%) on VDD at about
       179 mW. The grade has 145,480 cells against the base's 129,312 and twice its SLVT share, so its leakage is
       higher than the scaling assumes, but the power can nearly double before the 2% limit. No figure of the grade
       exists yet, so the row stays an estimate.
     - sign-off ``power`` and ``ir`` of ``sre_1600`` (not yet run)
   * - G12
     - The two placement bounds and the cells around them
     - none
     - ``corrected_stream`` lies in the east strip, clear of macros. ``estimator_cells`` covers part of ``u_ext4``
       (x 114.48 to 131.20 um below y = 86.16 um) and 2.5 um of the ``u_ext3`` and ``u_ext4`` pin channel, which
       stays open to other cells. The neighbours meet, the bins' loads by +103.6 ps, the queue's loads from the
       stripe word by +115.1 ps, the stripe combiner by +34.4 ps and the search by +45.2 ps. The bins still hang on
       a gated branch 51 ps later than the trees' after common-path credit, so ``u_em.cell_bins[148]`` to the count
       tree of subset 7 meets by only +20.6 ps.
     - sign-off ``slack`` of ``sre_1600``, ``runs/fast_1.rst``
   * - G13
     - The ECO's closing stages reused on the grade's routed layout
     - none
     - The stages read the period from the grade's SDC and lock every routed cell. They added 14 cells, took hold
       from +0.17 ps to +2.3 ps and the pins over 90 ps from 13 to none, and left setup at +20.5 ps. Their 1 ps of
       hold margin was measured on the base, and on the grade the flow's last report reads FF hold +4.1 ps against
       sign-off's +2.3 ps.
     - ``make fast-eco``, sign-off ``slack`` and ``electrical`` of ``sre_1600``, ``make eq-fast`` (equivalent)

Worked cases
~~~~~~~~~~~~

N2. The start's register access is in core cycle ``t``. ``ctrl_start`` is 1 in ``t + 1`` and ``busy`` from
``t + 2``. The AXI4-Lite front end sees the acknowledge at its edge ``t + 2``, answers the write and is idle again
at ``t + 4``. The acknowledge has fallen at ``t + 3``, so the next write is taken at ``t + 6`` and reaches the
register file at ``t + 8`` at the earliest. The interrupt is set on the edge that clears ``busy`` and reaches
``irq`` two or more cycles later, so a write issued on the interrupt always finds the engine idle.

N3. In ``ext_limit_on`` member A's extrinsic before the limit holds 591 cells at 15, 620 at -15, 1,468 at 5, 1,460
at -5, 1,054 at 4 and 939 at -4. With 5 and -5 left unlimited, with 15 and -15 left unlimited, or with only negative
values limited, the model gives ``RESULT`` 0x0006_0003, 26 iterations and the frames of the specified clamp. Limits
of 3 and 5, a clamp of positive values alone and a limited prepass are seen (``RESULT`` 0x0008_0003, 0x0014_0001,
0x0014_0001 and 0x0014_0001). The simulation of the patched combiner stored 4 for sums of 4, 5, 15 and 31 and -4 for
-4, -5, -15 and -31.

In ``ext_limit_clamp`` the unlimited ``E_A`` holds 117 cells at 15, 117 at -15, 2,823 at 5 and 2,724 at -5. Member B's
frame changes in 46 cells with 15 left unlimited, 66 with -15, 230 with 5, 208 with -5, 299 with both 5 and -5, 347
with a limit of 5, 484 with a limit of 3, 436 and 426 with one sign limited, and 473 with no limit. A copy of the
patched RTL that keeps 5 and -5 passes ``ext_limit_on`` and ``ext_limit_off`` and fails on the first beat of
``ext_limit_clamp``.

N7. The extrinsic sweep issues the drain of address 255 in cycle ``d``. The combiner takes the sums and their flags
on the edge that ends ``d + 4``, the write enable of the extrinsic macros is high in ``d + 5``, and the word is
written on the edge that ends ``d + 5``. ``unload_done`` follows in ``d + 6``, the sequencer starts B's load in
``d + 7``, its first fill issues in ``d + 8``, and the macros read address 0 on the edge that ends ``d + 10``. Fills
follow every 8 cycles, so address 255 is read on the edge that ends ``d + 517``.

N9. Traced with ``scripts/scan_shift.py`` on the netlists of the ECO database and of the first routed patch. The ECO
database has 15 chains of 1,851 flip-flops and chain 4 of 85, all inverting. That patch appended four flags each to
chains 1 and 2, ``request_wdata[20]`` to chain 4 and ``cfg_ext_limit`` to chain 5. The final patch appends all
eight flags to chain 1, ``cfg_ext_limit`` to chain 3 and ``request_wdata[20]`` to chain 4. A pattern set made for the
ECO database expects chain 3 to return the complement after 1,851 shifts. On the next stepping it returns the bit
shifted in 1,852 cycles earlier, uncomplemented, so about half of its compares fail.

N13. The report of the first ``make eco2-patch`` gave 914 cells added (904 logic, 10 flip-flops) and 145 removed,
1,059 changes or 0.81% of the ECO database's 131,007 cells. In the ``frozen`` check, ``logic`` allows only sizes, buffers,
inverter pairs, cloned gates and swaps of like pins, ``placement`` fails on a removed start cell, and
``clock_tree`` includes the tree's sinks.

N14. At the reset setting the specification's study counts 22 collapses of member B with release 1.0's decoding and
2 with the limit, over the same 288 stripes.

G1. The macro's clock pin is reached at 337.9 ps. Its data leaves 239.8 ps later (218 ps and the 10% derate) and
reaches the D pin at 653.1 ps after 75.4 ps of wire. The capture register is clocked at 297.1 ps early in the next
cycle, so the data is required by 625 + 297.1 + 16.9 - 20 - 24.2 = 894.8 ps, with 16.9 ps of common-path credit and
24.2 ps of setup, and the slack is 241.7 ps.

G2. Setup: the launch register is clocked at 344.4 ps, and the pin is reached at 811.3 ps after 43.5 ps of
clock-to-output and 423.4 ps of logic and buffers. The macro is clocked at 292.7 ps early, so the pin is required by
625 + 292.7 + 21.2 - 20 - 55 = 863.8 ps. Hold at FF: the launch register is clocked at 180.7 ps and the data changes
at 264.3 ps after 30.1 ps of clock-to-output and 53.5 ps of path. The macro is clocked at 210.1 ps late, and
210.1 - 15.9 + 10 + 55 = 259.1 ps.

G3. Input: the reference ``u_front.u_ingest.write_data[159]`` has a mean arrival of 312.8 ps and a late one of
338.8 ps, so the port's data is due at 338.8 + 270 = 608.8 ps. The capture register ``u_front.u_ingest.input_data[84]``
is clocked at 291.8 ps early, so the data is required by 625 + 291.8 - 20 - 18.6 = 878.2 ps, a window of 269.4 ps.
The path takes 203.9 ps, 203.0 of them in the port's HB buffer and four HB cells of hold repair, and meets by
65.6 ps. The plan's row gives 625 - 270 - 20 - 22 - 16 = 297 ps. Output: the head register
``u_front.u_out.m_axis_cd_tdata[124]`` is clocked at 342.9 ps late, and the port is required by
338.8 + 625 - 20 - 300 = 643.8 ps, a window of 300.9 ps against the plan's 289 ps, of which the path uses 161.4 ps.
At FF the reference is taken early (179.3 ps against a mean of 194.0 ps) and the port's register late, and the worst
stream input, ``m_axis_cd_tready`` to ``u_front.u_out.queue_count[0]``, holds by 17.9 ps.

G4. The lite register ``u_axil.request_address[4]`` is clocked at 340.4 ps late, 132 ps of it in the five buffers,
and the core register ``u_regs.cfg_em_after[2]`` at 289.6 ps early in the next core cycle, 50.8 ps apart. With
63.5 ps of clock-to-output, 14.7 ps of setup and 20 ps of uncertainty, 625 - 50.8 - 63.5 - 14.7 - 20 = 476.0 ps
remain for 432.2 ps of logic. In the other direction ``u_regs.interrupt_pending`` is clocked at 179.3 ps at FF and
reaches ``u_axil.irq`` at 222.4 ps, against a lite clock at 200.7 ps, 10 ps of uncertainty and -0.8 ps of hold, so
hold is met by 12.6 ps.

G5. The slacks of G4 assume that both clock pins switch together. An offset at the pins moves every crossing by
its full amount. Later lite edges take it from the hold of ``u_axil.irq`` (12.6 ps at FF) and from the lite-to-core
setup (43.8 ps at SS), earlier ones from the lite-to-core hold (26.9 ps at FF) and the core-to-lite setup (134.1 ps
at SS).

G6. The scan hop from ``u_dec.write_odd[2][101]`` is clocked at 179.8 ps at FF, and its data reaches the SI pin at
222.4 ps through 29.8 ps of clock-to-output and one HB1 cell of 12.7 ps. The capture register is clocked at
208.8 ps late, so hold needs 208.8 - 6.3 + 10 + 7.6 = 220.1 ps. 7% of 22,317.5 um2 is 1,562.2 um2, and the 21,513
hold cells take 1,466.9 um2. The flow's report counts the 19,677 cells named for hold repair, 1,360 um2 or 6.09%.

G9. The released base has ``clk_core`` at x = 174.06 um, ``irq`` at 154.67 um and ``s_axis_rd_tdata[0]`` at
y = 95.63 um, the grade 164.75 um, 137.58 um and 112.81 um. The grade's floorplan DEF already holds these places,
so they come from its pin placement and not from a later stage. The largest move is ``s_axil_awprot[2]``, 70.8 um.
Only 27 signal pins keep their place, ``s_axil_aclk`` and 13 scan inputs among them.

G12. ``u_em.cell_bins[148]`` is clocked at 354.5 ps late behind ``u_em.u_cell_gate``, and the count tree's
register at 281.6 ps early in the next cycle behind ``u_em.u_row_gate``, 72.9 ps apart, of which 21.9 ps come back as
common-path credit.

Spare cells and the metal-only stepping
---------------------------------------

The spare cells of the 1.6 GHz grade and its first metal-only stepping (``sre_1600_metal``) were reviewed in the
same way, against the specification's sections on them, the released project and the sign-off command's help on
its ``frozen`` check (T1 to T4). A second reading against the requirements and the built scripts added U1 to U8.

.. list-table::
   :header-rows: 1
   :widths: 6 26 10 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Nothing holds the grade's base layers once they are made. The stepping's ``[frozen]`` start is the grade's
       DEF as rebuilt, and the released digests cover only the three 1.5 GHz databases.
     - serious
     - The grade's closed DEF and netlist join the released digests in the release that adds spares. The digest
       check runs before the stepping is built or signed off, and the stepping's ``[frozen]`` start is the held DEF.
     - ``make check-released`` in ``make signoff``, sign-off ``frozen`` of ``sre_1600_metal``
   * - T2
     - A spare flip-flop with every input tied can be neither a clock sink nor a chain link
     - moderate
     - Clock, scan enable, scan input and scan output are connected and only the data input is tied, and the groups
       are placed before the chains are stitched
     - ``make check-floorplan-fast``, and ``make check-scan`` in ``make own-checks-fast``, which traces and
       shifts every chain
   * - T3
     - With every spare flip-flop on the core clock, no spare can serve a change in the AXI4-Lite front end without
       changing the tree
     - moderate
     - The 25 south-centre groups also hold two flip-flops each on ``s_axil_aclk``, on the lite chain.
     - ``make clock-report``, ``make check-scan`` and ``make check-spares`` on the grade
   * - T4
     - Laying the grade out again with spares changes the chain table, the lite clock's offset bound, the tree and
       the views that release 1.2 handed over
     - moderate
     - The grade with spares is a new release that withdraws release 1.2's grade. Its chain table, offset bound,
       views and integration notes are written again from the new layout.
     - the release record, ``make check-chain-notes``, ``make check-lite-offset`` and ``make check-views``
   * - U1
     - The plan put every spare flip-flop on the tree builder's sinks, which raised the core tree's skew from
       29.7 to 70.3 ps
     - serious
     - Core spare flip-flops stand beside their nearest register of the ungated tree, leave the tree while it is
       built and join that register's leaf after it. The lite spares stay sinks of the small lite tree.
     - the grade's clock report at every corner and mode, sign-off ``clocks`` of ``sre_1600``
   * - U2
     - Bit 0 of the ``ID`` change is cleared by a write access to address 0x000 as well as by a read
     - none
     - None needed: a write access loads 0 into the response register in the RTL, so the old data input is 0 then
       and the gate changes nothing
     - sign-off ``equiv`` and ``rtl`` of ``sre_1600_metal``, and the stepping's equivalence proof
   * - U3
     - A channel's one group lies 42 um from the channel's ends, where a spare ``NAND2x1`` reaches 100 ps of
       transition at SS
     - moderate
     - Two groups a channel were laid out and missed 625 ps by 7.6 ps, so the limit is stated in the plan, and a
       change at a channel's end takes the group's buffer
     - the plan's section on spare cells
   * - U4
     - A register or a select added to every one of the 64 lanes needs 64 flip-flops or gates, and the band holds 48
     - moderate
     - Stated in the plan as beyond the spares' reach; such a change needs new base layers
     - the plan's section on spare cells
   * - U5
     - A metal-only change cannot resize or swap thresholds, so a spare in series with a path near zero slack
       cannot be closed
     - moderate
     - The stepping's slacks at the changed data pins are read from its layout; where a data pin hung from hold
       cells, the spare takes the input of the last one, whose delay it replaces
     - the stepping's sign-off ``slack`` and the router check in CI
   * - U6
     - 21 iterations at 1.6 GHz fit the time of 20 at 1.5 GHz only without an estimation round after the 20th
     - minor
     - The plan states the comparison for iterations alone
     - the plan's section on the metal-only stepping
   * - U7
     - Rerouting a whole tie net moves the vias of tied pins that the change does not take, and every new spare
       output gets a new V1 via, whose M1 enclosure sign-off's ``frozen`` check counts as an M1 change
     - moderate
     - The vias stay inside the cells' M1 pins, so the M1 mask does not change. The item stays open as a tool
       limit, and ``make check-held-m1`` compares the M1 wires and holds every changed via inside a pin.
     - ``make check-held-m1``, sign-off ``frozen`` of ``sre_1600_metal``
   * - U8
     - The requirements ask that every cell serve the function, and no spare does yet
     - minor
     - The plan gives the spares' purpose, and the grade's equivalence proofs pass with them in place
     - sign-off ``equiv`` and ``rtl`` of ``sre_1600``, ``make eq-fast``

Failing cases
~~~~~~~~~~~~~

T1. The grade's closing settings, the hold margin of its closing stages and the slack from which the threshold stage
takes cells back to LVT, changed between two runs of release 1.2, and the closed layout moved with them. A metal
stepping built after such a change starts from the rebuilt DEF and passes its ``frozen`` check against it, while its
V1 to M7 masks fit base layers that were never made.

T2. With its clock pin on a tie cell, a flip-flop's clock traces back to the tie and not to a clock port, and the
stitcher cannot place it on a chain of either clock. With its scan enable tied low, it loads its tied data input in
shift mode, and its chain returns a constant from that flip-flop on. Groups inserted after stitching leave their
flip-flops on no chain, and the scan check fails them.

T3. A fix that holds an AXI4-Lite response for one more lite cycle needs a register on ``s_axil_aclk``. A core
spare loads every 625 ps, twice in a lite cycle. Moving its clock pin onto the lite tree changes the tree's sinks,
which the stepping's ``frozen`` check of ``clock_tree`` fails.

T4. The stitcher shares the core spare flip-flops over the 15 core chains and puts the lite ones on chain 4, so the
chains change their lengths, and the order within each follows the new placement. Every scan flip-flop of the kit
inverts, so a chain whose length changes by an odd count also changes its polarity. A test program made from release
1.2's chain table then fails on every chain. In the present grade the 90 core spare flip-flops add 6 to each core
chain, which keeps its polarity, and chain 4 has no spare. The crossings between the two clocks and the tree are laid
out again too, so the offset bound and the views of release 1.2 no longer describe the grade.

U1. With the 132 core spare flip-flops on the port net, the tree builder reported 70.3 ps of skew on its own
estimate, against 29.7 ps for release 1.2's grade, and the latest sinks were spare flip-flops in the band. A branch
from the nearest leaf buffer to a far pair slowed that leaf's edge to 136 ps, and a copy of the leaf buffer beside
the pair put 200 ps edges on the parent net.

U2. The bit-0 gate clears the response register's next value on any access to 0x000. A read returns the new ``ID``.
A write loads 0 in the RTL (``response_rdata <= request_write ? 0 : read_value``), so the old data input is already
0 and the result is the same.

U3. 42 um of wire on M2 and M3 holds about 7 fF. A spare ``INVx1`` reaches 94 ps, a ``NOR2x1`` 93 ps and a
``NAND2x1`` 100 ps of transition there at SS, over the 90 ps limit, and the ``BUFx2`` 49 ps.

U4. A one-bit register in each lane needs 64 spare flip-flops within reach of the lanes. The band's 24 groups hold
48, and the next are in the channels, 42 um and more away.

U5. The ``ID`` change puts one ``AO21x1`` in series with the read multiplexer's path into ``response_rdata[0]``.
The pin had 55.4 ps of setup slack at SS on the grade. Placed behind the three hold cells on that data pin, the
spare and its wires took 59.5 ps and left -4.1 ps. On the input of the last hold cell the pin reads +14.8 ps, and
its hold at FF +37.5 ps.

U6. With ``EM_AFTER`` at 20 and ``EM_ROUNDS`` above 0, a member that reaches the limit at 21 runs an estimation round
after its 20th iteration, which a 1.5 GHz database stopping at 20 never runs.

U7. The stepping reroutes the tie nets of the groups that it uses, and the router lands its V1 vias on the spare
pins where it finds access, not where the tie net's vias stood. Sign-off's ``frozen`` check reads each VIA12 at a
new place as an M1 change, though its M1 enclosure lies inside the pin.

U8. The spare cells, 908 in the present grade, serve no present function: their inputs are tied, and the spare
flip-flops feed only the next scan input.
