Repair effort at global route
=============================

Run ``route-1`` took the detailed-placed database of ``place-1`` (RTL 5e48cf3) through the clock tree, timing repair and global routing with the new routing, fill, final and view stages, on six threads. It started from a copy of that placement, so synthesis and placement were not run again. The unit clock gate paths of ``cts-1`` are still in this RTL and were expected to fail setup.

Clock tree
----------

The eight SRAM clock pins came off the net before the tree and each went onto a leaf of its own afterwards:

::

    cts_pre.tcl: 8 SRAM clock pins taken off the tree
    cts_post.tcl: cache.gather.bank\[0\].sram.macro clocked from clknet_leaf_34_cache.cache_clk_regs
    ...
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 159 delay buffers

The tree builder balances the gated branches against the free ones by itself (179 delay buffers over both clocks). ``-balance_levels`` is reported as obsolete (CTS-0132) and does nothing, so it is not in the settings. With placement parasitics after repair, the SRAM clock pins arrive at 651 to 751 ps at SS, against 500 to 758 ps for the ``clk`` flops. The unit gates still sit near the root, which gives 548 ps of setup skew on ``cache.unit_gate.icg``.

Repair after the tree
---------------------

The SDC is read again after the tree, and setup and hold are repaired at SS and FF in one session. This took 20.7 minutes. Setup stopped at the unit gate enable, as in ``cts-1``, while the total fell from -25.4 to -10.9 ns. Hold repair inserted 4,484 buffers and gave up with RSZ-0064:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4484 hold buffers.
    worst slack max -230.51
    tns max -10905.50
    worst slack min -137.52
    tns min -21081.38

Most remaining hold misses are scan shift paths. At FF, 1,123 endpoints fail on a scan input, 190 on a data input and 75 elsewhere, among them the address pins of ``cache.gather.bank[1]`` at -92 ps. The shift paths run between flops whose clocks differ by the gate skew above, and hold buffers there would break setup, which repair does not allow. We expect most of them to go with the registered enables.

A bound on repair that the setup stage ignores was tried first. ``repair_timing -max_iterations 200`` ran past iteration 860 without stopping, so it was taken out again.

Global route
------------

Global routing found no overflow with the platform's layer adjustments, so no layer adjustment of our own is set:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              750136        270471           36.06%             0 /  0 /  0
    M3             1067500        351590           32.94%             0 /  0 /  0
    Total          4685056        947150           20.22%             0 /  0 /  0

Pin access took 19 minutes of this stage, and the routing itself under one minute. The repair that follows is the one decision of this run. A second full setup pass would cost as long as the first for little gain, so the global-route hook limits setup repair to the worst 5% of the violating endpoints (``TNS_END_PERCENT``). Hold repair is not limited.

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
     - 33.5 for the stage
     - -491.3
     - -92.1
     - -712.9
     - n/a
   * - clock tree, after repair
     - (included)
     - -230.5
     - -10.9
     - -137.5
     - -21.1

Setup is at SS and hold at FF. The figures before repair still use the SDC read before the tree, which times the ports against an ideal clock.

Not run or not checked
----------------------

Nothing in this run was signed off, and the signoff command was not run.
