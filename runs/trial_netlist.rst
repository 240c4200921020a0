Trial netlist
=============

Runs ``synth-1`` and ``place-1`` took the full RTL at two lanes through synthesis and placement. The RTL was that of commit 5e48cf3 and the flow that of 590fe22.

Cell count and lanes
--------------------

Synthesis gave 87,485 cells and 17,288 um2, of which 5,504 um2 is the SRAM Liberty area. The plan estimated about 50,000 cells. The unit synthesis runs gave these shares, with flops in brackets:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at two lanes
     - cells at three lanes
   * - source cache
     - 28,400 (5,228)
     - 34,800
   * - coordinate generator
     - 12,983 (2,827)
     - 15,780 (3,225)
   * - pose unit
     - 13,369 (4,784)
     - same
   * - homography unit
     - 7,831 (1,285)
     - same
   * - sampler, per lane
     - 2,904
     - same
   * - packer and APB registers
     - 7,100
     - about the same

Three lanes would add about 12,000 cells and move the count further from 50,000, so ``LANES`` stays at 2. The overrun comes mostly from flops: the 32-entry pose history (3,584 flops), the fill buffer, burst queue and slot tables of the cache, and the 32-entry span queue. We keep them because each one is sized by a case of the plan review, and we record the count against the estimate.

Outline
-------

At 234 x 117 um the placed logic would fill about 69% of the core. The core was therefore sized for 54% at 264.06 x 132.03 um (4,890 sites by 489 rows), which the placed database meets:

::

    Design area 18823 um^2 54% utilization.

The outline is fixed at RTL freeze from the measured placed area.

Timing
------

::

    global place report_wns
    wns max -31.28
    global place report_tns
    tns max -498.11

Detailed placement gave -44.9 ps and -1.30 ns. The worst path runs from ``cache.refresh`` to ``cache.issue_hit[3]`` through about 30 logic levels. This is within the 50 ps aimed at for placement, but it is the first path to shorten.

Not checked in these runs: routing, hold with a built tree, and the crossings.
