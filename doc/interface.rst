hutia-eis interface specification
=================================

This is what is seen at the ports and registers of ``hutia_eis``. The arithmetic that produces the output samples is given in *hutia-eis design plan*, section Formats.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 bypasses both reset synchronizers (scan test only)
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs
   * - ``gyro_data``
     - in
     - 64
     - ``clk``
     - rate x [15:0], rate y [31:16], rate z [47:32] (signed), timestamp [63:48]
   * - ``gyro_valid``, ``gyro_ready``
     - in, out
     - 1, 1
     - ``clk``
     - gyro handshake
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - ``pclk``
     - write data, byte strobes, protection (ignored)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - read data, ready, error
   * - ``m_axi_araddr``, ``m_axi_arlen``
     - out
     - 40, 8
     - ``clk``
     - read address, always 64-byte aligned; length, always 3 (four beats)
   * - ``m_axi_arcache``, ``m_axi_arprot``
     - out
     - 4, 3
     - ``clk``
     - constant, see below
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - ``clk``
     - address handshake
   * - ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 128, 2, 1
     - ``clk``
     - read data
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - ``clk``
     - read data handshake
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - twelve output samples, sample k in bits 10k+9 to 10k, bits 127 to 120 zero
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a row
   * - ``m_axis_tuser``
     - out
     - 2
     - ``clk``
     - bit 0 first beat of a frame, bit 1 chroma row
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - ``clk``
     - stream handshake

The AXI4 read master leaves out ARID, ARSIZE and ARBURST, which take their AXI4 defaults (ID 0, 16 bytes, INCR). ``m_axi_arcache`` is 4'b0011 (modifiable, bufferable) and ``m_axi_arprot`` is 3'b000 (unprivileged, secure, data).

Registers
---------

Registers are 32 bits wide at word addresses. Writes honour ``apb_pstrb`` byte by byte. ``apb_pready`` is 1 in the access phase of every transfer, so every transfer takes two ``pclk`` cycles. A read or write of an address not in the table, and a write to a read-only register, completes with ``apb_pslverr`` = 1 and changes nothing (reads return 0). Bits not listed read as 0 and ignore writes.

Configuration registers (read-write) hold what software writes. The core works from its own copy, which is taken when a request crosses (see Frame control). Writing a configuration register never disturbs a frame in progress.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x000
     - ``CTRL``
     - [0] START, [1] STOP, [2] LOAD
     - 0
     - START and LOAD are write-1 commands and read as 0; STOP is a level
   * - 0x004
     - ``STATUS``
     - see below
     - 0
     - read-only
   * - 0x010
     - ``SRC_WIDTH``
     - [12:0]
     - 0
     - source luma width in samples, a nonzero multiple of 96
   * - 0x014
     - ``SRC_HEIGHT``
     - [11:0]
     - 0
     - source luma height in rows, even and nonzero
   * - 0x018
     - ``OUT_WIDTH``
     - [12:0]
     - 0
     - output luma width, a nonzero multiple of 96
   * - 0x01C
     - ``OUT_HEIGHT``
     - [11:0]
     - 0
     - output luma height, even and nonzero
   * - 0x020
     - ``LUMA_BASE_LO``
     - [31:6]
     - 0
     - luma plane base, bits 31:6 (bits 5:0 read as 0)
   * - 0x024
     - ``LUMA_BASE_HI``
     - [7:0]
     - 0
     - luma plane base, bits 39:32
   * - 0x028
     - ``CHROMA_BASE_LO``
     - [31:6]
     - 0
     - chroma plane base, bits 31:6
   * - 0x02C
     - ``CHROMA_BASE_HI``
     - [7:0]
     - 0
     - chroma plane base, bits 39:32
   * - 0x030
     - ``PITCH``
     - [19:6]
     - 0
     - row pitch in bytes, a multiple of 64
   * - 0x040
     - ``T0``
     - [31:0]
     - 0
     - exposure time of luma row 0, 16.16 timestamp units
   * - 0x044
     - ``TLINE``
     - [31:0]
     - 0
     - line time, 16.16 timestamp units
   * - 0x048
     - ``MARGIN``
     - [15:0]
     - 0
     - release margin, timestamp units
   * - 0x04C
     - ``TIMEOUT``
     - [31:0]
     - 0xFFFFFFFF
     - core cycles without a gyro sample before the gyro times out
   * - 0x050
     - ``TICK_CYCLES``
     - [15:0]
     - 1000
     - core cycles per timestamp unit, for the local time (0 counts as 1)
   * - 0x054
     - ``GYRO_GAIN``
     - [22:0]
     - 0
     - integration gain
   * - 0x060 to 0x06C
     - ``QREF_W`` to ``QREF_Z``
     - [23:0]
     - W: 0x400000, others 0
     - reference quaternion, Q1.22
   * - 0x070
     - ``KA``
     - [23:0]
     - 0
     - -cx/f of the output, Q1.22
   * - 0x074
     - ``KB``
     - [23:0]
     - 0
     - -cy/f of the output, Q1.22
   * - 0x078
     - ``INV_F``
     - [23:0]
     - 0
     - 1/f of the output in units of 2^-32
   * - 0x07C
     - ``FS``
     - [23:0]
     - 0
     - source focal length in 1/32 pixel
   * - 0x080
     - ``CXS``
     - [23:0]
     - 0
     - source principal point x in 1/32 pixel
   * - 0x084
     - ``CYS``
     - [23:0]
     - 0
     - source principal point y in 1/32 pixel
   * - 0x090 to 0x09C
     - ``POSE_W`` to ``POSE_Z``
     - [23:0]
     - 0
     - read-only, newest integrated quaternion (identity, W = 0x400000, once the status crossing has run after a core reset)
   * - 0x0A0
     - ``GYRO_TS``
     - [15:0]
     - 0
     - read-only, newest sample's timestamp
   * - 0x0A4
     - ``ID``
     - [31:0]
     - 0x4845_0000 + LANES
     - read-only identification

