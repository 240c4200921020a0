Spread placement
================

Run ``final-3`` rebuilt the level from synthesis (RTL 5e48cf3, flow of ddb267a, eight threads) on a new machine, with two changes against ``final-2``: a spread placement and a clock gate clone of its own for each SRAM. Synthesis gave the same cell count as before (87,923 cells).

Placement
---------

In ``final-1`` the placer packed 10 x 10 um bins to 88% next to an empty strip east of the SRAM row. The cells fill only about half of the area beside the SRAMs, and a density target of 0.62 let the placer leave the rest empty. ``final-3`` places at 0.60 with a site of padding on each side of every cell, in global and in detailed placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` of 1):

::

    [INFO GPL-0019] Utilization:                    57.680 %
    [INFO GPL-0023] Placement target density:       0.6000
    [INFO GPL-0110] Timing-driven: new target density: 0.62823296

With the padding counted the cells need 57.7% of the free area, so the placer now spreads them over nearly all of it. The density map of the detailed placement (``runs/final3_density.png``, ``scripts/layout_picture.tcl`` with ``PICTURE_HEATMAP=placement``) has no empty strip and no bin near the 88% of ``final-1``.

.. image:: final3_density.png

Utilization stayed at 54.1% (18,859 um2). The spread cost timing: setup after detailed placement with ideal clocks read -172.6 ps, where ``place-1`` read -45 ps.

SRAM clocks
-----------

Before, each SRAM clock pin joined a register leaf of its gate's tree after the tree was built. ``final-3`` gives each SRAM a clone of the cache clock gate beside its clock pin, clocked from the tree net of the nearest clock gate (``flow/cts_post.tcl``), so that the SRAM is one gate deep like the registers' gates. The aim was an SRAM clock no later than its address and data registers, so that the SRAM inputs (50 ps hold time in the fakeram Liberty) need no delay cells. It did not get there. At FF, with placement parasitics after the tree:

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock pins (ps)
     - address registers (ps)
     - hold cells after the tree
   * - ``final-3`` (ICGx1 clone, nearest gate)
     - 329 to 426
     - 279 to 283
     - 7,924
   * - ``cts-v`` (ICGx4 clone, nearest tree buffer)
     - 289 to 387
     - 279 to 283
     - 7,691

The worst case is bank 3, whose nearest gate hangs on a leaf buffer with 131 ps of wire in front of it. ``cts-v`` rebuilt the tree of ``final-3`` with a stronger clone clocked from the gate-level net whose buffer is nearest; it gained 40 ps at the SRAMs and 233 hold cells, with the same setup (-63.3 ps, -6.86 ns). It is not in the flow: the routed run uses the clone of ddb267a. Hold repair still found 8,812 failing endpoints after the tree (``final-1``: 9,118), so most hold cells sit on other paths, the scan shift paths among them.

Tree and global route
---------------------

::

    cts:  repair_timing, 997 setup endpoints, WNS -343.8 ps before repair
          [INFO RSZ-0032] Inserted 7924 hold buffers.
          worst slack max -63.27   tns max -6823.82   worst slack min 6.11

    grt:  Total 4182696 1029002 24.60%   0 / 0 / 0
          [INFO GRT-0018] Total wirelength: 765679 um
          worst slack max -57.64   tns max -1023.37   hold +9.73

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree
     - setup after global route
     - hold after global route
     - wire
     - area after global route
   * - ``final-1``
     - -28.6 ps, -0.55 ns
     - -46.3 ps, -0.60 ns
     - +9.7 ps
     - 717,546 um
     - 20,619 um2 (59.1%)
   * - ``final-2``
     - -28.9 ps, -0.70 ns
     - -32.2 ps, -0.39 ns
     - +10.0 ps
     - 713,773 um
     - 20,642 um2 (59.2%)
   * - ``final-3``
     - -63.3 ps, -6.82 ns
     - -57.6 ps, -1.02 ns
     - +9.7 ps
     - 765,679 um
     - 20,660 um2 (59.3%)

The worst paths after the tree end at the enables of the fill buffer's clock gate clones (``cache.fetch.fill_buffer.slot[*].gate.icg_clone*/ENA``, -83 ps), then at the cache slot and track gates and the stream packer's output registers. Global routing found no overflow (M2 49.8% and M3 44.2% of their reduced resources), and 151 endpoints still failed setup after its repair. The tree stage took 28 minutes and global routing 27.

Detailed route
--------------

::

    final-3:  Completing 30% with 4755 violations.    elapsed time = 00:11:56
              Completing 60% with 8853 violations.    elapsed time = 00:37:30
              Completing 80% with 11572 violations.   elapsed time = 01:00:42
              Completing 100% with 13869 violations.  elapsed time = 01:31:01
              [INFO DRT-0199]   Number of violations = 24003.
    final-2:  Completing 60% with 9484 violations.    elapsed time = 00:27:12
    final-1:  Completing 60% with 12145 violations.   elapsed time = 00:32:03
              [INFO DRT-0199]   Number of violations = 32367.

The first pass ended with 24,003 violations, a quarter fewer than ``final-1``'s 32,367, and took 91 minutes (29.4 GB). M2 holds 14,600 of them (eolKeepOut 5,838, Recheck 5,827, Short 1,636) and M3 5,900. The spread placement cut the count by less than the density map promised, so local density was not the only cause. The per-layer table keeps the shape of ``final-1``'s, which points at pin access on M2 more than at crowding.

The second pass reached 10% in 14 minutes, as in ``final-1``, so the whole route would have taken several hours more. It was stopped there, and detailed routing was started again from the global-route database with ``DETAILED_ROUTE_END_ITERATION`` of 1 (same eight threads), to keep a database after the router's early passes. Its first pass gave exactly the same 24,003 violations in 90 minutes, so the run repeats at a fixed thread count. The setting ends after iteration 1, not after iteration 0, so the second pass followed; it had not ended when this record was written, and its database has not been read.

The Makefile now runs detailed routing as two stages, the first two passes and then the later passes on their database (``flow/route_repair.tcl``), so that a run stopped in the later passes does not lose the first hours. The second stage has not run yet.

What was not done: no violation map of the first pass exists (the router writes its report only at the end of a run), so the cause on M2 is not located yet; the routed database, GDS, views and the whole sign-off run wait for the router.
