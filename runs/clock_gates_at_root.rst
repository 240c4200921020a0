Clock gates at the root
=======================

Run ``cts-1`` built the clock tree on the placed database of ``place-1``. It was stopped after 26 minutes of timing repair, because repair no longer moved the worst path:

::

    Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    | ... | Worst
       0 |       0 |       0 |        0 | ... | -324.374 |   -25391.9 | ... | cache.unit_gate.icg/ENA
     380 |       1 |     224 |       24 | ... | -231.946 |   -24577.6 | ... | cache.unit_gate.icg/ENA

The skew report shows the cause:

::

     729.37 source latency packer.credit_return$_SDFF_PN0_/CLK ^
    -174.52 target latency cache.unit_gate.icg/CLK ^
     572.79 setup skew

A clock gate in front of a whole unit sits near the root of the tree, so its clock arrives about 570 ps before the clocks of the flops that compute its enable. The enable logic then has well under half a period. No amount of resizing recovers that, so the fix is in the RTL: every unit-level enable is computed one cycle ahead and driven to the gate straight from a flop.

In the same run four SRAMs hung on one leaf net of the tree. The tree hook now gives each SRAM a leaf of its own, and connects the supplies of repair buffers after every repair, because the placement gate had found ten such buffers without supply connections. Neither change has been run yet.

Fix
---

Commit 2e0489d drives the unit enables of the cache and packer from a flop that holds the last cycle's activity, OR'd only with wake-up inputs that are themselves flop outputs (and ``m_axi_rvalid``, a port). The cache's row, request and queue gates now open on register outputs, and the decoder forms the slot sum a cycle earlier, which also shortens the ``cache.refresh`` to ``cache.issue_hit`` path of ``place-1``.

It has not been through a clock tree run yet. We screened it with the flow's synthesis and OpenSTA, ideal clocks, every ICG clock pin 300 ps early, 5% derates and 30 ps uncertainty, without wires:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - ICG enables below 0 ps / below +60 ps (318 gates)
     - 31 / 81
     - 10 / 12
   * - ``cache.unit_gate``
     - +63 ps
     - +192 ps
   * - ``cache.slot[*].row_gate``, worst
     - -164 ps
     - +258 ps
   * - worst arrival at ``cache.issue_hit*``
     - 847.6 ps
     - 818.8 ps
   * - cells
     - 87,923
     - 88,814

The ten enables still below zero are all in the pose unit (``local_gate`` -179 ps, ``quiet_gate`` -156 ps, ``job_gate`` -122 ps and others). Some start at the ``gyro_valid`` port, whose 550 ps budget leaves nothing against a gate clock 300 ps early, and others at the quiet-counter compare. The same registered-enable change was tried in the coordinate generator and withdrawn, because its divider phase counter and the pose unit's step counter advance on every clock they receive, so closing a gate one cycle late changes their timing. Both units need the counter held in that cycle before their gates can be registered. The testbench, coverage, mutants (27 of 30 and 17 of 20) and the unit benches pass on 2e0489d, and the twelve run logs equal those of the RTL before.

Placement of the fix
--------------------

Run ``place-2`` placed commit 2e0489d with the flow of ``place-1``. Setup got worse:

::

    global place report_wns
    wns max -81.26
    global place report_tns
    tns max -22086.93

The worst path now starts at ``regs.stop_sync.q`` near the west edge, crosses the block through three placement buffers and ends at ``cache.slot[3].requested[5]`` after about 25 logic levels (1016.65 ps of arrival). The synchronized stop level feeds the cache's request and row-state logic directly, and the row-state enables that 2e0489d rebuilt from register outputs lengthened that cone. We reverted 2e0489d (commit db3737c), so the landed RTL is again that of ``place-1``. The enable fix returns together with a local register for ``stop`` in the cache, whose one extra cycle of stop latency must first be shown harmless to IDLE, which ANDs the stop level with the cache's quiet state.
