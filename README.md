# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Placed hutia_eis](runs/placed.png)

The design is **not signed off**: it has been taken through global and detailed placement, and the clock tree, routing and the whole sign-off run are still open. The picture is the global placement of run `place-1` (RTL of commit 5e48cf3, flow of 590fe22), drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | global placement: WNS -31 ps, TNS -0.50 ns; the first clock tree run missed by 232 ps at a unit clock gate | `place-1`, `cts-1` |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1762 (`test=4k120`) | bench on RTL, commit 4707937 |
| throughput at 6 degrees of roll | about 1245 (plan) | 1159 (`test=rotation`), pending | bench on RTL, commit 4707937 |
| standard cells | about 50,000 (estimate) | 87,923 after synthesis | `place-1` (RTL 5e48cf3) |
| utilization | 54% | 54.0% of a 264.06 x 132.03 um core | `place-1` |
| SLVT share | at most 35% of cells | 4.3% of placed cells | `scripts/vt_share` on `place-1` |
| idle power | at most 15% of the 4K120 load | 5.9% (synthesized netlist of 5e48cf3, TT, no parasitics) | `scripts/power_ratios` |
| 1080p60 power | at most 30% of the 4K120 load | 17.6% (synthesized netlist of 5e48cf3, TT, no parasitics) | `scripts/power_ratios` |
| static IR drop | at most 2% per rail | not run yet | |
| global route | no overflow | 0 overflow; setup -238 ps and hold -88 ps at FF during repair | `route-1` |
| DRC, LVS, hold at FF | clean | not run yet | |

## Tools

The project needs the `signoff` command, which is the sign-off of this block: only `SIGNOFF PASS` from `signoff run signoff/hutia_eis.toml` signs it off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, and rumur (Debian package) for `make model`.

## Test command

    make ci

CI (`.ci/run`) calls it on a clean checkout. It took 47 minutes on this machine at 8 threads for the flow beside 6 for the function checks, more than the 20 minutes aimed at, mostly global placement (21 minutes). It runs the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan check and its failing inputs, and `signoff run --early` on the placed database.

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow), `make -f mk/own.mk own-checks` (the project's own checks listed below).

## Own checks

These cover what `signoff` does not measure, each seen to fail on a kept bad input (`make -f mk/own.mk own-checks-fail`):

- `scripts/xprop_sim`: a four-state Icarus run in which no control output is unknown after reset.
- `scripts/scan_shift_sim`: a shift through every one of the 16 scan chains.
- `scripts/vt_share`: the SLVT share of cells.
- `scripts/power_ratios`: idle and 1080p60 power against the 4K120 load.
- `scripts/check_floorplan.tcl`: utilization, outline, keep-outs, pin sides and order, macro orientation, scan chains and routing layers.

The block is flat, so flat timing across a hierarchy has nothing to add.

## Layout of the repository

`rtl/` (one module per file), `tb/` (top-level testbench), `model/` (bit-exact reference model, case generator and the Murphi models), `tests/` (cases, unit benches and own-check drivers), `constraints/` (`func.sdc`, `shift.sdc`), `flow/` (ORFS configuration and hooks by stage), `signoff/` (configuration, locked limits and the pending list), `scripts/`, `doc/` (specification, interface, cache protocol, review table), `runs/` (run records).
