# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Signal and clock wires of hutia_eis, run rel-5](runs/rel5_routed.png)

## Sign-off

The block's database is run `rel-5` (*Run rel-5*). It lays out the RTL of release 1.0 with six function faults mended: a gyro time step of 2^15 units or more integrated as a positive one, a hang at `LANES` = 3 once a span covers 8 column groups, a stale `IDLE` after a short release of STOP, a START or LOAD lost when `rst_n` follows `presetn`, read-ahead bursts issued with the next request's plane bases, and a pending request that ran after both resets together, or after power-up without being written (RTL of 6006195). The flow (b79b958) trims the tree's padding chains above late port registers, gated branches included, puts useful skew on failing setup paths after the tree, and ends in a Vt-swap ECO on the routed database. `make flow` and `make views` ran at 12 threads in a clean clone on a build folder whose synthesis, floorplan and placement stages (same keys) came from run `rel-4`; every stage from the clock tree on ran anew. Sign-off and the own checks ran in the project's checkout on that build folder, on the content of commit 9382371, which adds the views that they judged.

**The block is signed off.** `signoff run signoff/hutia_eis.toml -j 6 --record` on `rel-5` read `SIGNOFF PASS hutia_eis: 29 passed; not applicable: frozen, antenna, levels, faults, record` (18:33 to 19:07 UTC on 2026-12-24). Every own check passed on `rel-5` (`make own-signoff`).

One target of the project's own floorplan check is missed and listed as well: the placed utilization is 56.23% of the frozen core against 54% +/- 2 (`floorplan_utilization`). The outline was fixed from the frozen RTL's placed area, and the clocking revision and the pipelining of the pose unit and the sampler came after the freeze inside it. The check admits this listed miss up to 56.5% and fails above it.

Release 1.0 (tag `release-1.0`, commit a94663f) is run `rel-1` of the RTL before these mends (*Release run rel-1*). The picture shows the signal and clock wires of `rel-5`'s final database, drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run, failed ones too.

The RTL was frozen at the content of `rtl/` in commit 5e48cf3 (*hutia-eis design plan*, section RTL freeze), and the outline was fixed from its placed area of 18,824 um2 at 54% utilization: a 2:1 die of 270.54 x 135.27 um with a core of 266.22 x 130.95 um. Every RTL change since then names the report line or failing run that called for it: the clocking revision (*hutia-eis design plan*, Clock gating and Port registers, reviewed as the *Clocking revision* of *hutia-eis plan review*), the pipelining of the pose unit and the sampler, an equivalent rewrite of the prefetcher's clamp that Icarus Verilog can elaborate, and the six mends above.

## Targets and results

The table gives the figures of sign-off on run `rel-5` (RTL of commit 6006195, flow of e1c9f9c, every stage at 12 threads) and of the own checks on it, unless a row names another source.

| target | specification | result, run `rel-5` | check |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | func mode: WNS +3.0 ps at SS (TNS 0; `cache.refresh` to `cache.issue_hit[3]`), +147.4 ps at TT, +197.4 ps at FF; shift mode: +680.3 ps at SS | `signoff run` |
| hold | met at SS and FF | func mode: +17.2 ps at SS, +9.0 ps at TT, +3.2 ps at FF (`cache.gather.fill_word[0].value[6]` to `cache.gather.bank[4]` SRAM `wd_in[6]`); shift mode: +3.2 ps at FF | `signoff run` |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1895 (`test=4k120`) | bench on RTL |
| throughput at 6 degrees of roll | about 1245 (plan) | 1330 (`test=rotation`) | bench on RTL |
| standard cells | about 50,000 (estimate) | 93,700 after synthesis; 106,434 on the final database | `signoff run`, `scripts/vt_share` |
| utilization | 54% | 56.23% of the frozen core after placement (listed miss); 61% on the final database | `scripts/check_floorplan.tcl`; flow report |
| die | 2:1 rectangle, frozen | 270.54 x 135.27 um (36,596 um2, goal at most 36,650), core 266.22 x 130.95 um | `scripts/check_floorplan.tcl`; `signoff run` |
| SLVT share | at most 35% of cells | 7.14% (7,597 of 106,434 cells), no RVT | `scripts/vt_share` |
| idle power | at most 15% of the 4K120 load | 12.1% (TT, final SPEF), of a 4K120 load of 16.864 mW | `scripts/power_ratios` |
| 1080p60 power | at most 30% of the 4K120 load | 22.4% (TT, final SPEF) | `scripts/power_ratios` |
| global route | no overflow | 0 overflow, 790,402 um | `make flow` |
| detailed route, DRC, LVS, antennas | clean | router 0 violations after 7 passes (88 minutes on 12 threads); DRC, LVS and routing pass; antennas not applicable (no antenna rules in the kit) | `signoff run` |
| static IR drop, clock slew, port skew, slew and capacitance | 2% per rail; 60 ps at TT; port registers within 50 ps of the mean; Liberty limits | IR drop 1.18% (8.26 mV) on VDD, 1.18% (8.28 mV) on VSS; clock slew 41.7 ps at TT (0 of 18,095 pins over); port skew of `clk` 43.2 ps at SS, 29.0 ps at TT, 21.6 ps at FF (353 port registers, the earliest `cache.fetch.read_data[79]`), `pclk` within 43 ps against 250; slew 0.269 ns against 0.32 ns, capacitance 14.14 fF against 23.04 fF | `signoff run` |
| constraints | `signoff run` in both modes | sdc, constrained and exceptions pass | `signoff run` |
| logic | `signoff run` | rtl (224 of 224 outputs, 18,713 of 18,776 next states proved, the rest in 64 random runs), equiv, gatesim (24 items), crossings, structure, size, bench (16 items), coverage (99.75% of lines, 99.30% of branches) and mutants (28 of 30, 16 of 20) pass | `signoff run` |
| function mends since release 1.0 | every frame completes, specification's STATUS, Resets and AXI4 rules | `make bench-extra`: all seven runs and 520 power-ups pass, the first five failing on the release 1.0 RTL (*Run rel-2*), `reset_both` and `power_up` on the RTL of 3d41ba3 (*Run rel-4*) | `make bench-extra` |

