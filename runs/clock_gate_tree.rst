Clock gates in the tree
=======================

The tree of ``cts-1`` and ``route-1`` clocked ``cache.unit_gate.icg`` at 175 ps and the flops that launch its enable at 654 ps, and spread the core clock's flops over 260 to 758 ps. Setup failed at the unit gates' enables and hold failed on thousands of scan and data paths between branches. These trial runs (``cts-try-a`` to ``cts-try-f``) each built the tree on the detailed-placed database of ``place-1`` (RTL 5e48cf3) with the SRAM clock pins handled as in the flow, read the SDC again with the tree built, and reported slack with placement parasitics at SS and FF together, before any repair. Each took about eight minutes on four threads.

What the stock tree does
------------------------

Flat synthesis gives one clock gate to each enable. The cache and the coordinate generator have two levels of gates: a unit gate whose clock feeds 150 and 55 register gates. The tree builder builds one tree for each gate output and, by default, places each gate's clock pin early by its estimate of the branch below. With placement parasitics in ``cts-try-a`` the cache unit gate's clock pin arrived at 175 ps, its register gates' at 368 to 530 ps and their flops at about 650 ps:

::

    cache.unit_gate.icg CLK 174.85 GCLK 236.26
    cache.gather.cross_gate.icg CLK 367.70 GCLK 388.86
    cache.slot[0].row_gate.icg CLK 530.28 GCLK 552.12
    Endpoint: cache.unit_gate.icg  ...  -230.5 slack (VIOLATED)

What was tried
--------------

``icg_clone.tcl`` has two steps, both before the tree:

- Flatten: a gate clocked by another gate moves to its parent's clock, with an AND of both enables (the two gates share the ``scan_en`` net, which the script checks, so the gated clock is the same edge for edge).
- Clone: each gate with more than 32 sinks is split into clones, one for each group of nearby sinks from a recursive bisection, each placed at its group's centre. The clones copy every input of the gate.

.. list-table:: Slack before repair, SS and FF together (ps, ns)
   :header-rows: 1

   * - run
     - change
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - ``cts-try-a``
     - stock tree
     - -316.2
     - -53.9
     - -149.2
     - -86.5
   * - ``cts-try-b``
     - clones of at most 32 sinks
     - -261.6
     - -52.6
     - -97.2
     - -76.2
   * - ``cts-try-d``
     - clones of at most 16 sinks
     - -275.1
     - -59.8
     - -101.1
     - -64.1
   * - ``cts-try-c``
     - clones of 32, ``-no_insertion_delay``
     - -123.6
     - -19.5
     - -159.1
     - -137.2
   * - ``cts-try-e``
     - flattened, clones of 32
     - -218.8
     - -61.3
     - -125.6
     - -64.2
   * - ``cts-try-f``
     - flattened, clones of 32, ``-no_insertion_delay``
     - -190.5
     - -47.9
     - -109.5
     - -51.4

Clones alone shorten the branch below each gate a little, but the gate still stands one tree level above its flops. ``-no_insertion_delay`` balances a gate's clock pin as a plain sink: without flattening (``cts-try-c``) the cache and coordinate flops, two gates deep, then arrive 100 to 150 ps after the rest, which helps setup into them and costs hold on every path the other way. Flattened (``cts-try-f``), every gated flop is one gate deep:

::

    depth 0 (ungated):   35 flops at 150-350 ps
    depth 1 (gated): 15,281 flops at 400-450 ps, 23 at 450-550 ps

``cts-try-f`` is what the flow now does (commit 59e75b7). Its worst setup paths are the cache register gates' enables, whose logic is about 1 ns deep from flops at 400 ps to gates clocked at about 250 ps:

::

    cache.slot[3].row_gate.icg/ENA (ICGx1_ASAP7_75t_L) 1222.79 1413.28 -190.49 (VIOLATED)
    cache.fetch.product_gate.icg/ENA (ICGx1_ASAP7_75t_L) 1210.49 1396.34 -185.85 (VIOLATED)

The pose unit's gates follow at about -120 ps (``pose.local_gate``, ``pose.gen_component[*].row_gate``), as in ``cts-1``. These enables need registers in the RTL; the tree cannot give them more time. Its worst hold misses were the SRAM inputs (-104 ps at ``cache.gather.bank[0].sram.macro/addr_in[0]``), whose clock pins arrived at 436 to 540 ps, since each had been put on the leaf nearest the macro's corner rather than its clock pin. The flow now measures from the clock pin. That change was not tried on its own before the flow run.

Not tried: stronger clock gate cells for the clones, a tree of our own, and moving the gates' enables to registers.