``QREF_W`` to ``QREF_Z``, ``KA``, ``KB``, ``CXS`` and ``CYS`` are signed two's complement in the bits given. ``FS``, ``INV_F`` and ``GYRO_GAIN`` are unsigned, and ``FS`` and ``INV_F`` must be below 2^23. Every field reads back exactly as written.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``PENDING``
     - a START or LOAD request has not yet been acknowledged by the core
   * - 1
     - ``IDLE``
     - STOP is acknowledged: no read is outstanding, no gather is in flight and the stream holds no beat
   * - 2
     - ``BUSY``
     - a frame is in progress
   * - 3
     - ``HISTORY_MISS``
     - the last completed frame had a row whose samples had left the history
   * - 4
     - ``GYRO_TIMEOUT``
     - the last completed frame had a row released by the local time
   * - 5
     - ``READ_ERROR``
     - the last completed frame received a read response other than OKAY
   * - 31:16
     - ``FRAME_COUNT``
     - completed frames since the core reset, modulo 2^16

Bits 2 to 31 and the read-only pose registers come from the core through the status crossing, so they lag the core by up to about 20 ``pclk`` cycles. ``IDLE`` comes through the same crossing, and after each write that changes STOP it reads 0 until the crossing delivers core state taken after the core saw that change.

Frame control
-------------

A write of 1 to START or LOAD loads the held copy of every configuration register and raises the request to the core. The core acknowledges a LOAD when no frame is in progress, and a START when no frame is in progress and STOP is 0, so a frame always runs on one configuration. A frame stays in progress for this purpose until the source cache has no read of it left to issue or outstanding, because those reads take their plane bases, pitch and limits from the core's copy. On the acknowledge it copies the held data into its own registers, and a START begins a frame. ``PENDING`` reads 1 from the write until the acknowledge has crossed back. A START or LOAD written while ``PENDING`` is 1 completes with ``apb_pslverr`` = 1 and is dropped, so software learns that its request did not take. START and LOAD written together act as START.

