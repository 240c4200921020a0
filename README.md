# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Signal and clock wires of hutia_eis, run final-5](runs/final5_routed.png)

The design is **not signed off**. Run `final-5` (RTL of commit 5e48cf3, flow of ab7e7dc to global routing, route stage of 07db34e with the router's whole schedule, ECO and final stages of b8f5e84) went to GDS and through the whole `signoff run` in both modes: `SIGNOFF FAIL`, with every failing item listed in `signoff/pending` (*Stock route and timing ECO*). Detailed routing ended with no violation after seven of the router's passes (214 minutes on 12 threads). Against `final-4`, the scan port buffers, the shift-mode hold of the scan ports, the LVS short and the VSS drop under the SRAM row now pass, and both power ratios are met. Setup misses by 51.7 ps at SS, at the pose unit's clock gate enables; hold misses by 4.5 ps at FF on 32 scan-in pins; port skew (163.5 ps at SS) and clock slew (98.5 ps at TT) are far worse than in `final-4`, since the clock gates kept under their unit gates are not balanced by the tree builder; sign-off's routing checker finds minimum-area and spacing markers that `final-4` did not have, because the ECO stage extracted parasitics in the session that wrote its database, which dropped the router's patch wires, and that loss is also the first suspect for the V1 enclosure and spacing markers of the DRC deck; and sign-off's rtl check finds 2,221 registers and the SRAM clock pins different from the RTL, which traces to the check itself: it does not match the copy of the cache unit's clock gate that clocks each SRAM (*SRAM clock gates and the rtl check*), so the item stands as a fault of the command and the project's own check stands in. The picture shows the signal and clock wires of the final database, drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run, failed ones too.

Run `final-6` rebuilt the level from an empty build folder with the flow of f258bc6 and reproduced `final-5` at every stage to global routing; it has not been routed (*Rebuild and global route margins*). On its databases the rtl failure was traced to the check, and clock tree trials measured why port skew fails: every gate above a register delays it by 100 to 125 ps, so the cache's read data registers, two gates deep, and the pose unit's, ungated or one gate deep, fall on both sides of the mean, and the tree builder's own balancing meets the 50 ps but costs 80 ps of setup at the cache unit gate's enable and nearly doubles idle power (*Clock arrival by gate depth*).

The ECO stage changed after `final-5`: since 63c59d8 it leaves flops LVT, as the plan's Vt mix has them (`final-5` has 6 SLVT scan flops, which fails the project's own Vt check), and since 82aac75 it reads parasitics extracted in a session of its own, so that its database keeps the router's patch wires (159,117 patch rectangles against 6). Both changes were tried on `final-5`'s routed database only, not through the final stage and sign-off.

