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

Utilization
-----------

``p1`` places at 56.16% of the frozen core, above the band of 54% +/- 2 that the floorplan check holds. The outline was sized at RTL freeze from the frozen RTL's placed area (run ``place-1``, 18,824 um2 at 54%), and the specification fixes it there. Since then the clocking revision added 657 um2 and this pipelining 97 um2 inside the fixed outline. The miss is listed in ``signoff/pending`` (``floorplan_utilization``), and the floorplan check admits it up to 56.5% and fails above that (``tests/cases/floorplan_dense.tcl``).

Removing the synthesis buffers at the floorplan stage recovers nothing (trial ``p1-abc``, ``REMOVE_ABC_BUFFERS = 1``): the 6,206 buffers removed there (19,027 um2 after the floorplan stage) came back as 3,625 buffers of the placer's timing-driven repair, for 19,566 um2 after global placement against 19,578 um2 without the setting. The scan flops account for most of the rise from synthesis to placement (SDFHx1 is 0.3645 um2 against 0.2916 um2 for DFFHQNx1, on 17,820 flops), and the port buffers of the placer for 38 um2 of it.

Not checked
-----------

The stages of ``p1`` ran at other thread counts than a single ``make flow`` would use, so a rebuild repeats them exactly only at the same counts. ``p1-abc`` was judged at placement only.
