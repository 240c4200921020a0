Run rel-4: a pending request across both resets, and useful skew after the tree
================================================================================

Run ``rel-4`` lays out the RTL of commit 6006195, which mends the request crossing so that a request pending when both resets overlap is dropped and a START nobody wrote cannot run after power-up. Its flow is ``rel-2``'s with one step added after the clock tree (d9c7f88). Run ``rel-3`` laid out the same RTL with ``rel-2``'s flow unchanged and was stopped during global route. Both ran as ``make flow NUM_CORES=12`` and ``make views NUM_CORES=12`` on a clean clone with an empty build folder: ``rel-3`` at commit 6006195 from 04:55 UTC on 2026-12-24, and ``rel-4`` at d9c7f88 from 05:53 on the same build folder. The keys of synthesis, floorplan and placement did not change between the two, so ``rel-4`` reran from the tree stage and shares ``rel-3``'s netlist and placement.

Faults and mend
---------------

Both faults came with the mend of ``rel-2`` that keeps a request across ``presetn``. The request was cleared only when the APB reset met the core seen in reset on two successive ``pclk`` edges, and the core, once out of reset, claimed the still pending request as soon as it had crossed (4 ``clk`` cycles), before the APB side could decide on it.

Now the request is cleared at any ``pclk`` edge at which the APB reset is asserted and the core's out-of-reset level reads low. A registered answer, that level gated by the APB reset, goes back to the core, and after its reset the core claims nothing until it has seen that answer high on the synchronizer and two delay registers. The answer rises only after the APB reset has ended, so after the clear, and it passes one register more than the request.

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - fault
     - input
     - RTL of 3d41ba3
     - RTL of 6006195
   * - A START held by STOP runs after both resets together
     - ``reset_both``: START with STOP pending, ``rst_n`` and ``presetn`` low in one instant, released after 2/2, 3/3, 4/4, 6/6, 2/8 and 8/2 ``pclk`` cycles
     - fails at try a on both ``LANES`` (``STATUS 0x00000004, PENDING 0, BUSY 0 and FRAME_COUNT 0 expected``); a, b, c and e run the START (27 reads, 24 beats, ``STATUS`` 0x00010010), d and f drop it
     - pass, 55,083 cycles (``LANES`` 2) and 54,013 (``LANES`` 3)
   * - A START nobody wrote runs after power-up
     - ``power_up``: every flop at a random value, both resets low for 18 ns, ``rst_n`` released 0.4 ns after ``presetn``, seeds 1 to 260 on each ``LANES``
     - 26 of 260 seeds fail on each ``LANES`` (the same seeds), ``STATUS 0x00000004 at 65 ns after power-up with no START written``
     - 520 of 520 seeds pass

The five earlier runs of ``make bench-extra``, the twelve runs of sign-off's bench and the ``hutia_regs`` unit bench (93 frame starts, 0 errors) pass unchanged on the mended RTL. ``reset_both`` also holds two tries whose resets are apart, one with ``rst_n`` 12 ``pclk`` cycles after ``presetn`` and one with ``presetn`` after ``rst_n``, in which the request is carried out as the Resets table of the *hutia-eis interface specification* says for each reset alone.

Run rel-3, stopped during global route
--------------------------------------

The netlist moved little (93,708 cells and 18,042 um2 after synthesis, against 93,927 and 18,074 um2 in ``rel-2``), and placement reached 56.23% of the frozen core. The tree stage ended far worse than ``rel-2``'s::

    rel-3  worst slack max -94.74   tns max -1087.45   worst slack min 4.97   (8,865 hold buffers)
    rel-2  worst slack max -29.12   tns max -501.46    worst slack min 5.84   (6,668 hold buffers)

and global route with its repair at -109.6 ps (``rel-2``: -44.00), so the run was stopped there. The worst path has 870 ps of logic but 146 ps of skew against it::

    692.4 ^ cache.fetch.queued_index[1]$_DFF_P_/CLK   (launch, 5 chain buffers above the cache unit gate, then two gates and a leaf buffer)
   1562.0 ^ cache.fetch.product_low[18]$_DFF_P_/D
    546.2 ^ cache.fetch.product_low[18]$_DFF_P_/CLK   (capture, less the period)
    -55.6   slack on the tree stage's database read again with its hold buffers taken out

