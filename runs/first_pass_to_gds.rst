First pass to GDS
=================

Run ``final-1`` was meant to take the detailed-placed database of ``place-1`` (RTL 5e48cf3, the content that the clean-checkout CI run of b9a87c9 reproduced) through the clock tree, global and detailed routing, fill, the final report and the GDS with the flow of commit 59e75b7 on eight threads, with ``make flow``. It reached detailed routing and was stopped there: the router's first pass ended with 32,367 violations after 83 minutes, and its second pass went at 10% in 14 minutes. There is no routed database, GDS, final netlist or view from it, and no whole sign-off run. Synthesis and placement were not run again: their stage keys hash the content of their inputs, which had not changed, and the stamps were renamed to the keys of the new key formula by hand.

Clock tree
----------

::

    icg_clone.tcl: 205 clock gates moved up to their parent's clock
    icg_clone.tcl: 318 clock gates, 116 split into 463 more, at most 32 sinks each

The tree was built with ``-no_insertion_delay`` as in ``cts-try-f`` (*Clock gates in the tree*). Of the core clock's flops, 15,281 arrive at 400 to 450 ps with placement parasitics at SS, and 35 ungated ones at 150 to 350 ps. The SRAM clock pins arrive at 436 to 540 ps, later than their flops: the leaves they joined carry their 25 fF pins and the wire to the macro edge. Hold repair took that up with buffers on the SRAM inputs; a leaf of its own for each SRAM would do better and has not been tried.

Repair after the tree (SS and FF in one session, SDC read again with the tree built) took setup from -190.8 ps to -28.6 ps, mostly by resizing and Vt swaps on the clock gate enables, and then inserted 10,964 hold buffers for 9,118 failing endpoints:

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 10964 hold buffers.
    worst slack max -28.62
    tns max -548.60
    worst slack min 9.67
    tns min 0.00

The stage took 30.7 minutes. Area went from 18,824 um2 (54.0%) to 19,730 um2 (56.6%). The metrics file of the stage reads setup -154.8 ps and hold -421.9 ps: those are taken before the hook reads the SDC again and repairs, and are not the stage's result.

Global route
------------

No overflow on any layer (M2 36.7%, M3 33.4%, M4 20.2%, M5 8.9%, M6 12.9%, M7 1.1% of resources), 717,546 um of wire. With global-route parasitics, setup read -54.2 ps on 470 endpoints; repair of the worst 5% left -46.3 ps and -0.599 ns, and hold repair fixed 763 endpoints (-7.3 ps) with 600 buffers, leaving +9.68 ps. 107,297 instances, 20,619 um2 (59.1%). The stage took 36.1 minutes, about 20 of them pin access.

Detailed route
--------------

Detailed routing (eight threads) took 83 minutes and up to 31.8 GB for its first pass, whose count kept rising as it went (6,293 violations at half, 16,822 at 80%, 20,454 at the end of the pass and 32,367 once checked):

::

    [INFO DRT-0199]   Number of violations = 32367.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    286      0    207      0     20      0      3      0
    EOL                  0      0   1412      0    309      0    140      0     11      0      1      0      0
    Metal Spacing      123      0    750      0   2153      0    441      0    196      0     28      0      4
    Recheck             39      0   6585      0   4178      0    965      0    138      0      8      0      0
    Short                0      1   2714    113    888     26    315     43    131      4     43      0      0
    eolKeepOut           0      0   8187      0   1148      0    667      0     87      0      3      0      0

The second pass reached 10% in 14 minutes, so the run would have needed hours more, if it converged at all, and it was stopped. M2 holds 19,600 of the violations and M3 8,700, while global routing had put them at 37% and 33% of their resources with the platform's flat 25% reserve. Wire length was 552,382 um with 1,045,559 vias, 598,000 of them from M2 to M3.

The cause we read from the global-route database is local crowding. In 10 x 10 um bins the cells fill up to 87.5% of the area (the core holds 59% overall): 26 bins are above 72%, north of the SRAM row (around x = 50 to 80 um, y = 60 to 80 um), at the north edge near x = 120 to 140 um, east near x = 150 to 170 um and in the south-west corner. The placement density map of the global-route database (``runs/final1_density.png``, drawn by ``scripts/layout_picture.tcl`` with ``PICTURE_HEATMAP=placement``) shows the densest bins in the 15 um channels between the facing SRAM pairs, where the bank registers meet the macro pins, and in the west half near the pose and register units; the strip east of the SRAM row and the north-east corner are nearly empty. Why the placer left that strip empty has not been read yet.

.. image:: final1_density.png

The 11,564 hold buffers are 843 um2 in all and 5 to 17% of the cells in those bins, so the placement was dense there before them. The placement density of 0.62, the repairs and the hold buffers together packed those bins beyond what the router cleared.

What the next run changes (``final-2``, commit 2d14814):

- The HB delay cells are freed for the hold repair after the tree, which needs fewer cells for the same delay.
- Global routing reserves 50% of M2 and 40% of M3, to move wires up before detailed routing.

Not changed yet, and the next candidates: a lower placement density or cell padding, which means placing again, and chains stitched so that fewer shift paths need hold delay.

Names
-----

The enable AND gates that the flattening adds were named after their output nets, and Verilog gives instances and nets one name space: iverilog rejected the netlist written from the global-route database with 205 errors of the form

::

    error: 'cache.decode_gate.icg_enable' has already been declared in this scope.

