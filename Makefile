SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_BUILD ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))

.PHONY: all
all: flow

include mk/model.mk mk/bench.mk mk/own.mk mk/unit.mk mk/unit_front.mk mk/unit_cache.mk mk/unit_top.mk

# ============================================================================
# FUNCTION AND CI
# ============================================================================

SIGNOFF_JOBS ?= 6
SIGNOFF_CONFIG := signoff/hutia_eis.toml

.PHONY: bench function ci signoff unit

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

function:
	$(PYTHON) model/test_model.py
	$(MAKE) --no-print-directory bench-extra
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

unit: unit-coord unit-front unit-cache unit-top

# CI: the function checks and the placement gate run side by side
ci:
	mkdir -p build
	$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 & function=$$!; \
	NUM_CORES=$(NUM_CORES) scripts/ci_flow.sh $(STAMPS)/place-$(PLACE_KEY); flow=$$?; \
	wait $$function; status=$$?; \
	cat build/ci_function.log; \
	test $$flow -eq 0 && test $$status -eq 0

# The whole level from a clean checkout: the flow to GDS and the hand-off
# views, the sign-off command in both modes, then the project's own checks on
# the final results. The block is flat, so there is no hierarchy for flat
# timing to join.
signoff:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory views
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=$$?; \
	own=0; $(MAKE) --no-print-directory own-signoff || own=$$?; \
	test $$status -eq 0 && test $$own -eq 0

# ============================================================================
# PHYSICAL FLOW
# ============================================================================

# Platform list plus the single-output flop, which has no scan twin, and every
# RVT cell, whose library is read only for the SDC's port driver.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

FLOW_WORK := $(abspath $(FLOW_BUILD))
RESULTS   := $(FLOW_WORK)/results/asap7/hutia_eis/base
LOGS      := $(FLOW_WORK)/logs/asap7/hutia_eis/base
STAMPS    := $(FLOW_WORK)/stamps

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	HUTIA_ROOT=$(CURDIR) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL))" \
	DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Stage keys
# Each key hashes the content of a stage's inputs and the key before it, so a
# stage reruns when what it reads changes, whatever the file dates say.
# Comment lines of scripts, constraints and settings are left out, so that a
# comment alone reruns nothing. Synthesis reads only the settings above the
# floorplan section, and each later stage only its own section of the
# settings.
key = $(shell (echo "$(1)"; $(2)) | sha256sum | cut -c1-16)
code = grep -v -E '^[[:space:]]*\#'
synth_settings = sed -n '1,/^\# FLOORPLAN/p' flow/config.mk | $(code)
floor_settings = sed -n '1,/^\# CLOCK TREE/p' flow/config.mk | $(code)
section = awk '/^\# [A-Z][A-Z ]*$$/ { on = ($$0 == "\# $(1)") } on' flow/config.mk | $(code)
scripts = cat $(1) | $(code)

SYNTH_KEY := $(call key,$(RTL),cat $(RTL); $(synth_settings))
NET_KEY   := $(call key,$(SYNTH_KEY),$(call scripts,constraints/func.sdc flow/scan_swap.tcl))
FLOOR_KEY := $(call key,$(NET_KEY),$(floor_settings); $(call scripts,flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl))
PLACE_KEY := $(call key,$(FLOOR_KEY),$(call scripts,flow/scan_stitch.tcl))
DP_KEY    := $(call key,$(PLACE_KEY),$(call scripts,flow/detail_place_post.tcl))
CTS_KEY   := $(call key,$(DP_KEY),$(call scripts,flow/cts_pre.tcl flow/icg_clone.tcl flow/cts_post.tcl flow/clock_trim.tcl flow/useful_skew.tcl); $(call section,CLOCK TREE))
GRT_KEY   := $(call key,$(CTS_KEY),$(call scripts,flow/grt_pre.tcl); $(call section,ROUTING))
ROUTE_ROWS ?=
ROUTE_KEY := $(call key,$(GRT_KEY),$(call scripts,flow/route_common.tcl flow/detail_route.tcl); echo "rows $(ROUTE_ROWS)")
ECO_KEY   := $(call key,$(ROUTE_KEY),$(call scripts,flow/eco_parasitics.tcl flow/eco_hold.tcl flow/eco.tcl))
FINAL_KEY := $(call key,$(ECO_KEY),$(call scripts,flow/final_pre.tcl flow/final_post.tcl); $(call section,FINAL))
VIEWS_KEY := $(call key,$(FINAL_KEY),$(call scripts,flow/views.tcl flow/views_sdc.tcl constraints/shift.sdc))

PLACED_ODB := $(RESULTS)/3_3_place_gp.odb

# Run one stage after dropping the stamps of this stage and every later one
define stage
	@mkdir -p $(STAMPS)
	rm -f $(addprefix $(STAMPS)/,$(addsuffix -*,$(1)))
endef

