Run rel-2: the function mends after release 1.0
===============================================

Run ``rel-2`` lays out the RTL of commit cb49b99, which mends five faults of release 1.0, with the flow of release 1.0 (no stage script changed) and the new views stage. It ran as ``make flow NUM_CORES=12`` and ``make views NUM_CORES=12`` on a clean clone of commit a90e87d with an empty build folder, started at 22:25 UTC on 2026-12-23. The clone was brought to f9242c3 before ``make views`` started, which changed only the views script, the testbench and documents, so no stage key of the flow moved. Sign-off then ran in the project's checkout on the same build folder.

Faults and mends
----------------

Each fault has a run of ``make bench-extra`` that fails on the release 1.0 RTL (``BENCH_RTL_DIR`` pointed at a checkout of a94663f) and passes on ``rel-2``'s RTL. The twelve runs of sign-off's bench pass unchanged on both, with 1895 and 1330 output pixels per 1000 cycles as before.

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - fault
     - cause and mend
     - release 1.0 RTL
     - ``rel-2`` RTL
   * - A gyro time step of 2^15 units or more, or one that steps back, is integrated as a large positive dt
     - The multiplier took dt zero-extended and the model unsigned. Both read it as signed now, so k is clamped at 0 (f04278b).
     - ``dt_signed``: ``register 0x090 reads 0x003ffffe, expected 0x00400000``, at the sample at 41010
     - pass, 6,843 cycles
   * - LANES = 3 hangs once a span covers 8 column groups (zoom-out 12 on chroma, 24 on luma)
     - The lane group of pixels 15 to 17 waited for the next span to be tracked, whose walk waited for a slot of the older span, which retired only with that group. The older span's lanes now issue at once and the span retires at its own last pixel (5d0ed31).
     - ``wide_span``: ``frame 1 stopped at beat 42 of the case``, the zoom-out 24 frame; cache unit bench ``three_lanes_wide_12`` and ``_24`` hang with 69 and 5 of 80 groups
     - pass, 7,153 cycles; unit runs pass at 278 and 159 taps per 1000 cycles
   * - IDLE reads 1 with reads outstanding when STOP is set again 2 to 6 pclk cycles after it was cleared
     - IDLE came from a status copy taken before the core saw STOP fall. It is masked from each change of STOP until the second status copy after it (cb49b99).
     - ``stop_again``: ``IDLE read 1 at once after STOP was 0 for 2 pclk cycles (try 0) with 3 reads outstanding``; regs unit bench: 27 stale IDLE reads in 70 trials
     - pass, 20,318 cycles; unit bench 0
   * - A START or LOAD pending across presetn is lost when rst_n follows
     - presetn cleared the request, and the core reset then cleared the core's claim. The request now survives presetn and is cleared only while the core is also seen in reset (cb49b99).
     - ``reset_pending``: ``PENDING cleared after the core reset, but frame 1 is not in progress``; regs unit bench: 36 of 36 requests lost
     - pass, 14,413 cycles; unit bench 0
   * - Reads issued after a frame's last beat use the next request's bases and pitch
     - The next request was acknowledged, and the core copy replaced, while the cache still issued the frame's read-ahead bursts. The acknowledge now also waits for the cache to be idle (e203f86).
     - ``late_reads``: ``burst at 0x1822150580 is outside the planes of every current or queued frame``
     - pass, 39,768 cycles

