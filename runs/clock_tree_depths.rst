Clock arrival by gate depth
===========================

``final-5`` failed port skew at every corner (163.5 ps at SS, 1,274 of 1,434 port registers more than 50 ps from the mean) and setup at the pose unit's clock gate enables. The first three trials built the tree on the detailed placement of ``final-6`` (RTL 5e48cf3, flow of beec54f to detailed placement) in scratch sessions: ``cts_pre.tcl``, ``clock_tree_synthesis``, detailed placement and ``cts_post.tcl`` up to the SDC read after the tree, without repair. Slack is with placement parasitics at SS and FF together. Clock arrival is the mean of early and late latency at each register's clock pin at SS, as sign-off's budgets take it; the mean is over the 15,995 registers of ``clk`` (SRAMs and clock gates left out). Port registers are those that a walk through combinational cells reaches from a port other than clocks, resets and test ports (1,434, the figure sign-off counts). Clock pin slew is at SS, where sign-off judges it at TT. Each trial took about ten minutes on two threads.

- ``cts-t0``: the flow's settings (``-no_insertion_delay``, clones of at most 128 sinks).
- ``cts-t2``: the same without ``-no_insertion_delay``, so the tree builder places each gate's clock pin early by its estimate of the branch below.
- ``cts-t3``: ``cts-t2`` with ``-sink_clustering_max_diameter 25``. It built the same tree as ``cts-t2`` (4,730 buffers, equal arrivals), whose automatic clustering had chosen groups of 20 within 25 um.

.. list-table::
   :header-rows: 1

   * - trial
     - setup WNS, TNS
     - hold WNS, TNS
     - ungated / one gate / two gates deep (mean arrival, ps)
     - port registers over 50 ps, worst
     - clock pin slew over 60 ps
     - idle / 1080p60 of the 4K120 load
   * - ``cts-t0``
     - -230.0 ps, -40.7 ns
     - -253.3 ps, -266.9 ns
     - 320 / 419 / 544 (mean 478)
     - 1,274, 161.4 ps (``pose.prescaler[9]``)
     - 294 (max 141.9 ps)
     - 8.0% / 18.3%
   * - ``cts-t2``
     - -361.5 ps, -46.7 ns
     - -151.6 ps, -94.8 ns
     - 547 / 562 / 517 (mean 541)
     - 8, 50.3 ps (``cache.fetch.m_axi_araddr[12]``)
     - 281 (max 91.8 ps)
     - 13.9% / 23.7%

In ``cts-t0`` every gate's clock pin is a plain sink, so a register is later by a gate and its subtree (about 100 to 125 ps) for each gate above it. Two thirds of the port registers sit at the ends: the cache's 994 port registers two gates deep at about +93 ps, and the pose unit's 277 at -55 to -161 ps, ungated or one gate deep. The mean falls between the one-gate and two-gate registers, so neither end can meet 50 ps. The pose unit's gates are clocked with the ungated registers, about 160 ps before the mean, which is also what costs setup on ``gyro_valid`` into their enables.

``cts-t2`` balances the depths: the port registers are within 50 ps of the mean but for 8, and hold before repair is less than half as bad. The cost is in two places:

- The cache unit gate's clock pin, two gate levels above its registers, is placed about 160 ps into the cycle, and its enable (``unit_active``, from the cache's state and ``m_axi_rvalid``) misses by 361.5 ps before repair. Setup repair on three threads (``cts-t2r``, the flow's ``cts_post.tcl`` without the trial's stop) stayed at -139.7 ps on ``cache.unit_gate.icg/ENA`` for 1,000 iterations and was stopped there, where the flow's own tree stage on ``cts-t0``'s settings ends setup repair at -60.9 ps.
- To delay the ungated and one-gate branches, the tree builder adds buffers on the free clock. Idle power went from 0.892 to 1.727 mW of standard cells (``scripts/power_ratios`` on each trial's netlist, zero-delay activity, TT, no wire capacitance), 13.9% of the 4K120 load against the limit of 15%. ``final-5`` read 0.6 points more with its SPEF than this kind of trial, so ``cts-t2`` would leave little or no margin.

A third trial, ``cts-ps1``, took the tree stage's database of ``final-6`` after repair (setup -62.7 ps, hold -168.6 ps with the SDC read again; port registers as in ``cts-t0``, 1,274 over 50 ps) and delayed only the pose unit: two BUFx4 stages in front of its 70 clock gate pins and five in front of its 25 ungated registers, legalized, SDC read again. The pose unit's port registers came within 50 ps of the mean but for 5, but the mean rose by 22 ps with them, so all 127 of the packer's port registers fell more than 50 ps below it and the cache's stayed above it (960 over 50 ps, 1,092 in all), and setup went to -119.7 ps at the SRAM gate copies' enables. The worst pose gate enable went only from -46.4 to -40.9 ps, since the port budgets moved with the mean. Shifting one unit moves the mean that every port register is held to.

``cts-t4`` tried the shorter branch below the unit gates: in the trial's copy of ``icg_clone.tcl`` a gate that clocks other gates (the unit gates of the cache and the coordinate generator) was split into clones of at most 24 sinks, each an ICGx4 cell, so that a clone drives its register gates without buffers; the flow's tree settings otherwise (``-no_insertion_delay``). The two-gate registers came 69 ps earlier (mean 475 ps against 544) and hold before repair improved (-188.9 ps, -176.9 ns), but port skew still failed on 1,118 registers (969 of the cache's, 149 of the pose unit's, worst 121.3 ps at ``pose.state[2]``), setup before repair was -242.9 ps at the SRAM gate copies' enables, and idle power rose to 11.3% of the 4K120 load (1080p60 21.3%). The cache's 994 two-gate port registers alone spread from 454 to 550 ps, wider than the 100 ps window that sign-off allows around the mean, so the read data capture's own subtrees would have to be balanced as well.

The flow keeps ``cts-t0``'s settings. Port skew needs the register depths balanced without buffers on the free clock, and ``cts-ps1`` shows that a delay on the early side alone is not enough: the cache's two-gate registers must also come earlier, for example by a shorter branch between the unit gate's clones and its register gates. That has not been tried. Clock pin slew exceeds 60 ps in both trials on leaf nets whose buffers stand 50 to 80 um from their sinks (``clkbuf_4_2__f_clk`` to ``gen_sampler[0].sampler.stage1_valid``, 63 um). On ``final-6``'s tree stage database, 60 of the 1,813 leaf nets that clock registers have a sink more than 50 um from their buffer, in two kinds:

- Leaves of the free clock itself, whose few sinks (clock gates and ungated registers) lie far apart: ``clknet_4_2__leaf_clk`` reaches 9 sinks over 90 um, up to 114 um from its buffer.
- Leaves below a gate whose sinks are close together but whose buffer stands 65 to 70 um away from them: the fill buffer's ``slot[0]`` to ``slot[3]`` and ``fill_word[0]`` leaves, 9 to 12 sinks within 14 to 22 um.

Neither has been changed yet.
