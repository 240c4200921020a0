Pipelined pose unit and sampler
===============================

Run ``r3`` took the clocking revision (RTL e73f76e) to global routing 90.4 ps short of setup at SS. Run ``r4`` rebuilt it on a new machine with the same RTL and flow settings and found the same paths. These lines are from the flow's report after the tree (``cts_post.tcl``, after its repair) of ``r4``:

::

    pose.release_by_gyro$_SDFF_PN0_/D              -101.14 (VIOLATED)
    gen_sampler[0].sampler.cr_top[14]$_DFF_P_/D     -87.59 (VIOLATED)
    pose.multiplier.b_reg[15]$_SDFF_PN0_/D          -80.27 (VIOLATED)
    pose.row_time[31]$_DFFE_PP_/D                   -76.52 (VIOLATED)
    pose.gen_component[2].p_reg[1]$_DFF_P_/D        -69.99 (VIOLATED)

Each is a wide two-operand sum in series with more logic: the release leads (newest timestamp or local time, less the row time, less MARGIN, then a compare), the horizontal blend of the sampler (a difference of two taps in front of the product), the time step in front of the multiplier's operand register, the 32-bit row time update, and the difference of two history entries in front of the saturation into ``p``. The repairs of the tree and global route stages resize and swap Vt on these paths but cannot shorten the carry chains.

Fix
---

