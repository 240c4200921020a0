hutia-eis integration notes
===========================

hutia-eis is one flat hard block with eight SRAMs inside. The chip connects two clocks, two resets, the gyro port from the sensor hub, the APB4 slave, the AXI4 read master, the AXI4-Stream master to the video encoder, the scan ports and one supply pair. The ports and their protocols are specified in *hutia-eis interface specification*. These notes give what the chip team needs on top of that to place, connect, time and test the block.

The views in ``views/`` and the figures below are from run ``rel-5``, which passed sign-off (*Run rel-5*). Release 1.0 is run ``rel-1``.

Outline and pins
----------------

- The die is a rectangle twice as wide as tall, 270.54 x 135.27 um, with the core 2.16 um inside each edge (266.22 x 130.95 um). This outline is fixed from the placed area at RTL freeze.
- South edge, west to east: the AXI4-Stream master (``m_axis_tdata[0]`` to ``[127]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser[1:0]``), then the read address channel (``m_axi_araddr[0]`` to ``[39]``, ``m_axi_arlen``, ``m_axi_arcache``, ``m_axi_arprot``, ``m_axi_arvalid``, ``m_axi_arready``), then the read data channel (``m_axi_rdata[0]`` to ``[127]``, ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rvalid``, ``m_axi_rready``). That is the NoC bridge's order, each bus LSB first. The 323 pins sit on M5 at a pitch of 0.672 um, centred on the edge, so the NoC bridge can abut the south edge.
- West edge, south to north: the gyro port, then ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``pclk``, ``presetn``, then the APB4 slave. The gyro port's budget (550 ps) allows for the sensor hub being across the die.
- Signals use M1 to M7 and pins are on M5 (south) and M4 (west). M8 and M9 carry only the power grid.
- The LEF abstract has obstructions on M1 to M7 over the whole core and the supply pins on M9. Chip signals may cross the block on M8 and M9 only between the supply straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``clk``
     - 1.0 ns
     - everything except the APB registers
   * - ``pclk``
     - 5.0 ns
     - APB registers, asynchronous to ``clk``

