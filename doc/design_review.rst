hutia-eis plan review
=====================

The plan was reviewed before design work by readers who had only the requirements and the plan, and again later by a second reading of the plan. Each row below is a fault shown with a concrete case, the fix that the plan now carries, and the test or run that covers it. Bench runs are named by their plusargs (``test=edges`` and so on). Where a row says "open", the cover does not exist yet or has not passed, and the item is listed in the sign-off pending list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - At 1 degree of roll, output pixel (3839, 0) maps to u = 3857.5, which clamps to column 3839, and the footprint's second column 3840 lies in group 80, which does not exist. The fill reads the next row, and at the bottom row past the plane.
     - serious
     - Form the 2x2 footprint first, then clamp each tap index to the plane. No group or row outside the plane is requested.
     - ``test=edges`` with rotation and translation that put every output edge outside the source. The testbench's AXI slave fails any read outside the planes.
   * - S2
     - 16-bit timestamps wrap about every eighth frame at 1 us units. With a row time of 65,525 and the newest sample at 12 after the wrap, a plain compare never reports the sample as later and the frame stalls.
     - serious
     - All time arithmetic modulo 2^16 with a serial-number compare, interpolation on differences, margin plus history span below 2^15 units.
     - ``test=wrap``, a frame across a timestamp wrap, against the model.
   * - S3
     - A core reset with 32 bursts in flight leaves beats owed by the interconnect on the single ID, and they land in the new frame's fills.
     - serious
     - The AXI4 and AXI4-Stream ports share ``rst_n`` with their peers. A stop bit with an idle status lets software quiesce before a core-only reset.
     - ``test=core_reset``: a mid-frame core reset with the slave and sink reset alongside, then a correct frame; and STOP, IDLE, core reset with the slave not reset. A later reset cuts a frame with reads outstanding, a START pending and an APB read under way, and the START then runs exactly once from the copy it loaded.
   * - S4
     - Tag valid bits and the packer's skid buffer keep state through a core reset because their clock enables are 0, so stale beats or hits follow the reset.
     - serious
     - Every clock gate in front of a register with a reset value is enabled while its domain's reset is asserted.
     - ``test=core_reset``: the first beat after the reset carries the frame mark and matches the model, also after a reset that comes while the sink has held ``m_axis_tready`` low for 20 cycles with a beat waiting, and keeps it low through the reset.
   * - S5
     - With ``m_axis_tready`` held low, a frozen gather loses its SRAM read data or reads later than the fill scheduler assumed and collides with a fill write on a single-port bank.
     - serious
     - A gather issues only when the buffers behind the pipeline have room for every gather in flight (credits), so the six stages never stall.
     - ``test=backpressure``: 4K-wide rows with long random backpressure during fills, against the model.
   * - S6
     - (a) At 60 degrees of roll a group's pixels need rows 3 to 18, which no 16-row window holds, and the waiting pixel sits on a slot that may not be re-tagged. (b) A span's bounding box requests a row that group 0 never uses, the slot is re-tagged while that fill is in flight, and the late fill lands as valid in the new group.
     - serious
     - Re-tag a slot only when no gather that hit it is in flight and no fill for its tag is outstanding or buffered. A miss holds nothing and is replayed, and a pixel outside its window moves the window.
     - Both cases in the cache protocol models (``make model``), and ``test=rotation``, a large rotation that must complete and match the model. The last frame of ``test=edges`` zooms out 30 times, so each of its 45 spans, more than the span queue holds, reaches nine or more column groups.
   * - S7
     - The sampler and packer do not fit at the west end of the SRAM row: about 1,500 um2 up to the row top against about 1,440 um2 of cells.
     - serious
     - Gather crossbar and samplers north of the row centre, packer north of the row's west end with its output registers in the south band.
     - Trial placement (run ``place-1``): the SRAM row with logic in its channels places at 54% with no sampler path among the worst. Global routing of run ``final-6`` found no overflow on any layer.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - M1
     - Chroma row j taken at sensor row 2j is one row earlier than the luma row before it, so a forward-only bracket search picks the wrong pair in about 3% of chroma rows.
     - minor
     - Chroma row j reuses the stored pose of luma row 2j.
     - Every bench run with chroma rows, against the model.
   * - M2
     - A row needs W/16 + 1 span points (241 at 4K), so one pair every 8 cycles loses rate.
     - minor
     - At most 7 cycles a pair at two lanes, 5 at three.
     - ``test=4k120``, ``FIGURE px_per_kcycle``.
   * - M3
     - The shortest row is a 1080p chroma row of 480 cycles at two lanes, and with 40 groups a row, direct mapping modulo 16 makes group 7 wait for the previous row's group 39.
     - minor
     - Pose and homography sized to 480 (320) cycles. Slots taken round robin with a per-row offset.
     - ``test=1080p60``.
   * - M4
     - With no plane bit in the tag, a chroma row can hit luma data when a row fits the cache.
     - minor
     - Plane in the tag, all tags cleared at frame start.
     - ``test=1080p60`` and ``test=edges`` (narrow rows that fit the cache), against the model.
   * - M5
     - One valid bit per row lets the second and third spans of a group request a row still in flight, tripling luma fill traffic.
     - minor
     - A requested state per row.
     - ``test=4k120`` rate, and the cache protocol models.
   * - M6
     - A base 16 bytes past a 64-byte boundary makes some bursts cross 4 KB.
     - minor
     - Plane bases are 64-byte aligned, and the low six bits read as zero.
     - The testbench's AXI slave fails a burst that crosses 4 KB or is not 64-byte aligned.
   * - M7
     - 32 outstanding bursts carry 0.85 beats a cycle at 150 cycles of latency, below the 0.95 that chroma needs at 2 degrees.
     - minor
     - 48 outstanding bursts.
     - ``test=4k120``.
   * - M8
     - A ``presetn`` edge within 1 ns of the core's copy edge could tear the configuration copy.
     - minor
     - A held copy, loaded when the request rises and not cleared by ``presetn``.
     - ``test=apb_reset``: a START held behind a stopped frame, and another behind a running frame with reads outstanding, each run from the held copy after ``presetn``. Also the crossings check of sign-off.
   * - M9
     - The 8,000 um2 logic estimate left out scan flops, taps, port buffers and repair, which put placed utilization near 59%.
     - minor
     - Core near 234 x 117 um, fixed at RTL freeze from the measured placed area.
     - The placed run's utilization, held by the floorplan check in CI.
   * - M10
     - At 8 kHz a run under 50,000 cycles holds 0 or 1 gyro sample.
     - minor
     - Exactly one sample in the idle run. Idle power is the power without it plus its energy at 8 kHz.
     - ``test=idle``.
   * - M11
     - A 50,000-cycle 1080p60 window covers 3.24 lines, so its pixel count depends on where it starts.
     - minor
     - A power window of exactly one 30,864-cycle period.
     - ``test=1080p60``.
   * - M12
     - At three lanes the chroma lead is 120 cycles and chroma fill traffic 1.0 beat a cycle.
     - minor
     - 48 outstanding bursts, and the plan re-derives lead and row times if three lanes are chosen.
     - Not applicable at two lanes, the only configuration built. The testbench's AXI slave fails any run with more than 48 bursts outstanding.
   * - M13
     - The usable prefetch lead is 15 groups (180 chroma cycles at two lanes), leaving little margin over 150 cycles.
     - minor
     - Stated as 360 and 180 cycles. A run above 150 cycles checks that output stays correct.
     - ``test=errors`` with a 400-cycle read latency.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - At 10 degrees a 48-sample group needs about 10.5 luma or 6.2 chroma rows, so two lanes need 1.7 and 2.1 beats a cycle from a port that carries one. A 4K frame then reaches at best 1.10 pixels a cycle, below the 1.244 of 4K120.
     - serious
     - The plan derives the roll limits instead: full rate to about 2 degrees, the 4K120 rate to about 6 degrees, correct but slower beyond.
     - ``test=4k120`` at small roll (1895 pixels per 1000 cycles). ``test=rotation`` checks a 3840-wide frame at 6 degrees against the model and measures 1330 against the 1245 expected (RTL e73f76e), since the prefetcher requests in each column group only the rows that the span reaches there and fill words are written ahead of a held head.
   * - R2
     - In 1080p60 at 10 degrees a row reaches 167 rows further down, 2.57 ms of readout, but 16 samples at 8 kHz span 1.875 ms, so every row takes the oldest pose.
     - serious
     - A 32-entry history (3.875 ms), and the plan derives the margin against it.
     - Model and pose unit tests of the history, and the second frame of ``test=1080p60``: 1080p at 10 degrees of roll with samples 125 units apart and ``MARGIN`` = 3,750, the largest margin that keeps every bracket in the 32 entries. Row 0 waits for the sample after the one exactly ``MARGIN`` past it and takes the oldest entry as its bracket, against the model.
   * - R3
     - After a gyro timeout the timeout condition stays true, each row starts at once, and after about 18 rows the engine reads lines the ISP has not written.
     - serious
     - A local time advanced by core cycles from the last timestamp releases rows with the same exposure-plus-margin rule.
     - ``test=timeout``: rows released after samples stop come no faster than the line rate.
   * - R4
     - Configuration, which carried the stop bit, reached the core only at frame start, so idle could read 1 before the stop acted, and a core-only reset then orphaned reads.
     - serious
     - STOP has its own synchronizer and acts at any time. IDLE is the core's acknowledgement of STOP with reads, gathers and stream drained.
     - ``test=core_reset``, the STOP, IDLE, reset sequence with the slave not reset.
   * - R5
     - Source positions left of or above the frame had no defined conversion to unsigned 13.5, and three readings give three different edge pixels.
     - serious
     - Span points and interpolation stay signed. Each pixel is saturated to unsigned 13.5 just before its footprint, and W at or below zero gives the minimum span point.
     - ``test=edges`` against the model.
   * - R6
     - With extreme rotation two lanes need different windows of one column group. Each miss moves the window away from the other lane's, and the pair replays forever.
     - serious
     - Lanes that do not fit one window of a group are gathered one at a time, lowest lane first, and each window is held until its pixel's taps are captured.
     - Two-lane case in the cache pipeline model, and ``test=rotation``.

