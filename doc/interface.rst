Maroua-SRE interface
====================

Maroua-SRE is the read-retry stripe recovery engine of the SSD controller. Firmware writes a job into the
AXI4-Lite registers and starts it. The engine then takes the job's sense reads and good stripe members on the read
stream, decodes the failing members and sends one corrected frame for each failing member on the corrected stream.
This document gives everything that can be seen at the ports and registers. The decoding rules themselves are in
the specification (plan.rst), and the reference model in ``model/`` follows both.

Conventions
-----------

A codeword has 32,768 bits, carried as a frame of 256 beats of 128 bits. Beat ``n`` carries bits ``128n`` to
``128n + 127``, with bit ``128n + i`` on ``TDATA[i]``. A transfer takes place on a rising edge of ``clk_core`` where
``TVALID`` and ``TREADY`` are both high. LLR values are signed, in units of one natural logarithm, and positive values
favour a 0 bit. A hard decision is 1 exactly when its LLR is negative.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - core clock, 1.5 GHz
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``s_axil_aclk``
     - in
     - 
     - AXI4-Lite clock, 750 MHz, synchronous to ``clk_core`` with rising edges aligned
   * - ``s_axil_aresetn``
     - in
     - async
     - AXI4-Lite reset, active low
   * - ``s_axis_rd_tdata[127:0]``
     - in
     - core
     - read stream data
   * - ``s_axis_rd_tvalid``, ``s_axis_rd_tlast``
     - in
     - core
     - read stream valid, last beat of a frame
   * - ``s_axis_rd_tuser[7:0]``
     - in
     - core
     - frame kind and first-beat mark, see below
   * - ``s_axis_rd_tready``
     - out
     - core
     - read stream ready
   * - ``m_axis_cd_tdata[127:0]``
     - out
     - core
     - corrected stream data
   * - ``m_axis_cd_tvalid``, ``m_axis_cd_tlast``
     - out
     - core
     - corrected stream valid, last beat
   * - ``m_axis_cd_tuser[7:0]``
     - out
     - core
     - member, converged flag and job tag, see below
   * - ``m_axis_cd_tready``
     - in
     - core
     - corrected stream ready
   * - ``s_axil_*``
     - 
     - lite
     - AXI4-Lite slave with 12-bit addresses and 32-bit data
   * - ``irq``
     - out
     - lite
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 
     - scan shift enable, held low in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan
     - scan chains, stitched after synthesis

The AXI4-Lite ``awprot`` and ``arprot`` inputs are accepted and ignored.

Read stream
-----------

Every frame has 256 beats. ``TUSER`` is sampled on every beat.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Meaning
   * - 0
     - first beat of a frame. It must be 1 on beat 0 and 0 on beats 1 to 255.
   * - 2:1
     - frame kind: 0 is a sense read of failing member A, 1 is a sense read of failing member B, 2 is a good member
       of the stripe, 3 is reserved
   * - 7:3
     - ignored

``TLAST`` must be 1 on beat 255 and 0 on every other beat. Frames of a job may arrive in any order. The first sense
read of a member sets each of its cells' bins to the cell's bit, and every later read adds its bit, so a cell's bin
is the number of reads in which the cell read as 1. The first good member sets the stripe XOR, and every later one is
XORed into it. Sense reads are expected to come from thresholds in ascending order, so that the bin is the cell's
voltage region, but the engine does not check this.

The read stream is ready only while a job is in its ingest phase, and then accepts at most one beat every two
cycles. A beat that is taken while no frame is open and that does not carry the first-beat mark is discarded, which
lets the engine find the next frame boundary after a reset or an error. Every discarded beat is counted in
``DROPPED``, also when an abort arrives in the same or the next cycle. A beat taken inside the frame that an abort
ends is not counted. The ingest phase ends when the job's configured number of frames of each kind has been taken.

A job ends with an error, and ``TREADY`` falls after the offending beat, on any of the following. Where one beat
breaks both rules, the code is 2.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Error code
     - Cause
   * - 1, ``frame``
     - ``TLAST`` high before beat 255, or low on beat 255
   * - 2, ``kind``
     - kind 3, kind 1 in a one-member job, a kind whose frames are already complete, a first-beat mark inside a
       frame, or a kind that changes within a frame

Corrected stream
----------------

