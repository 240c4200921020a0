hutia-eis design plan
=====================

hutia-eis is the rolling-shutter stabilization warp engine of the camera SoC. It reads 10-bit 4:2:0 frames from DRAM through a 128-bit AXI4 read master, computes one projective mapping per output row from gyro-integrated camera poses, resamples every output pixel bilinearly from a 64-block source cache and streams the corrected frame to the video encoder on a 128-bit AXI4-Stream. It is hardened in ASAP7 as one flat block at 1.0 GHz with eight ``fakeram_256x64`` SRAMs and about 50,000 standard cells. The level, the top module and the sign-off configuration are all named ``hutia_eis``.

This document is the specification of the block's function, arithmetic, clocking and floorplan. What is seen at the ports and registers is specified in *hutia-eis interface specification*, and the cache protocol in *hutia-eis source cache protocol*.

Data flow
---------

Each output row passes the same chain of units.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - APB registers
     - ``hutia_regs``
     - configuration and status in the ``pclk`` domain, handshake transfer to and from the core
   * - pose unit
     - ``hutia_pose``
     - gyro ingress, quaternion integration, 32-entry pose history, row release and per-row interpolation
   * - homography unit
     - ``hutia_homography``
     - per-row projective terms from pose and intrinsics, double-buffered
   * - coordinate generator
     - ``hutia_coord``
     - row accumulators, exact division every 16th pixel, span queue, per-lane interpolation
   * - source cache
     - ``hutia_cache``
     - tags, prefetcher, AXI4 read master, fill scheduler, eight banks, gather crossbar
   * - sampler
     - ``hutia_sampler``
     - one bilinear lane per instance, ``LANES`` instances
   * - packer
     - ``hutia_packer``
     - twelve samples per beat, row and frame marks, AXI4-Stream skid buffer
   * - wrappers
     - ``hutia_clock_gate``, ``hutia_sync``, ``hutia_reset_sync``, ``hutia_sram``
     - ICG cells, synchronizers, reset synchronizers and the SRAM macro

``LANES`` (2 or 3, default 2) is a parameter of the top with no port that depends on it. Lanes work on adjacent pixels of one output row, and each lane delivers one luma sample or one CbCr pair per cycle.

Formats
-------

Arithmetic conventions
~~~~~~~~~~~~~~~~~~~~~~

Every value is an integer with a stated scale. A product of two values is the exact integer product, then shifted right arithmetically, which rounds toward minus infinity. This is what "truncate" means everywhere in this document. ``a >>> n`` is that shift. ``sat(x, lo, hi)`` clamps x to the range. ``s24`` is the range of a signed 24-bit value, -2^23 to 2^23-1. Sums are formed exactly, in as many bits as needed, before any saturation. The only rounding that is not truncation is the half-up rounding of the output sample.

Frames in DRAM and on the stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Samples are 10 bits. Twelve samples are packed into 128 bits, sample k in bits 10k+9 to 10k, and bits 127 to 120 are zero.
- A source frame has two planes: luma (``SRC_WIDTH`` x ``SRC_HEIGHT`` samples) and interleaved CbCr (``SRC_WIDTH`` samples, which are ``SRC_WIDTH``/2 pairs, by ``SRC_HEIGHT``/2 rows). Cb is the even sample of a pair. Each plane has its own 64-byte aligned base address and the common pitch ``PITCH``, a multiple of 64 bytes.
- Sample x of row y of a plane is in the 16-byte word at base + y x PITCH + 16 x floor(x/12), position x mod 12.
- Widths, source and output, are multiples of 96 samples, so every row is a whole number of 48-sample column groups, of 16-pixel spans in both planes and of lanes. Heights are even.
- The output frame is ``OUT_WIDTH`` x ``OUT_HEIGHT`` luma samples and the matching CbCr plane, sent in the order luma row 2j, luma row 2j+1, chroma row j, for j from 0 to ``OUT_HEIGHT``/2 - 1. A row is one packet (``m_axis_tlast`` on its last beat), ``OUT_WIDTH``/12 beats long in both planes.

Pose
~~~~

