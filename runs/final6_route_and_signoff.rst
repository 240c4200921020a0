Route and sign-off of final-6
=============================

``final-6`` (RTL 5e48cf3, flow f258bc6) was routed from its cached global route with ``make flow NUM_CORES=12``, then taken through the whole ``signoff run --record`` in both modes, ``make own-signoff`` and ``make views``. Its ECO stage is the first that extracts parasitics in a session of its own (82aac75) and leaves flops LVT (63c59d8), the two fixes that ``final-5``'s sign-off run called for. Commit bbbdfdb changed only comments and the way stage keys are formed, so its ``make flow`` reruns none of these stages.

Routing
-------

The router's schedule ran pass by pass in one session, as in ``final-5``, and stopped at the first pass that left no violation::

    route: pass 0 (7 0 3 8 0 8 0.950 1 1) left 24301 violations in 57.0 min
    route: pass 1 (7 -2 3 8 8 8 0.950 1 1) left 2415 violations in 51.0 min
    route: pass 2 (7 -5 3 8 8 8 0.950 1 1) left 1183 violations in 22.8 min
    route: pass 3 (7 0 8 8 32 16 0.950 0 0) left 19 violations in 9.6 min
    route: pass 4 (7 -1 8 8 32 16 0.950 0 0) left 0 violations in 1.0 min
    detail_route: 0 violations after rows 0 1 2 3 4

The stage took 144 minutes on 12 threads, with a peak of 34.6 GB, where ``final-5`` took 214 minutes and two more passes. The counts after each pass are within 3% of ``final-5``'s. Rows 1 and 2 took about half of ``final-5``'s time. This route shared the machine with a CI run at the lowest priority, and what ran beside ``final-5``'s route was not logged, so the difference is not put down to the flow.

ECO and final stages
--------------------

The ECO stage took 4 minutes (extraction in its own session, then the swaps), the final stage 14::

    eco.tcl: before the ECO
    worst slack max -32.28
    tns max -621.30
    worst slack min -3.65
    tns min -50.75
    eco.tcl: 12 cells swapped to SLVT
    eco.tcl: after the ECO
    worst slack max -31.93
    tns max -588.66

The final DEF holds 158,673 patch rectangles on its nets (``final-5``: 6, ``final-4``: 159,471), so the router's patch wires now reach the GDS.

Sign-off
--------

``signoff run signoff/hutia_eis.toml -j 8 --record`` took 42 minutes. With the pending file of ``final-5`` it failed routing, drc, lvs and electrical only on rows that no longer matched a failure, and failed slack on a new hold miss at TT. Those rows were removed, the TT row added, and the whole run repeated (50 minutes)::

    SIGNOFF OPEN hutia_eis (not signed off): 25 passed; open: rtl, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs wrote the same ``runs/signoff.csv``, and the figures below hold for both.

.. list-table::
   :header-rows: 1

   * - check
     - ``final-5``
     - ``final-6``
   * - setup, func (SS / TT / FF)
     - -51.7 ps (144 endpoints, 3.27 ns) / +78.5 / +140.8
     - -50.3 ps (153 endpoints, 3.24 ns) / +76.7 / +138.3
   * - hold, func and shift (SS / TT / FF)
     - +2.7 / +0.1 / -4.5 ps (32 endpoints)
     - +1.9 / -0.072 (1 endpoint) / -3.65 ps (35 endpoints, 0.051 ns)
   * - routing check
     - 22,604 M2 and 851 M3 minimum-area markers, about 6,700 more
     - pass: 0 violations, shorts and opens of 101,504 signal nets
   * - DRC, 76 of 378 windows
     - 21,679 judged markers in 6 rules; 20 M2 pieces missing from the GDS
     - pass: 0 judged markers (42,512 in the 17 rules that stock blocks break); no piece missing
   * - LVS
     - 20 M2 pieces missing from the GDS
     - pass
   * - slew, capacitance
     - 0.343 ns at FF (25 pins over 0.32)
     - pass: 0.312 ns at SS, 0.298 at FF
   * - port skew, clk (SS / TT / FF)
     - 163.5 / 121.1 / 97.1 ps
     - 162.7 / 120.5 / 96.7 ps (1,261 of 1,434 port registers over 50 ps at SS)
   * - clock slew, TT
     - 98.5 ps (134 pins)
     - 97.8 ps (128 pins)
   * - static IR drop
     - 1.32% (9.2 mV)
     - 1.31% (9.16 mV) on VDD, 1.15% on VSS
   * - rtl
     - 2,221 of 17,707 registers, 8 SRAM clock pins
     - the same (a fault of the command, *SRAM clock gates and the rtl check*)