A job that does not end in an error sends exactly one frame for each failing member, member A first.
``TUSER[7:1]`` is the same on every beat of a frame.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Meaning
   * - 0
     - first beat of the frame
   * - 1
     - member, 0 for A and 1 for B
   * - 2
     - converged: the decoder declared convergence for the member decoded last
   * - 7:3
     - ``JOB_TAG[4:0]`` of the job

The data of each frame is as follows. ``hd(X)`` is the hard decision of member X's final posterior, and ``S`` is the
stripe XOR.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outcome
     - Frame of A
     - Frame of B
   * - one member
     - ``hd(A)``
     - none
   * - two members, A converges
     - ``hd(A)``
     - ``hd(A) xor S``
   * - two members, A fails and B is decoded
     - ``hd(B) xor S``
     - ``hd(B)``

The converged flag is the same on both frames of a job. Where neither member converges both frames are still
sent, with the flag clear. Once ``TVALID`` is high it stays high, with ``TDATA``, ``TUSER`` and ``TLAST`` held,
until the beat is taken. The engine may leave idle cycles between beats and sends about one beat every two cycles.

Job sequence
------------

1. While ``STATUS.busy`` is 0, firmware writes ``JOB_CFG``, ``DEC_CFG``, ``JOB_TAG`` and the LLR tables.
2. A write of 1 to ``CTRL.start`` starts the job. The configuration is checked first. Zero reads for a failing
   member, or a two-member job without good members, ends the job at once with error code 3, ``config``.
3. Ingest: frames are taken until the configured numbers have arrived.
4. For member A, then for member B if A did not converge: the posterior is initialized from the channel LLRs and
   the stripe (plan.rst gives the sums), then the decoder runs. After every ``EM_AFTER`` iterations without
   convergence, while fewer than ``EM_ROUNDS`` estimation rounds have been made for this member, the estimator
   rebuilds the member's LLR table from its bins and posteriors, and decoding restarts from the new table. Decoding
   of the member stops at convergence or when ``MAX_ITER`` iterations of the member have been made.
5. With two members where A did not converge, A's extrinsic output is stored, and B is decoded with it.
6. Output: the frames of the table above.
7. ``STATUS.busy`` falls, ``RESULT`` is written, and ``IRQ_STATUS.done`` is set.

Registers
---------

Registers are 32 bits wide at 4-byte aligned addresses. Address bits [1:0] are ignored, so an unaligned address
reaches the register of its word. Reserved bits read as 0 and ignore writes. ``WSTRB`` is honoured per byte on every
writable register. A read or write of an address that is not listed returns ``OKAY``, and reads return 0.

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 67

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - identification, with the revision in [7:0]. The value of each database is in the table below.
   * - 0x004
     - ``CTRL``
     - WO
     - [0] start, [1] abort. Reads return 0.
   * - 0x008
     - ``STATUS``
     - RO
     - [0] busy, [6:4] phase (0 idle, 1 ingest, 2 initialize, 3 decode, 4 estimate, 5 extrinsic, 6 output),
       [8] member that phases 2 to 4 work on, [16] start_ignored. Bit 8 keeps its value through phases 5 and 6
       and after the job, and a start that the engine takes, or a core reset, sets it to 0.
   * - 0x00C
     - ``JOB_CFG``
     - RW
     - [0] two members, [3:1] reads of A (1 to 7), [6:4] reads of B (1 to 7), [11:8] good members (0 to 15).
       Reset 0x0000_0002.
   * - 0x010
     - ``DEC_CFG``
     - RW
     - [7:0] ``MAX_ITER`` (0 is taken as 1), [15:8] ``EM_AFTER`` (0 disables estimation), [19:16] ``EM_ROUNDS``,
       [20] ``EXT_LIMIT`` (next stepping only, reserved in release 1.0), [25:24] ``OFFSET`` (the min-sum offset).
       The reset value of each database is in the table below.
   * - 0x014
     - ``JOB_TAG``
     - RW
     - [4:0] tag sent in the corrected stream's ``TUSER[7:3]``. Reset 0.
   * - 0x018
     - ``RESULT``
     - RO
     - [0] done, [1] converged, [2] member A's own decode converged (in a one-member job the same as [1]),
       [6:4] error code (0 none, 1 frame, 2 kind, 3 config, 4 abort), [15:8] estimation rounds made, [23:16]
       iterations of the last member decoded
   * - 0x01C
     - ``ITERATIONS``
     - RO
     - [15:0] iterations made by the last job, over both members
   * - 0x020
     - ``DECODE_CYCLES``
     - RO
     - core cycles that the last job spent in decoder iterations
   * - 0x024
     - ``IRQ_STATUS``
     - RW1C
     - [0] done, [1] error. Reset 0.
   * - 0x028
     - ``IRQ_ENABLE``
     - RW
     - [1:0], one per ``IRQ_STATUS`` bit. Reset 0.
   * - 0x02C
     - ``DROPPED``
     - RO
     - [15:0] discarded read-stream beats
   * - 0x030
     - ``LANES``
     - RO
     - the lane count of the build, 64
   * - 0x040 + 4b
     - ``TABLE_A[b]``
     - RW
     - [4:0] LLR of bin ``b`` (0 to 7) for member A, signed. Reads sign-extend to 32 bits.
   * - 0x060 + 4b
     - ``TABLE_B[b]``
     - RW
     - the same for member B