A gyro sample carries three signed 16-bit rates (g_x, g_y, g_z) and an unsigned 16-bit timestamp ts. Timestamps wrap, so every time difference is taken modulo 2^16 (or 2^32 for 16.16 values) and read as signed. "a is later than b" means the signed difference a - b is positive.

Quaternions q = (w, x, y, z) are signed 24-bit with 22 fraction bits (Q1.22). After reset the running quaternion is identity, (2^22, 0, 0, 0), and the history is empty.

For each accepted sample, with dt = (ts - ts_previous) mod 2^16, read as signed (0 for the first sample after reset):

#. k = sat((GYRO_GAIN x dt) >>> 8, 0, 2^23 - 1), with GYRO_GAIN unsigned 23-bit.
#. h_i = (g_i x k) >>> 22 for i in x, y, z. This is the half-angle increment in Q1.22.
#. The increment d = q ⊗ (0, h), each of its twelve products (q_a x h_b) >>> 22 formed separately and negated after the shift where a minus sign stands before it:

   - d_w = -(x h_x) - (y h_y) - (z h_z)
   - d_x = (w h_x) + (y h_z) - (z h_y)
   - d_y = (w h_y) - (x h_z) + (z h_x)
   - d_z = (w h_z) + (x h_y) - (y h_x)

#. p_a = sat(q_a + d_a, s24) for each component.
#. Renormalization, the same step used after interpolation: n = sum over a of ((p_a x p_a) >>> 22), each product shifted before the sum, f = sat(((3 x 2^22) - n) >>> 1, 0, 2^23 - 1), and q_a = sat((p_a x f) >>> 22, s24).
#. The new q and ts are pushed into the history, whose oldest entry is dropped when all 32 are full.

Row timing and release
~~~~~~~~~~~~~~~~~~~~~~

The exposure time of luma row y is t(y) = (T0 + y x TLINE) mod 2^32, with T0 and TLINE in timestamp units with 16 fraction bits (16.16). It is computed by adding TLINE once per luma row. t_int(y) is its upper 16 bits.

Luma row y is released when either condition holds:

- the newest sample's timestamp is later than t_int(y) + MARGIN (the signed 16-bit difference ts_newest - t_int(y) - MARGIN is positive), or
- the gyro has timed out (no sample for ``TIMEOUT`` core cycles) and the local time is later than t_int(y) + MARGIN. The local time is a 16-bit counter that is loaded with each accepted sample's timestamp and advances by one every ``TICK_CYCLES`` core cycles after that. A row released only by the local time skips the interpolation and uses the newest history entry as it stands (the running quaternion before the first sample), and sets ``GYRO_TIMEOUT``. A row for which the sample rule also holds counts as released by samples.

The local time keeps the engine behind the sensor when samples stop: rows are still released at the line rate that T0 and TLINE describe, never faster. Chroma row j needs no release of its own: it follows luma row 2j+1 and reuses the stored pose of luma row 2j. ``MARGIN`` plus the span of the history must stay below 2^15 timestamp units. A new frame waits, whatever its row times, until its request has crossed (see the interface specification).

Pose interpolation
~~~~~~~~~~~~~~~~~~

For a released row the history is searched for the newest entry a whose 16.16 difference d_a = (t(y) - ts_a x 2^16) mod 2^32, read as signed, is zero or positive, and b is the entry after it. Then:

- span = (ts_b - ts_a) mod 2^16, and alpha = min(floor(d_a / span), 2^16 - 1), an unsigned 16-bit fraction (0 when span is 0).
- e_c = sat(q_b,c - q_a,c, s24) and r_c = q_a,c + ((e_c x alpha) >>> 16) for each component c.
- The row pose is r renormalized as in step 5 of the integration.

When no entry is old enough (every entry is later than t(y)), the row uses the oldest entry as it stands and sets ``HISTORY_MISS``. When a is the newest entry, the row uses it as it stands. Before the first sample after a core reset the history is empty, no row is released by the sample rule, the local time counts from 0, and a row released by the timeout rule uses the running quaternion (identity).

Homography
~~~~~~~~~~

The relative rotation is q_rel = conj(q_ref) ⊗ q_row, with q_ref from ``QREF_W`` to ``QREF_Z``. Each of its sixteen products is (a x b) >>> 22, and each component is saturated to s24:

