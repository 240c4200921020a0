# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Signal and clock wires of hutia_eis, run final-3](runs/final3_routed.png)

The design is **not signed off**. Run `final-3` (RTL of commit 5e48cf3, flow of ddb267a to global routing, route and final stages of ee181ec and 0d3e6b0) went from synthesis to GDS and through the whole `signoff run` in both modes: `SIGNOFF FAIL`, 21 checks passed, and routing, ir, drc, lvs, slack, clocks and electrical failed, each item listed in `signoff/pending`. Detailed routing stopped after the router's first pass, so the GDS carries its violations (12,427 markers by the sign-off checker, 1,313 shorts): the first repair pass ran at about 100 minutes a pass and was stopped, since the repair passes could not end in the time the run had (*Routing pass by pass* in `runs/`). Setup misses by 19.6 ps at SS on 35 endpoints, hold is met in func mode (+0.5 ps at FF), and static drop on VSS is 2.45%. The picture shows the signal and clock wires of the final database, drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run, failed ones too.

The RTL is frozen at the content of `rtl/` in commit 5e48cf3 (*hutia-eis design plan*, section RTL freeze): the placed area of 18,824 um2 at 54% utilization in a 2:1 rectangle gives the 264.0 x 132.0 um core outline.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | sign-off, func mode: WNS -19.6 ps at SS (35 of 35,875 endpoints, -0.165 ns in all), +105 ps at TT, +164 ps at FF, on the final database with its route violations; flow's own report: -57.6 ps, -1.02 ns after global route, -19.6 ps, -0.03 ns after the first route pass with the SPEF of each corner | `signoff run` on `final-3` (RTL 5e48cf3, flow ddb267a to global route, ee181ec and 0d3e6b0 after) |
| hold | met at FF | func mode: +0.5 ps at FF, +3.4 ps at SS, +6.2 ps at TT; shift mode: -110 ps at SS on 536 endpoints as recorded, -50.7 ps on the 15 scan inputs once `shift.sdc` has the crossings (a `--only` run), pending | `signoff run` on `final-3` |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1762 (`test=4k120`) | bench on RTL, commit 4707937 |
| throughput at 6 degrees of roll | about 1245 (plan) | 1159 (`test=rotation`), pending | bench on RTL, commit 4707937 |
| standard cells | about 50,000 (estimate) | 87,915 after synthesis; 100,137 placed cells on the final database (fill, taps and macros not counted), 104,572 instances after global route | `final-3` |
| utilization | 54% | 54.1% of a 264.06 x 132.03 um core after placement; 59.3% on the final database (cells, taps and macros) | `final-3` |
| die | | 268.38 x 136.35 um | `place-1` |
| SLVT share | at most 35% of cells | 6.13% of cells on the final database | `scripts/vt_share` (`make own-signoff`) on `final-3` |
| idle power | at most 15% of the 4K120 load | 24.5% on the final netlist with its SPEF (TT), pending; 25.3% on the global-route netlist; 8.0% on a tree-only trial that keeps the unit gates and clones up to 128 sinks (`noflat128`, not in the flow); 5.9% on the synthesized netlist, before the tree | `scripts/power_ratios` (`make own-signoff`) on `final-3` and on 5e48cf3 |
| 1080p60 power | at most 30% of the 4K120 load | 32.9% on the final netlist with its SPEF (TT), pending; 33.6% on the global-route netlist; 18.4% on the `noflat128` trial; 17.6% on the synthesized netlist | `scripts/power_ratios` on `final-3` and on 5e48cf3 |
| global route | no overflow | 0 overflow on every layer, 765,679 um | `final-3` |
| detailed route, DRC, LVS, antennas | clean | not met: the route stopped after the router's first pass (24,003 violations by the router, 12,427 markers and 1,313 shorts by sign-off); DRC 198 judged markers in 12 rules on 76 of 378 windows; LVS fails on the shorts; antennas not applicable (the kit has no antenna rules) | `signoff run` on `final-3` |
| static IR drop | at most 2% per rail | VSS 2.45% (17.1 mV), pending; VDD within 2% | `signoff run` on `final-3` |
| constraints | `signoff run` in both modes | sdc, constrained and exceptions PASS on the final database | `signoff run` on `final-3` |
| logic of the final netlist | `signoff run` | equiv, rtl, gatesim (24 items), crossings, structure and size PASS | `signoff run` on `final-3` |

## Tools

The project needs the `signoff` command, which is the sign-off of this block: only `SIGNOFF PASS` from `signoff run signoff/hutia_eis.toml` signs it off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, and rumur (Debian package) for `make model`.

## Test command

    make ci

CI (`.ci/run`) calls it on a clean checkout. A clean-checkout run with an empty HOME took 38 minutes on this machine at commit 971fb59 (8 threads for the flow beside 6 for the function checks), more than the 20 minutes aimed at, mostly global placement and the mutants. It runs the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan check and its failing inputs, and `signoff run --early` on the placed database.

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow to the final database and GDS), `make views` (abstract, netlist, SDC, and Liberty and SPEF for each corner, one corner a session), `make signoff` (the level from a clean checkout: `make flow`, `make views`, `signoff run signoff/hutia_eis.toml --record` in both modes, then `make own-signoff`), `make own-checks` and `make own-checks-fail` (the project's own checks below and their bad inputs). `make signoff` has not yet run to its end in one go. For run `final-3` its parts ran one by one: `make flow` stopped in the router's first repair pass and the final stage ran on the first pass's database (*Routing pass by pass* says how), then `make views`, the whole `signoff run --record` (`runs/signoff.csv`) and `make own-signoff` (xprop, scan shift and SLVT share PASS; power ratios open).

## Own checks

These cover what `signoff` does not measure, each seen to fail on a kept bad input (`make -f mk/own.mk own-checks-fail`):

- `scripts/xprop_sim`: a four-state Icarus run in which no control output is unknown after reset.
- `scripts/scan_shift_sim`: a shift through every one of the 16 scan chains.
- `scripts/vt_share`: the SLVT share of cells.
- `scripts/power_ratios`: idle and 1080p60 power against the 4K120 load.
- `scripts/check_floorplan.tcl`: utilization, outline, keep-outs, pin sides and order, macro orientation, scan chains and routing layers.

`make own-signoff` runs the first four on the final netlist and database under the keys `own_xprop_rtl`, `own_xprop_netlist`, `own_scan_shift`, `own_slvt_share` and `own_power_ratios`; a miss in a check's table counts as open only while its key stands in `signoff/pending`, and a crash or a missing input fails. `make flow` runs the floorplan check on the final database, where the utilization target (set for placement) is printed and not judged.

The block is flat, so flat timing across a hierarchy has nothing to add.

## Layout of the repository

`rtl/` (one module per file), `tb/` (top-level testbench), `model/` (bit-exact reference model, case generator and the Murphi models), `tests/` (cases, unit benches and own-check drivers), `constraints/` (`func.sdc`, `shift.sdc`), `flow/` (ORFS configuration and hooks by stage), `signoff/` (configuration, locked limits and the pending list), `scripts/`, `doc/` (specification, interface, cache protocol, review table), `runs/` (run records).
