# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Signal and clock wires of hutia_eis, run rel-1](runs/rel1_routed.png)

## Release 1.0

Release 1.0 is the commit that adds this section, tagged `release-1.0`. Its database is run `rel-1`: one `make signoff NUM_CORES=12 SIGNOFF_JOBS=6` on a clean clone of commit 506c5ad with an empty build folder, in one go, from 03:01 to 06:38 UTC on 2026-12-23 (*Release run rel-1*). The release commit adds to 506c5ad only the views and sign-off record of that run, the pending list without the rows that it closed, documents and a comment in `flow/eco_hold.tcl`, so every stage key of the flow is the same.

The block passes sign-off. `make signoff` on commit aebb501, which differs from the release commit only in documents, in the project's checkout with `rel-1`'s build folder (every stage key matched, so no stage ran again), read `SIGNOFF PASS hutia_eis: 29 passed; not applicable: frozen, antenna, levels, faults, record`, and every own check passed (`make own-signoff`). The one-go run itself read `SIGNOFF FAIL` with the same figures, only because the pending list of 506c5ad still held three rows for `p1`'s setup and hold misses, under which nothing failed any more, and `views/` still held `p1`'s views (*Release run rel-1*).

One target of the project's own floorplan check is missed and listed in `signoff/pending`: the placed utilization is 56.42% of the frozen core against 54% +/- 2 (`floorplan_utilization`). The outline was fixed from the frozen RTL's placed area, and the clocking revision and the pipelining of the pose unit and the sampler came after the freeze inside it. The check admits this listed miss up to 56.5% and fails above it. The block is therefore not signed off against every target, although the sign-off command passes.

The picture shows the signal and clock wires of `rel-1`'s final database, drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run, failed ones too.

The RTL was frozen at the content of `rtl/` in commit 5e48cf3 (*hutia-eis design plan*, section RTL freeze), and the outline was fixed from its placed area of 18,824 um2 at 54% utilization: a 2:1 die of 270.54 x 135.27 um with a core of 266.22 x 130.95 um. Every RTL change since then names the report line that called for it: the clocking revision (*hutia-eis design plan*, Clock gating and Port registers, reviewed as the *Clocking revision* of *hutia-eis plan review*), the pipelining of the pose unit and the sampler, and an equivalent rewrite of the prefetcher's clamp that Icarus Verilog can elaborate.

## Targets and results

Figures are from sign-off on run `rel-1` (RTL of commit 18db81f, flow of 506c5ad, every stage at 12 threads), unless a row names another source.

| target | specification | result, run `rel-1` | check |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | func mode: WNS +7.24 ps at SS (TNS 0), +142.3 ps at TT, +201.8 ps at FF; shift mode: +699.8 ps at SS | `signoff run` |
| hold | met at SS and FF | +15.6 ps at SS, +10.8 ps at TT, +1.15 ps at FF, the same in shift mode | `signoff run` |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1895 (`test=4k120`) | bench on RTL |
| throughput at 6 degrees of roll | about 1245 (plan) | 1330 (`test=rotation`) | bench on RTL |
| standard cells | about 50,000 (estimate) | 93,143 after synthesis (87,016 without buffers and ties at sign-off); 107,363 on the final database | `signoff run`, `scripts/vt_share` |
| utilization | 54% | 56.42% of the frozen core after placement (listed miss); 61.7% on the final database | `scripts/check_floorplan.tcl`; flow report |
| die | 2:1 rectangle, frozen | 270.54 x 135.27 um (36,596 um2, goal at most 36,650), core 266.22 x 130.95 um | `scripts/check_floorplan.tcl`; `signoff run` |
| SLVT share | at most 35% of cells | 6.60% (7,089 of 107,363 cells), flops all LVT | `scripts/vt_share` |
| idle power | at most 15% of the 4K120 load | 11.5% (TT, final SPEF), of a 4K120 load of 16.768 mW | `scripts/power_ratios` |
| 1080p60 power | at most 30% of the 4K120 load | 21.9% (TT, final SPEF) | `scripts/power_ratios` |
| global route | no overflow | 0 overflow, 790,535 um | `make flow` |
| detailed route, DRC, LVS, antennas | clean | router 0 violations after 7 passes (82 minutes on 12 threads); DRC 0 judged markers; LVS pass; antennas not applicable (no antenna rules in the kit) | `signoff run` |
| static IR drop | at most 2% per rail | 1.18% (8.28 mV) on VDD, 1.18% (8.25 mV) on VSS | `signoff run` |
| clock slew | at most 60 ps at TT | 46.0 ps (0 of 18,086 pins over) | `signoff run` |
| port skew | port registers within 50 ps of the mean | 27.7 ps at SS, 20.7 ps at TT, 19.1 ps at FF (353 port registers of `clk`); `pclk` within 7 ps | `signoff run` |
| slew and capacitance | Liberty limits | 0.313 ns at SS against 0.32 ns; 17.66 fF at FF against 23.04 fF | `signoff run` |
| constraints | `signoff run` in both modes | sdc, constrained and exceptions pass | `signoff run` |
| logic | `signoff run` | rtl (224 of 224 outputs, 18,244 of 18,273 next states proved, the rest in 64 random runs), equiv, gatesim (24 items), crossings, structure, size, bench (16 items), coverage (99.75% of lines) and mutants pass | `signoff run` |

