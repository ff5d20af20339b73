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
       The asynchronous stage only gates handshake outputs.
     - bench reset runs in each cycle of a transfer between the clocks, timing of the reset paths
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
front end's registers at different times, so a request register keeps its 1 while the address and data registers
clear, and the core performs a false register write during a job.

C3. ``rst_core_n`` is asserted alone after 100 beats of a good member's frame. The upstream block holds beat 100 with
``TVALID`` high. After the next start the remaining 156 beats enter at address 0, and every later frame is displaced.

C4. Member A reaches its limit, its extrinsic is stored, and B also reaches its limit. One reading of the plan sends
no frame, another sends two frames with the flag clear, so a host built for one reading hangs on the other.

C5. One member at noise 0.35 with offset 1 and a check-node input of up to 15: after the second iteration nearly
every posterior is at 31 and every message at 14, although a bit of column weight 4 holds about 70 of evidence. One
weak bit lowers ``min1`` of its checks, the other 31 bits of each check drop from 31 to about 18, their ``Q`` in the
next row is about 4, and the error spreads over the graph. 12 of 100 such frames ended with more than 2,000 wrong
bits.

Limited extrinsic of the next stepping
--------------------------------------

The next stepping's limit on member A's extrinsic (``DEC_CFG.EXT_LIMIT``, bit 20, reset 1) and the functional ECO that
brings it to the ECO database were reviewed in the same way. The cases were worked through the specification, the
interface, the reference model, ``eco2/rtl.patch``, ``eco2/tb.patch`` and the report of ``make eco2-patch``. Rows N1
to N15 hold every case that was worked, including those in which the design holds, which have the severity none.
Two runs made for this review alone are quoted as evidence but cover nothing: a simulation of the patched
``sre_stripe`` over every sum from -31 to 31, and the model run on committed cases with the clamp altered.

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
       is unchanged. In the final patch chain 1 grows to 1,859 and still inverts, chain 3 grows to 1,852 and chain 4
       to 86, and neither of those inverts any more. The integration notes now give the new lengths and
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
     - The configuration now lists the new flip-flops, the changed endpoints, the three chain ends and the 222
       removed cells under ``except``, with one reason, and ``make check-eco2-changes`` counts the change. Sign-off
       ``frozen`` of ``sre_eco2`` passed in run 24.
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
