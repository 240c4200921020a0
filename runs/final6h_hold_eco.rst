Hold ECO and make signoff of final-6h
=====================================

``final-6`` missed hold by 3.65 ps at FF on 35 endpoints and by 0.072 ps at TT on one, after global routing had repaired hold with a 10 ps margin. The flow's own report after routing read the same figures as sign-off, so the ECO stage can find these endpoints on the routed database. Commit 8a6f572 adds ``flow/eco_hold.tcl`` to the ECO stage, ahead of the Vt swaps. Run ``final-6h`` is ``final-6`` with that ECO stage.

It was made by ``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` in one go, on a fresh clone of 8a6f572 whose build folder held ``final-6``'s stages. Their keys matched, so only the ECO, final and views stages ran again before the sign-off run. A second ``make signoff``, on a clone of 00e0d7e, ran the sign-off again and the own checks (see Sign-off below).

Hold buffers
------------

Every endpoint within 5 ps of a hold miss at SS or FF with at least 30 ps of setup slack got one ``BUFx2_ASAP7_75t_L`` in front of its pin (``insert_buffer -load_pins``). Every other cell was locked during legalization, and only the nets on the new buffers lost their wires::

    eco_hold.tcl: 35 hold endpoints below 0
    eco_hold.tcl: 91 of 91 endpoints get a buffer
    eco_hold.tcl: 182 nets to route

The 91 endpoints were 40 scan-in pins, 49 D pins (45 of them of ``cache.gather.fill_word``) and the ``ce_in`` pins of two SRAMs. None was skipped for setup.

The trial ``eco-h1`` had also destroyed the 800 clock nets with a non-default rule and run the router's stock schedule, whose first three passes visit the whole die. Here the router ran pass by pass. The first pass used the router's incremental rip-up mode, which routes only nets without wires and leaves the others in place. The later passes were the schedule's rows that rip up only at violations. The rows that rip up every net were left out::

    eco_hold.tcl: incremental pass left 2599 violations in 35.7 min
    route: pass 3 (7 0 8 8 32 16 0.950 0 0) left 77 violations in 39.4 min
    route: pass 4 (7 -1 8 8 32 16 0.950 0 0) left 10 violations in 10.6 min
    route: pass 5 (7 -2 8 8 32 16 0.950 0 0) left 10 violations in 1.3 min
    route: pass 6 (7 -3 8 8 32 16 0.950 0 0) left 0 violations in 10.9 min
    eco_hold.tcl: 101456 nets routed before, 1125 of the untouched ones changed

The incremental pass still checked the whole die, and it found 2,599 violations, 1,006 of them M1 and 1,429 M2 metal spacing. ``final-6``'s route had ended with none, and the 182 new nets alone do not account for that many, so most of them are likely on wires read back from the database. Which wires they were, and why the router judged them so on reading them, was not traced. The repair passes moved the wires of 1,125 other nets near those violations. The ECO stage took 106 minutes on 12 threads, 98 of them in the router, with a peak of 37.9 GB.

Timing in the flow
------------------

The flow's report with each corner's extracted parasitics (SS and FF together):

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold TNS (ns)
   * - ``final-6`` after routing
     - -32.28
     - -0.621
     - -3.65
     - -0.051
   * - ``final-6h`` after the hold buffers
     - -32.77
     - -0.642
     - +4.84
     - 0
   * - ``final-6h`` after the Vt swaps (12 cells)
     - -31.35
     - -0.606
     - +4.84
     - 0
   * - ``final-6h`` final report
     - -31.35
     - -0.606
     - +2.11
     - 0

The swaps ran after the buffers, with the rule that hold gets no worse, and they did not touch hold. The final report reads +2.11 ps with the parasitics that the report stage extracts from the filled database, where sign-off reads +4.84 ps at FF. Which of the two extractions is closer was not checked.

Sign-off
--------

The first ``make signoff``, on a clone of 8a6f572, redid the ECO, final and views stages (106, 16 and 8 minutes) and ran the whole sign-off (50 minutes)::

    SIGNOFF FAIL hutia_eis (not signed off): 24 passed; failed: slack; open: rtl, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its slack check failed on the three hold rows of the pending list, which no longer matched a failure (``nothing fails under the pending row ...: remove the row``), and the lock check was not applicable in that clone. The recipe then stopped without the own checks: it ran the sign-off command under the shell's ``-e``, so a failing sign-off ended it. Commit 00e0d7e removed the rows and fixed the recipe. The second ``make signoff``, on a clone of 00e0d7e with the same build folder, redid no stage and ran the sign-off and the own checks::

    SIGNOFF OPEN hutia_eis (not signed off): 25 passed; open: rtl, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off took 46 minutes and wrote the same ``runs/signoff.csv`` as the first. The own checks then passed, and the whole ``make signoff`` ended with status 0 after 90 minutes::

    own_xprop_rtl: PASS
    own_xprop_netlist: PASS
    own_scan_shift: PASS
    own_slvt_share: PASS
    own_power_ratios: PASS
    own_sram_clock_gates: PASS

The power ratios are 8.6% at idle and 18.8% in 1080p60 of the 4K120 load (13.488 mW), and the SLVT share is 6.52% (6,650 of 102,035 cells). Every open item is listed in ``signoff/pending``, and the two ``tool:`` rows of the rtl check fail as in ``final-6``. The figures below hold for both runs.

.. list-table::
   :header-rows: 1

   * - check
     - ``final-6``
     - ``final-6h``
   * - setup, func (SS / TT / FF)
     - -50.3 ps (153 endpoints, 3.24 ns) / +76.7 / +138.3
     - -50.4 ps (154 endpoints, 3.26 ns) / +76.3 / +137.9
   * - setup, shift (SS)
     - +688 ps
     - +688 ps
   * - hold, func and shift (SS / TT / FF)
     - +1.9 / -0.072 (1 endpoint) / -3.65 ps (35 endpoints, 0.051 ns)
     - +17.7 / +12.0 / +4.84 ps
   * - routing check
     - pass: 0 violations, shorts and opens of 101,504 signal nets
     - pass: 0 violations, shorts and opens of 101,595 signal nets
   * - DRC
     - 0 judged markers
     - 0 judged markers, 42,521 markers of the rules that stock blocks break too
   * - LVS
     - pass
     - pass
   * - IR drop (VDD / VSS)
     - 1.31% / 1.15%
     - 1.31% / 1.15%
   * - port skew (SS / TT / FF)
     - 162.7 / 120.5 / 96.7 ps
     - 162.9 / 120.7 / 96.7 ps
   * - clock slew (TT)
     - 97.8 ps (128 pins)
     - 97.9 ps (128 pins)
   * - cells on the final database
     - 101,944
     - 102,035
   * - wire
     - 583,685 um
     - 583,860 um

The worst hold path at FF is now ``packer.buffer[535]`` to ``packer.buffer[377]/SI`` at +4.84 ps. That endpoint was outside the 5 ps margin before the ECO, so the ECO took some slack from it as well. Which change did so was not traced. The setup miss and the clock items are those of ``final-6``, since the tree is unchanged.

What is left
------------

- Setup misses by 50.4 ps at SS at the pose unit's clock gate enables, and port skew and clock slew fail as in ``final-6``. All three trace to the tree (*Clock arrival by gate depth*), so they need a tree change and a new route.
- The ECO route took 98 minutes for 182 nets, most of it in the incremental pass's check of the whole die and in the first repair pass over the 2,599 violations that it found. Where those violations came from was not traced. A later ECO on this database will pay the same.
- The repair passes moved the wires of 1,125 nets that the ECO did not touch. Their timing is in the figures above, which come from a fresh extraction, but the stage does not report which paths they lie on.
- Hold at FF is +4.84 ps, so a change that moves wires again can take it below zero.
- ``make signoff`` has not run every stage from an empty build folder in one go.
