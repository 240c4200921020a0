Release run rel-1
=================

Run ``rel-1`` is one ``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` on a clean clone of commit 506c5ad with an empty build folder, started at 03:01 UTC and ended with the own checks at 06:38 UTC, 216 minutes later. Every stage ran at 12 threads in that one command. Its RTL is ``p1``'s with the equivalent rewrite of the prefetcher's clamp (18db81f), and its flow adds two things to ``p1``'s, each aimed at a miss of ``p1``.

Causes and fixes
----------------

``p1`` missed setup at SS by 14.66 ps, hold at FF by 7.36 ps and port skew at SS and TT (69.1 and 52.8 ps). Its sign-off report puts all three on the same part of the tree. The launch of the worst setup path and the capture of the worst hold path are registers on the free clock, behind a chain of 16 single-fanout buffers that the tree builder put in to meet its estimate of the gated branches::

    0.0471 ^ wire13741/Y (BUFx12f_ASAP7_75t_SL)
    0.0748 ^ delaybuf_185_clk/Y (BUFx12_ASAP7_75t_L)
    ...
    0.4318 ^ delaybuf_200_clk/Y (BUFx12_ASAP7_75t_L)
    0.6159 ^ packer.stop_before$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)

The cache slot that this register feeds is clocked at 0.435 ns, and the configuration register that feeds ``pose.prescaler`` 85 ps before it at FF. The gyro port registers are on the same free clock and the pose unit's branches, 69.1 ps after the mean of all registers at SS.

- ``flow/clock_trim.tcl`` (from ``cts_post.tcl``, after the leaf buffers and before repair): each chain of three or more single-fanout buffers that feeds registers only, with no clock gate below it, loses one buffer for each buffer delay by which its registers' mean arrival lies after the mean of all registers of ``clk`` at SS, by sign-off's own measure of arrival, in up to six rounds. In a trial on ``p1``'s tree that trimmed the chains above clock gates too, setup after the tree fell from -20.4 to -93.5 ps, since a gate's clock pin sets the time that its enable has, so those chains are left alone.
- ``flow/eco.tcl``: SLVT cells on a violating hold path go back to their LVT twins where hold improves and setup does not get worse (same outline and pins, no routing). On ``p1``'s routed database it took hold at FF from -7.36 to -3.38 ps with two swaps. It had nothing to do in ``rel-1``.

The tree stage of ``rel-1`` removed 25 chain buffers in two rounds::

    clock_trim.tcl: chain at delaybuf_191_clk (19 buffers, 54 sinks) 90.6 ps after the mean of 524.3 ps, 4 buffers of 24.1 ps removed
    clock_trim.tcl: chain at delaybuf_119_clk (8 buffers, 34 sinks) 75.9 ps after the mean of 524.3 ps, 3 buffers of 25.7 ps removed
    ...
    clock_trim.tcl: 25 chain buffers removed, mean arrival of clk 523.6 ps at slow

The hold ECO of ``eco_hold.tcl`` stays off. A router run on ``p1``'s routed database with no edit at all (one pass, 4 threads, 56 minutes) found 2,834 metal spacing violations (1,192 on M1, 1,640 on M2, 2 on M3), the same as after the ECO's 26 buffers (2,852). They come from reading the routed database back, which ``flow/detail_route.tcl`` had already met between passes, and which shapes they are was not traced.

Stages
------

WNS and TNS are setup at SS from the flow's own report (the tree stage's after ``cts_post.tcl`` and its repair). Times are wall clock at 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - ``rel-1``
     - ``p1``
   * - synthesis and scan swap
     - 2.8 min
     - 93,143 cells, 18,018 um2
     - 93,478 cells, 18,051 um2
   * - floorplan
     - 1.9 min
     -
     -
   * - global placement
     - 7.1 min
     - 19,665 um2, 56.42% of the frozen core (listed miss)
     - 19,578 um2, 56.16%
   * - resize and detailed placement
     - 4.5 min
     - 19,670 um2
     -
   * - clock tree, trim and repair
     - 28.4 min (repair 22.6)
     - -4.00 ps, -0.042 ns; hold -35.32 ps left on 2 endpoints (``cache.decode_offset[1]`` scan input, RSZ-0064); 20,484 um2
     - -7.77 ps, -0.055 ns; hold +7.88 ps
   * - global route and repair
     - 16.8 min
     - -19.66 ps, -0.974 ns (155 endpoints); hold +10.0 ps after 304 hold buffers; 0 overflow, 790,535 um; 21,524 um2 (62%)
     - -26.90 ps, -0.478 ns; hold +10.0 ps after 357; 0 overflow
   * - detailed route
     - 81.9 min
     - 0 violations after 7 passes (26,250 after the first in 22.8 min, 2,807 after the second in 29.7, 1,396, 47, 5, 5, 0)
     - 0 after 7 passes, 75 min
   * - ECO
     - 5.8 min
     - +9.56 ps, 0 ns; hold +1.15 ps; no swap needed
     - -14.66 ps; hold -7.36 ps
   * - final database, report and GDS
     - 8.8 min
     - +9.56 ps; hold +1.15 ps
     - -14.66 ps
   * - views
     - 4.0 min
     - LEF, Liberty and SPEF at SS and FF, netlist, SDC
     -
   * - sign-off (``-j 6``)
     - 34.1 min
     - see below
     -
   * - own checks
     - 20.0 min
     - every one passes
     -

Sign-off
--------

The command read::

    SIGNOFF FAIL hutia_eis (not signed off): 26 passed; failed: slack, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Every timing item passed. The slack check failed only on the three rows that ``signoff/pending`` still held for ``p1``'s setup and hold misses (``nothing fails under the pending row ...: remove the row``), and rebuilt failed because ``views/`` then held ``p1``'s views. The lock check is not applicable in a clone outside the project's own folder. The rows were removed and ``rel-1``'s views committed (aebb501). ``make signoff`` on aebb501 in the project's checkout, with ``rel-1``'s build folder, ran no stage again (every key matched) and read::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 502 s
    PASS  clocks       16 of 16 items passed, 1289 s
    SIGNOFF PASS hutia_eis: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the figures below unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +7.24 ps (``gyro_data[63]`` to ``pose.sample_ts[15]``)
     - +142.3 ps
     - +201.8 ps
   * - hold, func and shift
     - +15.6 ps
     - +10.8 ps
     - +1.15 ps (``cache.gather.fill_word[1].value[45]`` to an SRAM data pin, an estimate)
   * - setup, shift
     - +699.8 ps
     - +779.9 ps
     - +825.0 ps
   * - port skew of ``clk`` (353 port registers)
     - 27.7 ps
     - 20.7 ps
     - 19.1 ps
   * - mean clock arrival at the registers of ``clk``
     - 0.485 ns
     - 0.361 ns
     - 0.291 ns

Clock slew was 46.0 ps at TT (none of 18,086 pins over 60 ps), IR drop 1.18% (8.28 mV) on VDD and 1.18% (8.25 mV) on VSS, DRC and LVS clean, routing without open or short, and rtl, equiv, gatesim (24 items), crossings, bench, coverage and mutants (28 of 30 and 18 of 20) passed. The design has 87,016 cells without buffers and ties and 107,363 on the final database, 6.60% of them SLVT (``scripts/vt_share``).

Own checks and Liberty arcs
---------------------------

``make own-signoff`` in the same run passed every check: the four-state run on the RTL and on the final netlist, the shift through all 16 chains, the SLVT share and the power ratios::

    idle / 4K120         11.5%     15%  ok
    1080p60 / 4K120      21.9%     30%  ok

(4K120 load 16.768 mW at TT with the final SPEF, idle 1.926 mW with the gyro sample's 144.0 pJ at 8 kHz). ``make liberty-arcs`` on ``rel-1``'s views, run after the release run: input setup and hold and the clock pins' capacitance equal the database without derates, the latest clock-to-output arcs lie within 5.0 ps of it, and the earliest are 15 to 32 ps later in the models at SS and 4 to 16 ps later at FF (``m_axis_tvalid`` at SS: 698.99 ps in the model, 666.98 ps in the database).

Not checked
-----------

The ECO stage's hold buffers were not tried again, and the violations that the router finds on a routed database read back were not traced. ``rel-1``'s thread count (12) is pinned in this record only: a run at another count places and routes differently.