The RTL is frozen at the content of `rtl/` in commit 5e48cf3 (*hutia-eis design plan*, section RTL freeze): the placed area of 18,824 um2 at 54% utilization in a 2:1 rectangle gives the 264.0 x 132.0 um core outline.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | sign-off, func mode: WNS -51.7 ps at SS (144 of 35,491 endpoints, -3.27 ns in all), +78.5 ps at TT, +140.8 ps at FF; the flow's own report (budgets of the tree stage): -31.07 ps, -0.714 ns after routing, -29.05 ps, -0.626 ns after the ECO | `signoff run` on `final-5` (RTL 5e48cf3, flow ab7e7dc to global route, 07db34e route, b8f5e84 ECO and final) |
| hold | met at FF | func and shift mode: -4.5 ps at FF on 32 scan-in pins (-0.056 ns in all), met at SS and TT; scan ports met | `signoff run` on `final-5` |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1762 (`test=4k120`) | bench on RTL, commit 4707937 |
| throughput at 6 degrees of roll | about 1245 (plan) | 1159 (`test=rotation`), pending | bench on RTL, commit 4707937 |
| standard cells | about 50,000 (estimate) | 87,915 after synthesis; 101,948 cells on the final database of `final-5` (fill, taps and macros not counted) | `final-5` |
| utilization | 54% | 54% of a 264.06 x 132.03 um core after placement; 20,696 um2 (59%) on the final database (cells, taps and macros) | `final-5` |
| die | | 268.38 x 136.35 um | `place-1` |
| SLVT share | at most 35% of cells | 6.47% of cells on the final database; the project's check fails on 6 SLVT scan flops that the plan keeps LVT, pending | `scripts/vt_share` (`make own-signoff`) on `final-5` |
| idle power | at most 15% of the 4K120 load | 8.6% on the final netlist of `final-5` with its SPEF (TT) | `scripts/power_ratios` (`make own-signoff`) on `final-5` |
| 1080p60 power | at most 30% of the 4K120 load | 18.8% on the final netlist of `final-5` with its SPEF (TT) | `scripts/power_ratios` on `final-5` |
| global route | no overflow | 0 overflow on every layer, 760,345 um; setup -71.6 ps and hold +9.9 ps after repair (flow's report) | `final-5`, and `final-6` (flow f258bc6) with the same wire length |
| detailed route, DRC, LVS, antennas | clean | router: 0 violations after 7 passes; sign-off's checker: 22,604 M2 and 851 M3 minimum-area markers and about 6,000 spacing markers, because the ECO extracted parasitics in the session that wrote its database and extraction drops the router's patch wires (pending; the ECO now extracts in a session of its own); LVS: no short or open, 20 M2 wire pieces of 3 nm not in the GDS (pending); DRC on 76 of 378 windows: 21,679 markers in 6 judged rules (V1.M2.EN.2 20,611), pending; antennas not applicable (the kit has no antenna rules) | `signoff run` on `final-5` |
| static IR drop | at most 2% per rail | 1.32% (9.2 mV), both rails within the limit | `signoff run` on `final-5` |
| clocks | tree slew at most 60 ps at TT; port registers within 50 ps of the mean | slew 98.5 ps at TT (134 pins); port skew 163.5 ps at SS, 121.1 at TT, 97.1 at FF, pending | `signoff run` on `final-5` |
| constraints | `signoff run` in both modes | sdc, constrained and exceptions PASS on the final database | `signoff run` on `final-5` |
| logic of the final netlist | `signoff run` | equiv, gatesim (24 items), crossings, structure, size and mutants PASS; rtl failed: 2,221 registers and the 8 SRAM clock pins differ from the RTL, a fault of the command, which does not match the SRAM clock gate copies (traced on `final-6`'s scan netlist, pending with reason `tool:`; `scripts/sram_clock_gates` stands in, not yet run on a final netlist) | `signoff run` on `final-5`; `signoff run --only rtl` on `final-6`'s netlist before the tree |

## Tools

The project needs the `signoff` command, which is the sign-off of this block: only `SIGNOFF PASS` from `signoff run signoff/hutia_eis.toml` signs it off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, and rumur (Debian package) for `make model`.

## Test command

    make ci

CI (`.ci/run`) calls it on a clean checkout. A clean-checkout run with an empty HOME took 38 minutes on this machine at commit 971fb59 (8 threads for the flow beside 6 for the function checks), 73 minutes at ab7e7dc, run at lower priority beside detailed routing and a clock tree run, 37 minutes at d33293e beside the final stage and a sign-off run, 55 minutes at b193fc4 beside a clock tree stage, clock tree trials and global routing, and 49 minutes at f84527f, alone: more than the 20 minutes aimed at, mostly global placement and the mutants. It runs the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan check and its failing inputs, and `signoff run --early` on the placed database.

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow to the final database and GDS), `make views` (abstract, netlist, SDC, and Liberty and SPEF for each corner, one corner a session), `make signoff` (the level from a clean checkout: `make flow`, `make views`, `signoff run signoff/hutia_eis.toml --record` in both modes, then `make own-signoff`), `make own-checks` and `make own-checks-fail` (the project's own checks below and their bad inputs). Detailed routing runs the router's schedule pass by pass, every row until no violation is left; `ROUTE_ROWS="0 1 3"` on make's command line runs only the rows listed, and the list enters the route stage's key. A timing ECO stage (`flow/eco.tcl`) then swaps cells of the violating paths to their SLVT twins on the routed database, with the parasitics extracted from its wires, and stops if any cell outline or wire changed; it inserts no cell, so hold misses and clock skew are not repaired there. `make signoff` has not yet run to its end in one go. For run `final-5` its parts ran one by one: `make flow NUM_CORES=12` from the cached global route, the whole `signoff run --record` (`runs/signoff.csv`) and `make own-signoff` (xprop, scan shift and power ratios PASS; SLVT check failed on 6 SLVT flops); `make views` was not run for it (it last ran on `final-3`).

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