The tree spreads the registers of ``clk`` over 253 ps at SS in ``rel-3`` and 223 ps in ``rel-2``, with ``pose.history`` early (80 to 110 ps before the mean) and the configuration copy and cache slots late. In ``rel-2`` the product registers and their source fell 30 ps apart. The hold buffers added to it: the same database without them read -55.60 ps and -0.714 ns. With them, the ``gyro_valid`` port path read -105.1 ps, since the hold repair put two delay cells (78 and 165 ps) on the port's trunk ahead of its 43 loads, and a sampler path -68.5 ps with three delay cells (277 ps) on it. A hold repair of the same database with a setup margin of 20 ps, tried on the side, left setup at -55.60 ps but TNS at -2.57 ns, and hold at -13.4 ps, so the margin alone does not keep the hold cells off setup paths.

Useful skew
-----------

``flow/useful_skew.tcl`` (d9c7f88) runs after the chain trim and ahead of repair. For each failing setup path whose capture register is not a port register, it puts a BUFx4 in front of the registers of that register's leaf net, so they are clocked about 20 ps later. A buffer stays only if setup WNS does not get worse, TNS improves, and hold at those registers' data pins stays above -20 ps (or above its value before). Up to three rounds take the 20 worst leaf nets each. On ``rel-3``'s tree without its hold buffers, 11 buffers took the worst path from -55.60 to -23.14 ps and TNS from -0.714 to -0.338 ns, with hold at the product registers' data pins going from 32.9 to 14.7 ps on the first. In ``rel-4``'s tree stage::

    useful_skew.tcl: 480 port registers left alone
    useful_skew.tcl: skew_buffer_1_014568 before 13 registers of clknet_3_1__leaf_cache.fetch.product_clk, setup -192.6 to -192.4 ps, TNS -65.8 to -65.6 ns, hold 79.8 to 61.7 ps
    useful_skew.tcl: round 1, 20 leaf nets tried, 17 buffers kept
    useful_skew.tcl: round 2, 20 leaf nets tried, 15 buffers kept
    useful_skew.tcl: round 3, 20 leaf nets tried, 14 buffers kept
    useful_skew.tcl: 46 buffers kept

The step runs before setup repair, so its first figures are those of the unrepaired tree. Setup repair then ended at -20.40 ps where ``rel-3``'s had ended at -92.17 ps, and the stage at -21.81 ps (TNS -0.089 ns) with hold at -13.33 ps (TNS -0.087 ns). Each trial reads the parasitics of the whole block again, so the step took about 20 minutes of the stage's 45.6.

Route and ECO
-------------

Global route with its repair ended at -42.34 ps and -0.603 ns with no overflow and 791,496 um of wire (``rel-2``: -44.00 ps, 786,057 um). Detailed routing took 76 minutes over 7 passes (26,413, 2,847, 1,556, 17, 1, 1 and 0 violations). The ECO read -8.34 ps of setup and -1.13 ps of hold on the routed database, where ``rel-2``'s had read -48.68 and -4.09.

The first ECO run stopped in its first setup round::

    Error: eco.tcl, 190 TypeError in method 'sta_to_db_inst', argument 1 of type 'Instance *'

Some violating paths now start at the ``clk`` port at the root of a propagated launch clock, and ``get_cells -of_objects`` gives the two cells on that port's net. The ECO takes only a pin that belongs to exactly one cell now (551f9cf), and the second run, on the same routed database::

    eco.tcl: setup round 1, 167 data, 34 launch and 44 capture clock cells, 22 swapped
    eco.tcl: hold round 1, 46 data, 44 launch and 60 capture clock cells, 7 swapped
    eco.tcl: 22 swaps for setup, 7 for hold

took the flow's figures to +2.06 ps of setup at SS and +3.10 ps of hold at FF.

Stages
------

