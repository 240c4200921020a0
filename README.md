# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Signal and clock wires of hutia_eis, run rel-4](runs/rel4_routed.png)

## Sign-off

The block's database is run `rel-4` (*Run rel-4*). It lays out the RTL of release 1.0 with six function faults mended: a gyro time step of 2^15 units or more integrated as a positive one, a hang at `LANES` = 3 once a span covers 8 column groups, a stale `IDLE` after a short release of STOP, a START or LOAD lost when `rst_n` follows `presetn`, read-ahead bursts issued with the next request's plane bases (the five of run `rel-2`), and a pending request that ran after both resets together, or after power-up without being written (6006195). The flow is `rel-2`'s with useful skew added after the clock tree (d9c7f88) and a mend of the ECO's path walk (551f9cf). Run `rel-3`, the same RTL with `rel-2`'s flow, came out of global route at -109.6 ps and was stopped. `make flow` and `make views` ran from a clean clone with an empty build folder at 12 threads, and sign-off and the own checks ran in the project's checkout on that build folder, on the content of commit 159bce0, which adds the views that they judged.

**The block is not signed off.** `signoff run signoff/hutia_eis.toml -j 6 --record` on `rel-4` read `SIGNOFF FAIL hutia_eis (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record` (09:13 to 09:52 UTC on 2026-12-24). Setup (+2.06 ps at SS) and hold (+3.10 ps) pass in both modes at every corner, but port skew of `clk` fails: the 65 gyro ingress registers are clocked 86.4 ps after the mean at SS (66.0 at TT, 54.5 at FF) against 50 ps, because the tree put 14 delay buffers above their clock gate, which the chain trim leaves alone. The three items stand in `signoff/pending`. Run `rel-2` (RTL of cb49b99, without the mend of 6006195) passed sign-off; its figures are in *Run rel-2*. Every own check passed on `rel-4` (`make own-signoff`).

One target of the project's own floorplan check is missed and listed as well: the placed utilization is 56.23% of the frozen core against 54% +/- 2 (`floorplan_utilization`). The outline was fixed from the frozen RTL's placed area, and the clocking revision and the pipelining of the pose unit and the sampler came after the freeze inside it. The check admits this listed miss up to 56.5% and fails above it.

Release 1.0 (tag `release-1.0`, commit a94663f) is run `rel-1` of the RTL before these mends (*Release run rel-1*). The picture shows the signal and clock wires of `rel-4`'s final database, drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run, failed ones too.

The RTL was frozen at the content of `rtl/` in commit 5e48cf3 (*hutia-eis design plan*, section RTL freeze), and the outline was fixed from its placed area of 18,824 um2 at 54% utilization: a 2:1 die of 270.54 x 135.27 um with a core of 266.22 x 130.95 um. Every RTL change since then names the report line or failing run that called for it: the clocking revision (*hutia-eis design plan*, Clock gating and Port registers, reviewed as the *Clocking revision* of *hutia-eis plan review*), the pipelining of the pose unit and the sampler, an equivalent rewrite of the prefetcher's clamp that Icarus Verilog can elaborate, and the six mends above.

## Targets and results

The table gives the figures of sign-off on run `rel-2` (RTL of commit cb49b99, flow of 38f920d, every stage at 12 threads), the last run that passed, unless a row names another source. Run `rel-4` read: setup +2.06 ps and hold +3.10 ps at worst over both modes and all corners; port skew of `clk` 86.4 ps at SS, 66.0 at TT and 54.5 at FF (fails, listed); SLVT 7.10% (7,563 of 106,555 cells); idle 12.0% and 1080p60 22.4% of a 16.874 mW 4K120 load; 93,700 cells after synthesis, 56.23% placed and 61% on the final database; global route without overflow (791,496 um) and 0 router violations after 7 passes; DRC, LVS, routing, IR drop, equiv, rtl, gatesim, crossings, bench, coverage and mutants pass (*Run rel-4*).