- w = (aw bw) + (ax bx) + (ay by) + (az bz)
- x = (aw bx) - (ax bw) - (ay bz) + (az by)
- y = (aw by) + (ax bz) - (ay bw) - (az bx)
- z = (aw bz) - (ax by) + (ay bx) - (az bw)

With P_ab = (a x b) >>> 22 for components a, b of q_rel, the rotation matrix in Q1.22 is (each entry saturated to s24):

.. list-table::
   :header-rows: 0

   * - R00 = 2^22 - 2 (P_yy + P_zz)
     - R01 = 2 (P_xy - P_wz)
     - R02 = 2 (P_xz + P_wy)
   * - R10 = 2 (P_xy + P_wz)
     - R11 = 2^22 - 2 (P_xx + P_zz)
     - R12 = 2 (P_yz - P_wx)
   * - R20 = 2 (P_xz - P_wy)
     - R21 = 2 (P_yz + P_wx)
     - R22 = 2^22 - 2 (P_xx + P_yy)

The output ray of pixel (x, y) is (KA + x / f, KB + y / f, 1), where ``KA`` and ``KB`` are -cx/f and -cy/f of the output crop in Q1.22 and ``INV_F`` is 1/f in units of 2^-32. For luma row y:

#. b = sat(KB + ((y x INV_F) >>> 10), s24).
#. c_i = sat(R_i2 + ((R_i0 x KA) >>> 22) + ((R_i1 x b) >>> 22), s24) and g_i = (R_i0 x INV_F) >>> 22, for i = 0, 1, 2.
#. A_u = ((FS x c_0) >>> 22) + ((CXS x c_2) >>> 22), B_u = ((FS x g_0) >>> 22) + ((CXS x g_2) >>> 22), and likewise A_v and B_v with c_1, g_1 and CYS. A_w = c_2 and B_w = g_2. ``FS``, ``CXS`` and ``CYS`` are the source focal length and principal point in 1/32 pixel.

``FS`` and ``INV_F`` are unsigned and below 2^23, and the other intrinsics are signed. Every term and numerator is a signed 40-bit value, and a configuration whose terms leave that range is outside the specified use. The numerators of pixel x are then U(x) = U0 + x B_u, V(x) = V0 + x B_v and W(x) = W0 + x B_w, in units of 2^-15 pixel for U and V and 2^-32 for W. For a luma row U0 = A_u x 2^10, V0 = A_v x 2^10 and W0 = A_w x 2^10.

Chroma row j uses the terms of luma row 2j, computed from the stored pose of that row, with U0 = A_u x 2^9, V0 = A_v x 2^9, W0 = A_w x 2^10, step B_u, B_v and 2 B_w. This maps chroma pair column x to half the luma source position of luma pixel 2x, exactly.

Source coordinates
~~~~~~~~~~~~~~~~~~

Span point k of a row is taken at pixel x = 16k, for k = 0 to N/16, where N is the row's pixel count (``OUT_WIDTH`` for luma, ``OUT_WIDTH``/2 for chroma). The last point lies one pixel past the row and only ends the last span. The generator forms U, V and W at x = 16k exactly (by adding 16 B once per span) and divides:

- if W(16k) <= 0, the span point is (-2^19, -2^19);
- else s_u = sat(floor(U x 2^22 / W), -2^19, 2^19 - 1), and s_v alike. These are signed 20-bit values in 1/32 pixel.

Pixel x = 16k + i (i from 0 to 15) then has the signed coordinate u = s_u,k + (((s_u,k+1 - s_u,k) x i) >>> 4), and v alike. Just before the footprint is formed, each is saturated to unsigned 13.5, sat(u, 0, 2^18 - 1). Positions left of or above the plane therefore replicate its first column or row.

The footprint of (u, v) is columns x0 = u >> 5 and x0 + 1, rows y0 = v >> 5 and y0 + 1, with weights fx = u mod 32 and fy = v mod 32. Each tap index is then clamped to the plane: columns to 0 .. ``SRC_WIDTH`` - 1 for luma and 0 .. ``SRC_WIDTH``/2 - 1 pairs for chroma, rows to 0 .. ``SRC_HEIGHT`` - 1 or 0 .. ``SRC_HEIGHT``/2 - 1. The cache never requests a column group or row outside the plane. A chroma tap at pair column c reads samples 2c (Cb) and 2c + 1 (Cr).