Stage times of `rel-5` at 12 threads, with those of `rel-3` for the stages that it shares: synthesis and scan swap 3.3 min, floorplan and placement 15.6, clock tree with its trim, useful skew and repair 41.2, global route and repair 17.7, detailed route 88 (beside a CI run), ECO 18, final database, report and GDS 13, views 6, sign-off 34 (`-j 6`, with the own checks beside it).

Figures that rest on the SRAM Liberty, a typical view read at every corner, are estimates: SRAM path timing, the Liberty arcs through the SRAMs and the SRAM power. The mutant survivors of the sign-off runs of `rel-2`, `rel-4` and `rel-5` (the same six) are: `regs.commit` with `psel && penable` stuck at 1, which only an APB setup phase without its access phase would show, and APB forbids that; `cache.ahead_room` with a bit of its constant inverted, which changes only which rows the read-ahead requests, an order that the cache protocol leaves free; `regs.request_busy` held at 0: since 6006195 the request falls only with the acknowledge or while the core is seen in reset, which also clears the claim, so we see no sequence at the ports that shows it (argued, not proved); `cache.slot[2].chroma` without its reset, since every frame start clears the tags before the first lookup; and the reset terms of the enables of `coord.row_gate` and of `cache.track[20].gate`, whose registers have no reset value.

## Hand-off views

`views/` holds the abstract (`hutia_eis.lef`), the Liberty models at SS (`hutia_eis_slow.lib`) and FF (`hutia_eis_fast.lib`) and the SDC of each mode (`hutia_eis_func.sdc`, `hutia_eis_shift.sdc`) of `rel-5`'s final database, written by `make views` (`flow/views.tcl`, `flow/views_sdc.tcl`). The models are written one corner a session and from an SDC without `set_driving_cell`. Each mode's SDC is `constraints/func.sdc` or `constraints/shift.sdc` read as sign-off reads it (`SIGNOFF_MODE` set, clocks propagated, SS parasitics) and written out by `write_sdc` with every port budget's reference pin resolved; `write_sdc` writes the timing derates with the rest, so each derate stands once, and the stage stops if an early or a late derate is missing. Sign-off compares all five with the views that `make views` rebuilds (`[[rebuilt]]`). GDS, netlist and SPEF are built by `make flow` and `make views` and not committed. `make liberty-arcs` compares a few arcs of each Liberty with the final database at its corner. *hutia-eis integration notes* give what integration needs.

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

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow to the final database and GDS), `make views` (abstract, netlist, Liberty and SPEF for each corner, one corner a session, and the SDC of each mode), `make signoff` (the level from a clean checkout: `make flow`, `make views`, `signoff run signoff/hutia_eis.toml --record` in both modes, then `make own-signoff`), `make own-checks` and `make own-checks-fail` (the project's own checks below and their bad inputs). `make bench-extra` runs the top-level testbench's runs beyond the twelve that sign-off runs (its limit): `dt_signed`, `wide_span` (built with `LANES` = 3), `stop_again`, `reset_pending`, `late_reads`, `reset_both` (at `LANES` 2 and 3) and `power_up`, each passing on the same rule as sign-off's bench. `power_up` runs once for each of the seeds 1 to 260 on both `LANES` values, with every flop at a random starting value. `BENCH_RTL_DIR` points it at another copy of the RTL. Each stage of `make flow` reruns when the content of its inputs changes, comment lines aside. Detailed routing runs the router's schedule pass by pass, every row until no violation is left; `ROUTE_ROWS="0 1 3"` on make's command line runs only the rows listed, and the list enters the route stage's key. A timing ECO stage then works on the routed database, with parasitics extracted in a session of their own. `flow/eco_hold.tcl` holds a hold ECO with buffers and a route of only the changed nets, which is switched off: the router finds about 2,800 spacing violations on any routed database that it reads back, with or without an edit (*Release run rel-1*), so the stage writes the routed database unchanged. `flow/eco.tcl` then swaps cells of the violating paths to twins of another Vt with the same outline: for setup, data path cells and flops to SLVT, launch clock buffers to SLVT and capture clock buffers to RVT, and for hold the reverse. It stops if any cell outline or wire changed. Release 1.0 had no ECO patch or metal change of its own beyond this stage: its version of `flow/eco.tcl`, which swapped only data path cells, runs at commit a94663f, and the present one extends it. No run since has an ECO script or metal patch outside the flow: `rel-5` needed none beyond this stage.

`make signoff` ran in one go from an empty build folder for run `rel-1` (*Release run rel-1*), on a clean clone of 506c5ad at 12 threads. Run `rel-2` ran its stages as separate make commands on one build folder (*Run rel-2*), and so did `rel-3` and `rel-4` (*Run rel-4*) and `rel-5` (*Run rel-5*), whose ECO ran twice. Every stage repeats exactly only at the thread count it ran at. `make liberty-arcs` compares a few arcs of each Liberty view with the final database.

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
