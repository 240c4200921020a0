hutia-eis integration notes
===========================

hutia-eis is one flat hard block. The chip connects two clocks, two resets, the gyro port from the sensor hub, the APB4 slave, the AXI4 read master and the AXI4-Stream master to the video encoder, and the scan ports. This note lists what the chip team needs beyond the interface specification.

Placement and pins
------------------

- The block is a rectangle twice as wide as tall. The current outline is 268.38 x 136.35 um (core 264.06 x 132.03 um), which is fixed at RTL freeze.
- Both 128-bit interfaces are on the south edge in the NoC bridge's order, west to east: AXI4-Stream, AR, R, each LSB first. The NoC bridge is meant to abut the south edge.
- Gyro, APB, clocks, resets and test ports are on the west edge. The gyro budget of 550 ps allows for the sensor hub being across the die.
- Signals use M1 to M7. M8 and M9 carry power only, and the M9 straps are the block's VDD and VSS pins. The chip grid connects to them from above.

Clocks and resets
-----------------

- ``clk`` is 1.0 GHz and ``pclk`` 200 MHz, asynchronous to each other. Every crossing between them is inside the block and is bounded by ``set_max_delay`` of 1 ns in the block's constraints.
- ``rst_n`` and ``presetn`` may be asserted asynchronously. Each is released through a two-stage synchronizer in its own domain, so the chip need not synchronize them.
- The AXI4 read port and the AXI4-Stream port share ``rst_n`` with the interconnect and the encoder's sink. If the chip cannot reset those with the block, software must set STOP and wait for IDLE before asserting ``rst_n`` alone.
- The block's clock tree has an insertion delay of about 0.7 ns at SS in the first clock tree run. Port budgets are given against the mean clock arrival at the block's registers, so the chip balances its own tree to that arrival.

Constraints
-----------

The block's constraints are ``constraints/func.sdc`` (functional mode) and ``constraints/shift.sdc`` (scan shift). Both are written in ps and fF, the units of the ASAP7 libraries. Port delays are the specification's budgets: 400 ps on the AXI4 and AXI4-Stream ports, 550 ps on the gyro port, 2.25 ns on APB, and 3.0 ns on the scan ports in shift mode.

Test
----

- Full scan with 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Fifteen chains are in the ``clk`` domain and one in the ``pclk`` domain. The four reset-synchronizer flops are the only non-scan flops.
- Every scan cell drives QN, so each stage inverts the shifted bit. The chain order and length come with the hand-off views.
- In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.

Software
--------

The usual sequence is: program the configuration registers, write LOAD, send gyro samples, then write START for each frame with that frame's T0. A START may be written while the previous frame runs, and the core takes it when that frame ends. STATUS.PENDING shows whether a request is still waiting.

Views
-----

The hand-off views are GDS, LEF, Liberty at SS and FF, the netlist, SPEF and the SDC. ``make flow`` writes the GDS (``6_final.gds`` among the flow's results), and ``make views`` writes the others into ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``hutia_eis.lef``
     - abstract of the block, pins and obstructions
   * - ``hutia_eis.v``
     - netlist of the final database
   * - ``hutia_eis.sdc``
     - constraints of the final database in ``func`` mode
   * - ``hutia_eis_slow.lib``, ``hutia_eis_fast.lib``
     - timing models at SS and FF
   * - ``hutia_eis_slow.spef``, ``hutia_eis_fast.spef``
     - parasitics of the final database

Each timing view is written in a session of its own with one corner loaded, because with both loaded the fast model takes the slow clock-to-output times. The timing models are written without the SDC's port driving cell, which would otherwise count into every arc and make hold at the top look better than it is. The block is not signed off (see the README), so the views describe a block with open setup and clock items. Figures that rest on the fakeram SRAM model, which has a single typical Liberty view derated by 10%, are estimates.