``ID`` and the reset value of ``DEC_CFG`` differ between the databases.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Register
     - Base and ECO (release 1.0)
     - Functional ECO and 1.6 GHz grade (next stepping)
     - Metal-only stepping of the grade
   * - ``ID``
     - 0x5352_4501
     - 0x5352_4501
     - 0x5352_4502
   * - ``DEC_CFG`` after a core reset
     - 0x0100_0014
     - 0x0110_0014
     - 0x0110_0015

``RESULT``, ``ITERATIONS`` and ``DECODE_CYCLES`` are cleared by ``CTRL.start`` and hold their values after the job.
While a job runs, ``RESULT`` reads 0 and the two counters count up. After an error or an abort, ``RESULT`` holds only
done and the error code, ``ITERATIONS`` the iterations completed, and ``DECODE_CYCLES`` every cycle spent in
iterations, including an iteration that the abort cut off. ``DECODE_CYCLES`` counts each iteration from its first
posterior read to two cycles past its last write-back, where convergence is decided, so
``DECODE_CYCLES / ITERATIONS`` is the mean iteration length, 2,092 cycles at 64 lanes. ``RESULT[15:8]`` counts the
estimation rounds of both members.

``DROPPED`` is 0 after a core reset and keeps its value over a lite reset. It counts up to 0xFFFF and stays there. It
is cleared by a start that the engine takes, also one that ends in a configuration error, and not by an abort, by a
start written together with an abort, or by a start while a job runs, which is ignored. It keeps its value after the
job. A discarded beat shows in it about three core cycles after its handshake.

An LLR table entry holds -15 to +15 and is 0 after a core reset. A write of -16 stores -15. The estimator
overwrites the table of the member that it rebuilds, so firmware reads the rebuilt tables after the job.

Writes to ``JOB_CFG``, ``DEC_CFG``, ``JOB_TAG`` and the tables while ``STATUS.busy`` is 1 are ignored and answered
with ``SLVERR``.

Next stepping
-------------

The next controller stepping adds one field to ``DEC_CFG`` and changes nothing else at the ports. ``EXT_LIMIT``
(bit 20) limits member A's extrinsic ``E_A`` to -4 .. 4 as the stripe combiner writes it into the extrinsic
macros, after the saturation to -15 .. 15. Member B's start, and every restart of B after an estimation round,
then read the limited values. The field has no effect on member A, on a one-member job or on the corrected stream's
format. It is 1 after a core reset, and writing it to 0 gives release 1.0's decoding exactly. Like every field of
``DEC_CFG``, it ignores a write while ``STATUS.busy`` is 1, which is answered with ``SLVERR``. Release 1.0 reads the
bit as 0 and ignores writes to it, so firmware that writes ``DEC_CFG`` in full must set the bit on the next stepping
to keep the limit on. The reason for the limit and the figures behind its reset value are in the specification.

Metal-only stepping of the 1.6 GHz grade
----------------------------------------

The first metal-only stepping of the 1.6 GHz grade changes two register values and nothing else at the ports and
registers, as the table above gives them. ``DEC_CFG.MAX_ITER`` is 21 after a core reset instead of 20, and the
revision in ``ID`` is raised by one, so that firmware can tell the stepping from the grade. ``DEC_CFG`` keeps its
fields and write rules, and a write of the whole register sets ``MAX_ITER`` to the written value, as on every
database. The reason for 21 is in the specification.

Interrupt
---------