| target | specification | result, run `rel-2` | check |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | func mode: WNS +2.1 ps at SS (TNS 0; `pose.multiplier.a_reg[17]` to `high_high[23]`), +129.5 ps at TT, +178.6 ps at FF; shift mode: +667.8 ps at SS | `signoff run` |
| hold | met at SS and FF | func mode: +18.3 ps at SS, +11.4 ps at TT, +0.1 ps at FF (`m_axi_rdata[118]` to `cache.fetch.read_data[118]`); shift mode: +3.1 ps at FF | `signoff run` |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1895 (`test=4k120`) | bench on RTL |
| throughput at 6 degrees of roll | about 1245 (plan) | 1330 (`test=rotation`) | bench on RTL |
| standard cells | about 50,000 (estimate) | 93,927 after synthesis; 106,071 on the final database | `signoff run`, `scripts/vt_share` |
| utilization | 54% | 56.16% of the frozen core after placement (listed miss); 61% on the final database | `scripts/check_floorplan.tcl`; flow report |
| die | 2:1 rectangle, frozen | 270.54 x 135.27 um (36,596 um2, goal at most 36,650), core 266.22 x 130.95 um | `scripts/check_floorplan.tcl`; `signoff run` |
| SLVT share | at most 35% of cells | 8.34% (8,849 of 106,071 cells), no RVT | `scripts/vt_share` |
| idle power | at most 15% of the 4K120 load | 12.2% (TT, final SPEF), of a 4K120 load of 16.745 mW | `scripts/power_ratios` |
| 1080p60 power | at most 30% of the 4K120 load | 22.5% (TT, final SPEF) | `scripts/power_ratios` |
| global route | no overflow | 0 overflow, 786,057 um | `make flow` |
| detailed route, DRC, LVS, antennas | clean | router 0 violations after 7 passes (76 minutes on 12 threads); DRC, LVS and routing pass; antennas not applicable (no antenna rules in the kit) | `signoff run` |
| static IR drop, clock slew, port skew, slew and capacitance | 2% per rail; 60 ps at TT; port registers within 50 ps of the mean; Liberty limits | IR drop 1.18% (8.28 mV) on VDD, 1.37% (9.58 mV) on VSS; clock slew 41.7 ps at TT (0 of 18,090 pins over); port skew of `clk` 46.8 ps at SS, 33.9 ps at TT, 31.3 ps at FF (353 port registers), `pclk` within 9 ps; slew 0.289 ns against 0.32 ns, capacitance 15.39 fF against 23.04 fF | `signoff run` |
| constraints | `signoff run` in both modes | sdc, constrained and exceptions pass | `signoff run` |
| logic | `signoff run` | rtl (224 of 224 outputs, 15,633 of 18,538 next states proved, the rest in 64 random runs), equiv, gatesim (24 items), crossings, structure, size, bench (16 items), coverage (99.75% of lines, 99.30% of branches) and mutants (28 of 30, 16 of 20) pass | `signoff run` |
| function mends since release 1.0 | every frame completes, specification's STATUS, Resets and AXI4 rules | `make bench-extra`: all seven runs and 520 power-ups pass, the first five failing on the release 1.0 RTL (*Run rel-2*), `reset_both` and `power_up` on the RTL of 3d41ba3 (*Run rel-4*) | `make bench-extra` |

Stage times of `rel-2` at 12 threads: synthesis and scan swap 2.7 min, floorplan 1.5, global placement 6.9, resize and detailed placement 5.5, clock tree with its trim and repair 24.4, global route and repair 13.4, detailed route 76, ECO 16, final database, report and GDS 11, views 6, sign-off 35 (`-j 6`, with the own checks beside it).