$(STAMPS)/synth-$(SYNTH_KEY):
	@test -n "$(RTL)" || { echo "no RTL files"; exit 1; }
	$(call stage,synth net floor place dp cts grt route eco final views)
	$(ORFS) clean_synth clean_floorplan clean_place clean_cts clean_route
	$(ORFS) $(RESULTS)/1_2_yosys.v
	touch $@

# Netlist database with the SDC, then scan flops swapped in before any
# later stage reads the SDC
$(STAMPS)/net-$(NET_KEY): | $(STAMPS)/synth-$(SYNTH_KEY)
	$(call stage,net floor place dp cts grt route eco final views)
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	touch $@

$(STAMPS)/floor-$(FLOOR_KEY): | $(STAMPS)/net-$(NET_KEY)
	$(call stage,floor place dp cts grt route eco final views)
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place-$(PLACE_KEY): | $(STAMPS)/floor-$(FLOOR_KEY)
	$(call stage,place dp cts grt route eco final views)
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/dp-$(DP_KEY): | $(STAMPS)/place-$(PLACE_KEY)
	$(call stage,dp cts grt route eco final views)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts-$(CTS_KEY): | $(STAMPS)/dp-$(DP_KEY)
	$(call stage,cts grt route eco final views)
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

$(STAMPS)/grt-$(GRT_KEY): | $(STAMPS)/cts-$(CTS_KEY)
	$(call stage,grt route eco final views)
	$(ORFS) clean_route clean_finish
	$(ORFS) do-5_1_grt
	touch $@

# Detailed routing, pass by pass (flow/detail_route.tcl; ROUTE_ROWS lists the
# router's schedule rows to run, every row when empty)
$(STAMPS)/route-$(ROUTE_KEY): | $(STAMPS)/grt-$(GRT_KEY)
	$(call stage,route eco final views)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	touch $@

# Timing ECO on the routed database with its extracted parasitics: setup
# sizing and hold buffers, with only their nets routed again
# (flow/eco_hold.tcl), then setup by Vt swap and fill (flow/eco.tcl writes
# the fill stage's database)
$(STAMPS)/eco-$(ECO_KEY): | $(STAMPS)/route-$(ROUTE_KEY)
	$(call stage,eco final views)
	$(ORFS) run ECO_DATABASE=5_2_route RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_3_eco_parasitics
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_3_eco_hold
	$(ORFS) run ECO_DATABASE=5_3_eco_hold RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_3_eco_hold_parasitics
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	$(ORFS) do-5_route do-5_route.sdc
	touch $@

# Final database, report and GDS
$(STAMPS)/final-$(FINAL_KEY): | $(STAMPS)/eco-$(ECO_KEY)
	$(call stage,final views)
	$(ORFS) clean_finish
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# Abstract, netlist, and Liberty and SPEF for each corner, then the SDC of
# each mode. Each corner runs in a session of its own, because with both
# loaded the fast model takes the slow clock-to-output times.
VIEWS := $(FLOW_WORK)/views

