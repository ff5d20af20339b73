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
