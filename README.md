# hutia-eis

hutia-eis is the rolling-shutter stabilization warp engine of a camera SoC. It integrates gyro samples into a camera pose, computes one projective mapping per output row, resamples every output pixel bilinearly from a 64-block source cache filled over a 128-bit AXI4 read port, and streams the corrected 10-bit 4:2:0 frame on a 128-bit AXI4-Stream. It is built as one flat ASAP7 block at 1.0 GHz with eight `fakeram_256x64` SRAMs, two sampler lanes and configuration over APB4.

![Signal and clock wires of hutia_eis, run final-6](runs/final6_routed.png)

The design is **not signed off**. Run `final-6` (RTL of commit 5e48cf3, flow of f258bc6, 12 threads) went from an empty build folder to GDS and the hand-off views, and through the whole `signoff run` in both modes: `SIGNOFF OPEN`, with slack, clocks and rtl open and every failing item listed in `signoff/pending` (*Route and sign-off of final-6*). Routing, DRC, LVS, slew and capacitance, IR drop, power and the project's own checks pass. Three timing misses remain, besides the throughput at 6 degrees of roll:

- Setup misses by 50.3 ps at SS, at the pose unit's clock gate enables from `gyro_valid`.
- Port skew (162.7 ps at SS) and clock slew (97.8 ps at TT) fail. The tree balances clock gate pins as plain sinks, so each gate above a register delays it by 100 to 125 ps, and the port registers of the cache and the pose unit fall on both sides of the mean (*Clock arrival by gate depth*). The setup miss has the same cause.
- Hold misses by 3.65 ps at FF on 35 endpoints and by 0.072 ps at TT on one. Hold was repaired with a 10 ps margin at global routing and lost it in detailed routing, and the ECO stage inserts no hold cells yet.

Sign-off's rtl check finds 2,221 registers and the SRAM clock pins different from the RTL. That traces to the check itself, which does not match the copy of the cache unit's clock gate that clocks each SRAM (*SRAM clock gates and the rtl check*), so the item stands as a fault of the command and `scripts/sram_clock_gates` stands in. The picture shows the signal and clock wires of the final database, drawn by `scripts/layout_picture.tcl`. The run records in `runs/` list every run, failed ones too.

The RTL is frozen at the content of `rtl/` in commit 5e48cf3 (*hutia-eis design plan*, section RTL freeze): the placed area of 18,824 um2 at 54% utilization in a 2:1 rectangle gives the 264.0 x 132.0 um core outline.

## Targets and results

Every figure below is from run `final-6` (RTL 5e48cf3, flow f258bc6) unless the row names another run.

| target | specification | measured | check |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | func mode: WNS -50.3 ps at SS (153 of 35,491 endpoints, -3.24 ns in all), +76.7 ps at TT, +138.3 ps at FF; shift mode: +688 ps at SS; the flow's own report after the ECO, with the port budgets of the tree stage: -31.93 ps, -0.589 ns | `signoff run` |
| hold | met at SS and FF | func and shift mode: +1.9 ps at SS, -0.072 ps at TT (1 endpoint), -3.65 ps at FF (35 endpoints, -0.051 ns in all) | `signoff run` |
| 4K120 throughput | at least 1245 pixels per 1000 cycles | 1762 (`test=4k120`) | bench on RTL, commit 4707937 |
| throughput at 6 degrees of roll | about 1245 (plan) | 1159 (`test=rotation`), pending | bench on RTL, commit 4707937 |
| standard cells | about 50,000 (estimate) | 87,915 after synthesis; 101,944 on the final database (fill, taps and macros not counted) | `signoff run` |
| utilization | 54% | 54% of a 264.06 x 132.03 um core after placement; 59.4% on the final database (cells, taps and macros) | `make flow`, `signoff run` |
| die | | 268.38 x 136.35 um | `signoff run` |
| SLVT share | at most 35% of cells | 6.52% (6,650 of 101,944 cells), flops all LVT | `scripts/vt_share` |
| idle power | at most 15% of the 4K120 load | 8.6% on the final netlist with its SPEF (TT) | `scripts/power_ratios` |
| 1080p60 power | at most 30% of the 4K120 load | 18.8% on the final netlist with its SPEF (TT) | `scripts/power_ratios` |
| global route | no overflow | 0 overflow on every layer, 760,345 um | `make flow` |
| detailed route, DRC, LVS, antennas | clean | router: 0 violations after 5 passes (144 minutes); routing check: 0 violations, shorts and opens; DRC: 0 judged markers on 76 of 378 windows; LVS: pass; antennas not applicable (the kit has no antenna rules), 0 at the router | `signoff run` |
| static IR drop | at most 2% per rail | 1.31% (9.16 mV) on VDD, 1.15% on VSS | `signoff run` |
| clocks | tree slew at most 60 ps at TT; port registers within 50 ps of the mean | slew 97.8 ps at TT (128 of 17,265 pins); port skew 162.7 ps at SS, 120.5 at TT, 96.7 at FF, pending | `signoff run` |
| slew and capacitance | Liberty limits | 0.312 ns at SS against 0.32 ns; 12.6 fF at FF against 23.04 fF | `signoff run` |
| constraints | `signoff run` in both modes | sdc, constrained and exceptions pass | `signoff run` |
| logic of the final netlist | `signoff run` | equiv, gatesim (24 items), crossings, structure, size and mutants pass; rtl open as a fault of the command (`tool:` rows in `signoff/pending`); `scripts/sram_clock_gates` passes all 8 SRAMs | `signoff run`, `make own-signoff` |

## Tools

The project needs the `signoff` command, which is the sign-off of this block: only `SIGNOFF PASS` from `signoff run signoff/hutia_eis.toml` signs it off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, and rumur (Debian package) for `make model`.

## Test command

    make ci

CI (`.ci/run`) calls it on a clean checkout. A clean-checkout run with an empty HOME took 49 minutes on this machine at commit f84527f, alone, and 65 minutes at bbbdfdb, at the lowest priority beside detailed routing on 12 threads: more than the 20 minutes aimed at, mostly global placement and the mutants. It runs the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan check and its failing inputs, and `signoff run --early` on the placed database.

Other targets: `make model` (the cache protocol models, outside CI), `make flow` (the physical flow to the final database and GDS), `make views` (abstract, netlist, SDC, and Liberty and SPEF for each corner, one corner a session), `make signoff` (the level from a clean checkout: `make flow`, `make views`, `signoff run signoff/hutia_eis.toml --record` in both modes, then `make own-signoff`), `make own-checks` and `make own-checks-fail` (the project's own checks below and their bad inputs). Each stage of `make flow` reruns when the content of its inputs changes, comment lines aside. Detailed routing runs the router's schedule pass by pass, every row until no violation is left; `ROUTE_ROWS="0 1 3"` on make's command line runs only the rows listed, and the list enters the route stage's key. A timing ECO stage (`flow/eco.tcl`) then swaps cells of the violating paths to their SLVT twins on the routed database, with parasitics extracted in a session of their own, and stops if any cell outline or wire changed. It inserts no cell, so hold misses and clock skew are not repaired there.

`make signoff` has not yet run to its end in one go from a clean checkout. For run `final-6` its parts ran one by one on one build folder: `make flow NUM_CORES=12` from an empty folder to global routing, and later from the cached global route to GDS, then `make views`, the whole `signoff run --record` (`runs/signoff.csv`) and `make own-signoff`, side by side.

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
