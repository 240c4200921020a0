Idle power trials
=================

The idle and 1080p60 power ratios failed on the global-route netlist of ``final-3`` (25.3% and 33.6%, limits 15% and 30%), where the synthesized netlist gave 5.9% and 17.6%. The clock gates that ``icg_clone.tcl`` leaves on the free clock are the suspect, so these trials built only the tree on the detailed placement of ``final-3`` (``cts_pre.tcl``, ``clock_tree_synthesis`` with the flow's arguments, SRAM clock pins back on their gate's net, no repair) and ran ``scripts/power_ratios`` on each netlist (zero-delay activity of the three bench runs, TT, no parasitics).

.. list-table::
   :header-rows: 1

   * - trial
     - gates before the tree
     - clock gates after cloning
     - idle std cells (mW)
     - idle / 4K120
     - 1080p60 / 4K120
   * - ``g32`` (the flow: flattened, clones of at most 32 sinks)
     - 318
     - 781
     - 3.397
     - 25.3%
     - 33.7%
   * - ``g128`` (flattened, clones of at most 128 sinks)
     - 318
     - 393
     - 2.017
     - 17.4%
     - 26.6%
   * - ``noflat32`` (not flattened, clones of at most 32 sinks)
     - 318
     - 803
     - 2.111
     - 16.3%
     - 25.9%
   * - ``noflat128`` (not flattened, clones of at most 128 sinks)
     - 318
     - 397
     - 0.887
     - 8.0%
     - 18.4%

``g32`` gives the same ratios as the routed flow's global-route netlist (25.3%, 33.6%), so the hold and repair cells do not matter here and the trials stand for the flow. Halving the gates on the free clock saved 1.4 mW at idle, and keeping the unit gates in front of their register gates saved 1.3 mW. Neither alone meets 15%. Both together (``noflat128``, run later on the same placement with the same scripts and ``HUTIA_GATE_SINKS=128``) gave 0.887 mW at idle, 8.0% and 18.4%, inside both limits: keeping the unit gates stops the gated subtrees, and fewer clones leave less load on the free clock. Its cost in setup and hold has not been measured; *Clock gates in the tree* measured it for the no-flattening case alone (``cts-try-c``: setup -124 ps and hold -159 ps before repair). The flow still flattens and clones at 32.

The SRAMs' power in the 4K120 window read 11.9 mW in the trials and 22.6 mW on the flow's netlists, whose SRAM clocks come from the clones of ``cts_post.tcl`` or from register leaves. The ratios count standard cells only, so this does not change them, but the cause has not been found.

Tree with repair: ``cts-nf128``
-------------------------------

The clock tree stage of the flow (commit 1292804) ran on the same placement with the no-flattening hook of the trials and ``HUTIA_GATE_SINKS=128`` (6 threads, in a work folder of its own), to see what the change costs in timing:

- 318 clock gates, 21 of them split into 79 more. The eight SRAM gate clones now copy the cache unit gate (``cache.unit_gate.icg_sram0`` to ``icg_sram7``).
- Setup before repair: -259.1 ps, -54.3 ns over 867 endpoints (``final-3``: -343.8 ps). After setup repair: -58.9 ps, -1.70 ns over 107 endpoints (``final-3``: -63.3 ps, -6.82 ns). The worst endpoint both times was ``cache.unit_gate.icg_sram1/ENA``, the enable of an SRAM clone of the unit gate.
- Hold repair started with 9,523 endpoints at -217 ps (``final-3``: 8,812 endpoints). When this record was written it was at iteration 2,440 with 614 buffers inserted and -147 ps left, and it had not ended. Its hold-cell count and the route were not reached.

So keeping the unit gates and cloning up to 128 sinks does not cost setup at the tree. The hold repair it needs is not known yet.

