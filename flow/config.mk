export DESIGN_NAME     = hutia_eis
export DESIGN_NICKNAME = hutia_eis
export PLATFORM        = asap7

export HUTIA_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export HUTIA_FLOW  = $(HUTIA_ROOT)/flow

# SYNTHESIS
export VERILOG_FILES     ?= $(sort $(wildcard $(HUTIA_ROOT)/rtl/*.sv))
export SDC_FILE           = $(HUTIA_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE    :=
export ABC_AREA           = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SRAM VIEWS
# The fakeram Liberty is a single typical view, so both corners read it and
# the SDC derates it by 10% in each direction.
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# TIMING CORNERS
# The RVT buffer library is read only for the port driver that the SDC names.
# DONT_USE_CELLS on the make command line keeps every RVT cell out of the
# netlist.
export PORT_DRIVER_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export PORT_DRIVER_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_DRIVER_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_DRIVER_FAST)

# FLOORPLAN
# The die is the frozen 2:1 outline that integration sees. The core inside
# it, 4930 sites by 485 rows (266.22 x 130.95 um, 34,862 um2), holds the
# placed design at 54% utilization. It starts 2.16 um inside the die so that
# rows, M4 tracks and the site grid share the core origin.
export DIE_AREA  = 0 0 270.54 135.27
export CORE_AREA = 2.16 2.16 268.38 133.11

# Pins placed at floorplan, so the flow's own IO placement steps are skipped
export FOOTPRINT_TCL      = $(HUTIA_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HUTIA_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X  = 0.5
export MACRO_ROWS_HALO_Y  = 1.08
export TAPCELL_TCL        = $(HUTIA_FLOW)/tapcell.tcl
export PDN_TCL            = $(HUTIA_FLOW)/pdn.tcl

# PLACEMENT
# The cells fill about 46% of the area beside the SRAMs after placement. At a
# density of 0.62 the placer left a quarter of that area empty and packed
# 10 um bins to 88% once the tree and repairs were in (final-1), which the
# detailed router did not clear. A lower density spreads the cells over the
# whole core, and a site of padding on each side of every cell keeps the
# pins of neighbouring cells apart on M1 and M2.
export PLACE_DENSITY                      = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(HUTIA_FLOW)/scan_stitch.tcl
export SCAN_CHAINS           = 16
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(HUTIA_FLOW)/detail_place_post.tcl
# Slew is repaired to 10% inside the Liberty limits (here and in cts_pre.tcl
# and after global routing): in run final-3 the flow's estimates left clock
# gate enables at 0.341 ns against sign-off's 0.32 ns at SS.
export SLEW_MARGIN           = 10

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HUTIA_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(HUTIA_FLOW)/cts_post.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The tree builder's own estimate of the branch below each clock gate
# balances registers one and two gates deep, which the port budgets rest on:
# in the tree-only trial of the clocking revision, port registers stood within
# 40.7 ps of the mean at SS, against 233.6 ps with -no_insertion_delay (run
# record Clock tree of the clocking revision). Each gate's clock pin is then
# early by the delay of its branch, so every gate enable comes from registered
# state.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)"
export HUTIA_SDC              = $(SDC_FILE)
export HUTIA_GATE_SINKS       = 128
# The packer's input buffer entries spread each gate's registers over about
# 45 um, and the tree drove them from up to 42 um away, 102 ps of slew at SS
# (trial nC). Splitting such gates at 30 um (trial nD) cured that but moved
# the gyro ingress registers 51 ps and packer.frame_done 86 ps from the mean,
# so the split by extent is off (0), and the leaf buffers of cts_post.tcl
# serve every register farther than HUTIA_LEAF_REACH um from its driver.
export HUTIA_GATE_SPAN        = 0
export HUTIA_LEAF_REACH       = 25
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(HUTIA_FLOW)/grt_pre.tcl

# FINAL
# The fakeram macros have no layout, so the GDS merge leaves them as empty
# cells.
export PRE_FINAL_REPORT_TCL  = $(HUTIA_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(HUTIA_FLOW)/final_post.tcl
export GDS_ALLOW_EMPTY       = fakeram.*
