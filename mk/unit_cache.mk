# ============================================================================
# UNIT BENCH: SOURCE CACHE
# ============================================================================

VERILATOR ?= verilator
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
UNIT_BUILD ?= build/unit

CACHE_BUILD := $(UNIT_BUILD)/cache
CACHE_RTL := rtl/hutia_pkg.sv rtl/hutia_clock_gate.sv rtl/hutia_sram.sv rtl/hutia_cache_div3.sv \
	rtl/hutia_cache_fifo.sv rtl/hutia_cache_fetch.sv rtl/hutia_cache_gather.sv rtl/hutia_cache_lane.sv \
	rtl/hutia_cache_prefetch.sv rtl/hutia_cache.sv
CACHE_SOURCES := tb/ICGx1_ASAP7_75t_L.sv $(CACHE_BUILD)/fakeram_256x64.v $(CACHE_RTL) tests/unit/hutia_cache_tb.sv

# The kit model ORs a write into the old word. The run-time copy stores the
# word as written, as sign-off simulates it.
$(CACHE_BUILD)/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(CACHE_BUILD)/obj_%/Vhutia_cache_tb: $(CACHE_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 -GLANES=$* --top-module hutia_cache_tb \
		--Mdir $(@D) -o $(@F) $(CACHE_SOURCES) \
		> $(@D)/verilator.log 2>&1 || { tail -n 40 $(@D)/verilator.log; exit 1; }

# One run: name, lanes, vector options, bench options. A run passes only when
# the bench prints PASS and no error.
define cache_run
	rm -rf $(CACHE_BUILD)/$(1)
	$(PYTHON) tests/unit/hutia_cache_vectors.py --lanes $(2) $(3) --out $(CACHE_BUILD)/$(1) > /dev/null
	cd $(CACHE_BUILD)/$(1) && $(abspath $(CACHE_BUILD))/obj_$(2)/Vhutia_cache_tb $(4) > sim.log 2>&1 || true
	@if grep -q '^PASS' $(CACHE_BUILD)/$(1)/sim.log && ! grep -q -e '^ERROR' -e '%Error' $(CACHE_BUILD)/$(1)/sim.log; then \
		echo "cache $(1) pass  $$(grep -h '^FIGURE' $(CACHE_BUILD)/$(1)/sim.log)"; \
	else \
		grep -e ERROR -e FAIL -e '%Error' $(CACHE_BUILD)/$(1)/sim.log | head -n 20; \
		echo "cache $(1) FAIL"; exit 1; \
	fi
endef

.PHONY: unit-cache
unit-cache: $(CACHE_BUILD)/obj_2/Vhutia_cache_tb $(CACHE_BUILD)/obj_3/Vhutia_cache_tb
	$(call cache_run,roll,2,--frames 2 --angle 2,)
	$(call cache_run,throughput,2,--src-width 3840 --src-height 2160 --out-width 3840 --out-height 4 --angle 2,+latency=150)
	$(call cache_run,backpressure,2,--frames 2 --angle 3,+credit=30 +ar=40 +r=50 +span=60 +pix=70 +seed=2)
	$(call cache_run,stop,2,--frames 2 --angle 4,+stop=300 +credit=70 +seed=3)
	$(call cache_run,wake,2,--frames 3 --out-height 16 --angle 3,+row_gap=300 +stop=37 +credit=80 +seed=4)
	$(call cache_run,read_error,2,--angle 1,+error=37)
	$(call cache_run,latency,2,--angle 6,+latency=600 +r=80)
	$(call cache_run,edges,2,--frames 3 --angle 12 --scale 1.3 --tx 30 --ty 20,+latency=1500 +gap=1)
	$(call cache_run,rotation,2,--frames 3 --angle 20,+latency=1500 +gap=1)
	$(call cache_run,steep,2,--angle 60,)
	$(call cache_run,column,2,--angle 90 --scale 0.9,)
	$(call cache_run,flip,2,--angle 180,)
	$(call cache_run,zoom_out,2,--angle 5 --scale 2.5 --tx 7 --ty -3,)
	$(call cache_run,zoom_in,2,--angle -8 --scale 0.4,)
	$(call cache_run,three_lanes,3,--frames 2 --angle 2,+credit=60 +r=70)
	$(call cache_run,three_lanes_rotation,3,--frames 2 --angle 25,+credit=60 +r=70)
	$(call cache_run,three_lanes_edges,3,--frames 2 --angle 12 --scale 1.3 --tx 30 --ty 20,)
	$(call cache_run,three_lanes_wide_12,3,--src-width 8160 --out-width 96 --out-height 2 --angle 0 --scale 12 --tx 30,+latency=20)
	$(call cache_run,three_lanes_wide_24,3,--src-width 8160 --out-width 96 --out-height 2 --angle 0 --scale 24 --tx 30,+latency=20)
