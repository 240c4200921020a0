# ============================================================================
# UNIT BENCHES
# ============================================================================

VERILATOR ?= verilator
PYTHON ?= python3
UNIT_BUILD ?= build/unit

# COORDINATE GENERATOR
COORD_BUILD := $(UNIT_BUILD)/coord
COORD_RTL := rtl/hutia_pkg.sv rtl/hutia_clock_gate.sv rtl/hutia_coord_divider.sv \
	rtl/hutia_span_queue.sv rtl/hutia_coord_lane.sv rtl/hutia_coord.sv
COORD_SOURCES := tb/ICGx1_ASAP7_75t_L.sv $(COORD_RTL) tests/unit/hutia_coord_tb.sv

$(COORD_BUILD)/obj_%/Vhutia_coord_tb: $(COORD_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j 2 -GLANES=$* --top-module hutia_coord_tb \
		--Mdir $(@D) -o $(@F) $(COORD_SOURCES) \
		> $(@D)/verilator.log 2>&1 || { tail -n 40 $(@D)/verilator.log; exit 1; }

# One run: lanes, seed, vector options, bench options. A run passes only when
# the bench prints PASS and no error.
define coord_run
	rm -rf $(COORD_BUILD)/run_$(1)_$(2)
	$(PYTHON) tests/unit/hutia_coord_vectors.py --lanes $(1) --seed $(2) $(3) \
		--out $(COORD_BUILD)/run_$(1)_$(2) > /dev/null
	cd $(COORD_BUILD)/run_$(1)_$(2) && $(abspath $(COORD_BUILD))/obj_$(1)/Vhutia_coord_tb +seed=$(2) $(4) > sim.log 2>&1 || true
	@if grep -q '^PASS' $(COORD_BUILD)/run_$(1)_$(2)/sim.log && ! grep -q -e '^ERROR' -e '%Error' $(COORD_BUILD)/run_$(1)_$(2)/sim.log; then \
		echo "coord lanes $(1) seed $(2) pass  $$(grep -h '^FIGURE' $(COORD_BUILD)/run_$(1)_$(2)/sim.log)"; \
	else \
		grep -e ERROR -e FAIL -e '%Error' $(COORD_BUILD)/run_$(1)_$(2)/sim.log | head -n 20; \
		echo "coord lanes $(1) seed $(2) FAIL"; exit 1; \
	fi
endef

.PHONY: unit-coord
unit-coord: $(COORD_BUILD)/obj_2/Vhutia_coord_tb $(COORD_BUILD)/obj_3/Vhutia_coord_tb
	$(call coord_run,2,1,--frames 3 --width 3840 --kinds realistic,+rate=1)
	$(call coord_run,3,1,--frames 3 --width 3840 --kinds realistic,+rate=1)
	$(call coord_run,2,2,--frames 15,)
	$(call coord_run,2,3,--frames 15,+span_ready=60 +pix_ready=50 +terms_gap=30 +stop=5)
	$(call coord_run,2,4,--frames 15,+span_ready=20 +pix_ready=90 +terms_gap=60 +stop=20 +reset_at=3000)
	$(call coord_run,3,2,--frames 15,)
	$(call coord_run,3,3,--frames 15,+span_ready=40 +pix_ready=70 +terms_gap=50 +stop=10)
	$(call coord_run,3,4,--frames 15,+span_ready=90 +pix_ready=30 +terms_gap=10 +stop=2 +reset_at=777)