Clocking revision
-----------------

The revised clocking of *hutia-eis design plan* (Clock gating, Port registers) was reviewed the same way before its RTL was written, by a reader who had only the requirements and the revised plan and worked cases through the clocks, the reset of each domain, scan shift and capture, and idle power.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - C1
     - With the gyro ingress register under the pose unit gate, a sample that arrives while the gate is closed is lost, and after a core reset the gate waits for a sample that only an open gate can take, so integration never starts.
     - serious
     - The ingress register and its valid bit sit on a gate of their own on ``clk``, enabled by the registered ``gyro_ready``. ``gyro_ready`` is clocked every cycle, falls after every handshake and is 1 only while the register can take a sample.
     - Pose unit bench (``make unit-pose``): no sample is taken before the previous one is integrated. ``test=idle``, ``test=core_reset`` and ``test=timeout`` against the model.
   * - C2
     - A pose unit enable raised only while a sample is integrated misses the row pose jobs of a frame, the rows released by the local time and the local time tick, so rows wait for the next sample.
     - serious
     - The enable register is loaded from the unit's own work: sequencer not idle, a row waiting or pending, and the frame start, done and error pulses, which are registered first. The local time counter stays outside the unit gate, one gate deep.
     - Pose unit bench: no register gate is enabled and no sequencer register changes while the unit gate is closed. ``test=1080p60``, ``test=timeout`` and ``test=wrap`` against the model.
   * - C3
     - Unit enables raised for as long as a frame runs keep every unit clocked between rows, and at 1080p60, where a row takes 15,432 cycles and the work about 1,000 of them, the clock network alone would take most of the 30% budget.
     - serious
     - Every unit gate follows its unit's own work and held data (jobs, buffered groups, reads outstanding, beats held), not a frame flag.
     - Unit benches of the pose unit, homography unit and packer check that the unit clock is quiet when idle. Run ``rel-1`` (``scripts/power_ratios`` on the final netlist and SPEF at TT): idle 11.5% and 1080p60 21.9% of a 4K120 load of 16.768 mW, against 15% and 30%.
   * - C4
     - With one register more on the core's copy of STOP than on the frame start request, a START written together with STOP is acknowledged before the core sees STOP, and with the cache reading a later copy than IDLE, IDLE can read 1 while the cache starts one more read, which a core-only reset then leaves outstanding.
     - serious
     - One registered core copy of STOP (reset value 1) serves the acknowledge, the unit enables and IDLE. The request crossing is two registers longer than the STOP path. The cache registers STOP once more and computes its quiet flag from that copy, and IDLE also needs STOP from the cycle before.
     - Regs unit bench (``make unit-regs``): a START written with STOP while the STOP synchronizer resolves one edge late is not acknowledged. Cache unit bench: no read or gather starts or is outstanding while IDLE is 1. ``test=core_reset``: STOP, IDLE and a core-only reset with the slave not reset.
   * - C5
     - A handshake register behind a gate that opens only on traffic (``gyro_ready``, ``m_axi_arvalid``, ``m_axi_rready``, ``m_axis_tvalid``) keeps its value through a core reset, so a port offers or accepts a transfer while the logic behind it is in reset.
     - minor
     - These registers are clocked every cycle, or their gate is enabled while reset is asserted, and they clear at the first clock edge of the reset.
     - ``test=core_reset`` checks the four signals low during reset and until two edges after its release (*hutia-eis interface specification*, Resets), and the four-state run of ``scripts/xprop_sim``.
   * - C6
     - Each SRAM is one gate deep and its address and data registers two gates deep, so a balanced tree can still clock the SRAM later than its registers and eat the SRAM's hold time at FF, or earlier and cut setup at SS.
     - minor
     - The SRAM gate sits inside ``hutia_sram`` on ``clk``, and the bank registers' paths into the SRAM are short. SS setup and FF hold at the SRAM pins are judged in the flow.
     - Run ``rel-1`` (sign-off's slack check after routing): the worst path into or out of an SRAM has +193.4 ps of setup at SS (``bank[3]``'s ``rd_out[53]`` to ``cache.gather.lane[0].tap[3].word[53]``) and +1.15 ps of hold at FF (``cache.gather.fill_word[1].value[45]`` to ``bank[7]``'s ``wd_in[45]``), the block's worst hold path. Both are estimates, since the SRAM Liberty is a typical view read at every corner.
   * - C7
     - The plan's enable budgets mixed the gate's own delay into the time left for the enable, so the figures did not add up to the period.
     - minor
     - The plan gives the budgets from the clock pin's lead: about 590 ps for a unit gate's enable, 400 ps for an enable from an AXI input and 250 ps from the gyro port.
     - Document only.