The mends cost nothing in rate: ``4k120`` reads 1895 and ``rotation`` 1330 output pixels per 1000 cycles, as in release 1.0. At ``LANES`` = 2 the cache builds none of the new span handover registers, and the acknowledge waits on one more register (the cache's unit enable).

Timing and the ECO
------------------

The netlist moved little (93,927 cells and 18,074 um2 after synthesis, against 93,143 and 18,018 um2 in ``rel-1``), but the placement and tree came out worse for setup than ``rel-1``'s: -29.12 ps after the tree stage (``rel-1``: -4.00), -44.00 ps after global route (``rel-1``: -19.66) and -48.68 ps after detailed routing. The stage's SLVT swaps of data path cells met none of it (-47.81 ps after 8 swaps), and a sign-off slack run on that database read::

    fail setup/func/SS: -0.047808 ns (at least 0), gen_sampler[0].sampler.weight_y[2]$_DFF_P_/QN to gen_sampler[0].sampler.out_cr[8]$_DFF_P_/D; 5 of 37145 endpoints miss, by 0.1156 ns in all
    fail hold/func/FF: -0.004087 ns (at least 0), homography.multiplier.high_low[23]$_DFF_P_/QN to cache.fetch.base_group[18]$_DFF_P_/SI; 9 of 37120 endpoints miss, by 0.0196 ns in all

The worst setup path is a sampler stage whose data path cells are already SLVT. Its capture register is clocked 56 ps before its launch register, because each of the two sampler stage gates sits below its own chain of 9 and 11 delay buffers that the tree builder put in, and the last net into the capture register is 31 fF with a 149 ps slew::

    611.4 ^ gen_sampler[0].sampler.weight_y[2]$_DFF_P_/CLK
    ...
   1541.9 ^ gen_sampler[0].sampler.out_cr[8]$_DFF_P_/D  (149.4 ps slew)
    555.0 ^ gen_sampler[0].sampler.out_cr[8]$_DFF_P_/CLK  (capture, less the period)

The fix is in ``flow/eco.tcl`` (22b93a0): on a violating setup path the ECO also swaps flops to SLVT, the launch clock's buffers to SLVT and the capture clock's buffers to RVT, and on a violating hold path the reverse, each kept on the old rule. All twins have the outline and pins of the cell they replace, so no wire changes, which the stage checks. A trial of flop swaps alone on the final database reached only -33.3 ps. In the stage::

    eco.tcl: setup round 1, 165 data, 45 launch and 52 capture clock cells, 22 swapped
    eco.tcl: hold round 1, 20 data, 23 launch and 40 capture clock cells, 4 swapped
    eco.tcl: 22 swaps for setup, 4 for hold

which took the flow's own figures to +0.76 ps of setup and +0.14 ps of hold. Sign-off on that database passed setup but not hold::

    fail hold/func/FF: -0.000321 ns (at least 0), m_axi_rdata[118] to cache.fetch.read_data[118]$_DFF_P_/D; 1 of 37120 endpoints miss, by 0.000321 ns in all

It measures port budgets against its own register nearest the mean arrival, one corner a session, where the ECO's session has both corners loaded, and the two differed by 0.46 ps on this input port path. The scripts/vt_share check also failed, on the 8 flops that the ECO had put in SLVT, against the plan's rule then that flops are LVT. The ECO now swaps against 2 ps more setup and 3 ps more hold uncertainty and restores both before writing (38f920d), and the plan lets the ECO swap flops; latches and clock gates stay LVT, and flops count into the SLVT share. The second ECO run::

    eco.tcl: setup round 1, 171 data, 45 launch and 53 capture clock cells, 24 swapped
    eco.tcl: setup round 2, 30 data, 17 launch and 16 capture clock cells, 3 swapped
    eco.tcl: hold round 1, 79 data, 55 launch and 59 capture clock cells, 15 swapped
    eco.tcl: 27 swaps for setup, 15 for hold

took the flow's figures to +2.13 ps of setup at SS and +3.12 ps of hold at FF.

Stages
------

Setup at SS and hold at FF from the flow's own report. Times are wall clock at 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - ``rel-2``
   * - synthesis and scan swap
     - 2.7 min
     - 93,927 cells, 18,074 um2
   * - floorplan
     - 1.5 min
     -
   * - global placement
     - 6.9 min
     - 56.16% of the frozen core (listed miss)
   * - resize and detailed placement
     - 5.5 min
     -
   * - clock tree, trim and repair
     - 24.4 min
     - 28 chain buffers trimmed; -29.12 ps, -0.501 ns; hold +5.84 ps after 6,668 hold buffers
   * - global route and repair
     - 13.4 min
     - -44.00 ps, -0.752 ns; 0 overflow, 786,057 um; 21,413 um2 (61%)
   * - detailed route
     - 76 min
     - 0 violations after 7 passes (26,236, 2,857, 1,372, 39, 6, 6, 0)
   * - ECO
     - 16 min (second run)
     - before -48.68 ps, hold -4.09 ps; first run +0.76 ps, hold +0.14 ps (26 swaps); second run +2.13 ps, hold +3.12 ps (42 swaps)
   * - final database, report and GDS
     - 11 min
     - +2.13 ps; hold +0.35 ps
   * - views
     - 6 min
     - LEF, Liberty and SPEF at SS and FF, netlist, SDC of each mode

Sign-off
--------

Sign-off and ``make own-signoff`` ran side by side in the project's checkout on the build folder of the second ECO run, with the views of that run in ``views/`` (e2af718). The command read, in 35 minutes::

    PASS  slack        42 of 42 items passed, 486 s
    PASS  clocks       16 of 16 items passed, 1253 s
    PASS  rtl          7 of 7 items passed, 2275 s
    SIGNOFF PASS hutia_eis: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +2.1 ps (``pose.multiplier.a_reg[17]`` to ``high_high[23]``)
     - +129.5 ps
     - +178.6 ps
   * - hold, func
     - +18.3 ps
     - +11.4 ps
     - +0.1 ps (``m_axi_rdata[118]`` to ``cache.fetch.read_data[118]``)
   * - setup and hold, shift
     - +667.8 ps, +18.3 ps
     - +767.4 ps, +11.4 ps
     - +822.4 ps, +3.1 ps
   * - port skew of ``clk`` (353 port registers)
     - 46.8 ps
     - 33.9 ps
     - 31.3 ps
   * - mean clock arrival at the registers of ``clk``
     - 0.505 ns
     - 0.376 ns
     - 0.305 ns

Clock slew was 41.7 ps at TT, IR drop 1.18% (8.28 mV) on VDD and 1.37% (9.58 mV) on VSS, and DRC, LVS, routing, rtl (15,633 of 18,538 next states proved, the rest in 64 random runs), equiv, gatesim (24 items), crossings, bench, coverage (99.75% of lines) and mutants (28 of 30 and 16 of 20) passed. The own checks passed: the four-state run on the RTL and the final netlist, the shift through all 16 chains, the SLVT share (8.34%, 8,849 of 106,071 cells, no RVT cell kept) and the power ratios::

    4K120 duty 1244.2/1895 = 0.657, 4K120 load 16.745 mW
    idle / 4K120         12.2%     15%  ok
    1080p60 / 4K120      22.5%     30%  ok

``make liberty-arcs`` on the views: setup, hold and pin capacitance equal the database, the latest clock-to-output arcs lie within 2.7 ps of it, and the earliest are 18 to 33 ps later in the models at SS and 8 to 17 ps later at FF.

Not checked
-----------

The run was not one ``make signoff`` from an empty folder: the flow to the routed database ran from a clean clone, and the ECO, final database, views, sign-off and own checks in the project's checkout on the same build folder. ``make ci`` on a clean clone of f9242c3 passed in 23.3 minutes beside the detailed route. Hold at FF (+0.1 ps), setup at SS (+2.1 ps) and port skew at SS (46.8 of 50 ps) leave almost no margin. The mutant of ``regs.request_busy`` survives because only an overlap of both resets in the cycles in which the core claims a request can show it. The LOAD pair of ``late_reads`` was not seen failing on the release 1.0 RTL on its own, since the run stops at the START pair's failure, and ``stop_again`` stops at its first stale ``IDLE``, so the failure rates per STOP width were not measured.