The pipelining of branch history 69bb1ff to ce8a10d was taken back onto the main line (commits 572b507, 37a2fa3, f95219e and 2f30a88). The plan's Pose unit section describes it. The sampler sums p0 and, for each bit of the fraction, p1 or p0 shifted by the bit's place, with no difference in front. The pose unit registers the release leads from a held row limit and compares them a cycle later, adds the next row time and limit a row ahead in 16-bit halves, and registers the time step and the difference of the bracketing entries a cycle before they are read. The bench, coverage and mutants pass on it (``make function`` at 2f30a88's RTL, 16 of 16 bench items, 1895 and 1330 pixels per 1000 cycles at 4K120 and at 6 degrees as before).

Sign-off's rtl check passed on ``p1``'s scan netlist (``signoff run --only rtl`` in a scratch configuration that points at the netlist and its database): of 55,655 compare points, 2,276 rest on 20,000 random cycles rather than a proof, as the check notes.

Results
-------

Both runs use the flow of commit dfc32f2 (the stages up to global routing are the same as in ``r3``). ``r4`` ran at 10 threads, ``p1`` at 4 threads up to the tree and 3 at global routing. WNS and TNS are setup at SS from the flow's own report, and the tree stage's figures are those after ``cts_post.tcl`` and its repair.

.. list-table::
   :header-rows: 1

   * - stage
     - ``r4`` (RTL e73f76e)
     - ``p1`` (RTL 2f30a88)
   * - synthesis
     - 93,306 cells, 17,983 um2
     - 18,051 um2
   * - placement, utilization of the frozen core
     - 19,481 um2, 55.88%
     - 19,578 um2, 56.16%
   * - detailed placement (ideal clocks)
     - -103.97 ps, -11.23 ns
     - -62.70 ps, -5.56 ns
   * - clock tree, after repair
     - -80.40 ps, -6.15 ns; hold -167.77 ps left
     - -7.77 ps, -0.055 ns; hold +7.88 ps after 1,903 hold buffers
   * - global route, after repair
     - -91.71 ps, -14.69 ns; 554 hold buffers
     - -26.90 ps, -0.478 ns (79 endpoints, worst ``pose.multiplier.low_high[22]``); hold +10.0 ps after 357 hold buffers
   * - global route overflow and wire length
     - 0, 788,026 um
     - 0, 792,968 um
   * - area after global route
     - 21,292 um2 (61%)
     - 21,389 um2 (61%)

``r4``'s detailed routing was stopped in its second pass (the first left 25,304 violations after 21.1 minutes on 12 threads), once ``p1`` had shown the better timing, because both runs could not route at the same time in the machine's memory (28 GB each).

Routing, ECO and sign-off of p1
-------------------------------

``p1`` went on from global routing at 12 threads. Detailed routing ended with no violation after rows 0 to 6 of the router's schedule in 75 minutes (26,096 violations after the first pass in 21.2 minutes, 2,682 after the second in 28.1, 34 after the fourth, 0 after the seventh), against 144 minutes for ``final-6``.

With the extracted wires and the SDC read again, the ECO stage read -16.06 ps of setup at SS and -7.36 ps of hold at FF on 6 endpoints. Its first attempt put 26 hold buffers in and destroyed the wires of their 52 nets, and the router in its stock mode then reported::

    [INFO DRT-0199]   Number of violations = 2852.
    Metal Spacing     1192   1640      3      0      0     (M1, M2, M3, V3, M4)
    [INFO DRT-0267] cpu time = 04:00:02, elapsed time = 00:21:48, memory = 37191.45 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 2841.

The second pass took 17 minutes and repaired 11 of them, because the stock mode does not rip up nets that kept their wires. ``final-6h``'s incremental pass had found the same kind (2,599, mostly M1 and M2 metal spacing). Since both router modes find them on a database in which only 52 nets changed, they come from reading the routed database back rather than from the ECO's edits. Which shapes they are was not traced. The attempt was stopped after 46 minutes, and the hold ECO is switched off in ``flow/eco_hold.tcl`` until that is traced, so the stage writes the routed database unchanged. The Vt swaps of ``flow/eco.tcl`` then took setup from -16.06 to -14.66 ps with 30 SLVT cells.

Sign-off (``signoff run signoff/hutia_eis.toml --record``, 27 minutes at ``-j 6``) read ``SIGNOFF FAIL``: slack and clocks failed and every other check passed. The flow's last report and sign-off agree (-14.66 ps and -7.36 ps in both), since the SDC is read again after global and detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - -14.66 ps (27 endpoints, -0.177 ns)
     - +144.9 ps
     - +199.8 ps
   * - hold, func and shift
     - +9.1 ps
     - +0.4 ps
     - -7.36 ps (6 endpoints, -26.2 ps)
   * - setup, shift
     - +702.6 ps
     - +782.4 ps
     - +829.5 ps
   * - port skew of ``clk`` (353 port registers)
     - 69.1 ps (66 over 50 ps)
     - 52.8 ps
     - 44.1 ps
   * - mean clock arrival at the registers of ``clk``
     - 0.456 ns
     - 0.339 ns
     - 0.273 ns

Clock slew was 55.0 ps at TT (none of 18,086 pins over 60 ps), IR drop 1.24% on VDD and 1.17% on VSS, DRC and LVS clean. ``scripts/power_ratios`` read 11.3% idle and 21.7% at 1080p60 of a 4K120 load of 16.882 mW, and the SLVT share was 7.14%. The own checks passed except ``scripts/xprop_sim`` on the RTL, which Icarus Verilog 13 cannot elaborate (``hutia_cache_prefetch.sv``, a loop index in part selects since commit c8568e5).

Two of the failures were rows of the pending list: the clock slew row, under which nothing failed any more, and the missing rows of the two hold misses. With the list corrected, ``signoff run --only slack,clocks,rebuilt`` on the same database, with the committed views under ``[[rebuilt]]``, read:

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    OPEN  slack        39 of 42 items passed, 171 s
    OPEN  clocks       14 of 16 items passed, 611 s
    SIGNOFF PARTIAL hutia_eis (not signed off): 1 passed; open: slack, clocks; not run: lock, design, ...

The worst setup path runs from ``packer.stop_before``, the core's registered copy of STOP, which synthesis merges with the packer's, into the enables of the cache slots' request bits. The hold misses end at ``pose.prescaler`` and the packer's enable and idle registers, fed from configuration registers one cell away. The port registers outside the window are the gyro port's, on the pose unit's branch of the tree.

Liberty arcs
------------

``make liberty-arcs`` timed each Liberty view of ``p1`` in OpenSTA against the final database with its SPEF at the same corner, with inputs and outputs at the clock edge and no uncertainty. Excerpt (ps and fF):

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - Liberty
     - database
     - database with derates
   * - SS
     - clk to ``m_axis_tdata[0]``, latest
     - 590.56
     - 590.91
     - 620.46
   * - SS
     - clk to ``m_axis_tdata[0]``, earliest
     - 585.92
     - 557.54
     - 529.67
   * - SS
     - setup of ``m_axi_rdata[0]``
     - -236.76
     - -236.76
     - -206.24
   * - SS
     - setup of ``gyro_valid``
     - -127.63
     - -127.63
     - -85.62
   * - SS
     - ``clk`` pin capacitance
     - 9.38
     - 9.38
     - n/a
   * - FF
     - clk to ``m_axis_tdata[0]``, latest
     - 345.25
     - 345.57
     - 362.85
   * - FF
     - clk to ``m_axis_tdata[0]``, earliest
     - 344.65
     - 330.66
     - 314.13
   * - FF
     - hold of ``m_axi_rdata[0]``
     - 199.11
     - 199.11
     - 216.74
   * - FF
     - ``clk`` pin capacitance
     - 9.87
     - 9.87
     - n/a

Setup and hold of every input read (``m_axi_rdata[0]``, ``m_axi_rvalid``, ``m_axis_tready``, ``gyro_valid``, ``gyro_data[0]``) and the capacitance of ``clk`` and ``pclk`` equal the database's figures without derates, at both corners. The latest clock-to-output arcs of the four outputs read are within 5.2 ps. The earliest are 15 to 29 ps later than the database at SS and 4 to 15 ps later at FF, which makes hold at the chip on those paths look better than it is. The models carry no derates, although they are written with the SDC's derates loaded, so they differ from the derated timing by another 30 to 45 ps, which the chip's own derates must cover. Other arcs, the pclk ports and the typical corner were not compared.

Utilization
-----------

``p1`` places at 56.16% of the frozen core, above the band of 54% +/- 2 that the floorplan check holds. The outline was sized at RTL freeze from the frozen RTL's placed area (run ``place-1``, 18,824 um2 at 54%), and the specification fixes it there. Since then the clocking revision added 657 um2 and this pipelining 97 um2 inside the fixed outline. The miss is listed in ``signoff/pending`` (``floorplan_utilization``), and the floorplan check admits it up to 56.5% and fails above that (``tests/cases/floorplan_dense.tcl``).

Removing the synthesis buffers at the floorplan stage recovers nothing (trial ``p1-abc``, ``REMOVE_ABC_BUFFERS = 1``): the 6,206 buffers removed there (19,027 um2 after the floorplan stage) came back as 3,625 buffers of the placer's timing-driven repair, for 19,566 um2 after global placement against 19,578 um2 without the setting. The scan flops account for most of the rise from synthesis to placement (SDFHx1 is 0.3645 um2 against 0.2916 um2 for DFFHQNx1, on 17,820 flops), and the port buffers of the placer for 38 um2 of it.

Not checked
-----------

The stages of ``p1`` ran at other thread counts than a single ``make flow`` would use (4 from synthesis to the tree, 3 at global routing, 12 after), so a rebuild repeats them exactly only at the same counts. ``p1`` was not built by one ``make signoff`` from an empty build folder: its stages ran one by one, and the sign-off run and the own checks beside each other. ``p1-abc`` was judged at placement only. The violations that the ECO's route finds on untouched wires were not traced.
