# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Signal and clock wires of hutia_eis, run final-6h](runs/final6h_routed.png)

The design is **not signed off**, and the current RTL has not been routed yet. Two states are described here:

- The last routed run, `final-6h` (RTL of commit 5e48cf3, flow of f258bc6 with the ECO stage of 8a6f572, 12 threads), went through `make signoff` to `SIGNOFF OPEN`: hold, routing, DRC, LVS, slew and capacitance, IR drop, power and the project's own checks passed, and setup (-50.4 ps at SS, at the pose unit's clock gate enables from `gyro_valid`), port skew (162.9 ps at SS) and clock slew (97.9 ps at TT) failed, with the throughput at 6 degrees of roll and sign-off's rtl check open (*Hold ECO and make signoff of final-6h*). The picture is that run's final database.
- The clocking revision since then (*hutia-eis design plan*, Clock gating and Port registers, reviewed as the *Clocking revision* of *hutia-eis plan review*) registers every AXI4, AXI4-Stream and gyro port at the edge, takes every clock gate enable from registered state and none from a port input, gives each SRAM a clock gate of its own, and lets the tree builder balance the gate depths. Its RTL (commit e73f76e) passes the bench, coverage and mutants bit-exact against the unchanged model, reaches 1895 and 1330 pixels per 1000 cycles at 4K120 and at 6 degrees of roll, and passes sign-off's rtl check on its scan netlist, so the two `tool:` rows of that check are gone. Run `r3` took it through global routing: no overflow, hold repaired, setup 90.4 ps short at SS on wide sums in the pose unit and the sampler, which are the next work (*Clock tree of the clocking revision*). The placed utilization, 56.0% of the frozen core, is at the edge of the floorplan check's band around the specification's 54%: a pipelining of those sums (branch history 69bb1ff to ce8a10d) placed at 56.2% and was backed out until area is recovered elsewhere.

![Signal and clock wires of hutia_eis, run final-6h](runs/final6h_routed.png)

The picture shows the signal and clock wires of `final-6h`'s final database, drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run, failed ones too.

The RTL was frozen at the content of `rtl/` in commit 5e48cf3 (*hutia-eis design plan*, section RTL freeze), and the outline was fixed from its placed area of 18,824 um2 at 54% utilization: a 2:1 die of 270.54 x 135.27 um with a core of 266.22 x 130.95 um. Every RTL change since then names the report line that called for it. The revision places at 56% of that core.

## Targets and results

The routed column is run `final-6h` (RTL 5e48cf3); the column of the current RTL gives what has been measured on commit e73f76e (bench, rtl check) and in run `r3` (flow of c643903, to global routing) or the tree-only trials named.

| target | specification | routed, `final-6h` | current RTL | check |
|---|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | func mode: WNS -50.4 ps at SS (154 of 35,491 endpoints, -3.26 ns in all), +76.3 ps at TT, +137.9 ps at FF; shift mode: +688 ps at SS | flow's report: -104.0 ps at placement (ideal clocks), -80.4 ps after the tree, -90.4 ps and -9.39 ns after global routing (`r3`) | `signoff run`; flow |
| hold | met at SS and FF | +17.7 ps at SS, +12.0 ps at TT, +4.84 ps at FF, after 91 hold buffers in the ECO | +10.0 ps after global routing's repair, 811 hold buffers in all (`r3`) | `signoff run`; flow |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1762 (`test=4k120`, RTL 4707937) | 1895 (`test=4k120`) | bench on RTL |
| throughput at 6 degrees of roll | about 1245 (plan) | 1159 (`test=rotation`) | 1330 (`test=rotation`) | bench on RTL |
| standard cells | about 50,000 (estimate) | 87,915 after synthesis; 102,035 on the final database | 93,306 after synthesis | `signoff run`; flow |
| utilization | 54% | 54% of a 264.06 x 132.03 um core after placement; 59.4% on the final database | 56% after placement, 61% after global routing | `make flow` |
| die | 2:1 rectangle, frozen | 268.38 x 136.35 um (the earlier outline) | 270.54 x 135.27 um (36,596 um2, goal at most 36,650) | `scripts/check_floorplan.tcl` |
| SLVT share | at most 35% of cells | 6.52% (6,650 of 102,035 cells), flops all LVT | not measured | `scripts/vt_share` |
| idle power | at most 15% of the 4K120 load | 8.6% (TT, final SPEF), of a 4K120 load of 13.488 mW | 12.5% on `r3`'s global route netlist without wire capacitance, an estimate that reads low (pending) | `scripts/power_ratios` |
| 1080p60 power | at most 30% of the 4K120 load | 18.8% (TT, final SPEF) | 22.5% on the same netlist, without wire capacitance (pending) | `scripts/power_ratios` |
| global route | no overflow | 0 overflow, 760,345 um | 0 overflow, 787,246 um (`r3`) | `make flow` |
| detailed route, DRC, LVS, antennas | clean | router 0 violations (144 minutes, run `final-6`), ECO route 98 minutes; DRC 0 judged markers; LVS pass; antennas not applicable (no antenna rules in the kit) | not routed | `signoff run` |
| static IR drop | at most 2% per rail | 1.31% (9.16 mV) on VDD, 1.15% (8.05 mV) on VSS | not measured | `signoff run` |
| clock slew | at most 60 ps at TT | 97.9 ps (128 of 17,265 pins) | 62.3 ps at SS after the tree (8 pins over 60 ps at SS; TT not measured), trial `nH` | `signoff run`; tree trials |
| port skew | port registers within 50 ps of the mean | 162.9 ps at SS, 120.7 at TT, 96.7 at FF | 70.9 ps at SS (1 of 353 port registers over 50 ps, `pose.gyro_ready`), 27.2 ps at FF, trial `nH` | `signoff run`; tree trials |
| slew and capacitance | Liberty limits | 0.312 ns at SS against 0.32 ns; 12.56 fF at FF against 23.04 fF | not measured | `signoff run` |
| constraints | `signoff run` in both modes | sdc, constrained and exceptions pass | early run passes in CI | `signoff run` |
| logic | `signoff run` | equiv, gatesim (24 items), crossings, structure, size and mutants pass; rtl failed on the flow's SRAM gate copies | bench, coverage and mutants pass (5 survivors, below); rtl passes on the scan netlist | `signoff run` |