Note that A_u and A_v are formed in 1/32 pixel from two truncated products, although U0 has room for 2^-15. This biases the row start by up to -2/32 pixel, and the model's self-check against floating-point geometry saw at most -4.3/32 pixel over a row. We accept this because it stays below a fifth of a pixel.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

With taps p00 (x0, y0), p01 (x0 + 1, y0), p10 (x0, y0 + 1) and p11 (x0 + 1, y0 + 1):

- top = p00 (32 - fx) + p01 fx and bottom = p10 (32 - fx) + p11 fx, exact.
- out = (top (32 - fy) + bottom fy + 512) >> 10, which rounds half up and never exceeds 1023.

A chroma pixel applies this once to the Cb taps and once to the Cr taps with the same weights.

Units
-----

Pose unit
~~~~~~~~~

Gyro samples arrive on the core clock. One pipelined 24 x 24 multiplier serves integration, interpolation and renormalization, and ``gyro_ready`` is low while it is busy with a row. A 16-by-32 restoring divider forms alpha. The 32-entry history covers 3.9 ms at 8 kHz. The unit releases rows in output order, and hands the homography unit a row job: row index, chroma flag, first and last flags of the frame, and the row pose. It keeps the pose of the last even luma row for the chroma row that follows.

The release is decided from registers. The next row time and its limit t_int + MARGIN are added a row ahead in 16-bit halves, the leads ts_newest - limit and local time - limit are registered, and the release flags follow a cycle later, so the flags are ignored for two cycles after the row time or the newest timestamp changes. In the same way the time step of a sample and the difference q_b - q_a of the two bracketing entries are registered a cycle before the multiplier reads them. These stages took the unit's setup misses at the slow corner (up to 101 ps after the tree in run ``r4``) out of the worst paths (run ``p1``).

The history depth follows from the release margin. A row reaches source rows up to about W/2 x sin(roll) below its own, which at 1080p and 10 degrees is 167 rows or 2.57 ms of readout at 15.43 us a line. The margin must cover that plus the ISP's write latency, and the bracketing samples must still be in the history, so the history must span more than the margin. Sixteen entries (1.875 ms) did not, and 32 entries (3.875 ms) do, up to about 1.3 ms of ISP latency at 10 degrees.

Homography unit
~~~~~~~~~~~~~~~

The unit evaluates the steps above on one pipelined 24 x 24 multiplier, about 45 products a row, and writes the six terms of the next row into the idle half of a double buffer while the coordinate generator works from the other half. The shortest row is a 1080p chroma row of 960 pairs, 480 cycles at two lanes and 320 at three, and one row's terms take under 150 cycles.

Coordinate generator
~~~~~~~~~~~~~~~~~~~~

Three 40-bit accumulators (U, V and W) advance by 16 steps at a time and load the next row's start values at a row boundary in the same cycle. This loop is a single adder and a 2:1 select, and is the known timing risk of the block. A pipelined exact divider turns each span point's numerators into (s_u, s_v). A row of N pixels needs N/16 + 1 span points, so at two lanes the divider must deliver a pair at least every 7 cycles (241 points in 1920 cycles of a 4K luma row) and at three lanes every 5. Span points go into a 32-entry span queue that runs ahead of the samplers, and at the same time to the cache's prefetcher as span segments. Per lane an interpolator forms each pixel's coordinate between two span points and saturates it.

Source cache
~~~~~~~~~~~~

The cache holds 64 blocks of 12 x 16 samples in eight single-port banks, one ``fakeram_256x64`` each behind ``hutia_sram``. A bank is selected by source row modulo 4 and word parity (a word is six samples). A bank word holds six samples in bits 59 to 0, and bits 63 to 60 are written as zero. The bank address is the block number and bits 3 to 2 of the row within the block. A block holds one 12-sample column of the source and a 16-row window whose top row is a multiple of 4. Four adjacent blocks form a group with one tag (plane, column group, window top) and a state per row. Slots, fills, gathers, replay, window moves and re-tagging follow the cache protocol chapter, which was model-checked before the cache RTL was written.