Figures that rest on the SRAM Liberty, a typical view read at every corner, are estimates: SRAM path timing, the Liberty arcs through the SRAMs and the SRAM power. The mutant survivors of `rel-2`'s and `rel-4`'s sign-off runs (the same six) are: `regs.commit` with `psel && penable` stuck at 1, which only an APB setup phase without its access phase would show, and APB forbids that; `cache.ahead_room` with a bit of its constant inverted, which changes only which rows the read-ahead requests, an order that the cache protocol leaves free; `regs.request_busy` held at 0: since 6006195 the request falls only with the acknowledge or while the core is seen in reset, which also clears the claim, so we see no sequence at the ports that shows it (argued, not proved); `cache.slot[2].chroma` without its reset, since every frame start clears the tags before the first lookup; and the reset terms of the enables of `coord.row_gate` and of `cache.track[20].gate`, whose registers have no reset value.

## Hand-off views

`views/` holds the abstract (`hutia_eis.lef`), the Liberty models at SS (`hutia_eis_slow.lib`) and FF (`hutia_eis_fast.lib`) and the SDC of each mode (`hutia_eis_func.sdc`, `hutia_eis_shift.sdc`) of `rel-4`'s final database, written by `make views` (`flow/views.tcl`, `flow/views_sdc.tcl`). The models are written one corner a session and from an SDC without `set_driving_cell`. Each mode's SDC is `constraints/func.sdc` or `constraints/shift.sdc` read as sign-off reads it (`SIGNOFF_MODE` set, clocks propagated, SS parasitics) and written out with every port budget's reference pin resolved and the timing derates appended. Sign-off compares all five with the views that `make views` rebuilds (`[[rebuilt]]`). GDS, netlist and SPEF are built by `make flow` and `make views` and not committed. `make liberty-arcs` compares a few arcs of each Liberty with the final database at its corner. *hutia-eis integration notes* give what integration needs.

## Tools

The project needs the `signoff` command, which is the sign-off of this block: only `SIGNOFF PASS` from `signoff run signoff/hutia_eis.toml` signs it off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, and rumur (Debian package) for `make model`.

## Test command

    make ci

CI (`.ci/run`) calls it on a clean checkout with an empty HOME. It runs the model's self-check, `make bench-extra`, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan check and its failing inputs, and `signoff run --early` on the placed database. The function checks run beside the flow. Once placement ends, the early run and the floorplan check's failing inputs run beside the placement gate. The gate's own failing inputs follow the gate instead, because both write the same `check_setup` report.

CI places with the flow's settings, but runs synthesis, floorplan and placement with `SKIP_REPORT_METRICS=1`, so these stages write no metric reports. Every database of these stages is the same as without the setting (`3_3_place_gp.odb` has sha1 6a1d6fd in both runs below). Timing-driven placement must stay on, because `flow/scan_stitch.tcl` expects the buffers that it removes to be gone, and routability-driven placement costs only about 30 s of the stage, so CI keeps it as well.

A clean-checkout run took 17.4 minutes at commit 6733846 and 11.7 minutes at commit 11f682e, both beside other runs (load average about 9 on 15 cores, CI included). Earlier runs took 49 minutes at f84527f, alone, and 33 and 41 minutes at 8a6f572 and 00e0d7e at the lowest priority beside the flow's final stages and a sign-off run. The flow is the long pole:

| step | 6733846 | 11f682e |
|---|---|---|
| synthesis | 3.6 min | 3.2 min |
| floorplan | 2.1 min | 0.9 min |
| global placement | 6.7 min | 5.0 min |
| checks on the placed database | 5.0 min | 2.6 min |
| function checks, beside the flow | 5.4 min | 4.8 min |
| whole run | 17.4 min | 11.7 min |

