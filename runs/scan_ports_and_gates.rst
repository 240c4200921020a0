Scan ports, clock gates and the rails under the SRAM row
========================================================

Run ``final-5``: the RTL of 5e48cf3 with the flow of ab7e7dc, from the netlist stage (scan swap) to global routing, ``make .../stamps/grt-6037af5a7ef92ccf NUM_CORES=3`` in a work folder of its own, beside the detailed routing of ``final-4`` on twelve threads. Synthesis was taken from ``final-3`` (same RTL and settings, same stage key). The run was not routed: the router of ``final-4`` held 32 to 36 GB of the machine's 47, and a second router would not have fit. Every figure below comes from this run's logs unless a line names another run.

What changed, and why
---------------------

Four changes, each for an item that run ``final-3``'s sign-off failed (*Routing pass by pass*):

- ``1738d6e``, PDN: the SRAM grid's halo is 0.54 um above and below the macros, half the rows' halo (1.08 um). With both at 1.08 um the rail of the last row under each SRAM lay on the halo's edge and got no M2 to M5 via stacks, and sign-off's drop analysis of ``final-3`` found VSS at 17.1 mV (2.45%) at the middle of the rail under banks 5 and 6, with VDD at 1.21%. The drop map of that run (``VSS.voltage.csv``, read by a scratch script in 6 x 3 um bins) showed one row at y = 14.04 um between x = 165 and 200 um at 13 to 17 mV, and 4 to 5 mV around it.
- ``590143e``, scan ports: a buffer at each of the 32 scan ports (sign-off's ``electrical`` found none), and in the flow the shift mode's earliest arrival on ``scan_in`` and required time on ``scan_out``, so that hold repair sees the first and last flop of each chain (shift hold -50.7 ps at SS on 15 endpoints, output hold -8.3 ps at FF on ``scan_out[11]``). Sign-off's func mode keeps these ports without a hold check.
- ``ab7e7dc``, clock gates: no flattening, and clones of up to 128 sinks, after the tree-only trial ``noflat128`` (*Idle power trials*); and ``SLEW_MARGIN = 10`` for repair_design, for the enables of ``packer.assembly_gate`` at 0.341 ns against 0.32 ns.

Figures
-------

Floorplan and placement:

::

    (floorplan, a scratch query of the supply wires between x = 175 and 190 um at y = 14.04 um)
    final-3:  VSS: 1 via       VDD: 5 vias
    final-5:  VSS: 3 V2, 3 V3 and 3 V4 vias, 3 M3 pads     VDD: 5 vias
    scan_stitch.tcl: 32 scan ports buffered with BUFx8_ASAP7_75t_L
    scan_stitch.tcl: 17261 flops in 16 chains, 6 crossing registers kept off chain ends
    Design area 18857 um^2 54% utilization.

``make check-place`` on the placed database passed (constraints, supplies, the floorplan check and the 16 chains, traced from ``scan_in`` through the new buffers to ``scan_out``). ``signoff run --early`` on it: lock, placement, exceptions, sdc and constrained PASS.

Clock tree (``cts_post.tcl``'s figures after repair, SS and FF together):

::

    icg_clone.tcl: 318 clock gates, 21 split into 79 more, at most 128 sinks each
    setup before repair: -239.3 ps, -43.8 ns        after repair: worst slack max -60.91, tns max -4428.78
    hold before repair: -191.6 ps, -198.0 ns on 9,259 endpoints
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min -110.00, tns min -777.34

The tree stage took 102 minutes on three threads (``final-3``: 28 on four, alone). The database after it holds 100,210 cells (``final-3``: 99,558), 9,267 hold buffers (7,924), 405 clock gates (789) and 2,301 clock buffers and inverters (2,791). Hold before repair was four times ``final-3``'s in total (-198 against -44.9 ns, worst -191.6 against -93.6 ps): with the gates kept under their unit gates, the registers of an inner gate are clocked one gate later than their neighbours under the unit gate itself, and the tree builder, which balances each gate's clock pin as a plain sink (``-no_insertion_delay``), does not make up for it. Hold repair ended at -110 ps on ``cache.fetch.base_group[39]``'s D pin, which is also on a setup path that misses.

Global route:

::

    Total     4183005   1024118   24.48%   0 / 0 / 0         (overflow 0 on every layer)
    [INFO GRT-0018] Total wirelength: 760345 um
    setup repair (5% of endpoints): final -70.862 ps, TNS at the endpoints -6633.6 ps
    [INFO RSZ-0032] Inserted 1640 hold buffers.    final hold slack 10.002 ps (the 10 ps margin)
    worst slack max -71.81      tns max -6953.86
    Design area 20696 um^2 59% utilization.

Against ``final-3`` at global route (-57.6 ps, -1.02 ns, 0 overflow, 765,679 um): hold is met with its margin, and setup is 14 ps and 5.9 ns worse, the cost of the kept gates' skew. The worst setup endpoints are ``cache.ahead_index[0]`` and its neighbours.

Power ratios on the global-route netlist (``scripts/power_ratios``, TT, no parasitics; ``final-3``'s global-route netlist read 25.3% and 33.6%):

::

    window        from (ns)    to (ns)  std cells (mW)  macros (mW)  annotated
    idle_base          2464       7456           0.957        1.031     100.0%
    idle_sample        7456      12467           0.973        1.031     100.0%
    1080p60            4366      35230           2.132        3.148     100.0%
    4k120               916      22709          15.821       22.582     100.0%
    gyro sample energy 79.7 pJ, idle power 0.958 mW
    4K120 duty 1244.2/1762 = 0.706, 4K120 load 11.453 mW
    idle / 4K120          8.4%     15%  ok
    1080p60 / 4K120      18.6%     30%  ok

Both ratios are inside their limits on this netlist, as in the tree-only trial (8.0% and 18.4%), with the repair and hold cells in. The own check judges the final netlist with its SPEF, which this run does not have (on ``final-3`` the two differed by 0.8 points idle, 24.5% final against 25.3% at global route), so ``own_power_ratios`` stays open in ``signoff/pending`` until a final netlist of this flow has been measured.

Routed and measured
-------------------

The electrical, slack, clocks and ir items that these changes aim at are judged by sign-off on a routed database. This run's global route was then routed with the router's whole schedule, repaired by the timing ECO and taken through the whole sign-off run: *Stock route and timing ECO*.