A hit goes from the registered source coordinate to registered taps in at most six cycles: tag and bank select, bank address, SRAM read, crossbar, sample select and tap register. A gather is issued only when the packer has a free entry for it and for every gather already in flight (a credit count), so the six stages never stall under AXI4-Stream backpressure and the fill scheduler's six-cycle tracking window is exact.

The prefetcher walks the span segments ahead of the gathers, claims a slot for each group a span reaches and requests, in each group, the rows that the span's pixels in that group can reach (bounded by pieces of four pixels, see the cache protocol). Fills are one source row of a group, a 64-byte INCR burst of four beats on AXI ID 0, with up to 48 bursts outstanding. A beat is one block row and writes two bank words. A slot frees only once its whole group is passed, so the usable prefetch lead is 15 groups (720 samples), 360 cycles of luma and 180 cycles of chroma at two lanes. The design read latency is 150 cycles at full rate. Longer latency stays correct and may lose rate.

Sampler and packer
~~~~~~~~~~~~~~~~~~

Each sampler lane computes one or two bilinear samples per cycle with a fixed latency of two cycles. The packer collects the lanes' samples in output order into 128-bit beats, marks ``m_axis_tlast`` on the last beat of each row, ``m_axis_tuser[0]`` on the first beat of a frame and ``m_axis_tuser[1]`` on every beat of a chroma row, and drives the stream through a two-entry skid buffer. Its input buffer returns one credit to the cache for every pixel group it takes out.

Unit boundaries
~~~~~~~~~~~~~~~

Every stream between units is valid and ready, except the gather results, which are credit-controlled. All are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - stream
     - from, to
     - contents
   * - configuration
     - ``hutia_regs`` to all
     - core copy of every configuration register, ``frame_start`` pulse, ``stop`` level
   * - row job
     - pose to homography
     - row index (12 bits), chroma, first row, last row, pose (4 x 24 bits)
   * - row terms
     - homography to coordinate generator
     - row index, chroma, first row, last row, U0, V0, W0, U step, V step, W step (signed 40 bits each)
   * - span segment
     - coordinate generator to cache
     - chroma, row index, first and last segment of the row, start and end points (signed 20 bits each)
   * - pixel group
     - coordinate generator to cache
     - ``LANES`` coordinates (unsigned 18 bits each), chroma, row index, first group of frame, last group of row, last group of frame
   * - taps
     - cache to samplers
     - per lane 2 x 2 taps (Cb) and 2 x 2 taps (Cr, chroma only) of 10 bits, fx and fy, the group's flags
   * - samples
     - samplers to packer
     - per lane one or two 10-bit samples and the group's flags
   * - credit
     - packer to cache
     - one pulse for each pixel group leaving the packer's input buffer
   * - status
     - all to ``hutia_regs``
     - frame count, busy, idle, sticky flags of the last frame, newest pose and timestamp

Throughput budget
-----------------

4K 4:2:0 at 120 frames/s is 1.2442 pixels per core cycle (luma samples plus CbCr pairs). Two lanes give 2.0 at best. We budget 3% for row starts, 15% for fill-write conflicts and 5% for misses, which leaves about 1.55. The ``4k120`` testbench run works flat out on 3840-wide rows with a 150-cycle read latency and prints ``FIGURE px_per_kcycle N`` (output pixels per 1000 cycles from the first AR to the last beat). The goal is at least 1245.

Read port load limits the roll at which full rate holds. At roll a a 48-sample group needs about 2 + 48 tan(a) luma rows or 2 + 24 tan(a) chroma rows of four beats. Two lanes cross a group in 24 luma or 12 chroma cycles, and the read port carries one beat a cycle. Full rate at two pixels a cycle therefore holds up to about 2 degrees of roll (0.86 beats a cycle on chroma rows). The 4K120 rate of 1.2442 pixels a cycle holds up to about 6 degrees, where the port is about 77% loaded. Beyond that the engine loses rate but stays correct. The ``rotation`` run measures 1330 output pixels per 1000 cycles on its 6-degree 4K frame at 0.66 beats a pixel. The read data channel transfers a beat in 88% of the frame's cycles and is held by a full fill buffer in most of the rest, so the rate there is set by how fast fill words find banks that the gathers leave free. For that reason each bank parity writes its oldest buffered word whose bank is free, not only the oldest beat's words, and ``m_axi_rready`` stays 1 while the buffer has room for one more beat, not a whole burst. Together these took the ``rotation`` run from 1228 to 1330 and the ``4k120`` run from 1791 to 1895. We specify at least 1550 output pixels per 1000 cycles up to 2 degrees at unit scale and the 4K120 rate up to 6 degrees, in place of the 10 degrees first planned, which the single read port cannot carry: at 10 degrees a 4K frame needs about 8,700 beats per 9,600 pixels, or 1.10 pixels a cycle at best.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - everything but the APB registers
   * - ``pclk``
     - ``pclk``
     - 5.0 ns
     - APB registers, asynchronous to ``clk``

- Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns, ``scan_en`` is 1 and ``test_mode`` is 1.
- ``rst_n`` and ``presetn`` are asserted asynchronously and released through a two-stage reset synchronizer in their own domain. ``test_mode`` bypasses both synchronizers. Every other flop has a synchronous reset or none, so all of them can become scan flops.
- Configuration crosses to ``clk`` as held data qualified by a synchronized request and acknowledge. The held copy is loaded when the request rises and is not cleared by ``presetn``. A pending request is cleared when the APB reset meets the core in reset, and after a core reset the core claims a request only once the APB side has answered, outside its own reset, that it sees the core out of reset. Status crosses back the same way. The stop bit has its own synchronizer and acts at any time. Each crossing is bounded by ``set_max_delay`` of one core period.
- Every register bank with an enable sits behind an ICG (through ``hutia_clock_gate``) whose test enable is ``scan_en``. Every clock gate in front of a register with a reset value is enabled while its domain's reset is asserted, because a synchronous reset acts only on a clock edge.
- Full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), each within one clock domain. The four reset-synchronizer flops are the only non-scan flops.

Clock gating
~~~~~~~~~~~~

``clk`` is gated in two levels. Each large unit (pose unit, homography unit, coordinate generator, source cache, packer) has a unit gate on ``clk``, and every register bank of the unit sits behind a register gate under it, so almost every register is two gates deep. A unit gate is on while its unit has work or holds data: while a frame runs for the units that only work in a frame, and while a sample is taken or integrated for the pose unit. Idle power is then the free clock trunk, the pose unit's timers and the APB registers.

Some registers stay nearer the root: the unit enable registers, the reset synchronizers, the handshake registers of the ports, the gyro ingress register (on a gate of its own, enabled by ``gyro_ready``), the pose unit's local time prescaler, local time and gyro timeout counter, which run while idle, its release leads, whose gate opens while a frame runs, the core's copies of STOP and of the frame events, the core side of the configuration and status crossings, the AXI port registers of the cache, and the sampler lanes and the packer's flag delay beside them, whose stages are enabled by their own valid bits. In the synthesized netlist of the RTL with this clocking (merge d8526ba), 53 registers of ``clk`` are ungated, 1,377 are one gate deep (652 of them the core side of the crossings) and 15,081 are two gates deep. The APB registers add 1,270 on ``pclk``, nearly all one gate deep.

The tree balances the depths: each gate's clock pin is placed early by the delay of the gate and the tree below it, so that every register of ``clk`` is clocked at about the same time, wherever it hangs. Port budgets count from the mean clock arrival at the registers, and sign-off holds every register on a port path within 50 ps of it, so the balance is what the port budgets rest on. Two rules follow for the enables:

- The enable of a unit gate comes straight from a register, computed a cycle ahead. Its clock pin is about two gate delays (about 220 ps at SS) earlier than its registers, which leaves about 590 ps for the enable. The unit gate is split into clones across the unit, so most of that goes into the enable's own wire and buffers, and the logic behind the cache's unit enable missed setup by 361 ps in a tree trial.
- No clock gate enable of ``clk`` depends combinationally on a port input. A register gate's clock pin is about 110 ps early, so an enable from an AXI input (400 ps) has about 400 ps left and one from the gyro port (550 ps) about 250 ps, before any logic. The pose unit's gates missed by 50 ps on ``gyro_valid`` in run ``final-6h``. Every input that decides a load goes into a register first, and the logic behind that register decides the enables.