``icg_clone.tcl`` now names them ``<gate>_enable_cell`` (d9147d8), and ``final_pre.tcl`` renames any instance that has a net's name the same way before the final database is written. This run's tree was built before the fix and never reached the final stage; the copies of its global-route database that the checks below read were renamed by ``final_pre.tcl``'s loop. A run from a clean checkout names the gates so from the start, and the loop finds nothing. With the names mended, ``scripts/scan_shift_sim`` shifted all 16 chains of the global-route netlist (1,066 to 1,268 flops each), and ``scripts/xprop_sim`` passed on it.

Own checks on the global-route netlist
--------------------------------------

With no final netlist, the own checks ran on the netlist written from the global-route database (tree and repairs in, no parasitics): ``scan_shift_sim`` PASS (16 of 16 chains), ``xprop_sim`` PASS, ``vt_share`` 6.43% SLVT (6,614 of 102,862 cells) PASS. ``power_ratios`` (zero-delay activity of the three bench runs, TT, no parasitics) fails both ratios, which it met on the synthesized netlist (5.9% and 17.6%):

::

    window        from (ns)    to (ns)  std cells (mW)  macros (mW)  annotated
    idle_base          2464       7456           3.468        1.031     100.0%
    1080p60            4366      35230           4.632        3.148     100.0%
    4k120               916      22709          18.334       22.582     100.0%
    4K120 duty 1244.2/1762 = 0.706, 4K120 load 13.966 mW
    idle / 4K120         24.8%     15%  FAIL
    1080p60 / 4K120      33.2%     30%  FAIL

At idle, 3.06 of the 4.50 mW is the clock group: the tree from the root to the clock gates, and the gates' own clock pins, toggle every cycle whatever the enables. Flattening moved the 205 register gates of the cache and the coordinate generator from behind their unit gates to the free clock, and cloning raised the gates from 318 to 781, so the ungated part of the tree now reaches every gate. This is listed in signoff/pending (``own_power_ratios``). The fix has to keep the idle units' trunks gated: leave the unit gates in front of their register gates (no flattening) and balance the second level in the tree instead, or clone less. That trade against the setup and hold figures of *Clock gates in the tree* has not been run.

Sign-off checks on the global-route database
--------------------------------------------

With no final database, some of sign-off's logic checks were run on a copy of the global-route database with the instance names mended (``--only``, so no sign-off): ``equiv`` PASS (6 items; the final netlist with flattened and cloned gates proved equal to the synthesized one with ``scan_en`` and ``test_mode`` at 0), ``gatesim`` PASS (24 items, 540 s), ``crossings`` PASS, and ``structure`` FAIL on 29 constant outputs and 13 unread inputs that the specification makes so (low address bits, ARLEN, ARCACHE, ARPROT, the unused top byte of the stream and read data, APB address bits 1:0 and PPROT). Those are now listed under ``[[allow]]`` with their reasons, and ``structure`` then passed (7 items). ``size`` passed (87,915 cells in the synthesized netlist). ``rtl`` failed:

::

    FAIL  rtl          5 of 6 items passed, 709 s
            fail registers: 584 of 16254 registers' next states differ from the RTL: cache.gather.lane[0].tap[2].word[0], ...
            note: 1696 registers of the RTL have no partner: cache.gather.read_bank[22], cache.gather.read_bank[7], coord.lane[0].interpolator.partial_sum_v[3], ...
            note: 1680 registers of the final netlist have no partner: pose.history[0][1000], pose.history[0][1001], ...
            note: every difference comes through those registers

The differences all come through registers whose names synthesis changed (the pose history array, read bank and partial-sum registers), not through the tree or the gate changes; those names have to be kept in synthesis or listed under ``[[retimed]]``. Not done yet. ``signoff run --early`` on the same database passed placement (taps), exceptions, sdc and constrained.

Run final-2
-----------

``final-2`` is ``final-1`` with the two changes of commit 2d14814, from the same placement, on eight threads.

After the tree, hold repair with the HB delay cells freed used 8,244 cells (8,181 of them HB cells) where ``final-1`` used 10,964 buffers, for about the same area (840 um2). It stopped 4.8 ps short at one shift input:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -28.87
    tns max -701.24
    worst slack min -4.84
    tns min -4.84

Global routing with 50% of M2 and 40% of M3 reserved found no overflow and moved wires up: M2 demand fell from 274,872 to 215,527, M3 from 356,928 to 317,930, while M4 rose from 165,809 to 206,798 and M5 from 75,237 to 114,111 (713,773 um of wire in all). After repair at global route setup read -32.2 ps and -0.39 ns (``final-1``: -46.3 ps, -0.60 ns), and hold +10.0 ps with 397 more hold buffers. 104,357 instances, 20,642 um2 (59.2%). The stage took 31.7 minutes.

Detailed routing (eight threads) went faster and with fewer violations than in ``final-1``, but not by enough to converge:

::

    final-2:  Completing 30% with 5073 violations.   elapsed time = 00:08:38
              Completing 50% with 5073 violations.   elapsed time = 00:17:46
              Completing 60% with 9484 violations.   elapsed time = 00:27:12
    final-1:  Completing 30% with 6293 violations.   elapsed time = 00:10:53
              Completing 50% with 6293 violations.
              Completing 60% with 12145 violations.  elapsed time = 00:32:03

About a fifth fewer violations at the same point of the first pass. The run was stopped at 60% of that pass, so it decided only this: reserving M2 and M3 at global route helps, and the crowding of the placement is still the main cause. The next run places again with a lower density in the SRAM channels and the west half, and judges the first detailed-route pass against these counts.
