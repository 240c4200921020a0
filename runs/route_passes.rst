Routing pass by pass
====================

Run ``final-3`` (RTL 5e48cf3, flow ddb267a up to global routing) taken through detailed routing, fill, the final stage and GDS with the route flow of b919308, ee181ec and 0d3e6b0, then the whole ``signoff run`` in both modes. Every figure below comes from that run's logs and reports unless a line names another run.

Why the router's schedule was cut
---------------------------------

The router's stock schedule (OpenROAD ``FlexDR.cpp``, function ``strategy()``) starts with three rip-up-all passes (rows 0 to 2) and only then repairs around violations (rows 3 to 64). On this design each rip-up-all pass took 91 minutes (row 0) and about two hours (row 1, stopped at 30%) on eight threads in ``final-3``'s earlier route attempts, so the stock run spent more than five hours before its first repair pass.

``flow/route_common.tcl`` now holds the schedule's rows, and ``flow/detail_route.tcl`` runs row 0 and then rows 3 to 64 one at a time (``detailed_route -single_step_dr``, ``drt::step_dr``) in one session, until no violation is left. Rows 1 and 2 are left out.

A first version (b919308) split the route into two stages: row 0 written to a database, then the repair rows on that database read again, with a checkpoint every 90 minutes. On the platform's ``gcd`` it worked (63 violations after row 0, 49 found again from the written database, none after row 3, and a resumed checkpoint found and cleared 6). On ``hutia_eis`` it did not:

- The database written after row 0, read again, stopped the router with ``DRT-1231`` (a pin with no access point: ``pose.row_q_y[9]/SI``, ``regs.configuration[206]/D`` and three more before the stop), on nets that already had their wires. The same pins failed with ``-no_pin_access``, although the database holds preferred access points for 5,359 of the first 5,423 signal pins sampled.
- The incremental pass that finds a read database's violations again reached 20% in 12.5 minutes on twelve threads, as slowly as a rip-up-all pass.

So ee181ec runs all passes in one session, with no checkpoint.

First pass
----------

::

    route_first.tcl (b919308, 12 threads):  route: pass 0 (7 0 3 8 0 8 0.950 1 1) left 24003 violations in 52.5 min
    detail_route.tcl (ee181ec, 12 threads): route: pass 0 (7 0 3 8 0 8 0.950 1 1) left 24003 violations in 53.4 min
    [INFO DRT-0267] cpu time = 10:07:36, elapsed time = 00:53:25, memory = 29855.52 (MB), peak = 32443.62 (MB)
    Total wire length = 588958 um.   Total number of vias = 995035.

Both gave the 24,003 violations of the eight-thread runs of ``final-3`` (91 minutes there), so the first pass repeats across thread counts here. Twelve threads took 53 minutes against 91 on eight.

The router's report of the first pass (``5_route_drc_first.rpt``, read by a scratch script into 10 um bins) gives:

- By type and layer: M2 end-of-line keep-out 5,838, M2 recheck 5,748, M3 recheck 3,436, M2 short 1,636, M3 spacing 1,397, M2 end-of-line spacing 822, then M4 and the cut layers with fewer than 700 each.
- By source: signal nets 27,991 references, clock nets 5,718, supply nets 1,746, instances 464 (a marker can name several).
- By place: 50 to 160 violations in nearly every 10 um bin over the logic, the densest 289, and almost none over the SRAMs. There is no hot spot. The cause is spread evenly and sits on M2 and M3, in pin access and end-of-line rules rather than in crowding at one place.

Repair passes
-------------

Row 3, the first repair row (rip-up only around violations, 8 maze iterations), reached 10% in 9.8 minutes with 24,003 violations still open, so the pass alone would have taken about 100 minutes, slower than the rip-up-all pass, because nearly every worker holds violations. The run was stopped there, since the repair passes could not end in the time the run had, and a router process that is stopped leaves no database.

Final stage on the first pass
-----------------------------

To reach GDS and a whole sign-off run, the final stage ran on the first pass's database, with the 24,003 violations in it:

- ``5_2_route.odb`` is the database of ``route_first.tcl`` (b919308, row 0 only), given the end of ``detail_route.tcl`` by a scratch script: antenna check (0 violations, the kit has no antenna rules), every net routed, design area 20,661 um2 (59%). That is what ``make flow ROUTE_LAST_ROW=2`` gives; ``make flow`` as committed runs the repair rows too, which have not finished on this design.
- Fill, the final stage (0d3e6b0, whose final-stage scripts are those of ddb267a) and the GDS then ran from the Makefile. The final check of ``make flow`` failed at first on utilization with fill (97.7% against the 54% placement target), and 0d3e6b0 judges that target on the placed database only.