The APB registers are gated the same way on ``pclk``. Their enables decode the APB inputs, which have 2.75 ns of a 5 ns cycle, so the second rule is not needed there.

Port registers
~~~~~~~~~~~~~~

Every AXI4, AXI4-Stream and gyro port is registered at the block's edge, so the registers on port paths are few (about 650) and all are interface registers placed near their pins:

- Gyro: ``gyro_valid`` and ``gyro_data`` are taken into an ingress register, and ``gyro_ready`` comes from a register. The pose unit works from the ingress register.
- Read address: ``m_axi_ar*`` come from an output register that holds its request until ``m_axi_arready``.
- Read data: ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast`` and ``m_axi_rvalid`` go into an input register, and ``m_axi_rready`` comes from a register. The cache's unit enable covers the read beats from registered state (reads outstanding, fill buffer occupancy), not from ``m_axi_rvalid``.
- Stream: ``m_axis_t*`` come from the packer's output register and skid buffer. ``m_axis_tready`` only selects which register loads. The gates of both registers are enabled from registered state.

The ports' own timing is unchanged by this (*hutia-eis interface specification*, Ports), and so is every handshake rule that it states.

Each SRAM has a clock gate of its own inside ``hutia_sram``, on ``clk`` and enabled with the cache's unit gate, so it is one gate deep and clocked no later than its address and data registers, which are two gates deep and whose paths into the SRAM are short.

In the layout, before the clock tree, a gate with more than 128 sinks is split into clones near its sinks. A gate clocked by another gate stays under it. Each gate and clone is placed at the centre of its sinks' clock pins, and the gate of each SRAM is upsized to drive the SRAM's 25 fF clock pin. After the tree, a register farther than 25 um from its leaf driver, which the tree builder leaves on sparse nets such as the unit enable registers on the free clock, gets a buffer halfway to it. Each register keeps the same gated clock. Moving every gate to its parent's clock (with an AND of both enables) put all gates at one depth, but left the clock network up to nearly 800 gates toggling every cycle and idle power at 24.5% of the 4K120 load against 15% (run ``final-3``). The tree built without its estimate of each gate's branch (runs up to ``final-6h``) clocked each register later by 100 to 125 ps for each gate above it, which put the port registers on both sides of the mean and failed port skew (*Clock arrival by gate depth*). With the estimate and the port registers of this clocking, the tree-only trials put every port register within about 40 ps of the mean at SS (*Clock tree of the clocking revision*).

The tree builder meets its estimate by padding branches with chains of single-fanout buffers, and on the routed tree of run ``p1`` these chains left the free clock's registers and the pose unit's about 70 ps after the mean at SS (the gyro port registers, 69.1 ps, failed port skew). After the tree, each chain that feeds registers only loses one buffer for each buffer delay by which its registers' mean arrival lies after the mean of all registers at SS, in up to six rounds. Under that rule chains above a clock gate keep their buffers, because the gate's clock pin sets the time its enable has. Port registers are the exception, wherever they sit: any chain, above a gate or not, loses buffers (its last one too, where that drives a single pin) until the latest port register of ``clk`` below it, through buffers and gates, is within 25 ps of the mean at SS, half the port skew limit, as long as no port register below it falls more than 25 ps before the mean and every gate enable below it keeps a positive setup slack. Without this rule, run ``rel-4`` left the gyro ingress registers behind ``pose.ingress_gate`` under 14 padding buffers, 86.4 ps after the mean at SS. With it, run ``rel-5`` removed 5 buffers by this rule, and every port register of ``clk`` was within 43.2 ps of the mean at SS.

The trimmed tree still spreads the registers of ``clk`` over about 250 ps at SS, and a setup path captured early in that spread and launched late cannot be repaired in logic (run ``rel-3``: ``cache.fetch.product_low`` clocked 146 ps before its source, -94.74 ps after the tree). After the trim, the leaf net of each capture register of a failing setup path therefore gets a buffer in front of its registers, port registers aside. A buffer is kept only if setup WNS does not get worse, TNS improves, and hold at those registers' data pins stays above -20 ps. Up to three rounds take the 20 worst leaf nets each. In run ``rel-4`` this kept 46 buffers, and the tree stage ended at -21.81 ps.