The other checks pass in both runs: lock, design, bench, coverage, mutants, gatesim, equiv, crossings, structure, size, placement, macros, grid, parasitics, corners, power, sdc, constrained and exceptions. Antennas are not applicable, since the kit has no antenna rules, and the router reported 0 antenna violations.

The project's own checks (``make own-signoff``) all pass on the final netlist and database: xprop on RTL and netlist, scan shift through all 16 chains, SLVT share 6.52% (6,650 of 101,944 cells; the 6 SLVT flops of ``final-5`` are gone), power ratios 8.6% idle and 18.8% in 1080p60 of the 4K120 load (13.481 mW, TT, with the final SPEF), and each of the 8 SRAMs clocked by a copy of ``cache.unit_gate.icg``. ``make views`` wrote the abstract, netlist, SDC, and Liberty and SPEF for the slow and fast corners, one corner a session.

Hold ECO trial
--------------

Because the flow's hold figure after routing equals sign-off's, trial ``eco-h1`` used a scratch script (not in the repository) to put hold buffers on a copy of ``5_2_route.odb`` with its extracted SPEF: every endpoint under 5 ps of hold slack in the flow's view and over 30 ps of setup slack got a ``BUFx2_ASAP7_75t_L`` before its pin (``insert_buffer -load_pins``), existing cells were locked around ``detailed_placement``, and the wires of the new cells' nets and of the 800 clock nets with a non-default rule were destroyed before ``global_route -end_incremental`` and ``detailed_route``. The clock nets were included because on the platform's small ``gcd`` design the router, reading such nets back, found spacing violations at their pins and rerouted them and their neighbours anyway.

- 91 endpoints were targeted (35 under 0 ps), none was skipped for setup, no existing cell moved, and 982 nets were left to route.
- The first try, on 6 threads beside the repeated sign-off run, was killed by the kernel when memory ran out (28 GB for the router alone).
- On 12 threads, alone, the router's first iteration covered the whole die in 32 minutes, like the first pass of the full route (57 minutes), and ended with 1,790 violations::

      [INFO DRT-0199]   Number of violations = 1790.
      [INFO DRT-0267] cpu time = 05:49:01, elapsed time = 00:31:57, memory = 32999.23 (MB), peak = 36069.21 (MB)

  The second iteration was at 40% with 1,365 violations after 16 more minutes, and the trial was stopped there, so it gives no timing or DRC result.

So an ECO route of a few dozen cells on this database costs about as much as a fresh route, and more when the clock nets are rerouted with it. Keeping the clock nets' wires, or adding the lost margin at the endpoints that lose hold in routing before detailed routing, are the next things to try. Neither has been run.

What is left
------------

- Setup misses by 50.3 ps at SS, at the pose unit's clock gate enables from ``gyro_valid``, and port skew and clock slew fail as in ``final-5``. All three trace to the tree (*Clock arrival by gate depth*), so a tree change and a new route are needed.
- Hold misses by 3.65 ps at FF on 35 endpoints and by 0.072 ps at TT on one: scan-in pins, D pins of ``cache.gather.fill_word[1]`` and the ``ce_in`` pins of ``cache.gather.bank[0]``. The flow's own report after routing reads the same -3.65 ps and -0.051 ns, so a hold ECO on the routed database can find them. The ECO stage does not insert cells, and the trial above did not finish.
