# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Placement density of hutia_eis](runs/final3_density.png)

The design is **not signed off**. Run `final-3` (RTL of commit 5e48cf3, flow of ddb267a) rebuilt it from synthesis with a spread placement and took it through the clock tree and global routing with no overflow. Detailed routing does not converge yet: the router's first pass left 24,003 violations (`final-1`: 32,367), mostly on M2, and its second pass goes at about 10% in 14 minutes, so the whole route takes several hours. There is no routed database, GDS or hand-off view yet, and no whole `signoff run`. The picture is the placement density of `final-3` in 10 um bins over its detailed placement, drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run, failed ones too.

The RTL is frozen at the content of `rtl/` in commit 5e48cf3 (*hutia-eis design plan*, section RTL freeze): the placed area of 18,824 um2 at 54% utilization in a 2:1 rectangle gives the 264.0 x 132.0 um core outline.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | flow's own report, SS and FF together: WNS -63.3 ps, TNS -6.82 ns after the tree, -57.6 ps, -1.02 ns after global route (`final-3`); -32.2 ps, -0.39 ns after global route with the denser placement of `final-2` | `final-3` (RTL 5e48cf3, flow ddb267a), `final-2` (flow 2d14814) |
| hold | met at FF | +9.7 ps after global route (10 ps margin, both corners), with 8,470 hold cells | `final-3` |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1762 (`test=4k120`) | bench on RTL, commit 4707937 |
| throughput at 6 degrees of roll | about 1245 (plan) | 1159 (`test=rotation`), pending | bench on RTL, commit 4707937 |
| standard cells | about 50,000 (estimate) | 87,923 after synthesis; 104,564 instances after global route (taps included, macros not) | `final-3` |
| utilization | 54% | 54.1% of a 264.06 x 132.03 um core after placement; 59.3% after global route | `final-3` |
| die | | 268.38 x 136.35 um | `place-1` |
| SLVT share | at most 35% of cells | 6.13% of cells on the global-route database (6,134 of 100,137) | `scripts/vt_share` on `final-3` |
| idle power | at most 15% of the 4K120 load | 25.3% on the global-route netlist (TT, no parasitics), pending; 5.9% on the synthesized netlist, before the tree | `scripts/power_ratios` on `final-3` and on 5e48cf3 |
| 1080p60 power | at most 30% of the 4K120 load | 33.6% on the global-route netlist, pending; 17.6% on the synthesized netlist | `scripts/power_ratios` on `final-3` and on 5e48cf3 |
| global route | no overflow | 0 overflow on every layer, 765,679 um | `final-3` |
| detailed route, DRC, LVS, antennas | clean | not reached: 24,003 violations after the router's first pass (`final-3`; 32,367 in `final-1`) | `final-3`, `final-1` |
| static IR drop | at most 2% per rail | not run yet (needs the routed database) | |
| constraints on the tree database | `signoff run --early` | PASS: placement (taps), exceptions, sdc, constrained | `final-1` global-route database |
| logic of the tree netlist | `signoff run --only` on a copy of the global-route database | equiv, gatesim, crossings, size, structure PASS; rtl FAIL (584 registers through 1,696 whose names synthesis changed) | `final-1` global-route database |
| logic of the scan netlist | `signoff run --only rtl` | PASS once the registers that synthesis merges or renames are listed under `[[retimed]]` | `final-3` floorplan database |

## Tools

The project needs the `signoff` command, which is the sign-off of this block: only `SIGNOFF PASS` from `signoff run signoff/hutia_eis.toml` signs it off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, and rumur (Debian package) for `make model`.

## Test command

    make ci

CI (`.ci/run`) calls it on a clean checkout. A clean-checkout run with an empty HOME took 32 minutes on this machine at commit e9cd2b2 (8 threads for the flow beside 6 for the function checks), more than the 20 minutes aimed at, mostly global placement. It runs the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan check and its failing inputs, and `signoff run --early` on the placed database.

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow to the final database and GDS), `make views` (abstract, netlist, SDC, and Liberty and SPEF for each corner, one corner a session), `make signoff` (the level from a clean checkout: `make flow`, `make views`, `signoff run signoff/hutia_eis.toml --record` in both modes, then `make own-signoff`), `make own-checks` and `make own-checks-fail` (the project's own checks below and their bad inputs). `make signoff` has not yet run to its end: the flow stops in detailed routing (run `final-3`).

## Own checks

These cover what `signoff` does not measure, each seen to fail on a kept bad input (`make -f mk/own.mk own-checks-fail`):

- `scripts/xprop_sim`: a four-state Icarus run in which no control output is unknown after reset.
- `scripts/scan_shift_sim`: a shift through every one of the 16 scan chains.
- `scripts/vt_share`: the SLVT share of cells.
- `scripts/power_ratios`: idle and 1080p60 power against the 4K120 load.
- `scripts/check_floorplan.tcl`: utilization, outline, keep-outs, pin sides and order, macro orientation, scan chains and routing layers.

`make own-signoff` runs the first four on the final netlist and database under the keys `own_xprop_rtl`, `own_xprop_netlist`, `own_scan_shift`, `own_slvt_share` and `own_power_ratios`; a miss in a check's table counts as open only while its key stands in `signoff/pending`, and a crash or a missing input fails. `make flow` runs the floorplan check on the final database.

The block is flat, so flat timing across a hierarchy has nothing to add.

## Layout of the repository

`rtl/` (one module per file), `tb/` (top-level testbench), `model/` (bit-exact reference model, case generator and the Murphi models), `tests/` (cases, unit benches and own-check drivers), `constraints/` (`func.sdc`, `shift.sdc`), `flow/` (ORFS configuration and hooks by stage), `signoff/` (configuration, locked limits and the pending list), `scripts/`, `doc/` (specification, interface, cache protocol, review table), `runs/` (run records).
