# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Signal and clock wires of hutia_eis, run p1](runs/p1_routed.png)

The design is **not signed off**. Run `p1` (RTL of commit 2f30a88, flow of 9152d8d) took the current RTL from synthesis to the final database and its hand-off views, and sign-off read `SIGNOFF FAIL` on it (`runs/signoff.csv`): every check passed but slack and clocks, whose misses are these, each listed in `signoff/pending`:

- setup at SS: -14.66 ps on 27 of 37,137 endpoints (0.177 ns in all), from the core's registered copy of STOP into the cache slots' request enables;
- hold at FF: -7.36 ps on 6 endpoints (26.2 ps in all), in both modes, which detailed routing took from +10 ps; the hold ECO is switched off, because its route did not converge (*Pipelined pose unit and sampler*);
- port skew: 69.1 ps at SS and 52.8 ps at TT against 50 ps (66 of 353 port registers, the gyro port's), 44.1 ps at FF.

The run failed rather than stayed open because the pending list then still held a clock slew row that nothing failed and no hold rows. Both are corrected, and a run of the slack, clocks and rebuilt checks alone on the same database then read both open and the committed views equal to the rebuilt ones (*Pipelined pose unit and sampler*). The project's own checks passed on the final database except the four-state run on the RTL, which Icarus Verilog cannot elaborate (listed). The placed utilization, 56.16% of the frozen core, is above the 54% +/- 2 band and listed.

The picture shows the signal and clock wires of `p1`'s final database, drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run, failed ones too.

The RTL was frozen at the content of `rtl/` in commit 5e48cf3 (*hutia-eis design plan*, section RTL freeze), and the outline was fixed from its placed area of 18,824 um2 at 54% utilization: a 2:1 die of 270.54 x 135.27 um with a core of 266.22 x 130.95 um. Every RTL change since then names the report line that called for it: the clocking revision (*hutia-eis design plan*, Clock gating and Port registers, reviewed as the *Clocking revision* of *hutia-eis plan review*) and the pipelining of the pose unit and the sampler.

## Targets and results

Figures are from sign-off on run `p1` (RTL 2f30a88), unless a row names another source. `p1`'s stages ran at 4 threads from synthesis to the tree, 3 at global routing and 12 from detailed routing on.

| target | specification | result, run `p1` | check |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | func mode: WNS -14.66 ps at SS (27 of 37,137 endpoints, -0.177 ns in all), +144.9 ps at TT, +199.8 ps at FF; shift mode: +702.6 ps at SS | `signoff run` |
| hold | met at SS and FF | +9.1 ps at SS, +0.4 ps at TT, -7.36 ps at FF (6 endpoints, -26.2 ps in all), the same in shift mode | `signoff run` |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1895 (`test=4k120`) | bench on RTL |
| throughput at 6 degrees of roll | about 1245 (plan) | 1330 (`test=rotation`) | bench on RTL |
| standard cells | about 50,000 (estimate) | 93,478 after synthesis (87,270 without buffers and ties); 105,764 on the final database | `signoff run` |
| utilization | 54% | 56.16% of the frozen core after placement (listed miss); 61.4% on the final database | `scripts/check_floorplan.tcl`; `signoff run` |
| die | 2:1 rectangle, frozen | 270.54 x 135.27 um (36,596 um2, goal at most 36,650), core 266.22 x 130.95 um | `scripts/check_floorplan.tcl`; `signoff run` |
| SLVT share | at most 35% of cells | 7.14% (7,552 of 105,764 cells), flops all LVT | `scripts/vt_share` |
| idle power | at most 15% of the 4K120 load | 11.3% (TT, final SPEF), of a 4K120 load of 16.882 mW | `scripts/power_ratios` |
| 1080p60 power | at most 30% of the 4K120 load | 21.7% (TT, final SPEF) | `scripts/power_ratios` |
| global route | no overflow | 0 overflow, 792,968 um | `make flow` |
| detailed route, DRC, LVS, antennas | clean | router 0 violations after 7 passes (75 minutes on 12 threads); DRC 0 judged markers; LVS pass; antennas not applicable (no antenna rules in the kit) | `signoff run` |
| static IR drop | at most 2% per rail | 1.24% (8.69 mV) on VDD, 1.17% (8.2 mV) on VSS | `signoff run` |
| clock slew | at most 60 ps at TT | 55.0 ps (0 of 18,086 pins over) | `signoff run` |
| port skew | port registers within 50 ps of the mean | 69.1 ps at SS, 52.8 ps at TT, 44.1 ps at FF (`pose.gyro_ready`, 66 of 353 port registers over at SS) | `signoff run` |
| slew and capacitance | Liberty limits | 0.285 ns at FF against 0.32 ns; 15.44 fF at FF against 23.04 fF | `signoff run` |
| constraints | `signoff run` in both modes | sdc, constrained and exceptions pass | `signoff run` |
| logic | `signoff run` | rtl (224 of 224 outputs, 18,727 of 18,767 next states proved), equiv, gatesim (24 items), crossings, structure, size, bench, coverage and mutants pass | `signoff run` |

Figures that rest on the SRAM Liberty, a typical view read at every corner, are estimates: SRAM path timing (the worst SRAM pin has +251 ps of setup at SS and +2.1 ps of hold at FF), the Liberty arcs through the SRAMs and the SRAM power. Every open item stands in `signoff/pending` with its figure. The mutant survivors of `p1`'s sign-off run (28 of 30 and 18 of 20 caught) are: `regs.commit` with `psel && penable` stuck at 1, which only an APB setup phase without its access phase would show, and APB forbids that; `cache.ahead_room` with a bit of its constant inverted, which changes only which rows the read-ahead requests, an order that the cache protocol leaves free; `cache.slot[2].chroma` without its reset, since every frame start clears the tags before the first lookup; and the reset term of the enable of `coord.row_gate`, whose registers have no reset value.

## Hand-off views

`views/` holds the abstract (`hutia_eis.lef`) and the Liberty models at SS (`hutia_eis_slow.lib`) and FF (`hutia_eis_fast.lib`) of `p1`'s final database, written by `make views` (`flow/views.tcl`), one corner a session and from an SDC without `set_driving_cell`. Sign-off compares them with the views that `make views` rebuilds (`[[rebuilt]]`). GDS, netlist, SPEF and the SDC of each mode are built by `make views` and not committed. The block is not signed off, so these are views of a block with the misses above. `make liberty-arcs` compares a few arcs of each Liberty with the final database at its corner (*Pipelined pose unit and sampler*). *hutia-eis integration notes* give what integration needs.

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

At commit d3dfa60 a clean-checkout run took 22.3 minutes at the lowest priority beside the detailed routing of run `p1` on 12 threads, and at 9b2eb56 11 minutes with the machine otherwise idle. Synthesis is the same in both, and its difference is the load. The early run alone takes 2.6 to 2.9 minutes, mostly the shift mode's constraint audit at SS.

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow to the final database and GDS), `make views` (abstract, netlist, SDC, and Liberty and SPEF for each corner, one corner a session), `make signoff` (the level from a clean checkout: `make flow`, `make views`, `signoff run signoff/hutia_eis.toml --record` in both modes, then `make own-signoff`), `make own-checks` and `make own-checks-fail` (the project's own checks below and their bad inputs). Each stage of `make flow` reruns when the content of its inputs changes, comment lines aside. Detailed routing runs the router's schedule pass by pass, every row until no violation is left; `ROUTE_ROWS="0 1 3"` on make's command line runs only the rows listed, and the list enters the route stage's key. A timing ECO stage then works on the routed database, with parasitics extracted in a session of their own. `flow/eco_hold.tcl` puts a buffer in front of every endpoint within 5 ps of a hold miss at SS or FF, destroys the wires of the nets whose pins changed, closes the incremental global route and runs the router in its stock mode, which keeps every other wire, and stops if a violation is left. `flow/eco.tcl` then swaps cells of the violating setup paths to their SLVT twins and stops if any cell outline or wire changed. Clock skew is not repaired there.

Run `p1` was not built by one `make signoff`: its stages ran one at a time at the thread counts given above, and its sign-off run and the own checks ran beside each other. A `make signoff` from an empty build folder in one go has not been run on the current RTL. `make liberty-arcs` compares a few arcs of each Liberty view with the final database (*Pipelined pose unit and sampler*). `make signoff NUM_CORES=12 SIGNOFF_JOBS=8` ran to its end in one go for run `final-6h`, on clean clones of 8a6f572 and then 00e0d7e, with a build folder that held `final-6`'s stages. Their keys matched, so synthesis through detailed routing were not redone. The first redid the ECO, final and views stages and ran the sign-off, whose slack check then failed only on the three hold rows of the pending list that no longer matched a failure, and whose lock check was not applicable in that clone. It stopped before the own checks, a fault of the recipe that 00e0d7e fixed. The second, with the rows removed, redid no stage, ran the sign-off and the own checks (`runs/signoff.csv`) and ended with status 0 after 90 minutes, since every open item is listed. Every stage from an empty build folder in one go has not been run: `final-6` built its stages up to detailed routing from an empty folder in two runs of `make flow`.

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
