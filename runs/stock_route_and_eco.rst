Stock route and timing ECO
==========================

Run ``final-5`` continued from its global route (*Scan ports, clock gates and the rails under the SRAM row*): RTL of 5e48cf3, flow of ab7e7dc to global route, the route stage of 07db34e with every row of the router's schedule (``ROUTE_ROWS`` empty), the ECO stage of b8f5e84 and the final stage. ``make flow NUM_CORES=12`` in the build folder, alone on the machine for the route. Every figure below comes from this run's logs or its sign-off run unless a line names another run.

Detailed route
--------------

The router ran its stock schedule pass by pass in one session and stopped at the first row that left no violation:

::

    route: pass 0 (7 0 3 8 0 8 0.950 1 1) left 24640 violations in 62.9 min
    route: pass 1 (7 -2 3 8 8 8 0.950 1 1) left 2409 violations in 87.2 min
    route: pass 2 (7 -5 3 8 8 8 0.950 1 1) left 1213 violations in 42.1 min
    route: pass 3 (7 0 8 8 32 16 0.950 0 0) left 19 violations in 19.5 min
    route: pass 4 (7 -1 8 8 32 16 0.950 0 0) left 1 violations in 1.7 min
    route: pass 5 (7 -2 8 8 32 16 0.950 0 0) left 1 violations in 0.0 min
    route: pass 6 (7 -3 8 8 32 16 0.950 0 0) left 0 violations in 0.5 min
    detail_route: 0 violations after rows 0 1 2 3 4 5 6
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 583807 um.     Total number of vias = 964262.

The route took 214 minutes and peaked at 34.8 GB. Against ``final-4``, which ran rows 0, 1 and 3 of ``final-3``'s global route and stopped at 64 violations, the third rip-up-all pass (row 2) halved what row 1 left, and the repair rows then ended at zero within four passes. The estimate of 3 to 3.5 hours held.

Timing ECO
----------

Setup after routing, with the parasitics extracted from the wires and read for each corner, was -31.07 ps and -0.714 ns (79 endpoints), and hold -4.48 ps and -0.056 ns, SS and FF together.

The first ECO stage (d33293e) ran the resizer's ``vt_swap`` move. It swapped 77 cells and reported -22.09 ps and -0.569 ns in its session. The final report, which extracts the final database again, read -28.48 ps and -1.332 ns, and the sign-off run on that database failed lvs and parasitics:

::

    fail opens: 243 of 101510 nets open: _000407_ (_086208_/A on M1 at 211.545 10.382 um does not reach _086162_/A), ...
    fail SS: 243 of 101460 loaded nets have no or partial parasitics (unrouted or open?)

The 243 nets are the nets of the swapped cells. The resizer estimates every net it touches from placement, so it judged its moves on estimates. The stage also wrapped the resizer in an incremental global route (started to stop a crash in ``addDirtyNet`` on the first swap, and ended after it), and the resizer, the incremental route or both left those nets open in the detailed routing. Which of them did it was not isolated: on a scratch copy of ``final-4``'s routed database, one swap through odb followed by an incremental global route changed no wire. The pin shapes are not the cause, since the LVT and SLVT cells of the platform's LEF differ only in their Vt obstruction layers. That sign-off run was stopped.

The ECO stage of b8f5e84 (the one this run's final database comes from) swaps the data path cells of the violating paths through odb, one at a time, with the extracted parasitics kept, and keeps a swap only if setup TNS improves, setup WNS gets no worse and hold gets no worse. No global router runs, and the stage stops if any cell outline or wire changed (seen to fail on a scratch copy with one inverter swapped to INVx2 and one net's wire destroyed).

::

    eco.tcl: round 1, 382 cells tried, 10 swapped to SLVT
    eco.tcl: round 2, 394 cells tried, 3 swapped to SLVT
    eco.tcl: round 3, 408 cells tried, 1 swapped to SLVT
    eco.tcl: after the ECO
    worst slack max -29.05      tns max -626.00
    worst slack min -4.48       tns min -56.14

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold TNS (ns)
   * - routed, before the ECO
     - -31.07
     - -0.714
     - -4.48
     - -0.056
   * - resizer ``vt_swap`` (d33293e), in its session
     - -22.09
     - -0.569
     - -4.48
     - -0.056
   * - resizer ``vt_swap``, final report
     - -28.48
     - -1.332
     - -4.48
     - -0.074
   * - own swaps (b8f5e84)
     - -29.05
     - -0.626
     - -4.48
     - -0.056

The gain is small because the worst paths end at the enables of the pose unit's clock gates (``pose.frame_gate``, ``pose.quiet_gate``, ``pose.datapath_gate`` clones, ``pose.gen_component[*].row_gate``), on paths from ``gyro_valid`` and the pose unit's registers. The gate's clock pin sits high in the tree, so its enable has less time than a register's D pin. These are the clock gate enables that the plan's RTL freeze section names as the first candidates for an RTL change.

Sign-off
--------

``signoff run signoff/hutia_eis.toml -j 8 --record`` on the final database of the ECO of b8f5e84 (``runs/signoff.csv``), and ``make own-signoff`` beside it. The result is ``SIGNOFF FAIL``. Items against ``final-4``:

.. list-table::
   :header-rows: 1

   * - item
     - ``final-4``
     - ``final-5``
   * - setup, func, SS
     - -18.8 ps, 31 endpoints
     - -51.7 ps, 144 endpoints, -3.27 ns (``gyro_valid`` to ``pose.frame_gate.icg/ENA``)
   * - hold, func, FF
     - +1.0 ps
     - -4.5 ps, 32 endpoints (scan-in pins, register to register)
   * - hold, shift
     - -54.7 ps at SS on 15 ``scan_in`` paths; -9.8 ps output hold at ``scan_out[11]``
     - -4.5 ps at FF on the same 32 pins as func; SS, TT and the scan ports pass
   * - port buffers
     - 32 scan ports without a buffer
     - pass
   * - electrical slew
     - 0.340 ns, 4 pins
     - 0.343 ns at FF, 25 pins (``_102001_/A``)
   * - clock slew at TT
     - 72.0 ps, 11 pins
     - 98.5 ps, 134 pins
   * - port skew at SS
     - 94.9 ps, 21 of 1,434 registers
     - 163.5 ps, 1,274 of 1,434 registers
   * - routing
     - 33 markers in 8 rules
     - 22,604 M2 and 851 M3 minimum-area markers, 4,477 M3 and 902 M4 corner-spacing markers and others
   * - LVS
     - 1 short
     - no short or open; 20 M2 pieces of 3 nm not in the GDS
   * - DRC, judged rules, 76 of 378 windows
     - 0 markers
     - 21,679 markers in 6 rules (V1.M2.EN.2 20,611, M3.S.6 941, M2.S.6 115)
   * - static IR drop
     - VSS 2.45%, VDD 1.21%
     - 1.32% (9.2 mV), both rails pass
   * - power ratios (own check)
     - 24.5% idle, 32.9% 1080p60
     - 8.6% idle, 18.8% 1080p60
   * - SLVT share (own check)
     - 6.13%, pass
     - 6.47%, failed on 6 SLVT flops

What the changes of this run fixed: the scan ports have their buffers, hold at the scan ports passes, the short is gone, the rail under banks 5 and 6 has its via stacks and drops within the limit, and the power ratios are met on the final netlist with its SPEF.

What got worse, and why:

- Clock skew. With the clock gates kept under their unit gates (ab7e7dc), the registers behind an inner gate are clocked one gate and its buffers later than the registers behind the unit gate alone, and the tree builder, which takes each gate's clock pin as a plain sink, does not make up for it. Port skew at SS went from 94.9 to 163.5 ps, with the early end at ``pose.state[0]`` (0.211 ns against a mean of 0.375 ns), and clock slew at TT from 72.0 to 98.5 ps. The same skew costs setup at the gate enables: the pose unit's gates are clocked early and their enables come from ``gyro_valid`` with the port's 550 ps budget. The flow reads those paths 22 ps better than sign-off, because its port budgets come from the tree stage.
- Hold. Repair at global route left a 10 ps margin, and routing took 14.5 ps of it on 32 scan-in pins. The ECO inserts no cells.
- DRC. The judged markers are V1 enclosure and M2, M3 corner spacing, over the whole core. ``final-4`` had none of these rules in the same 76 windows and used the same via (``VIA12``, 294,607 against 297,200 here). The router's passes after row 3 (rows 4 to 6) and row 2, which ``final-4`` did not run, are the first suspects; this was not checked.
- Routing and DRC. Sign-off's note: ``no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it``. The final DEF of this run holds 6 patch rectangles, where ``final-4``'s held 159,471. The ECO stage extracted parasitics in the session that wrote its database, so every patch that the router had added for minimum area and via enclosure was lost: 22,604 M2 and 851 M3 minimum-area markers in sign-off's routing checker, and V1 enclosure markers in the DRC deck, where the router itself had ended with none. Since 82aac75 the ECO extracts in a session of its own (``flow/eco_parasitics.tcl``) and never writes that session's database; on this run's routed database its output then keeps 159,117 patch rectangles. Whether the routing and DRC markers go with them has not yet been checked through the final stage and sign-off.
- RTL. Sign-off's rtl check, which ``final-4`` passed, finds 2,221 of 17,707 registers and the clock pins of the 8 SRAMs different from the RTL, with ``scan_en`` and ``test_mode`` at 0. The gate-level simulations (gatesim, 24 items) and equiv pass on the same netlist. The first suspect is the clock gate structure of ab7e7dc, with inner gates and their clones behind the unit gates; it was not traced in this run.
- LVS ``gds/wires``. The 20 pieces are M2 wires of 3 nm with no end extension, each beside a longer wire of its net. ``klayout``'s region query on the GDS finds M2 over each of the five that sign-off lists, so no metal is missing there. Why the pieces are not separate shapes in the GDS was not looked into.

``make views`` ran on this database after the sign-off run, by its recipe's commands (the stage's stamp follows the ECO of the current commit, which this database does not have). ``make signoff`` from a clean checkout in one go was not run.

Changes after the run
---------------------

- 63c59d8: the ECO leaves flops LVT, as the plan's Vt mix has them. ``make own-signoff`` on this run failed its SLVT check on 6 scan flops (``SDFHx1_ASAP7_75t_SL``) that b8f5e84 had swapped. On this run's routed database in a scratch folder: 11 cells swapped, -29.05 ps and -0.687 ns.
- 82aac75: the ECO's parasitics come from a session of their own, as above.

Neither has been through the final stage and sign-off. The next run takes this routed database through the ECO and final stages of 82aac75 and the whole sign-off run.
