Rebuild and global route margins
================================

The build folder of ``final-5`` was lost with its machine, so run ``final-6`` rebuilt the level from an empty build folder: RTL 5e48cf3, flow of beec54f, synthesis to detailed placement by ``make`` of the detailed placement stamp in the checkout (``NUM_CORES=12``), then ``make flow NUM_CORES=12`` in a worktree of the same commit, beside the clock tree trials of *Clock arrival by gate depth*, a scratch rtl check and a clean-checkout CI run. Every figure below comes from this run's logs unless a line names another run.

Rebuild
-------

Stage times: synthesis and scan swap 8 minutes, floorplan 6, global placement with scan stitching 20, resizing and detailed placement 15, clock tree 76 (most of it hold repair, 9,259 endpoints). Every stage to the tree gave ``final-5``'s figures: 54% utilization (18,857 um2), and after the tree's repair

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 9259 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -60.91
    tns max -4428.78
    worst slack min -110.00

Global routing found the same 760,345 um of wire with no overflow, and setup repair followed ``final-5``'s course (-72.4 ps after 470 iterations).

Hold margin
-----------

beec54f gave the global route stage a hold margin of 20 ps and a slew margin of 20%, against the flow's 10 ps and 10%, because ``final-5`` lost 14.5 ps of hold on 32 scan-in pins in detailed routing (-4.5 ps at sign-off) and left 25 pins at 0.343 ns of slew against 0.32 ns. The slew repair took 14 buffers on 8 nets. The hold margin did not work:

::

    [INFO RSZ-0046] Found 9986 endpoints with hold violations.

Hold repair inserted 756 buffers in its first round and 619 in a second, with the worst endpoint (``cache.fetch.base_group[39]``'s D pin) held at -95.0 ps throughout, and had not ended when the stage was stopped 67 minutes in. ``final-5`` inserted 1,640 hold buffers in all at this stage with the 10 ps margin. A margin that pulls most of the scan paths into repair costs more cells and time than the 32 misses it is meant to prevent, so f258bc6 keeps the flow's 10 ps at global route and leaves the misses that routing brings to an ECO on the routed database. The 20% slew margin stays.

The stage then ran again with f258bc6 (71 minutes, 56 of them in repair):

::

    [INFO RSZ-0038] Inserted 14 buffers in 8 nets.
    [INFO RSZ-0094] Found 679 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 869 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1637 hold buffers.
    Design area 20696 um^2 59% utilization.

.. list-table::
   :header-rows: 1

   * - global route stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold endpoints in repair
     - hold buffers
     - overflow
   * - ``final-5`` (ab7e7dc, 10 ps, 10%)
     - -71.8
     - -6.95
     - +10.0
     - not recorded
     - 1,640
     - 0
   * - ``final-6``, beec54f (20 ps, 20%), stopped
     - -72.4 during repair
     - not reached
     - -95.0 when stopped
     - 9,986
     - 1,375 when stopped
     - 0
   * - ``final-6``, f258bc6 (10 ps, 20%)
     - -71.6
     - -6.84
     - +9.9
     - 869
     - 1,637
     - 0

106,379 instances and 760,345 um of global route, with M2 at 49.6% and M3 at 44.0% of their resources. The run stops here for now, in its build folder; the detailed routing of ``final-5`` took 214 minutes on twelve threads. Not run for ``final-6``: detailed routing, the ECO, the final stage, GDS, views and sign-off.