$(STAMPS)/views-$(VIEWS_KEY): | $(STAMPS)/final-$(FINAL_KEY)
	$(call stage,views)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
		$(ORFS) run CORNERS=$$corner VIEWS_DIR=$(VIEWS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
			RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	for mode in func shift; do \
		$(ORFS) run CORNERS=slow VIEWS_DIR=$(VIEWS) VIEW_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl \
			RUN_LOG_NAME_STEM=7_views_sdc_$$mode || exit 1; \
	done
	touch $@

# A few arcs of each Liberty view against the final database at its corner
# (scripts/liberty_arcs.tcl), each side in a session of its own
ARCS := $(VIEWS)/liberty_arcs.md

liberty-arcs: $(STAMPS)/views-$(VIEWS_KEY)
	grep -v '^set_driving_cell ' $(RESULTS)/6_final.sdc > $(VIEWS)/arcs_model.sdc
	rm -f $(ARCS)
	for corner in slow fast; do \
		$(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/liberty_arcs.tcl RUN_LOG_NAME_STEM=8_arcs_$$corner \
			ARCS_SIDE=block ARCS_ODB=$(RESULTS)/6_final.odb ARCS_SDC=$(VIEWS)/arcs_model.sdc \
			ARCS_SPEF=$(VIEWS)/hutia_eis_$$corner.spef > $(VIEWS)/arcs_block_$$corner.log 2>&1 || exit 1; \
		ARCS_SIDE=model ARCS_LIB=$(VIEWS)/hutia_eis_$$corner.lib ARCS_NETLIST=$(VIEWS)/hutia_eis.v \
			sta -no_init -no_splash -exit scripts/liberty_arcs.tcl > $(VIEWS)/arcs_model_$$corner.log 2>&1 || exit 1; \
		$(PYTHON) scripts/liberty_arcs.py $$corner $(VIEWS)/arcs_block_$$corner.log $(VIEWS)/arcs_model_$$corner.log \
			| { test $$corner = slow && cat || tail -n +3; } >> $(ARCS) || exit 1; \
	done
	cat $(ARCS)

.PHONY: synth floorplan place flow views flow-keys liberty-arcs check-place check-floorplan test-check-place test-check-floorplan

synth: $(STAMPS)/net-$(NET_KEY)

floorplan: $(STAMPS)/floor-$(FLOOR_KEY)

place: $(STAMPS)/place-$(PLACE_KEY)
	$(MAKE) --no-print-directory check-place

flow: $(STAMPS)/final-$(FINAL_KEY)
	$(MAKE) --no-print-directory check-place
	$(MAKE) --no-print-directory check-floorplan ODB=$(RESULTS)/6_final.odb SKIP_UTILIZATION=1

views: $(STAMPS)/views-$(VIEWS_KEY)

# Stage stamps that the current sources call for
flow-keys:
	@echo synth-$(SYNTH_KEY) net-$(NET_KEY) floor-$(FLOOR_KEY) place-$(PLACE_KEY) dp-$(DP_KEY) \
		cts-$(CTS_KEY) grt-$(GRT_KEY) route-$(ROUTE_KEY) eco-$(ECO_KEY) final-$(FINAL_KEY) views-$(VIEWS_KEY)

# Placement gate: timing constraints, macros and supplies, then the floorplan
# and scan targets
UNMATCHED := '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)'

check-place:
	@test -f $(PLACED_ODB) || { echo "missing $(PLACED_ODB)"; exit 1; }
	! grep -HE $(UNMATCHED) $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log $(LOGS)/3_3_place_gp.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place
	$(MAKE) --no-print-directory check-floorplan ODB=$(PLACED_ODB)

ODB ?= $(PLACED_ODB)
CONFIG ?= flow/config.mk
SKIP_UTILIZATION ?= 0
check-floorplan:
	CHECK_ODB=$(ODB) CHECK_CONFIG=$(CONFIG) CHECK_SKIP_UTILIZATION=$(SKIP_UTILIZATION) $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must reject a bad settings file and a damaged copy of
# the placed database.
test-check-floorplan:
	@test -f $(PLACED_ODB) || { echo "missing $(PLACED_ODB)"; exit 1; }
	! CHECK_ODB=$(PLACED_ODB) CHECK_CONFIG=tests/cases/floorplan_bad_settings.mk \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_WORK)/bad_settings.log 2>&1
	grep -F "MAX_ROUTING_LAYER is M9" $(FLOW_WORK)/bad_settings.log
	grep -F "macro halo is not positive" $(FLOW_WORK)/bad_settings.log
	GOOD_ODB=$(PLACED_ODB) BAD_ODB=$(FLOW_WORK)/bad_layout.odb \
		$(OPENROAD) tests/cases/floorplan_bad_layout.tcl
	! CHECK_ODB=$(FLOW_WORK)/bad_layout.odb CHECK_CONFIG=$(CONFIG) \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_WORK)/bad_layout.log 2>&1
	grep -F "south pin 0 is m_axis_tdata[1]" $(FLOW_WORK)/bad_layout.log
	grep -F "not MY R0" $(FLOW_WORK)/bad_layout.log
	grep -F "die aspect" $(FLOW_WORK)/bad_layout.log
	GOOD_ODB=$(PLACED_ODB) BAD_ODB=$(FLOW_WORK)/dense_layout.odb $(OPENROAD) tests/cases/floorplan_dense.tcl
	! CHECK_ODB=$(FLOW_WORK)/dense_layout.odb CHECK_CONFIG=$(CONFIG) \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_WORK)/dense_layout.log 2>&1
	grep -F "FAIL utilization" $(FLOW_WORK)/dense_layout.log

# The placement gate must reject a name that matches nothing and a damaged
# copy of the placed database.
test-check-place:
	@test -f $(PLACED_ODB) || { echo "missing $(PLACED_ODB)"; exit 1; }
	printf 'read_db %s\nread_sdc %s\n' $(PLACED_ODB) tests/cases/place_bad_names.sdc > $(FLOW_WORK)/bad_names.tcl
	$(OPENROAD) $(FLOW_WORK)/bad_names.tcl > $(FLOW_WORK)/bad_names.log 2>&1 || true
	grep -HE $(UNMATCHED) $(FLOW_WORK)/bad_names.log
	GOOD_ODB=$(PLACED_ODB) BAD_ODB=$(RESULTS)/3_3_place_damaged.odb \
		$(OPENROAD) tests/cases/place_bad_layout.tcl
	! CHECK_STAGE=3_3_place_damaged $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl \
		RUN_LOG_NAME_STEM=bad_place > $(FLOW_WORK)/bad_place.log 2>&1
	grep -F "overlaps" $(FLOW_WORK)/bad_place.log
	grep -F "supply pins unconnected" $(FLOW_WORK)/bad_place.log
	grep -F "unclocked register" $(FLOW_WORK)/bad_place.log
