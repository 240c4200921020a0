SRAM clock gates and the rtl check
==================================

Sign-off's rtl check passed on ``final-4`` and failed on ``final-5``: 2,221 of 17,707 registers and the clock pins of the 8 SRAMs differ from the RTL, with ``scan_en`` and ``test_mode`` at 0, while equiv (final netlist against the synthesized one) and gatesim passed on the same netlist. The build folder of ``final-5`` was lost with its machine, so the cause was traced on run ``final-6``'s scan netlist (``1_synth.odb`` after ``flow/scan_swap.tcl``, flow of beec54f), with each step of the flow that rewires clocks before the tree applied in a scratch session of its own and ``signoff run --only rtl`` on the result (a scratch configuration equal to ``signoff/hutia_eis.toml`` but for ``[files]``).

.. list-table::
   :header-rows: 1

   * - netlist
     - rtl: registers
     - rtl: macros
     - time
   * - scan netlist
     - pass
     - pass
     - 668 s
   * - after the clock gate clones of ``flow/icg_clone.tcl`` (318 gates, 21 split into 79 more)
     - pass
     - pass
     - 2,345 s
   * - after the clones and the SRAM gate copies of ``flow/cts_post.tcl`` (no tree, no placement)
     - 2,027 of 17,712 differ (``cache.ahead_slot``, ``cache.ahead_index[0]`` and more)
     - 8 of 600 differ (every SRAM's ``clk``)
     - 1,426 s
   * - as above, with the clock nets of the 21 split gates renamed
     - 2,027 of 17,712 differ
     - 8 of 600 differ
     - 1,292 s

The clones of ``icg_clone.tcl`` pass, and so do the SRAMs while they hang on one of those clones (``cache.cache_clk_clone7`` in the second row). What fails is the copy that ``cts_post.tcl`` gives each SRAM, a clock gate whose only load is that SRAM's clock pin. In the netlist that the check reads, each copy has the inputs of the gate it copies:

::

    ICGx1_ASAP7_75t_L \cache.unit_gate.icg  (.ENA(\cache.unit_gate.enable ),
        .GCLK(\cache.cache_clk ), .SE(scan_en), .CLK(clk));
    ICGx1_ASAP7_75t_L \cache.unit_gate.icg_sram0  (.ENA(\cache.unit_gate.enable ),
        .GCLK(\cache.cache_clk_sram0 ), .SE(scan_en), .CLK(clk));

Renaming nets changes nothing, so the check does not go by net names here. Our reading is that the check proves a clock gate as an enable of the registers it clocks, and a gate that clocks only a macro has no register through which it can be matched, so its latch is left without a partner and the SRAM clock is compared as the output of a free state element. Sign-off's help leaves power-up state out of what the check judges, and the copy equals its gate from the first low phase of the clock on. Which of the 2,027 registers take the SRAM read data was not traced.

The design keeps the copies: they clock each SRAM one gate below the tree (*Spread placement*), which its hold times need. ``hutia_eis:rtl:registers`` and ``hutia_eis:rtl:macros`` stand in ``signoff/pending`` as faults of the command (reason ``tool:``), and ``scripts/sram_clock_gates`` stands in for them (key ``own_sram_clock_gates``): it finds the gate that clocks each SRAM in the synthesized netlist and checks that, in the final netlist, the SRAM is clocked by that gate or a copy of it whose CLK, ENA and SE come from the same nets behind any buffers. On the netlist of the third row it passes for all 8 SRAMs; on ``tests/cases/own_sram_clock_bad``, where the copy's ENA comes from another net, it fails:

::

    cache.gather.bank[0].sram.macro  cache.unit_gate.icg  cache.unit_gate.icg_sram0  FAIL ENA of cache.unit_gate.icg_sram0 comes from other_enable, of cache.unit_gate.icg from unit_enable

On ``final-6``'s tree stage database (after the tree and its repair) the rtl check reports the same picture, 2,024 of 17,709 registers and the 8 SRAM clock pins (1,277 s), and the own check passes for all 8 SRAMs on its netlist. Not run: either check on a routed or final netlist.

SRAM gates in the RTL
---------------------

The clocking revision gives each SRAM a clock gate of its own inside ``hutia_sram``, on ``clk`` and enabled with the cache's unit gate, so the flow no longer makes SRAM gate copies (``flow/cts_pre.tcl`` and ``flow/cts_post.tcl`` lost those steps). The check was run again the same way, in a scratch configuration equal to ``signoff/hutia_eis.toml`` but for ``[files]``, on the scan netlist (``1_synth.odb`` after ``flow/scan_swap.tcl``) of the RTL of merge d8526ba:

.. list-table::
   :header-rows: 1

   * - configuration
     - rtl: registers
     - rtl: macros
     - time
   * - ``[[retimed]]`` as committed before
     - 3,683 of 18,217 differ: ``cache.ahead_slot``, ``cache.prefetch.request_index`` and the registers that read them; 5 registers of the new RTL without a partner (``pose.start_event``, ``packer.stop_before``, ``cache.fetch.fill_buffer.read_pointer``, ``cache.ahead_slot``, ``cache.prefetch.request_index``)
     - pass
     - 496 s
   * - with those five added to ``[[retimed]]``
     - pass
     - pass
     - 413 s

The five are registers that synthesis merged or recoded: ``pose.start_event`` and ``packer.stop_before`` hold the same next state as the cache's copies of the frame start and of STOP, and the other three are merged with equal bits elsewhere in the cache. With them listed, every register and all 8 SRAM clock pins match the RTL, so the two ``tool:`` rows left ``signoff/pending`` and ``scripts/sram_clock_gates``, which stood in for them, was retired. Not run yet: the check on a final netlist of the new RTL (the clock gate clones of ``flow/icg_clone.tcl`` passed it on ``final-6``'s netlist, first table).