Every open item stands in `signoff/pending` with its figure. The mutant survivors of the last run (`make function` on e73f76e, 28 of 30 and 17 of 20 caught) are: `regs.commit` with `psel && penable` stuck at 1, which only an APB setup phase without its access phase would show, and APB forbids that; `cache.ahead_room` with a bit of its constant inverted, which changes only which rows the read-ahead requests, an order that the cache protocol leaves free; `cache.slot[2].chroma` without its reset, since every frame start clears the tags before the first lookup; and the reset term of the enables of `coord.row_gate` and `cache.track[20].gate`, whose registers have no reset value.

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

Synthesis is the same in both, and its difference is the load. The early run alone takes 2.6 to 2.9 minutes, mostly the shift mode's constraint audit at SS.

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow to the final database and GDS), `make views` (abstract, netlist, SDC, and Liberty and SPEF for each corner, one corner a session), `make signoff` (the level from a clean checkout: `make flow`, `make views`, `signoff run signoff/hutia_eis.toml --record` in both modes, then `make own-signoff`), `make own-checks` and `make own-checks-fail` (the project's own checks below and their bad inputs). Each stage of `make flow` reruns when the content of its inputs changes, comment lines aside. Detailed routing runs the router's schedule pass by pass, every row until no violation is left; `ROUTE_ROWS="0 1 3"` on make's command line runs only the rows listed, and the list enters the route stage's key. A timing ECO stage then works on the routed database, with parasitics extracted in a session of their own. `flow/eco_hold.tcl` puts a buffer in front of every endpoint within 5 ps of a hold miss at SS or FF, destroys the wires of the nets whose pins changed, closes the incremental global route and runs the router in its stock mode, which keeps every other wire, and stops if a violation is left. `flow/eco.tcl` then swaps cells of the violating setup paths to their SLVT twins and stops if any cell outline or wire changed. Clock skew is not repaired there.

`make signoff NUM_CORES=12 SIGNOFF_JOBS=8` ran to its end in one go for run `final-6h`, on clean clones of 8a6f572 and then 00e0d7e, with a build folder that held `final-6`'s stages. Their keys matched, so synthesis through detailed routing were not redone. The first redid the ECO, final and views stages and ran the sign-off, whose slack check then failed only on the three hold rows of the pending list that no longer matched a failure, and whose lock check was not applicable in that clone. It stopped before the own checks, a fault of the recipe that 00e0d7e fixed. The second, with the rows removed, redid no stage, ran the sign-off and the own checks (`runs/signoff.csv`) and ended with status 0 after 90 minutes, since every open item is listed. Every stage from an empty build folder in one go has not been run: `final-6` built its stages up to detailed routing from an empty folder in two runs of `make flow`.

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