Stage times of `rel-1` at 12 threads: synthesis and scan swap 2.8 min, floorplan 1.9, global placement 7.1, resize and detailed placement 4.5, clock tree with its trim and repair 28.4, global route and repair 16.8, detailed route 81.9, ECO 5.8, final database, report and GDS 8.8, views 4.0, sign-off 34.1 (`-j 6`), own checks 20.0; 216 minutes (3 h 36 min) in all.

Figures that rest on the SRAM Liberty, a typical view read at every corner, are estimates: SRAM path timing (the worst hold path at FF, +1.15 ps, ends at an SRAM data pin), the Liberty arcs through the SRAMs and the SRAM power. The mutant survivors of `rel-1`'s sign-off run (28 of 30 and 18 of 20 caught) are: `regs.commit` with `psel && penable` stuck at 1, which only an APB setup phase without its access phase would show, and APB forbids that; `cache.ahead_room` with a bit of its constant inverted, which changes only which rows the read-ahead requests, an order that the cache protocol leaves free; `cache.slot[2].chroma` without its reset, since every frame start clears the tags before the first lookup; and the reset term of the enable of `coord.row_gate`, whose registers have no reset value.

## Hand-off views

`views/` holds the abstract (`hutia_eis.lef`) and the Liberty models at SS (`hutia_eis_slow.lib`) and FF (`hutia_eis_fast.lib`) of `rel-1`'s final database, written by `make views` (`flow/views.tcl`), one corner a session and from an SDC without `set_driving_cell`. Sign-off compares them with the views that `make views` rebuilds (`[[rebuilt]]`). GDS, netlist, SPEF and the SDC of each mode are built by `make views` and not committed. `make liberty-arcs` compares a few arcs of each Liberty with the final database at its corner (*Release run rel-1*). *hutia-eis integration notes* give what integration needs.

## Tools

The project needs the `signoff` command, which is the sign-off of this block: only `SIGNOFF PASS` from `signoff run signoff/hutia_eis.toml` signs it off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, and rumur (Debian package) for `make model`.

## Test command

    make ci

CI (`.ci/run`) calls it on a clean checkout with an empty HOME. It runs the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan check and its failing inputs, and `signoff run --early` on the placed database. The function checks run beside the flow. Once placement ends, the early run and the floorplan check's failing inputs run beside the placement gate. The gate's own failing inputs follow the gate instead, because both write the same `check_setup` report.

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

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow to the final database and GDS), `make views` (abstract, netlist, SDC, and Liberty and SPEF for each corner, one corner a session), `make signoff` (the level from a clean checkout: `make flow`, `make views`, `signoff run signoff/hutia_eis.toml --record` in both modes, then `make own-signoff`), `make own-checks` and `make own-checks-fail` (the project's own checks below and their bad inputs). Each stage of `make flow` reruns when the content of its inputs changes, comment lines aside. Detailed routing runs the router's schedule pass by pass, every row until no violation is left; `ROUTE_ROWS="0 1 3"` on make's command line runs only the rows listed, and the list enters the route stage's key. A timing ECO stage then works on the routed database, with parasitics extracted in a session of their own. `flow/eco_hold.tcl` holds a hold ECO with buffers and a route of only the changed nets, which is switched off: the router finds about 2,800 spacing violations on any routed database that it reads back, with or without an edit (*Release run rel-1*), so the stage writes the routed database unchanged. `flow/eco.tcl` then swaps cells of the violating setup paths to their SLVT twins and cells of the violating hold paths back to LVT, and stops if any cell outline or wire changed. Clock skew is not repaired there.

`make signoff` ran in one go from an empty build folder for run `rel-1` (*Release run rel-1*), on a clean clone of 506c5ad at 12 threads. Every stage of it repeats exactly only at that thread count. `make liberty-arcs` compares a few arcs of each Liberty view with the final database.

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