The flow's own closing figures, after reading the SPEF for each corner:

::

    worst slack max -19.62
    tns max -30.01
    worst slack min 0.46
    tns min 0.00

Setup misses at SS on three endpoints (``cache.fetch.base_group[39]`` -19.6 ps, ``pose.release_by_gyro`` -9.5 ps, ``cache.slot[12].row_gate.icg/ENA`` -0.9 ps), 38 ps better than at global route (-57.6 ps). The flow's drop analysis read 4.72% at worst, with the grid fed over its top straps.

The picture ``final3_routed.png`` shows the signal and clock wires of the final database (supply wires left out), drawn by ``scripts/layout_picture.tcl`` with ``PICTURE_ROUTING=1``.

Views and own checks
--------------------

``make views`` wrote the abstract, netlist, SDC, and Liberty and SPEF for each corner, one corner a session (about 7 minutes). ``make own-signoff`` on the final netlist and database: ``own_xprop_rtl``, ``own_xprop_netlist``, ``own_scan_shift`` and ``own_slvt_share`` (6.13% SLVT) PASS; ``own_power_ratios`` OPEN at 24.5% idle and 32.9% in 1080p60 of the 4K120 load (TT, with the final SPEF).

Whole sign-off run
------------------

``signoff run signoff/hutia_eis.toml -j 6 --record`` (both modes, every corner) ran for about 57 minutes beside the views and own checks, and wrote ``runs/signoff.csv``:

::

    SIGNOFF FAIL hutia_eis (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim (24 items, on the final netlist), equiv, rtl, structure, size, crossings, placement, macros, grid, power (74.3 mW in the 4K120 workload, 53.8 mW of it the SRAMs' Liberty power), parasitics, corners, sdc, constrained, exceptions, goals.

Failed, each listed in ``signoff/pending`` with its figure:

- routing: 12,427 markers by the sign-off checker in 31 rule and layer items, and shorts; lvs: 1,313 shorts. Both come from the route stopped after its first pass.
- drc: 198 judged markers in 12 rules on 76 of the 378 windows (43,109 more in rules that stock blocks break too, not judged). One V6 spacing marker at (50.29, 97.49) um may sit in the grid's via arrays and has not been read yet.
- ir: VSS drops 2.45% (17.1 mV) at (181.8, 14.0) um, in the south band under the SRAM row, against 2%. VDD passes.
- slack: setup in func mode at SS -19.6 ps (35 endpoints); hold in func mode passes at every corner (+0.5 ps at FF). Hold in shift mode missed by 110 ps at SS on 536 endpoints: ``shift.sdc`` timed the held configuration (``pclk``) into the core registers (``clk``) as synchronous, although no chain crosses between the clocks and scan_en deselects those D pins. ``shift.sdc`` now has the func mode's crossing section; a ``--only slack`` run after that change left 15 endpoints at up to -50.7 ps, each the path from a ``scan_in`` port to the first flop of its chain, which the flow's SDC takes out of hold (``set_false_path -hold -from scan_in*``), so hold repair never saw them. Output hold at ``scan_out[11]`` misses by 8.3 ps at FF.
- clocks: port skew at ``pose.timed_out`` (0.259 ns against a mean of 0.355 ns at SS); clock slew 70.7 ps at TT at ``packer.buffer[505]/CLK`` (11 pins over 60 ps).
- electrical: slew 0.341 ns at ``packer.assembly_gate.icg/ENA`` and its clone against 0.32 ns at SS; 32 scan ports meet logic with no buffer, since the chain stitching adds them after the flow has buffered its ports.

What the next run needs, from these figures: a route that converges (the first pass's violations are spread evenly and sit in M2 end-of-line rules, so the cause is in pin access and spacing rules, not crowding); scan ports buffered and given hold repair in the flow; a denser VSS grid under the SRAM row; and the idle power of the clock gates (see *Idle power trials*). None of these was tried in this run.

Rip-up-all rows after all (run ``final-4``)
-------------------------------------------

Run ``final-4`` routed ``final-3``'s global route again (RTL 5e48cf3, flow ddb267a to global route) with the route stage of 07db34e, which runs the schedule rows that ``ROUTE_ROWS`` lists: ``make flow NUM_CORES=12 ROUTE_ROWS="0 1 3"``, in a work folder of its own, beside a clock tree and global route run on three threads and a CI run. The rows were chosen for the time the run had: the first rip-up-all row, the second (row 1, shifted workers and marker costs), and the first repair row. Row 2, the third rip-up-all row, was left out. The router's lines:

::

    detail_route: rows 0 1 3 (ROUTE_ROWS)
    route: pass 0 (7 0 3 8 0 8 0.950 1 1) left 24003 violations in 75.4 min
    route: pass 1 (7 -2 3 8 8 8 0.950 1 1) left 2456 violations in 102.7 min
    route: pass 3 (7 0 8 8 32 16 0.950 0 0) left 64 violations in 37.7 min
    [INFO DRT-0267] cpu time = 19:19:52, elapsed time = 01:42:42, memory = 32344.89 (MB), peak = 35669.26 (MB)
    detail_route: 64 violations after rows 0 1 3
    detail_route: antenna repair skipped, 64 routing violations left
    Total wire length = 586219 um.   Total number of vias = 966304.

Row 0 gave the same 24,003 violations as before; it took 75 minutes here against 53 alone, because of the runs beside it. Row 1 took them down to 2,456 and row 3 to 64 (M3 spacing 13, M2, M3 and M4 rechecks 26, M2 end-of-line keep-out 9, cut spacing on V3 to V6 10, M2 end-of-line spacing 2, one M2 short). So the router's stock schedule converges on this design: the first repair row that had been stopped at 100 minutes a pass in ``final-3`` ran in 38 minutes once a rip-up-all row had cleared most violations. The cut in b919308 was wrong, and 07db34e runs every row by default.

An estimate for the stock schedule on twelve threads with the machine to itself, from these figures: row 0 took 53 minutes alone against 75 here, and the same factor (0.70) gives about 72 minutes for row 1 and 26 for row 3. Row 2, which this run left out, is a third rip-up-all row of about the same cost as row 1, and the rows after row 3 have the last 64 violations to clear. That is three to three and a half hours of detailed routing, and with the stages before it (about two hours alone, *Runs*) a flow run from a clean checkout to GDS of about five and a half hours. None of this estimate has been run.

The final stage then ran on that database (flow's report with the SPEF of each corner: ``worst slack max -18.80``, ``tns max -26.67``, ``worst slack min 0.96``), and the whole ``signoff run signoff/hutia_eis.toml -j 6 --record`` (about 60 minutes, beside ``make own-signoff``) wrote ``runs/signoff.csv``:

::

    SIGNOFF FAIL hutia_eis (not signed off): 21 passed; failed: drc; open: routing, ir, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  drc          3 of 4 items passed, 3398 s
            fail pending/*: nothing fails under the pending row hutia_eis:drc:*: remove the row
    OPEN  routing      4 of 13 items passed, 2698 s
    OPEN  lvs          6 of 7 items passed, 594 s
            fail shorts: 1 shorts: net12004 to net12669 on M2 at 155.556 16.623 um

Against ``final-3``:

- routing: 33 markers in 8 rules (M3 spacing 12, M2 end-of-line keep-out 9, V4 cut spacing 5, V6 cut spacing 2, M2 end-of-line spacing 2, V3 and V5 cut spacing 1 each, one M2 short), against 12,427; lvs: 1 short against 1,313.
- drc: no judged marker on the 76 windows (198 in ``final-3``), so the check failed only on its pending row, which matched nothing and is now removed. The V6 spacing marker near (50.29, 97.49) um of ``final-3`` reappears at (50.29, 95.89) um on the router's list, on the signal net ``_002713_``, so it is a routing violation and not the grid's via arrays.
- slack: setup at SS -18.8 ps on 31 endpoints (-19.6 ps on 35); func hold +1.0 ps at FF, +5.4 at SS, +8.0 at TT; shift hold -54.7 ps at SS on the 15 ``scan_in`` paths, with ``shift.sdc``'s crossing section now in the recorded run (the -110 ps of ``final-3`` is gone); output hold -9.8 ps at ``scan_out[11]`` at FF.
- clocks, electrical and ir: the same items as in ``final-3``, with figures within 2 ps, 1 mV or one count of each other, since the tree, the placement and the grid are the same.
- Passed: the 21 checks that passed in ``final-3``. Power 74.2 mW in the 4K120 workload.

``make own-signoff`` on ``final-4``: ``own_xprop_rtl``, ``own_xprop_netlist``, ``own_scan_shift`` and ``own_slvt_share`` (6.13%) PASS, ``own_power_ratios`` OPEN at 24.5% idle and 32.9% in 1080p60, as ``final-3``.

With the drc row removed from ``signoff/pending``, ``signoff run --only drc`` on the same final database (its own output folder, no record):

::

    PASS  drc          3 of 3 items passed, 1317 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
            note: 43151 markers lie in 16 rules that stock blocks break too, and are not judged

The deck ran on 76 of the 378 windows only, as in every run so far; the other windows have not been checked.
