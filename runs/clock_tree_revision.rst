Clock tree of the clocking revision
===================================

Run ``final-6h`` missed port skew (162.9 ps at SS against 50) and clock slew (97.9 ps at TT against 60), and its setup miss (-50.4 ps) ended at a pose unit gate enable fed by ``gyro_valid``. The clocking revision of the plan (Clock gating, Port registers) registers every AXI, AXI4-Stream and gyro port at the edge, takes every clock gate enable from registered state and never from a port input, gives each SRAM its own gate in ``hutia_sram``, and lets the tree builder balance the gate depths with its own insertion delay estimate.

We judged the tree at the tree stage, without the stage's repair, on placed databases of the new outline (270.54 x 135.27 um). Each trial, run by a scratch script that is not in the repository, copies the placed database, builds the tree with the flow's ``cts_pre.tcl`` and ``cts_post.tcl`` up to the point where the SDC is read again, and then measures in one session with both corners loaded: the clock arrival at every register by sign-off's own measure (``::clock_arrival::latencies`` of the sign-off SDC helper, the mean of early and late arrival), the deviation of each port register from the mean of all registers of ``clk``, the slew at every register clock pin, and setup at every clock gate enable before repair. Port registers are the registers that an input port reaches or that reach an output port, scan and clock ports aside. The slew figures here are at SS, where sign-off's limit is at TT, so they are pessimistic.

Trials
------

``tA`` and ``tB`` used the RTL of ``final-6h`` (5e48cf3) with the new outline. ``nA`` to ``nF`` used the RTL of merge d8526ba, the first with the revised clocking (before the fetch fixes of d9ec01c and e73f76e and the fill change of 1e97178), and ``nG`` and ``nH`` the placed database of run ``r3`` (RTL e73f76e).

.. list-table::
   :header-rows: 1

   * - trial
     - RTL
     - tree
     - port registers
     - port skew SS (over 50 ps)
     - port skew FF (over 50 ps)
     - register clock slew at SS, max (over 60 ps)
     - worst gate enable setup before repair
   * - ``tA``
     - 5e48cf3
     - ``-no_insertion_delay``, gates at their sinks' centre
     - 1,434
     - 177.0 ps (1,274)
     - 113.4 ps (1,202)
     - 234.1 ps (59)
     - -279.1 ps, ``cache.slot[14].row_gate``
   * - ``tB``
     - 5e48cf3
     - insertion delay, gates centred
     - 1,434
     - 58.3 ps (338)
     - 51.8 ps (17)
     - 232.7 ps (46)
     - -370.5 ps, ``cache.unit_gate``
   * - ``nA``
     - d8526ba
     - ``-no_insertion_delay``, gates centred
     - 353
     - 233.6 ps (139)
     - 141.9 ps (70)
     - 233.3 ps (359)
     - -188.2 ps, ``cache.slot[11].row_gate``
   * - ``nB``
     - d8526ba
     - insertion delay, gates centred
     - 353
     - 40.7 ps (0)
     - 28.1 ps (0)
     - 233.0 ps (323)
     - -271.0 ps, ``cache.fetch.fill_buffer.slot[6].gate``
   * - ``nC``
     - d8526ba
     - as ``nB``, SRAM gates ICGx4, ``-sink_clustering_max_diameter 20``
     - 353
     - 41.1 ps (0)
     - 28.5 ps (0)
     - 142.7 ps (323)
     - -270.8 ps, as ``nB``
   * - ``nD``
     - d8526ba
     - as ``nB``, SRAM gates ICGx4, leaf gates split at 30 um
     - 353
     - 86.1 ps (34)
     - 54.4 ps (1)
     - 142.7 ps (30)
     - -317.9 ps, ``cache.fetch.request_queue.slot[1].gate``

   * - ``nE``
     - d8526ba
     - as ``nD``, and a buffer near every register farther than 40 um from its leaf driver
     - 353
     - 86.0 ps (35)
     - 54.4 ps (1)
     - 64.2 ps (13)
     - -317.9 ps, as ``nD``
   * - ``nF``
     - d8526ba
     - as ``nB``, SRAM gates ICGx4, no split by extent, leaf buffers at 25 um
     - 353
     - 74.3 ps (2)
     - 38.7 ps (0)
     - 65.4 ps (9)
     - -270.8 ps, as ``nB``
   * - ``nG``
     - e73f76e
     - as ``nF``, port registers without leaf buffers
     - 353
     - 47.7 ps (0)
     - 20.1 ps (0)
     - 92.5 ps (11), at ``pose.gyro_ready``
     - -232.3 ps, ``pose.unit_gate``
   * - ``nH``
     - e73f76e
     - as ``nF``, each leaf buffer halfway between driver and sinks
     - 353
     - 70.9 ps (1), ``pose.gyro_ready``
     - 27.2 ps (0)
     - 62.3 ps (8)
     - -217.6 ps, ``pose.unit_gate``

Port registers at the edge took their count from 1,434 to 353, and the tree builder's insertion delay estimate put all of them within 41 ps of the mean at SS (``nB``), where the flow's ``-no_insertion_delay`` left the ungated ``pose.gyro_ready`` 233.6 ps early (``nA``). The flow now builds the tree with the estimate.

The balanced tree clocks each gate early by the delay of its branch, about 200 ps for a register gate and more for a unit gate, and in ``nB`` 951 endpoints missed setup before repair (TNS -77.4 ns). By class, at their causes:

- The fill buffer and request queue entry gates (-271 and -261 ps) waited for the push decision, which for the fill buffer follows the fill scheduler's bank arbitration. A free tail entry now loads in any cycle that the buffer may take data, and the push only counts it (d9ec01c).
- ``cache.fetch.base_group`` (-234 ps, and -173 ps at placement with ideal clocks) was the queue's read select and a 34-bit sum in one stage. The queue head is registered (d9ec01c), and the group goes into the low base bits a stage ahead of the carry into the upper bits (e73f76e).
- The slot row gates (-221 ps) waited for the miss arbitration and request grant, about 20 cells from ``cache.refresh``. The row states now load on the cache unit clock with their conditions in the data path (fd1b11b).
- ``cache.unit_gate`` (-170 ps) is reached from the reset synchronizer through the reset tree (``|| !reset_n``), about 640 ps, against a clock pin 230 ps after the port. This is left to the tree stage's repair.

A tree stage with its repair on the d8526ba database (``cts-r1``, flow of 8fb742f on 8 threads) was stopped after 2,320 setup repair iterations at WNS -89.6 ps and TNS -23.0 ns, with ``cache.fetch.base_group`` still the worst endpoint, since the fixes above were in the RTL by then.

Clock slew had two causes, each traced on the database:

- Each SRAM's own gate, an ICGx1, drove the SRAM's 25 fF clock pin directly: 233 ps. ``cts_pre.tcl`` upsizes these gates to ICGx4, which left 62 ps (``nC``).
- The packer's input buffer entries spread each gate's registers over about 45 um, and the tree builder drove them from leaf buffers up to 42 um away (102 ps on 271 pins). A smaller clustering diameter (``nC``) changed nothing, since the builder fell back to an 84 um diameter on those nets. Splitting each leaf gate whose registers spread more than 30 um into clones (``nD``) took the pins over 60 ps from 323 to 30. It made 459 more clones from 140 gates. It also moved the gyro ingress registers 51 ps late of the mean at SS, and ``packer.frame_done`` 86 ps.
- The few registers on the free clock (the unit enable registers and the cache's copies of STOP and frame start, from x = 71 to 205 um) shared leaves up to 130 um across: 142.7 ps at ``cache.start_local``. ``cts_post.tcl`` now buffers every register or SRAM farther than a set distance from its leaf driver: 64.2 ps at 40 um (``nE``, with the split by extent), 65.4 ps at 25 um without the split (``nF``). The split by extent is off since then (``HUTIA_GATE_SPAN`` = 0), because it moved 35 port registers over 50 ps.
- A buffer next to its group adds its delay at the end of the long wire: run ``r3`` clocked ``pose.gyro_ready`` 91.4 ps after the mean. Without a buffer on port registers (``nG``) the skew held but the register's slew was 92.5 ps. The buffer now stands halfway between the driver and the group (``nH``), which leaves ``gyro_ready`` 70.9 ps late at SS and the slew at 62.3 ps at SS. That one register is still open.

Run r3 to global route
----------------------

Run ``r3`` took RTL e73f76e from an empty build folder through global routing with the flow of c643903 (leaf buffers next to their groups, as in ``nF``), on 8 threads up to placement and 10 after:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS
     - setup TNS
     - hold WNS
     - other
   * - synthesis
     - about 3 min
     - 
     - 
     - 
     - 93,306 cells, 17,983 um2
   * - placement
     - about 15 min
     - -104.0 ps (ideal clocks, ``cache.decode_count[1]``)
     - -11.2 ns
     - 
     - 19,487 um2, 56% of the core
   * - tree and its repair
     - 17.8 min
     - -264.4 ps before repair (``pose.unit_gate.icg/ENA``), -80.4 ps after (``pose.row_time[31]``)
     - -6.32 ns
     - 317 hold buffers
     - 24 gates split into 90 clones, 179 leaf buffers
   * - global route and its repair
     - 16.5 min
     - -105.9 ps with the SDC read again on the global route's parasitics, -90.4 ps after repair
     - -9.39 ns
     - +10.0 ps after 494 hold buffers
     - 0 overflow, 787,246 um, 61% utilization

The tree and global route stages took 18 and 17 minutes, against 76 and 71 minutes on 12 threads in run ``final-6``, because the hold repair no longer meets thousands of endpoints. On the tree stage's database, measured as in the trials (both corners in one session, placement parasitics), port registers stood within 91.4 ps of the mean at SS (only ``pose.gyro_ready`` over 50 ps, see ``nH``) and 45.1 ps at FF, register clock slew reached 70.0 ps at SS (10 pins over 60 ps), and the worst gate enable read -14.5 ps after repair (``cache.prefetch.request_gate``).

The remaining setup misses are not at the clock gates. They are wide sums that the flow maps as long carry chains: the pose unit's row time and release leads (``pose.row_time[31]``, ``pose.release_by_gyro``, -100 to -76 ps after the tree), the multiplier's operand select, and the sampler's ``cr_top``. The run was not taken to detailed routing, since setup is about 90 ps short and the flow's rule is to route only within about 20 ps.

The picture shows the placement density of the global route database (``runs/r3_global_route.png``).

``scripts/power_ratios`` on ``r3``'s global route netlist, without parasitics (so with no wire capacitance) and therefore an estimate that reads low, gave 12.5% of the 4K120 load at idle and 22.5% in 1080p60 (idle 1.781 mW, 4K120 load 14.272 mW at 1895 pixels per 1000 cycles), where ``final-6h`` read 8.6% and 18.8% with its final SPEF. Of the idle standard-cell power, 1.265 mW is the clock network, which now carries the tree builder's balancing buffers on the free clock, about 400 gates and clones whose clock pins toggle while their parents run, and the leaf buffers. With wire capacitance added, idle power may pass the 15% limit, so the idle clock network is the next thing to cut.

Not checked: slew at TT (the limit's corner; the figures above are at SS), power with parasitics, and every routed figure. The flow's SDC reading after detailed routing and in the ECO and final stages has not run yet.