Setup at SS and hold at FF from the flow's own report. Times are wall clock at 12 threads. Synthesis, floorplan and placement are ``rel-3``'s.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - ``rel-3``
     - ``rel-4``
   * - synthesis and scan swap
     - 3.3 min
     - 93,708 cells, 18,042 um2
     - same
   * - floorplan and placement
     - 15.6 min
     - 56.23% of the frozen core (listed miss)
     - same
   * - clock tree, trim, useful skew and repair
     - 23.1 min (``rel-3``), 45.6 min (``rel-4``)
     - -94.74 ps, -1.087 ns; hold +4.97 ps
     - 46 skew buffers; -21.81 ps, -0.089 ns; hold -13.33 ps
   * - global route and repair
     - 16.0 min
     - -109.6 ps after repair, stopped
     - -42.34 ps, -0.603 ns; 0 overflow, 791,496 um
   * - detailed route
     - 76 min
     -
     - 0 violations after 7 passes
   * - ECO
     - 16 min (second run)
     -
     - before -8.34 ps, hold -1.13 ps; after +2.06 ps, hold +3.10 ps (29 swaps)
   * - final database, report and GDS
     - 11 min
     -
     - +2.06 ps; 21,413 um2 (61%)
   * - views
     - 4 min
     -
     - LEF, Liberty and SPEF at SS and FF, netlist, SDC of each mode

Sign-off
--------

Sign-off and ``make own-signoff`` ran side by side in the project's checkout on ``rel-4``'s build folder, with its views in ``views/`` (159bce0). The command read, in 39 minutes::

    PASS  slack        42 of 42 items passed, 519 s
    FAIL  clocks       13 of 16 items passed, 1597 s
            fail port_skew/func/SS/clk: 0.086392 ns (at most 0.05), pose.sample_ts[5]$_DFFE_PP_/CLK at 0.594, mean 0.5076; 65 of 353 port registers over
            fail port_skew/func/TT/clk: 0.065967 ns (at most 0.05), pose.sample_ts[5]$_DFFE_PP_/CLK at 0.4417, mean 0.3758; 65 of 353 port registers over
            fail port_skew/func/FF/clk: 0.054506 ns (at most 0.05), pose.sample_ts[5]$_DFFE_PP_/CLK at 0.3569, mean 0.3024; 65 of 353 port registers over
    SIGNOFF FAIL hutia_eis (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Setup (+2.06 ps) and hold (+3.10 ps) pass in both modes at every corner, and DRC, LVS, routing, IR drop, equiv, rtl, gatesim, crossings, bench, coverage and mutants (the six survivors of ``rel-2``) pass. The own checks pass: the four-state runs, the shift through all 16 chains, the SLVT share (7.10%, 7,563 of 106,555 cells, no RVT cell kept) and the power ratios::

    4K120 duty 1244.2/1895 = 0.657, 4K120 load 16.874 mW
    idle / 4K120         12.0%     15%  ok
    1080p60 / 4K120      22.4%     30%  ok

The 65 late port registers are the gyro ingress bank behind ``pose.ingress_gate``. Its clock passes 14 single-fanout delay buffers (``delaybuf_191`` to ``delaybuf_204``) above that gate, which the chain trim leaves alone because they lie above a clock gate, and the useful skew step did not touch it (its port registers are excluded, and no skew buffer lies on that branch). The three items stand in ``signoff/pending``. A swap of those buffers to SLVT, measured afterwards on this database, does not bring the bank within the limit (*Run rel-5*).

Not checked
-----------

The run was not one ``make signoff`` from an empty folder: ``rel-3`` ran from an empty build folder to global route, ``rel-4`` from the tree stage on the same folder, its ECO twice, and views, sign-off and the own checks in the project's checkout on that folder. ``make ci`` on a clean clone of 159bce0 with an empty HOME passed in 22.1 minutes beside sign-off. The margins are thin again (+2.06 ps setup, +3.10 ps hold). ``liberty-arcs`` was not run on ``rel-4``'s views. The four-cycle bound for resets apart is argued from the synchronizer depths, and ``reset_both`` checks resets 12 and about 36 ``pclk`` cycles apart only. The two-cycle bound for an overlap holds when the out-of-reset synchronizer resolves on its first edge. A late resolution, at an overlap of exactly two cycles at the worst phase, can miss the clear by one edge. Simulation has no metastability, so this is argued, not run.