Power
-----

The standard-cell power at idle (no frame, gyro integrating) must be at most 15% of the 4K120 load, and at most 30% in 1080p60 preview. The 4K120 run works flat out, so the 4K120 load is its power scaled to the 4K120 duty (1244.2 / px_per_kcycle) plus idle power for the rest of the time. The 1080p60 run paces rows at the 1080p60 line rate (15,432 cycles a line) and its power window is exactly one 30,864-cycle period of two luma rows and one chroma row. The idle run holds exactly one gyro sample, and idle power is the power without a sample plus that sample's energy at 8 kHz. Each run stays under 50,000 cycles.

Floorplan
---------

- The core is a rectangle twice as wide as tall at 54% utilization (cells, taps and macros over the core on the placed database before clock tree synthesis). The plan's first estimate, about 9,000 um2 of placed logic and 5,618 um2 of SRAM, gave a core near 234 x 117 um. At RTL freeze the measured placed area is 18,824 um2 (run ``place-1``, after detailed placement: cells, taps and the eight SRAMs). 18,824 um2 / 0.54 = 34,859 um2 of core. The RTL changes after freeze (the clocking revision and the pipelining of the pose unit and the sampler) place at 56.42% of this core (run ``rel-1``; 56.16% in run ``p1``), above the 54% +/- 2 that the floorplan check holds, and the miss is listed. The die is what integration sees, so the die is the 2:1 rectangle: 270.54 x 135.27 um (36,597 um2), with a core of 266.22 x 130.95 um (4,930 sites by 485 rows, 34,862 um2) 2.16 um inside its edges.
- The eight SRAMs stand in one row in the south half as four facing pairs (one MY, one R0, pins toward a shared channel of 15 um that holds the bank registers, since narrower rows beside a macro get no taps). Pairs stand back to back 2 um apart under a hard blockage, so the row is about 200 um long and centred. Its bottom edge is about 12 um above the core edge, which leaves a band for the AXI port registers and the fill data bus. M5 to M7 route over the macros, whose obstructions cover M1 to M4.
- North of the row's centre sit the gather crossbar and the sampler lanes, so read data travels at most about 100 um. North of the row's east half sit the tags, prefetcher, fetch queue and fill scheduler, near the AR and R pins. The packer sits north of the row's west end, and its output and skid registers sit in the south band under the AXI4-Stream pins. The coordinate generator sits above the sampler. The pose unit and APB registers sit at the west edge next to their pins, with the homography unit between them and the coordinate generator.
- Detailed routing runs the router's stock schedule pass by pass in one session, until no violation is left. A timing ECO then works on the routed database with parasitics extracted from its wires. It swaps cells to a twin of another Vt, which has the same outline and pin shapes, so no wire moves. On a violating setup path the data path cells and flops go to SLVT, the launch clock's buffers to SLVT and the capture clock's buffers to RVT, and on a violating hold path the reverse. A swap is kept only if the slack it is for improves and the other gets no worse. Clock gates are never swapped. Hold buffers with a route of their nets are written in the ECO but switched off, because the router finds about 2,800 spacing violations on a routed database that it reads back, edited or not (*Release run rel-1*). Fill cells go in after the ECO.
- Signals route on M1 to M7. M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps whose M9 shapes are the block's supply pins. SRAM pins on M4 are reached by a macro grid. Static IR drop is at most 2% per rail with 4 mW per SRAM.
- Pins: both 128-bit interfaces on the south edge in the NoC bridge's order, west to east AXI4-Stream, AR, R, each LSB first (323 pins). Gyro, APB, clocks, resets and test ports on the west edge.
- Vt mix is LVT for flops, clock buffers and most logic, SLVT at most 35% of cells. Only the timing ECO puts flops in SLVT and clock buffers in SLVT or RVT.

RTL freeze
----------

The RTL is frozen at the content of ``rtl/`` in commit 5e48cf3, which every run from ``place-1`` on has used. From here an RTL change needs a reason from a report, a review or a failing test, written in its commit. The floorplan above is fixed from the placed area of that RTL. Run ``rel-1`` meets setup and hold at every corner, so no timing report calls for a further change.
