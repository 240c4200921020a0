Repair effort at global route
=============================

Run ``route-1`` took the detailed-placed database of ``place-1`` (RTL 5e48cf3) into the clock tree, timing repair and global routing, on six threads. It started from a copy of that placement, so synthesis and placement were not run again. The unit clock gate paths of ``cts-1`` are still in this RTL, and they were expected to fail setup. The run had not left global routing when it was stopped, so detailed routing, fill, the final report, the GDS and the views have not run yet. The hooks it used for the later stages (global-route repair limit, final report, views) are still being written and have not landed.

Clock tree
----------

The eight SRAM clock pins came off the net before the tree, and each went onto a leaf of its own afterwards:

::

    cts_pre.tcl: 8 SRAM clock pins taken off the tree
    cts_post.tcl: cache.gather.bank\[0\].sram.macro clocked from clknet_leaf_34_cache.cache_clk_regs
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 159 delay buffers

The tree builder balances gated branches against free ones by itself, and it added 179 delay buffers over both clocks. ``-balance_levels`` is reported as obsolete (CTS-0132) and has no effect, so the settings leave it out. With placement parasitics after repair, the SRAM clock pins arrive at 651 to 751 ps and the ``clk`` flops at 500 to 758 ps. The unit gates still sit near the root, which leaves 548 ps of setup skew at ``cache.unit_gate.icg``.

Repair after the tree
---------------------

The SDC is read again once the tree is built. Setup and hold are then repaired at SS and FF together in one session, which took 20.7 minutes. Setup stopped at the unit gate enable, as in ``cts-1``, while the repair's own total fell from -25.4 to -14.7 ns (-10.9 ns in the report after it). Hold repair inserted 4,484 buffers and then gave up:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4484 hold buffers.
    worst slack max -230.51
    tns max -10905.50
    worst slack min -137.52
    tns min -21081.38

Most of the remaining hold misses are on scan shift paths. At FF, 1,123 endpoints fail on a scan input, 190 on a data input and 75 elsewhere, among them the address pins of ``cache.gather.bank[1]`` at -92 ps. The shift paths join flops whose clocks differ by the gate skew above, and a hold buffer there would break setup, which repair does not allow. We expect most of these misses to go with the registered enables.

``repair_timing -max_iterations 200`` was tried first as a bound on this repair. Setup repair ran past iteration 860 regardless, so the option was taken out again.

Global route
------------

Global routing found no overflow with the platform's layer adjustments, so we set none of our own:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              750136        270471           36.06%             0 /  0 /  0
    M3             1067500        351590           32.94%             0 /  0 /  0
    Total          4685056        947150           20.22%             0 /  0 /  0

Pin access took 19 minutes of the stage and routing under one minute (708,906 um of wire). The repair that follows is what this run decided. A full second setup pass would cost as long as the first for little gain, so the global-route hook limits setup repair to the worst 5% of the violating endpoints (``TNS_END_PERCENT``). Hold repair is not limited.

The limit keeps the endpoint count down but not the time. Setup repair still took about 23 minutes for 37 of 758 endpoints, because the unit gate endpoint alone used most of 722 iterations and the closing pass another 300. It ended at -238.4 ps with 644 endpoints failing. Hold repair then started on 2,744 failing endpoints with global-route parasitics:

::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -126.118 | -19692.941 | homography.terms_valid$_SDFFE_PN0P_/SI
         1050 |       0 |    2449 |            0 |    +0.9% | -88.316 | -3949.466 | homography.terms_valid$_SDFFE_PN0P_/SI

It was still running 74 minutes into the stage. Both repairs at this stage are slow only because of the unit gate skew, so the limit stays as it is until the new RTL has been through the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run time (min)
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold TNS (ns)
   * - detailed placement (``place-1``)
     - n/a
     - -44.9
     - -1.30
     - -16.7 (ideal clocks)
     - -0.41
   * - clock tree, before repair
     - 33.5 for the whole stage
     - -491.3
     - -92.1
     - -712.9
     - not reported
   * - clock tree, after repair
     - 20.7 of the 33.5
     - -230.5
     - -10.9
     - -137.5
     - -21.1
   * - global route, after setup repair
     - about 47 so far
     - -238.4
     - not reported
     - -126.1
     - -19.7
   * - global route, during hold repair
     - 74 so far
     - n/a
     - n/a
     - -88.3
     - -3.95

Setup is at SS and hold at FF. The figures before repair at the tree still use the SDC as read before the tree, which times the ports against an ideal clock. Global-route overflow was 0.

Not run or not checked
----------------------

- Detailed routing, its DRC count, antenna repair and check, fill, the final report with SPEF read for each corner, the GDS merge and the views. The view script was run once on the placed database, with extraction left out, to check that it writes the LEF, the netlist and a Liberty view for each corner.
- ASAP7 has no antenna rules, so the antenna figures will be zero whatever the routing.
- The stage stamps in the run folder carry the settings as launched, with ``-balance_levels`` and ``-max_iterations`` still in them, so a new ``make`` reruns the tree.
- The signoff command was not run.

Run route-2: the stages after global route
------------------------------------------

``route-2`` took the tree database of ``route-1`` through global routing without any repair (``SKIP_INCREMENTAL_REPAIR = 1``) and into detailed routing, on six threads, to see the later stages' time and memory before a real run reached them. Global routing, mostly pin access, took 20.7 minutes (708,906 um of wire, no overflow). The first pass of detailed routing had reached half of the design after 31 minutes, with 6,022 violations and 23.4 GB of memory:

::

    Completing 50% with 6022 violations.
    elapsed time = 00:30:39, memory = 23384.68 (MB).

It was stopped there, because the run ``final-1`` was about to start its own detailed routing and the machine has 47 GB. Its timing came from the tree of ``route-1``, so it had nothing to decide beyond time and memory: detailed routing needs about an hour a pass at this size and cannot run twice at once here.
