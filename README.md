# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Signal and clock wires of hutia_eis, run final-6h](runs/final6h_routed.png)

The design is **not signed off**. Run `final-6h` (RTL of commit 5e48cf3, 12 threads) is run `final-6`, which went from an empty build folder through detailed routing with the flow of f258bc6, followed by the ECO stage of 8a6f572, which adds hold buffers on the routed database, and the final and views stages. `make signoff` built it on a clean clone from `final-6`'s cached routed database and ran the whole `signoff run` in both modes and the project's own checks: `SIGNOFF OPEN`, with slack, clocks and rtl open and every failing item listed in `signoff/pending` (*Hold ECO and make signoff of final-6h*). Hold, routing, DRC, LVS, slew and capacitance, IR drop, power and the project's own checks pass. Two timing misses remain, besides the throughput at 6 degrees of roll:

- Setup misses by 50.4 ps at SS, at the pose unit's clock gate enables from `gyro_valid`.
- Port skew (162.9 ps at SS) and clock slew (97.9 ps at TT) fail. The tree balances clock gate pins as plain sinks, so each gate above a register delays it by 100 to 125 ps, and the port registers of the cache and the pose unit fall on both sides of the mean (*Clock arrival by gate depth*). The setup miss has the same cause.

Sign-off's rtl check finds 2,221 registers and the SRAM clock pins different from the RTL. That traces to the check itself, which does not match the copy of the cache unit's clock gate that clocks each SRAM (*SRAM clock gates and the rtl check*), so the item stands as a fault of the command and `scripts/sram_clock_gates` stands in. The picture shows the signal and clock wires of the final database, drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run, failed ones too.

The RTL is frozen at the content of `rtl/` in commit 5e48cf3 (*hutia-eis design plan*, section RTL freeze): the placed area of 18,824 um2 at 54% utilization in a 2:1 rectangle gives the 264.0 x 132.0 um core outline.

## Targets and results