``irq`` is high while any bit of ``IRQ_STATUS AND IRQ_ENABLE`` is 1. ``IRQ_STATUS.done`` is set when any job ends,
and ``IRQ_STATUS.error`` when it ends with a nonzero error code. The pending bits live in the core domain, and
``irq`` is a register of the AXI4-Lite domain that copies their level on every ``s_axil_aclk`` edge, so it follows a
change in at most one AXI4-Lite cycle plus one core cycle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``CTRL.start`` while busy
     - ignored, and ``STATUS.start_ignored`` is set. The next accepted start clears it.
   * - ``CTRL.start`` and ``CTRL.abort`` in one write
     - the abort wins. An idle engine stays idle, no job starts, and ``STATUS.start_ignored`` is not set.
   * - ``CTRL.abort`` while busy
     - the job ends with error code 4 within 64 core cycles of the write's address and data handshake. If a
       corrected frame is being sent, that frame is completed first, the 64 cycles count from its last beat, and no
       further frame is sent. A frame counts as being sent once the engine has begun it, so its first beat can
       follow the handshake by up to 12 core cycles.
   * - ``CTRL.abort`` while idle
     - no effect
   * - hardware setting an ``IRQ_STATUS`` bit in the cycle of a write of 1 to it
     - the bit stays set
   * - AXI4-Lite read and write presented in the same cycle
     - the write is performed first, so a read of the same address returns the new value
   * - writes to a read-only register
     - ignored, answered with ``OKAY``
   * - the estimator and firmware on one table
     - cannot meet, because firmware writes to the tables are ignored while busy
   * - a write to ``DEC_CFG.EXT_LIMIT`` and the stripe combiner's write of ``E_A`` (next stepping)
     - cannot meet, because the write is ignored while busy. A job runs with the value that the field held when it
       started.

Only one AXI4-Lite transaction is in flight at a time. The front end takes a write when both ``AWVALID`` and
``WVALID`` are high, and answers it before it takes another request.

Resets
------

Each reset is asynchronous at its pin and active low. Inside, each is synchronized to its own clock for both its
assertion and its release, so that all registers of the domain enter and leave reset on common clock edges. Only the
handshake outputs of the reset's interfaces follow the pin at once. They are forced low from the moment that the pin
falls until the logic behind them is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n`` alone
     - 8 ``clk_core`` cycles
     - The engine, the registers and both streams return to their reset state, and any job is lost without an
       interrupt. ``s_axis_rd_tready`` and ``m_axis_cd_tvalid`` fall with the pin. The AXI4-Lite front end keeps
       running. While the core is in reset it holds ``AWREADY``, ``WREADY`` and ``ARREADY`` low, and completes an
       accepted transaction with ``SLVERR`` (reads return 0). The front end sees the core reset when the core's
       synchronizer asserts it, at most 3 core cycles after the pin falls, and an access that completes in that
       window is then cleared with the rest of the core. ``irq`` falls within one AXI4-Lite cycle after the
       core reset takes effect, since the pending bits are cleared.
   * - ``s_axil_aresetn`` alone
     - 8 ``s_axil_aclk`` cycles
     - Only the AXI4-Lite front end and ``irq`` are reset, and a running job continues. ``AWREADY``, ``WREADY``,
       ``BVALID``, ``ARREADY`` and ``RVALID`` fall with the pin. A write that was accepted and not yet answered
       is performed whole, as written, and gets no response. So is a write whose address and data handshake the
       fall cuts (``AWREADY`` and ``WREADY`` high in that cycle) if ``AWVALID`` and ``WVALID`` are still high at
       the next ``s_axil_aclk`` edge, and it is not performed if the master has driven them low. A read in either
       position also gets no response, and no register has a read side effect. A write that has not reached its
       handshake when the pin falls is performed whole or not at all. While the core is in reset, no register is
       written.
       ``irq`` returns to the level of the pending bits on the fifth ``s_axil_aclk`` edge after the pin rises.
   * - both
     - the longer of the two
     - the union of both

The minimum length covers the two-stage reset synchronizer, the two stages that synchronize its assertion, the
clock-gate latch, which is forced open during reset, and one reset edge on every register. An access presented in the
first cycle after a reset ends is served normally.

After ``s_axil_aresetn`` rises, the front end takes its first request on the sixth ``s_axil_aclk`` edge, counting
the first edge after the rise as the first, and never earlier. A request that is presented while the core is in
reset is taken at most four ``s_axil_aclk`` edges after ``rst_core_n`` rises.

The 8 cycles are counted in the reset's own clock. Note that the AXI4-Lite front end also needs the core to be out
of reset for register accesses, so an access issued right after a core reset ends is held until the core's own
synchronizers have released, which takes at most 5 core cycles.
