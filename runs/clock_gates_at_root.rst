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