Every figure below is from run `final-6h` (RTL 5e48cf3, `final-6`'s flow of f258bc6 through detailed routing, then 8a6f572) unless the row names another run.

| target | specification | measured | check |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | func mode: WNS -50.4 ps at SS (154 of 35,491 endpoints, -3.26 ns in all), +76.3 ps at TT, +137.9 ps at FF; shift mode: +688 ps at SS; the flow's own report after the ECO, with the port budgets of the tree stage: -31.35 ps, -0.606 ns | `signoff run` |
| hold | met at SS and FF | func and shift mode: +17.7 ps at SS, +12.0 ps at TT, +4.84 ps at FF, after 91 hold buffers in the ECO (`final-6` without them: -3.65 ps at FF on 35 endpoints) | `signoff run` |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1762 (`test=4k120`) | bench on RTL, commit 4707937 |
| throughput at 6 degrees of roll | about 1245 (plan) | 1159 (`test=rotation`), pending | bench on RTL, commit 4707937 |
| standard cells | about 50,000 (estimate) | 87,915 after synthesis; 102,035 on the final database (fill, taps and macros not counted) | `signoff run` |
| utilization | 54% | 54% of a 264.06 x 132.03 um core after placement; 59.4% on the final database (cells, taps and macros) | `make flow`, `signoff run` |
| die | | 268.38 x 136.35 um | `signoff run` |
| SLVT share | at most 35% of cells | 6.52% (6,650 of 102,035 cells), flops all LVT | `scripts/vt_share` |
| idle power | at most 15% of the 4K120 load | 8.6% on the final netlist with its SPEF (TT), of a 4K120 load of 13.488 mW | `scripts/power_ratios` |
| 1080p60 power | at most 30% of the 4K120 load | 18.8% on the final netlist with its SPEF (TT) | `scripts/power_ratios` |
| global route | no overflow | 0 overflow on every layer, 760,345 um (run `final-6`, whose global route `final-6h` shares) | `make flow` |
| detailed route, DRC, LVS, antennas | clean | router: 0 violations after 5 passes (144 minutes, run `final-6`), and after the ECO route's incremental pass and 4 repair passes (98 minutes); routing check: 0 violations, shorts and opens; DRC: 0 judged markers (42,521 markers of the rules that stock blocks break too are not judged); LVS: pass; antennas not applicable (the kit has no antenna rules), 0 at the router | `signoff run` |
| static IR drop | at most 2% per rail | 1.31% (9.16 mV) on VDD, 1.15% (8.05 mV) on VSS | `signoff run` |
| clocks | tree slew at most 60 ps at TT; port registers within 50 ps of the mean | slew 97.9 ps at TT (128 of 17,265 pins); port skew 162.9 ps at SS, 120.7 at TT, 96.7 at FF, pending | `signoff run` |
| slew and capacitance | Liberty limits | 0.312 ns at SS against 0.32 ns; 12.56 fF at FF against 23.04 fF | `signoff run` |
| constraints | `signoff run` in both modes | sdc, constrained and exceptions pass | `signoff run` |
| logic of the final netlist | `signoff run` | equiv, gatesim (24 items), crossings, structure, size and mutants pass; rtl open as a fault of the command (`tool:` rows in `signoff/pending`); `scripts/sram_clock_gates` passes all 8 SRAMs | `signoff run`, `make own-signoff` |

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

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow to the final database and GDS), `make views` (abstract, netlist, SDC, and Liberty and SPEF for each corner, one corner a session), `make signoff` (the level from a clean checkout: `make flow`, `make views`, `signoff run signoff/hutia_eis.toml --record` in both modes, then `make own-signoff`), `make own-checks` and `make own-checks-fail` (the project's own checks below and their bad inputs). Each stage of `make flow` reruns when the content of its inputs changes, comment lines aside. Detailed routing runs the router's schedule pass by pass, every row until no violation is left; `ROUTE_ROWS="0 1 3"` on make's command line runs only the rows listed, and the list enters the route stage's key. A timing ECO stage then works on the routed database, with parasitics extracted in a session of their own. `flow/eco_hold.tcl` puts a buffer in front of every endpoint within 5 ps of a hold miss at SS or FF and routes only the new nets, by one pass of the router's incremental mode and then its repair passes at violations, and stops if a violation is left. `flow/eco.tcl` then swaps cells of the violating setup paths to their SLVT twins and stops if any cell outline or wire changed. Clock skew is not repaired there.

`make signoff NUM_CORES=12 SIGNOFF_JOBS=8` ran to its end in one go for run `final-6h`, on clean clones of 8a6f572 and then 00e0d7e, with a build folder that held `final-6`'s stages. Their keys matched, so synthesis through detailed routing were not redone. The first redid the ECO, final and views stages and ran the sign-off, whose slack check then failed only on the three hold rows of the pending list that no longer matched a failure, and whose lock check was not applicable in that clone. It stopped before the own checks, a fault of the recipe that 00e0d7e fixed. The second, with the rows removed, redid no stage, ran the sign-off and the own checks (`runs/signoff.csv`) and ended with status 0 after 90 minutes, since every open item is listed. Every stage from an empty build folder in one go has not been run: `final-6` built its stages up to detailed routing from an empty folder in two runs of `make flow`.

## Own checks

These cover what `signoff` does not measure, each seen to fail on a kept bad input (`make -f mk/own.mk own-checks-fail`):

- `scripts/xprop_sim`: a four-state Icarus run in which no control output is unknown after reset.
- `scripts/scan_shift_sim`: a shift through every one of the 16 scan chains.
- `scripts/vt_share`: the SLVT share of cells.
- `scripts/power_ratios`: idle and 1080p60 power against the 4K120 load.
- `scripts/sram_clock_gates`: each SRAM clocked by its RTL clock gate or a copy of it with the same clock, enable and test enable. It stands in for sign-off's rtl check of the SRAM clock pins, which does not match a copy of a clock gate whose only load is an SRAM (*SRAM clock gates and the rtl check*).
- `scripts/check_floorplan.tcl`: utilization, outline, keep-outs, pin sides and order, macro orientation, scan chains and routing layers.

`make own-signoff` runs the first five on the final netlist and database under the keys `own_xprop_rtl`, `own_xprop_netlist`, `own_scan_shift`, `own_slvt_share`, `own_power_ratios` and `own_sram_clock_gates`; a miss in a check's table counts as open only while its key stands in `signoff/pending`, and a crash or a missing input fails. `make flow` runs the floorplan check on the final database, where the utilization target (set for placement) is printed and not judged.

The block is flat, so flat timing across a hierarchy has nothing to add.

## Layout of the repository

`rtl/` (one module per file), `tb/` (top-level testbench), `model/` (bit-exact reference model, case generator and the Murphi models), `tests/` (cases, unit benches and own-check drivers), `constraints/` (`func.sdc`, `shift.sdc`), `flow/` (ORFS configuration and hooks by stage), `signoff/` (configuration, locked limits and the pending list), `scripts/`, `doc/` (specification, interface, cache protocol, review table), `runs/` (run records).