- Every crossing between the two clocks is inside the block and bounded by ``set_max_delay`` of 1 ns in the block's constraints. The chip needs no synchronizer of its own.
- Port budgets count from the mean clock arrival at the block's registers, so the chip's tree must deliver ``clk`` to the port at the time that puts that mean where the chip's own registers are clocked. In run ``rel-5`` the mean arrival at the registers of ``clk`` was 0.509 ns after the port at SS, 0.377 ns at TT and 0.303 ns at FF, and at the registers of ``pclk`` 0.207 ns at SS.
- Every register on a port path must be clocked within 50 ps of the mean (the specification's 5% of the period). In run ``rel-5`` every port register of ``clk`` was within 43.2 ps of the mean at SS, 29.0 ps at TT and 21.6 ps at FF (the earliest, ``cache.fetch.read_data``, set the figure), and every port register of ``pclk`` within 43 ps of its own mean against its limit of 250 ps.

Port budgets
------------

Delays are outside the block, before the mean clock arrival of the block's registers, at SS with 5% OCV. The block meets its part of each path in the remaining time.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - load and driver
   * - AXI4-Stream and AXI4 read
     - 400 ps
     - 400 ps
     - 5 fF, driven by ``BUFx4_ASAP7_75t_R``
   * - gyro
     - 550 ps
     - 550 ps
     - 10 fF, ``BUFx4_ASAP7_75t_R``
   * - APB4 (on ``pclk``)
     - 2.25 ns
     - 2.25 ns
     - 10 fF, ``BUFx4_ASAP7_75t_R``
   * - scan ports (shift mode, 100 MHz)
     - 3.0 ns
     - 3.0 ns
     - 10 fF, ``BUFx4_ASAP7_75t_R``

The hold budget of every port is 0 ps: the chip may launch or capture at the mean arrival. The block's constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc`` (ps and fF, the units of the ASAP7 libraries), which state these budgets.

Resets
------

- ``rst_n`` and ``presetn`` may be asserted asynchronously. Each is released through a two-stage synchronizer in its own domain, so the chip need not synchronize the release. ``test_mode`` bypasses both synchronizers.
- ``presetn`` must stay low for at least two ``pclk`` cycles.
- Either reset may be asserted alone. What each does to the other domain, and what an access in the first cycle after it sees, is specified in *hutia-eis interface specification*, Resets. The testbench covers each reset alone in mid-traffic (``test=core_reset``, ``test=apb_reset``), a request pending across ``presetn`` with ``rst_n`` after it (``reset_pending`` of ``make bench-extra``), both resets together with a request pending (``reset_both``), and power-up with every flop at a random value (``power_up``).
- The AXI4 read port and the AXI4-Stream port share ``rst_n`` with the interconnect's read port and the encoder's sink, as the AMBA rule for the two ends of an interface requires. Where the chip cannot reset those with the block, a core reset alone must follow the stop procedure below, or beats owed on the read port land in the next frame.

Stop and idle
-------------

To quiesce the block, software writes ``CTRL.STOP`` = 1 and polls ``STATUS.IDLE``. With STOP set, no new frame, row, gather or read is started. Reads and gathers in flight complete, and beats already formed are still offered on the stream, so the encoder must keep accepting beats until IDLE reads 1. IDLE is 1 once no read is outstanding and the stream is empty. ``rst_n`` may then be asserted alone. Clearing STOP resumes a frame where it stopped.

Between frames, with no START pending, every unit except the pose unit's gyro integration and the APB registers has its clock gated off. There is no power-down mode beyond that.

Supplies and IR drop
--------------------

- One supply pair, VDD and VSS at 0.7 V nominal (0.63 V at SS). The block's supply pins are its M9 straps, which the chip grid connects from above.
- The block's grid has M1 and M2 rails, M5 and M6 straps, M7 straps and M8 and M9 straps. The SRAMs' M4 supply pins are reached by a macro grid.
- Static IR drop was 1.18% (8.26 mV) on VDD and 1.18% (8.28 mV) on VSS in run ``rel-5``, against the specification's 2% per rail, with 4 mW for each SRAM and the cells' power of the 4K120 workload. It was computed by sign-off with the supply fed at every M9 strap. A chip whose bumps feed fewer points sees more drop, and since the drops of the chip grid and the block add, the chip's budget must leave the block its share.

Power
-----

Standard-cell power at TT with the final SPEF, from the netlist's activity in each testbench run (run ``rel-5``):

.. list-table::
   :header-rows: 1

   * - workload
     - share of the 4K120 load
     - specification
   * - idle (no frame, gyro integrating at 8 kHz)
     - 12.1%
     - at most 15%
   * - 1080p60 preview
     - 22.4%
     - at most 30%
   * - 4K120
     - 16.864 mW (the load itself)
     -

SRAM power is not in these figures. The SRAM model has only a typical Liberty view, so any SRAM power figure, and the 4 mW per SRAM used for the IR drop, is an estimate.

Scan
----

- Full scan with 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Fifteen chains are in the ``clk`` domain and one in the ``pclk`` domain. The four reset-synchronizer flops are the only non-scan flops.
- Shift mode: ``scan_en`` = 1 and ``test_mode`` = 1, both clocks at 10 ns (100 MHz). Every clock gate's test enable is ``scan_en``, so all gated clocks run during shift.
- Every scan cell drives QN, so each stage inverts the shifted bit. The chain order and length come with the hand-off netlist.
- Capture uses functional clocks with ``scan_en`` = 0 and ``test_mode`` = 1.

Timing of SRAM paths
--------------------

The ``fakeram_256x64`` SRAMs have a single typical Liberty view, which the constraints derate by 10% at every corner. Every figure that rests on it is an estimate: timing of paths into and out of the SRAMs, the Liberty arcs of the block that pass through an SRAM, and SRAM power.

Views
-----

``make flow`` writes the GDS, and ``make views`` writes the others from the final database into ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``hutia_eis.lef``
     - abstract of the block: pins, obstructions on M1 to M7, supply pins on M9
   * - ``hutia_eis.v``
     - netlist of the final database
   * - ``hutia_eis_func.sdc``, ``hutia_eis_shift.sdc``
     - constraints of each mode as sign-off times them, written at SS from ``constraints/func.sdc`` and ``constraints/shift.sdc`` on the final database, with each port budget's reference pin resolved and each of the block's timing derates once
   * - ``hutia_eis_slow.lib``, ``hutia_eis_fast.lib``
     - timing models at SS and FF
   * - ``hutia_eis_slow.spef``, ``hutia_eis_fast.spef``
     - parasitics of the final database

Each timing model is written in a session of its own with one corner loaded, because with both loaded the fast model takes the slow clock-to-output times. The models are written without the SDC's port driving cell, which would otherwise count into every arc and make hold at the chip level look better than it is.

In run ``rel-5`` the models' input setup and hold arcs and clock pin capacitances equal the final database's timing without derates at the same corner (``make liberty-arcs``). The latest clock-to-output arcs are within 3.8 ps of it, but the earliest are 17 to 31 ps later at SS and 6 to 15 ps later at FF, so hold at the chip on paths from the block's outputs reads up to that much better against the models than against the block itself. The chip should leave that margin on those paths. The models carry no on-chip variation derate, although they are written with the SDC's derates loaded, so the chip's timing must apply its own to the block's arcs. The SDC of each mode carries the block's own derates and budgets as sign-off timed them.

What is not signed off
----------------------

The sign-off command passed on run ``rel-5`` (see the README for the verdict and its commit). One target of the project's own floorplan check is missed and listed in ``signoff/pending``: the placed utilization is 56.23% of the frozen core against 54% +/- 2. It does not change the outline, pins or timing that the views give. Figures that rest on the SRAMs' typical-only Liberty (SRAM path timing, arcs through the SRAMs, SRAM power) are estimates. The worst hold path at FF (+3.2 ps) ends at an SRAM's write data pin (``cache.gather.fill_word[0].value[6]`` to ``cache.gather.bank[4]``), the worst setup path at SS (+3.0 ps) is inside the cache, and the earliest port register of ``clk`` is 43.2 ps before the mean at SS against 50 ps, so the block leaves little margin of its own on these.
