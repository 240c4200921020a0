# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Signal and clock wires of hutia_eis, run final-4](runs/final4_routed.png)

The design is **not signed off**. Run `final-4` (RTL of commit 5e48cf3, flow of ddb267a to global routing, route and final stages of 07db34e) went from `final-3`'s global route to GDS and through the whole `signoff run` in both modes: `SIGNOFF FAIL`, 21 checks passed, routing, ir, lvs, slack, clocks and electrical open (every failing item listed in `signoff/pending`), and drc failed only because its pending row from `final-3` no longer matched anything (0 judged markers on 76 of 378 windows; with the row removed, `signoff run --only drc` passed on the same database, *Routing pass by pass*). Detailed routing ran the router's rows 0, 1 and 3 only, for the time the run had: 24,003, then 2,456, then 64 violations, and sign-off's checker finds 33 markers and one short. Setup misses by 18.8 ps at SS on 31 endpoints, hold is met in func mode (+1.0 ps at FF), and static drop on VSS is 2.45%. The picture shows the signal and clock wires of the final database, drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run, failed ones too.

The flow has since changed before routing (scan port buffers and hold repair, clock gates kept under their unit gates with clones of up to 128 sinks, slew margin, and the SRAM grid's halo), for items that `final-4` fails; run `final-5` took those changes to global routing only (*Scan ports, clock gates and the rails under the SRAM row*), so the figures below that name `final-4` are those of the flow before them.

The RTL is frozen at the content of `rtl/` in commit 5e48cf3 (*hutia-eis design plan*, section RTL freeze): the placed area of 18,824 um2 at 54% utilization in a 2:1 rectangle gives the 264.0 x 132.0 um core outline.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | sign-off, func mode: WNS -18.8 ps at SS (31 of 35,875 endpoints, -0.133 ns in all), +105 ps at TT, +164 ps at FF, on the final database with 64 router violations left; flow's own report: -57.6 ps, -1.02 ns after global route, -18.8 ps, -0.027 ns after routing with the SPEF of each corner; the flow of ab7e7dc reads -71.8 ps, -6.95 ns after global route (`final-5`, not routed) | `signoff run` on `final-4` (RTL 5e48cf3, flow ddb267a to global route, 07db34e after); `final-5` |
| hold | met at FF | func mode: +1.0 ps at FF, +5.4 ps at SS, +8.0 ps at TT; shift mode: -54.7 ps at SS, -49.1 at TT, -44.9 at FF on the 15 paths from `scan_in` to the first flop of a chain, and -9.8 ps output hold at `scan_out[11]` at FF, pending (the flow of 590143e repairs both, not yet routed) | `signoff run` on `final-4` |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1762 (`test=4k120`) | bench on RTL, commit 4707937 |
| throughput at 6 degrees of roll | about 1245 (plan) | 1159 (`test=rotation`), pending | bench on RTL, commit 4707937 |
| standard cells | about 50,000 (estimate) | 87,915 after synthesis; 100,137 placed cells on the final database of `final-4` (fill, taps and macros not counted), 104,572 instances after global route; 100,210 cells after the tree in `final-5` | `final-4`, `final-5` |
| utilization | 54% | 54.1% of a 264.06 x 132.03 um core after placement; 59.3% on the final database (cells, taps and macros) | `final-4` |
| die | | 268.38 x 136.35 um | `place-1` |
| SLVT share | at most 35% of cells | 6.13% of cells on the final database | `scripts/vt_share` (`make own-signoff`) on `final-4` |
| idle power | at most 15% of the 4K120 load | 24.5% on the final netlist of `final-4` with its SPEF (TT), pending; 8.4% on the global-route netlist of `final-5` (flow of ab7e7dc, clock gates kept under their unit gates and cloned at 128 sinks, no parasitics), not yet on a final netlist | `scripts/power_ratios` (`make own-signoff`) on `final-4`; on `final-5`'s global-route netlist |
| 1080p60 power | at most 30% of the 4K120 load | 32.9% on the final netlist of `final-4` with its SPEF (TT), pending; 18.6% on the global-route netlist of `final-5` | `scripts/power_ratios` on `final-4` and `final-5` |
| global route | no overflow | 0 overflow on every layer, 765,679 um (`final-3`, routed as `final-4`); 0 overflow, 760,345 um (`final-5`) | `final-3`, `final-5` |
| detailed route, DRC, LVS, antennas | clean | not met: the route ran only the router's rows 0, 1 and 3 (24,003, 2,456 and 64 violations by the router); sign-off: 33 routing markers in 8 rules and 1 short (LVS); DRC 0 judged markers on 76 of 378 windows; antennas not applicable (the kit has no antenna rules) | `signoff run` on `final-4` |
| static IR drop | at most 2% per rail | VSS 2.45% (17.1 mV) on the rail under banks 5 and 6, pending (1738d6e gives that rail its via stacks, not yet routed); VDD 1.21% | `signoff run` on `final-4` |
| constraints | `signoff run` in both modes | sdc, constrained and exceptions PASS on the final database | `signoff run` on `final-4` |
| logic of the final netlist | `signoff run` | equiv, rtl, gatesim (24 items), crossings, structure and size PASS | `signoff run` on `final-4` |

## Tools

The project needs the `signoff` command, which is the sign-off of this block: only `SIGNOFF PASS` from `signoff run signoff/hutia_eis.toml` signs it off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, and rumur (Debian package) for `make model`.

## Test command

    make ci

CI (`.ci/run`) calls it on a clean checkout. A clean-checkout run with an empty HOME took 38 minutes on this machine at commit 971fb59 (8 threads for the flow beside 6 for the function checks), and 73 minutes at ab7e7dc, run at lower priority beside detailed routing and a clock tree run: more than the 20 minutes aimed at, mostly global placement and the mutants. It runs the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan check and its failing inputs, and `signoff run --early` on the placed database.

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow to the final database and GDS), `make views` (abstract, netlist, SDC, and Liberty and SPEF for each corner, one corner a session), `make signoff` (the level from a clean checkout: `make flow`, `make views`, `signoff run signoff/hutia_eis.toml --record` in both modes, then `make own-signoff`), `make own-checks` and `make own-checks-fail` (the project's own checks below and their bad inputs). Detailed routing runs the router's schedule pass by pass, every row until no violation is left; `ROUTE_ROWS="0 1 3"` on make's command line runs only the rows listed, and the list enters the route stage's key. `make signoff` has not yet run to its end in one go. For run `final-4` its parts ran one by one: `make flow ROUTE_ROWS="0 1 3" NUM_CORES=12` from `final-3`'s global route, the whole `signoff run --record` (`runs/signoff.csv`) and `make own-signoff` (xprop, scan shift and SLVT share PASS; power ratios open); `make views` was not run for it (it last ran on `final-3`).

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
