Runs
====

Each row is one run of the flow at ASAP7 SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty. WNS and TNS are setup figures of the flow's own report at the stage reached. Hold is at FF. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, flow
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - ``synth-1``
     - 5e48cf3, 590fe22
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 87,485 cells, 17,288 um2 with 5,504 um2 of SRAM Liberty area
   * - ``place-1``
     - 5e48cf3, 590fe22
     - detailed placement
     - -31 global, -45 detailed
     - -0.50 global, -1.30 detailed
     - -16.7 (ideal clocks)
     - not routed
     - not routed
     - 54.0% utilization of 264.06 x 132.03 um
   * - ``cts-1``
     - 5e48cf3, 590fe22 with an older tree hook
     - clock tree, stopped during repair
     - -232 after repair (-491 before)
     - -92.1 before repair
     - not reached
     - not routed
     - not routed
     - as ``place-1``

   * - ``place-2``
     - 2e0489d, 590fe22
     - global placement
     - -81
     - -22.1
     - not reached
     - not routed
     - not routed
     - 88,814 cells, 54% utilization
   * - ``route-1``
     - 5e48cf3, 590fe22 with clock tree, routing and view hooks not yet landed
     - global route, in hold repair
     - -230 after the tree, -238 after setup repair at global route
     - -10.9 after the tree
     - -138 after the tree, -88 during repair at global route
     - 0
     - not routed
     - 56% utilization after the tree (19,548 um2)

   * - ``route-2``
     - 5e48cf3, 590fe22 with the hooks of ``route-1``
     - detailed route, stopped in its first pass
     - -230 after the tree (database of ``route-1``)
     - -10.9 after the tree
     - -138 after the tree
     - 0
     - 6,022 at half of the first pass
     - as ``route-1``
   * - ``cts-try-a`` to ``cts-try-f``
     - 5e48cf3, trial scripts on the tree hook of 59e75b7
     - clock tree, before repair
     - -316 (stock) to -124
     - -53.9 to -19.5
     - -159 to -97 (SS and FF together)
     - not routed
     - not routed
     - as ``place-1``
   * - ``final-1``
     - 5e48cf3, 59e75b7
     - detailed route, stopped in its second pass
     - -28.6 after the tree, -46.3 after global route
     - -0.55 after the tree, -0.60 after global route
     - +9.7 after the tree and after global route (SS and FF together)
     - 0
     - 32,367 after the first pass
     - 20,619 um2 (59.1%), 107,297 instances after global route
   * - ``final-2``
     - 5e48cf3, 2d14814
     - detailed route, stopped at 60% of its first pass
     - -28.9 after the tree, -32.2 after global route
     - -0.70 after the tree, -0.39 after global route
     - -4.8 after the tree, +10.0 after global route (SS and FF together)
     - 0
     - 9,484 at 60% of the first pass (``final-1``: 12,145)
     - 20,642 um2 (59.2%), 104,357 instances after global route
   * - ``final-3``
     - 5e48cf3, ddb267a to global route; route and final stages of ee181ec and 0d3e6b0
     - GDS and the whole sign-off run, on the router's first pass (see *Routing pass by pass*)
     - -172.6 after detailed placement (ideal clocks), -63.3 after the tree, -57.6 after global route, -19.6 at sign-off (SS)
     - -6.82 after the tree, -1.02 after global route, -0.165 at sign-off (SS)
     - +6.1 after the tree, +9.7 after global route (SS and FF together), +0.5 at sign-off (FF, func mode)
     - 0
     - 24,003 after the first pass (``final-1``: 32,367); 12,427 markers and 1,313 shorts at sign-off
     - 54.1% after placement; 20,660 um2 (59.3%), 104,572 instances after global route; 20,661 um2 after routing
   * - ``cts-v``
     - 5e48cf3, ddb267a with a stronger SRAM gate clone on the nearest tree buffer
     - clock tree, after repair
     - -63.3
     - -6.86
     - +6.1 (7,691 hold cells, against 7,924)
     - not routed
     - not routed
     - as ``final-3``

   * - ``cts-nf128``
     - 5e48cf3, 1292804 with the tree hook of the ``noflat`` trials and clones of at most 128 sinks
     - clock tree, in hold repair
     - -259.1 before repair, -58.9 after setup repair
     - -54.3 before repair, -1.70 after setup repair
     - -217 before hold repair (9,523 endpoints); not ended
     - not routed
     - not routed
     - as ``final-3``
   * - ``final-4``
     - 5e48cf3, ``final-3``'s global route; route and final stages of 07db34e (``ROUTE_ROWS="0 1 3"``, 12 threads)
     - GDS and the whole sign-off run, after router rows 0, 1 and 3 (see *Routing pass by pass*)
     - as ``final-3`` to global route; -18.8 after routing (flow's report with the SPEF of each corner), -18.8 at sign-off (SS)
     - -0.027 after routing (flow's report), -0.133 at sign-off (SS)
     - +0.96 after routing (flow's report), +1.0 at sign-off (FF, func mode)
     - 0
     - 24,003 after row 0, 2,456 after row 1, 64 after row 3; 33 markers and 1 short at sign-off, 0 judged DRC markers on 76 windows
     - as ``final-3``; 586,219 um of wire and 966,304 vias
   * - ``final-5``
     - 5e48cf3, ab7e7dc to global route (3 threads); route stage of 07db34e, every row (12 threads); ECO and final stages of b8f5e84
     - GDS and the whole sign-off run, after router rows 0 to 6 (see *Stock route and timing ECO*)
     - -239.3 before repair and -60.9 after repair at the tree, -71.8 after global route, -31.07 after routing, -29.05 after the ECO (flow's report with the SPEF of each corner), -51.7 at sign-off (SS; +78.5 at TT)
     - -43.8 before repair and -4.43 after repair at the tree, -6.95 after global route, -0.714 after routing, -0.626 after the ECO
     - -110 after the tree (RSZ-0064), +10.0 after global route (SS and FF together), -4.48 after routing and after the ECO (SS and FF together), -4.5 at sign-off (FF, func and shift mode)
     - 0
     - 24,640 after row 0, 2,409 after row 1, 1,213 after row 2, 19 after row 3, 0 after row 6; at sign-off, with the patch wires lost in the ECO: 22,604 M2 minimum-area markers and about 6,700 more in the routing check, 21,679 judged DRC markers on 76 windows
     - 54% after placement; 100,210 cells with 9,267 hold buffers after the tree; 20,696 um2 (59%) after global route and after routing; 583,807 um of wire and 964,262 vias

   * - ``final-6``
     - 5e48cf3, beec54f to the tree (12 threads, from an empty build folder), global route of f258bc6; route, ECO and final stages of f258bc6 (12 threads)
     - GDS, views and the whole sign-off run, after router rows 0 to 4; the global route stage with beec54f's 20 ps hold margin was stopped (see *Rebuild and global route margins*, *Route and sign-off of final-6*)
     - -60.9 after repair at the tree, -71.6 after global route, -32.28 after routing, -31.93 after the ECO (flow's report), -50.3 at sign-off (SS; +76.7 at TT)
     - -4.43 after repair at the tree, -6.84 after global route, -0.621 after routing, -0.589 after the ECO
     - -110 after the tree (RSZ-0064), +9.9 after global route, -3.65 after routing and after the ECO (SS and FF together), -3.65 at sign-off (FF, func and shift mode; -0.072 at TT)
     - 0
     - 24,301 after row 0, 2,415 after row 1, 1,183 after row 2, 19 after row 3, 0 after row 4; at sign-off 0 routing violations and 0 judged DRC markers on 76 windows
     - 54% (18,857 um2) after placement; 20,696 um2 (59%), 106,379 instances with 1,637 hold buffers after global route; 101,944 cells and 59.4% on the final database; 583,685 um of wire
   * - ``final-6h``
     - 5e48cf3; ``final-6`` through detailed routing, then the ECO, final and views stages of 8a6f572 (12 threads) by ``make signoff`` on a clean clone
     - GDS, views, the whole sign-off run and the own checks, after the hold ECO (see *Hold ECO and make signoff of final-6h*)
     - -32.77 after the hold buffers, -31.35 after the Vt swaps and in the final report (flow's report), -50.4 at sign-off (SS; +76.3 at TT)
     - -0.642 after the hold buffers, -0.606 after the Vt swaps
     - +4.84 after the ECO (SS and FF together), +2.11 in the final report, +4.84 at sign-off (FF, func and shift mode; +12.0 at TT, +17.7 at SS)
     - 0
     - ECO route: 2,599 after the incremental pass, 77, 10, 10 and 0 after repair rows 3 to 6; at sign-off 0 routing violations and 0 judged DRC markers
     - 91 hold buffers; 102,035 cells and 59.4% on the final database; 583,860 um of wire
   * - ``eco-h1``
     - ``final-6``'s routed database and SPEF, hold buffers by a scratch script
     - ECO detailed routing, stopped in the router's second iteration
     - n/a
     - n/a
     - -3.65 before (91 endpoints under 5 ps targeted, 35 under 0); not measured after
     - n/a
     - 1,790 after the router's first iteration (32 min on 12 threads)
     - 91 buffers added, 982 nets rerouted (800 of them clock nets with a non-default rule)
   * - ``cts-t0``, ``cts-t2``, ``cts-t3``
     - 5e48cf3, beec54f with trial tree arguments, on ``final-6``'s detailed placement
     - clock tree, before repair
     - -230.0 (flow's settings), -361.5 (tree builder's insertion delay)
     - -40.7, -46.7
     - -253.3, -151.6 (SS and FF together)
     - not routed
     - not routed
     - as ``final-6``
   * - ``cts-ps1``
     - 5e48cf3, beec54f; ``final-6``'s tree stage database with the pose unit's clock delayed by hand
     - clock tree, after repair, without further repair
     - -62.7 before the change, -119.7 after it
     - -2.75, -4.22
     - -168.6, -146.5 (SS and FF together)
     - not routed
     - not routed
     - as ``final-6``
   * - ``cts-t4``
     - as ``cts-t0``, with the unit gates cloned at 24 sinks as ICGx4 cells
     - clock tree, before repair
     - -242.9
     - -40.9
     - -188.9 (SS and FF together)
     - not routed
     - not routed
     - as ``final-6``
   * - ``cts-t2r``
     - as ``cts-t2``, with the tree stage's repair
     - clock tree, stopped in setup repair
     - -139.7 after 1,000 iterations
     - -26.0
     - not reached
     - not routed
     - not routed
     - as ``final-6``
   * - ``cts-r1``
     - d8526ba, 8fb742f
     - clock tree, stopped during setup repair
     - -89.6 after 2,320 iterations (-264 before)
     - -23.0
     - not reached
     - not routed
     - not routed
     - 56% utilization of 266.22 x 130.95 um at placement
   * - ``r3``
     - e73f76e, c643903
     - global route
     - -104.0 at placement (ideal clocks), -80.4 after the tree, -90.4 after global route
     - -11.2 placement, -6.32 tree, -9.39 global route
     - +10.0 after global route's repair
     - 0
     - not routed
     - 93,306 cells after synthesis; 56% at placement, 61% after global route
   * - ``r4``
     - e73f76e, dfc32f2
     - detailed route, stopped in its second pass
     - -103.97 at placement (ideal clocks), -80.40 after the tree, -91.71 after global route
     - -11.23 placement, -6.15 tree, -14.69 global route
     - not repaired at the tree (-167.77 left); 554 hold buffers at global route
     - 0
     - 25,304 after the router's first pass (21.1 minutes on 12 threads)
     - 93,306 cells after synthesis; 55.88% at placement, 61% after global route
   * - ``p1-abc``
     - 2f30a88, dfc32f2 with ``REMOVE_ABC_BUFFERS = 1``
     - placement
     - not judged
     - not judged
     - not reached
     - not routed
     - not routed
     - 19,027 um2 after the floorplan stage, 19,566 um2 (56.1%) after global placement
   * - ``p1``
     - 2f30a88, 9152d8d
     - final database, views and sign-off (``SIGNOFF FAIL``: slack and clocks)
     - -62.70 at placement (ideal clocks), -7.77 after the tree, -26.90 after global route, -16.06 after detailed route, -14.66 after the ECO's Vt swaps and at sign-off
     - -5.56 placement, -0.055 tree, -0.478 global route, -0.177 at sign-off
     - +7.88 after the tree (1,903 hold buffers), +10.0 after global route (357 more), -7.36 at sign-off (6 endpoints; hold ECO off)
     - 0
     - 0 after 7 router passes (75 minutes on 12 threads); sign-off DRC 0
     - 93,478 cells after synthesis; 56.16% at placement; 105,764 cells and 61.4% on the final database
   * - ``rel-1``
     - 18db81f, 506c5ad
     - sign-off (one ``make signoff`` from an empty build folder, 12 threads)
     - -4.00 after the tree, -19.66 after global route, +9.56 after detailed route and at the final report, +7.24 at sign-off
     - -0.042 tree, -0.974 global route, 0 after detailed route
     - -35.32 after the tree (2 endpoints left), +10.0 after global route (304 hold buffers), +1.15 after detailed route and at sign-off
     - 0
     - 0 after 7 router passes (82 minutes on 12 threads); sign-off DRC 0
     - 93,143 cells after synthesis; 56.42% at placement; 107,363 cells and 61.7% on the final database
   * - ``rel-2``
     - cb49b99, 38f920d
     - sign-off (flow from an empty build folder, ECO, views and sign-off on it, 12 threads)
     - -29.12 after the tree, -44.00 after global route, -48.68 after detailed route, +2.13 after the ECO, +2.1 at sign-off
     - -0.501 tree, -0.752 global route, 0 after the ECO
     - +5.84 after the tree, -4.09 after detailed route, +3.12 after the ECO, +0.1 at sign-off
     - 0
     - 0 after 7 router passes (76 minutes on 12 threads); sign-off DRC pass
     - 93,927 cells after synthesis; 56.16% at placement; 106,071 cells and 61% on the final database
   * - ``rel-3``
     - 6006195, 38f920d
     - global route, stopped (flow from an empty build folder, 12 threads)
     - -94.74 after the tree, -109.6 after global route repair
     - -1.087 tree, -22.6 global route
     - +4.97 after the tree
     - 0
     - not routed
     - 93,708 cells after synthesis; 56.23% at placement
   * - ``rel-4``
     - 6006195, 551f9cf
     - sign-off, FAIL on port skew (flow from the tree stage on ``rel-3``'s build folder, ECO twice, 12 threads)
     - -21.81 after the tree, -42.34 after global route, -8.34 after detailed route, +2.06 after the ECO and at sign-off
     - -0.089 tree, -0.603 global route, 0 after the ECO
     - -13.33 after the tree, -1.13 after detailed route, +3.10 after the ECO and at sign-off
     - 0
     - 0 after 7 router passes (76 minutes on 12 threads); sign-off DRC pass
     - 93,708 cells after synthesis; 56.23% at placement; 106,555 cells and 61% on the final database
   * - ``rel-5``
     - 6006195, e1c9f9c
     - sign-off, PASS (flow from the tree stage on a copy of ``rel-4``'s build folder, ECO twice, 12 threads)
     - -24.72 after the tree, -37.29 after global route, -0.45 after detailed route, +2.99 after the ECO, +2.99 at sign-off
     - -0.155 tree, 0 after the ECO
     - -13.33 after the tree, -3.89 after detailed route, +3.19 after the ECO, +3.20 at sign-off
     - 0
     - 0 after 7 router passes (88 minutes on 12 threads); sign-off DRC pass
     - 93,708 cells after synthesis; 56.23% at placement; 106,434 cells and 61% on the final database

Records: ``synth-1`` and ``place-1`` in *Trial netlist*, ``cts-1`` and ``place-2`` in *Clock gates at the root*, ``route-1`` and ``route-2`` in *Repair effort at global route*, the ``cts-try`` runs in *Clock gates in the tree*, ``final-1`` and ``final-2`` in *First pass to GDS*, ``final-3`` and ``cts-v`` in *Spread placement*, ``final-3``'s route, GDS and sign-off run in *Routing pass by pass*, the tree-only power trials and ``cts-nf128`` in *Idle power trials*, ``final-4`` in *Routing pass by pass*, ``final-5`` to global route in *Scan ports, clock gates and the rails under the SRAM row*, and its route, ECO and sign-off run in *Stock route and timing ECO*. The rtl check's SRAM clock gates, traced on ``final-6``'s scan netlist, are in *SRAM clock gates and the rtl check*, and the ``cts-t`` and ``cts-ps1`` trials in *Clock arrival by gate depth*, ``final-6``'s rebuild to global routing in *Rebuild and global route margins*, its route and sign-off run and the ``eco-h1`` trial in *Route and sign-off of final-6*, and ``final-6h`` in *Hold ECO and make signoff of final-6h*. The tree-only trials ``tA`` to ``nH`` of the clocking revision, ``cts-r1`` and ``r3`` are in *Clock tree of the clocking revision*, and the rtl check on the new RTL's scan netlist in *SRAM clock gates and the rtl check*. ``r4``, ``p1-abc`` and ``p1`` are in *Pipelined pose unit and sampler*, and ``rel-1`` with the router run on ``p1``'s routed database in *Release run rel-1*, ``rel-2`` with its two ECO runs in *Run rel-2*, ``rel-3`` and ``rel-4`` in *Run rel-4*, and ``rel-5`` in *Run rel-5*.
