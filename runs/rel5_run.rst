Run rel-5: port registers under padding chains above clock gates
=================================================================

Run ``rel-5`` lays out the RTL of commit 6006195, the same as ``rel-4``, with a flow that trims the tree's padding chains above late port registers, gated branches included (b79b958), and finds the capture clock buffers of SRAM endpoints in the ECO (e1c9f9c). It ran as ``make flow NUM_CORES=12`` and ``make views NUM_CORES=12`` in a clean clone from 14:56 UTC on 2026-12-24, on a copy of ``rel-4``'s build folder: the keys of synthesis, floorplan and placement were unchanged, so ``rel-5`` shares ``rel-4``'s netlist and placement, and every stage from the clock tree on ran anew.

The miss of rel-4
-----------------

Sign-off failed ``rel-4`` on port skew of ``clk`` (86.4 ps at SS, 66.0 at TT and 54.5 at FF against 50 ps). The 65 late registers were the gyro ingress bank behind ``pose.ingress_gate``. The tree builder had put 14 single-fanout delay buffers above that gate (``delaybuf_204`` to ``delaybuf_200``, ``delaybuf_194`` to ``delaybuf_199`` and ``delaybuf_191`` to ``delaybuf_193``, the last three on the bank's branch alone). The chain trim left every chain above a clock gate alone, and the useful skew step excludes port registers, so nothing brought the bank back. Two repairs were measured on ``rel-4``'s final database with its SPEF, in scratch sessions not kept in the repository:

- Swapping to SLVT every buffer on the bank's branch, its gate and the shared chain above it (14 delay buffers, 9 tree buffers, the gate) took port skew at SS from 86.4 to 49.7 ps only, and setup from +2.06 to -20.00 ps. With the shared buffers above ``delaybuf_199`` as well, port skew rose again to 56.7 ps (another port register, ``core_reset_sync.stage1``, now the latest) and setup fell to -41.76 ps. A Vt swap cannot mend it.
- Removing buffers above the gate moves the bank by a buffer delay each (about 25 ps at SS). The gate's enable had 387 ps of setup slack, so the gate can take it.

The chain trim therefore gained a rule for port registers (``flow/clock_trim.tcl``). It measures the port registers of ``clk`` below every chain, through buffers and clock gates, and removes enough buffers (the chain's last one too where that drives a single pin) to bring the latest within 25 ps of the mean at SS, half the limit, as long as no port register below falls more than 25 ps before the mean and every gate enable below keeps a positive setup slack. Of chains equally late, the one nearest the registers goes first, and each round measures again. On ``rel-4``'s tree stage database the rule removed ``delaybuf_191`` to ``delaybuf_193`` and took the port registers from -30.8 to +75.4 ps about the mean to -27.0 to +23.4 ps (scratch session, placement parasitics).

Tree and route
--------------

In ``rel-5``'s tree stage the trim read::

    clock_trim.tcl: port registers of clk from -48.9 to +99.5 ps about the mean of 555.7 ps at slow (latest core_reset_sync.stage1$_DFF_PN0_/CLK)
    clock_trim.tcl: chain at delaybuf_191_clk (3 buffers, 65 sinks) 79.5 ps after the mean of 555.7 ps (latest port register), 2 buffers of 30.5 ps removed
    clock_trim.tcl: chain at delaybuf_208_clk (17 buffers, 60 sinks) 39.5 ps after the mean of 554.1 ps (latest port register), 1 buffers of 26.2 ps removed
    clock_trim.tcl: chain at delaybuf_193_clk (1 buffers, 65 sinks) 32.0 ps after the mean of 554.1 ps (latest port register), 1 buffers of 36.4 ps removed
    clock_trim.tcl: chain at delaybuf_106_clk (6 buffers, 15 sinks) 26.4 ps after the mean of 554.1 ps (latest port register), 1 buffers of 26.3 ps removed
    clock_trim.tcl: 31 chain buffers removed, mean arrival of clk 553.9 ps at slow, port registers from -48.8 to +34.6 ps about it (latest packer.skid_full$_SDFF_PN0_/CLK)

Five of the 31 buffers went by the port rule; the other 26 by the mean rule, as in ``rel-4``. The useful skew step then kept 50 buffers (19, 16 and 15 in three rounds), and the stage ended at -24.72 ps and -0.155 ns with hold at -13.33 ps (``rel-4``: -21.81 ps, -0.089 ns, -13.33 ps). Global route with its repair ended at -37.29 ps with no overflow and 790,402 um of wire. Detailed routing took 88 minutes over 7 passes (26,337, 2,723, 1,475, 41, 1, 1 and 0 violations), with a clean-clone CI run beside it.

ECO
---

The ECO read -0.45 ps of setup and -3.89 ps of hold on the routed database. Its first run (flow b79b958) met setup with 2 swaps but left hold at -3.86 ps at FF, on a path into ``cache.gather.bank[0].sram.macro/addr_in[2]``: the SRAM's clock passes 14 delay buffers above its gate, and the ECO looked for capture clock buffers behind a ``CLK`` pin only, which the SRAM (pin ``clk``) does not have. With the SRAM's pin looked for too (e1c9f9c), the ECO ran again on the same routed database::

    eco.tcl: setup round 1, 60 data, 14 launch and 14 capture clock cells, 2 swapped
    eco.tcl: hold round 1, 39 data, 44 launch and 75 capture clock cells, 18 swapped
    eco.tcl: 2 swaps for setup, 18 for hold

and took the flow's figures to +2.99 ps of setup at SS and +3.19 ps of hold at FF.

Stages
------

Setup at SS and hold at FF from the flow's own report. Times are wall clock at 12 threads. Synthesis, floorplan and placement are ``rel-4``'s (run ``rel-3``'s stages).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - ``rel-5``
   * - synthesis and scan swap
     - 3.3 min (``rel-3``)
     - 93,708 cells, 18,042 um2
   * - floorplan and placement
     - 15.6 min (``rel-3``)
     - 56.23% of the frozen core (listed miss)
   * - clock tree, trim, useful skew and repair
     - 41.2 min
     - 31 chain buffers removed (5 by the port rule), 50 skew buffers; -24.72 ps, -0.155 ns; hold -13.33 ps
   * - global route and repair
     - 17.7 min
     - -37.29 ps; 0 overflow, 790,402 um
   * - detailed route
     - 88 min
     - 0 violations after 7 passes
   * - ECO
     - 18 min (second run)
     - before -0.45 ps, hold -3.89 ps; after +2.99 ps, hold +3.19 ps (20 swaps)
   * - final database, report and GDS
     - 13 min
     - +2.99 ps, hold +3.19 ps; 21,400 um2 (61%)
   * - views
     - 6 min
     - LEF, Liberty and SPEF at SS and FF, netlist, SDC of each mode

Sign-off
--------

Sign-off and ``make own-signoff`` ran side by side in the project's checkout on ``rel-5``'s build folder, with its views in ``views/`` (9382371) and the three port skew rows taken out of ``signoff/pending``. The command read, in 34 minutes::

    PASS  slack        42 of 42 items passed, 369 s
    PASS  clocks       16 of 16 items passed, 1057 s
    SIGNOFF PASS hutia_eis: 29 passed; not applicable: frozen, antenna, levels, faults, record

Port skew of ``clk``, against 50 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - ``rel-4``
     - ``rel-5``
   * - SS
     - 86.4 ps, ``pose.sample_ts[5]`` late (65 of 353 over)
     - 43.2 ps, ``cache.fetch.read_data[79]`` early (0 over)
   * - TT
     - 66.0 ps
     - 29.0 ps
   * - FF
     - 54.5 ps
     - 21.6 ps

The gyro ingress bank now lies inside the spread, and the figure is set by the earliest port registers, the AXI read data registers, 43.2 ps before the mean at SS (45.7 ps in ``rel-4``). Setup is +2.99 ps at SS (``cache.refresh`` to ``cache.issue_hit[3]``) and hold +3.20 ps at FF (into ``cache.gather.bank[4]``'s ``wd_in[6]``), in both modes. DRC, LVS, routing, IR drop (1.18% on each rail), equiv, rtl, gatesim, crossings, bench, coverage and mutants (the same six survivors) pass. The own checks pass: the four-state runs, the shift through all 16 chains, the SLVT share (7.14%, 7,597 of 106,434 cells, no RVT cell kept) and the power ratios::

    4K120 duty 1244.2/1895 = 0.657, 4K120 load 16.864 mW
    idle / 4K120         12.1%     15%  ok
    1080p60 / 4K120      22.4%     30%  ok

``make liberty-arcs`` on the views: setup, hold and pin capacitance equal the database, the latest clock-to-output arcs lie within 3.8 ps of it, and the earliest are 17 to 31 ps later in the models at SS and 6 to 15 ps later at FF.

Each mode's SDC in ``views/`` now holds each timing derate once, as ``write_sdc`` writes it (b79b958); before, ``flow/views_sdc.tcl`` appended the source's own ``set_timing_derate`` lines a second time.

Not checked
-----------

The run was not one ``make signoff`` from an empty folder: the stages from the clock tree on ran from a clean clone on a copy of ``rel-4``'s build folder, the ECO twice (the first run with flow b79b958), and sign-off and the own checks in the project's checkout on that folder. ``make ci`` on a clean clone of b79b958 with an empty HOME passed in 20.2 minutes beside the detailed route; the later commits change the ECO, views, documents and ``signoff/pending``, which CI reads only through ``signoff run --only lock,design``. The margins are thin: setup +2.99 ps, hold +3.20 ps, and port skew 43.2 of 50 ps at SS, set by registers that the trim cannot move (the earliest ones; only a chain above late registers is trimmed). The 25 ps budget of the port rule was chosen as half the limit and not tuned; the tree moved the ingress bank by about 11 ps between the tree stage and sign-off in ``rel-4``. The port rule stops at gate enables with no positive setup slack, so a late port bank behind a gate whose enable fails at the tree stage would keep its buffers; the trim does not log a chain held back that way, so whether one was in ``rel-5`` is not known. The SLVT swap of the padding buffers was measured on ``rel-4``'s database in a scratch session that is not in the repository.