A frame produces ``OUT_HEIGHT`` x 3/2 rows in the order luma 2j, luma 2j + 1, chroma j. A row starts when the pose unit releases it (see the plan's section Row timing and release). The frame ends when the last beat of its last chroma row is transferred, and ``FRAME_COUNT`` then increments. Gyro integration runs at all times, frame or not.

STOP is an ordinary bit of ``CTRL``, so a START written with bit 1 at 0 also clears STOP, and a ``CTRL`` write refused with ``apb_pslverr`` changes nothing. STOP acts at any time through its own synchronizer. While it is 1, no new frame, row, gather or read is started. Gathers and reads in flight complete, and beats already formed are still offered on the stream. ``IDLE`` reads 1 once all of those are done. The source cache takes STOP one core cycle after the frame control does, so a gather or read may still start in that cycle, and ``IDLE`` waits for it too. A row cut by STOP continues where it stopped when STOP returns to 0. STOP is the way to quiesce the engine before a core-only reset: set STOP, wait for ``IDLE``, then assert ``rst_n``.

Gyro port
---------

A sample is taken in a cycle where ``gyro_valid`` and ``gyro_ready`` are both 1. ``gyro_ready`` is 0 while the pose unit works on a sample or a row pose (at most about 120 cycles) and while the core is in reset. The sender must hold the sample until it is taken. Samples arrive at most every 125,000 cycles in normal use, but the port takes them as fast as the unit is free.

AXI4 read master
----------------

Every burst is four beats of 16 bytes at a 64-byte aligned address inside one plane, one source row of one column group. Up to 48 bursts are outstanding. All have ID 0, so beats return in order. ``m_axi_arvalid`` is 0 for at least one cycle after each accepted address, so an address is presented at most every other cycle. ``m_axi_rready`` is 1 whenever the fill buffer has room for another beat, and is 0 while the core is in reset. A response other than OKAY still writes its data and sets ``READ_ERROR`` for the frame. A response that arrives after its frame's last beat may set ``READ_ERROR`` of the next frame or of none. An address outside the two planes is never issued. Reads for a frame's last rows may still be issued and outstanding after its last beat, inside that frame's planes. STOP and ``IDLE`` tell when the port is quiet.

AXI4-Stream master
------------------

The stream follows the AXI4-Stream rules: once ``m_axis_tvalid`` is 1 the beat and its marks hold until ``m_axis_tready`` is 1. Backpressure of any length loses no data. ``m_axis_tvalid`` is 0 while the core is in reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - core (``clk`` side)
     - APB side
   * - ``rst_n`` alone
     - everything in the core returns to reset: the frame in progress is dropped, the running quaternion returns to identity, the history empties, ``FRAME_COUNT`` returns to 0. ``gyro_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and ``m_axis_tvalid`` are 0 from the first ``clk`` edge that sees the reset until two edges after it is released.
     - keeps its registers. A request that was pending is acknowledged again by the core after its reset, from the held copy that the request loaded, and ``PENDING`` clears then. This also holds for a request that the core acknowledged in the last few ``pclk`` cycles before the reset, whose acknowledge had not yet crossed back: such a START starts a second frame after the reset. Status reads show the core's reset values once the status crossing has run again.
   * - ``presetn`` alone
     - keeps running. A START or LOAD whose write has completed is carried out with its held copy, which ``presetn`` does not clear, even if ``presetn`` follows at once. STOP falls to 0 with the APB reset, so a stopped core resumes.
     - every register returns to its reset value. No transfer is accepted while the synchronized reset is asserted (``apb_pready`` is 0). The first transfer in the cycle after release completes normally and sees reset values, except that ``PENDING`` reads 1 until the core has acknowledged a request it had already taken.

``presetn`` must stay low for at least two ``pclk`` cycles, and both clocks must run while a reset is asserted. When both resets are low together for at least two ``pclk`` cycles, as at power-up, a pending request is dropped: no frame starts and no read is issued until software writes a new START. A reset that begins at least four ``pclk`` cycles after the other has ended acts as that reset alone, as the table above says. For resets closer than that, a pending request is either dropped or carried out.

The AXI4 read port and the AXI4-Stream port share ``rst_n`` with their peers, as the AMBA AXI protocol requires for the two ends of an interface, so a core reset also resets the interconnect's read port and the encoder's sink. Software that cannot reset those stops the engine first, as Frame control says. The gyro sender holds its sample while ``gyro_ready`` is 0.

After a core reset the core works from the reset values of every configuration register, ``GYRO_GAIN`` = 0 among them, until the next LOAD or START is acknowledged. Samples taken before that are integrated with that gain, so software issues a LOAD first.

In the first ``clk`` cycle in which ``gyro_ready`` is 1 after a core reset, a presented sample is taken and integrated with dt = 0. An APB transfer in the first ``pclk`` cycle after ``presetn`` is released completes normally.

Where requests meet
-------------------

- APB writes and the core copy: the held copy is loaded in the ``pclk`` cycle of the START or LOAD write, so writes after it do not reach the core until the next request.
- START or LOAD while pending: dropped with ``apb_pslverr`` = 1.
- A gyro sample and a row pose both need the pose unit's multiplier. A row pose that is ready to start is served first, and the sample waits with ``gyro_ready`` = 0.
- Fill writes and gathers on one bank: gathers take the bank, and fill words of that bank wait, until the fill buffer is full. Either order gives the same output because a gather never reads a row that is not yet valid.
- Two lanes whose footprints need different windows of one column group are gathered one at a time, lowest lane first. The order of misses, fills and replays is free and never changes the output.