At commit d3dfa60 a clean-checkout run took 22.3 minutes at the lowest priority beside the detailed routing of run `p1` on 12 threads, at 9b2eb56 11 minutes with the machine otherwise idle, and at aebb501 14.4 minutes beside a sign-off run at `-j 6`. Synthesis is the same in each, and the difference is the load. The early run alone takes 2.6 to 2.9 minutes, mostly the shift mode's constraint audit at SS.

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow to the final database and GDS), `make views` (abstract, netlist, Liberty and SPEF for each corner, one corner a session, and the SDC of each mode), `make signoff` (the level from a clean checkout: `make flow`, `make views`, `signoff run signoff/hutia_eis.toml --record` in both modes, then `make own-signoff`), `make own-checks` and `make own-checks-fail` (the project's own checks below and their bad inputs). `make bench-extra` runs the top-level testbench's runs beyond the twelve that sign-off runs (its limit): `dt_signed`, `wide_span` (built with `LANES` = 3), `stop_again`, `reset_pending`, `late_reads`, `reset_both` (at `LANES` 2 and 3) and `power_up`, each passing on the same rule as sign-off's bench. `power_up` runs once for each of the seeds 1 to 260 on both `LANES` values, with every flop at a random starting value. `BENCH_RTL_DIR` points it at another copy of the RTL. Each stage of `make flow` reruns when the content of its inputs changes, comment lines aside. Detailed routing runs the router's schedule pass by pass, every row until no violation is left; `ROUTE_ROWS="0 1 3"` on make's command line runs only the rows listed, and the list enters the route stage's key. A timing ECO stage then works on the routed database, with parasitics extracted in a session of their own. `flow/eco_hold.tcl` holds a hold ECO with buffers and a route of only the changed nets, which is switched off: the router finds about 2,800 spacing violations on any routed database that it reads back, with or without an edit (*Release run rel-1*), so the stage writes the routed database unchanged. `flow/eco.tcl` then swaps cells of the violating paths to twins of another Vt with the same outline: for setup, data path cells and flops to SLVT, launch clock buffers to SLVT and capture clock buffers to RVT, and for hold the reverse. It stops if any cell outline or wire changed. Release 1.0 had no ECO patch or metal change of its own beyond this stage: its version of `flow/eco.tcl`, which swapped only data path cells, runs at commit a94663f, and the present one extends it.

`make signoff` ran in one go from an empty build folder for run `rel-1` (*Release run rel-1*), on a clean clone of 506c5ad at 12 threads. Run `rel-2` ran its stages as separate make commands on one build folder (*Run rel-2*), and so did `rel-3` and `rel-4` (*Run rel-4*). Every stage repeats exactly only at the thread count it ran at. `make liberty-arcs` compares a few arcs of each Liberty view with the final database.

## Own checks

These cover what `signoff` does not measure, each seen to fail on a kept bad input (`make -f mk/own.mk own-checks-fail`):

- `scripts/xprop_sim`: a four-state Icarus run in which no control output is unknown after reset.
- `scripts/scan_shift_sim`: a shift through every one of the 16 scan chains.
- `scripts/vt_share`: the SLVT share of cells.
- `scripts/power_ratios`: idle and 1080p60 power against the 4K120 load.
- `scripts/check_floorplan.tcl`: utilization, outline, keep-outs, pin sides and order, macro orientation, scan chains and routing layers. A placed utilization above 54% +/- 2 passes only as the miss listed in `signoff/pending` (`floorplan_utilization`), up to 56.5%.

`make own-signoff` runs the first four on the final netlist and database under the keys `own_xprop_rtl`, `own_xprop_netlist`, `own_scan_shift`, `own_slvt_share` and `own_power_ratios`; a miss in a check's table counts as open only while its key stands in `signoff/pending`, and a crash or a missing input fails. `make flow` runs the floorplan check on the final database, where the utilization target (set for placement) is printed and not judged.

The block is flat, so flat timing across a hierarchy has nothing to add.

## Layout of the repository

`rtl/` (one module per file), `tb/` (top-level testbench), `model/` (bit-exact reference model, case generator and the Murphi models), `tests/` (cases, unit benches and own-check drivers), `constraints/` (`func.sdc`, `shift.sdc`), `flow/` (ORFS configuration and hooks by stage), `signoff/` (configuration, locked limits and the pending list), `scripts/`, `doc/` (specification, interface, cache protocol, review table), `runs/` (run records).
