# ============================================================================
# UNIT BENCHES: REGISTERS, SAMPLER AND PACKER
# ============================================================================

VERILATOR ?= verilator
PYTHON ?= python3
UNIT_BUILD ?= build/unit

TOP_BUILD := $(UNIT_BUILD)/top
TOP_VECTORS := $(TOP_BUILD)/vectors
TOP_COMMON := tb/ICGx1_ASAP7_75t_L.sv rtl/hutia_pkg.sv rtl/hutia_clock_gate.sv

# Binary: bench, directory, parameters, sources
define top_binary
$(TOP_BUILD)/$(2)/V$(1): $(4)
	mkdir -p $$(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j 2 $(3) --top-module $(1) \
		--Mdir $$(@D) -o $$(@F) $(4) \
		> $$(@D)/verilator.log 2>&1 || { tail -n 40 $$(@D)/verilator.log; exit 1; }
endef

$(eval $(call top_binary,hutia_sampler_tb,sampler,,$(TOP_COMMON) rtl/hutia_sampler.sv tests/unit/hutia_sampler_tb.sv))
$(eval $(call top_binary,hutia_packer_tb,packer_2,-GLANES=2,$(TOP_COMMON) rtl/hutia_packer.sv tests/unit/hutia_packer_tb.sv))
$(eval $(call top_binary,hutia_packer_tb,packer_3,-GLANES=3,$(TOP_COMMON) rtl/hutia_packer.sv tests/unit/hutia_packer_tb.sv))
$(eval $(call top_binary,hutia_regs_tb,regs,,$(TOP_COMMON) rtl/hutia_sync.sv rtl/hutia_reset_sync.sv rtl/hutia_regs.sv tests/unit/hutia_regs_tb.sv))

$(TOP_VECTORS)/sampler.hex: tests/unit/hutia_top_vectors.py model/hutia_model.py
	$(PYTHON) tests/unit/hutia_top_vectors.py --out $(TOP_VECTORS) > $(TOP_BUILD)/vectors.log 2>&1 || { cat $(TOP_BUILD)/vectors.log; exit 1; }

# One run: binary, log name, plusargs. The benches read their vectors from the
# directory they run in. A run passes only when its log ends in UNIT PASS and
# holds no error line. Verilator's closing lines start with a dash.
define top_run
	cd $(TOP_VECTORS) && $(abspath $(1)) $(3) > $(abspath $(TOP_BUILD))/$(2).log 2>&1 || true
	@if [ "$$(grep -v '^- ' $(TOP_BUILD)/$(2).log | tail -n 1)" = "UNIT PASS" ] && \
		! grep -q -e '^ERROR' -e 'UNIT FAIL' -e '%Error' $(TOP_BUILD)/$(2).log; then \
		echo "$(2) pass  $$(grep -h -e '^sampler:' -e '^packer' -e '^first pass:' -e '^regs:' $(TOP_BUILD)/$(2).log | tr '\n' ' ')"; \
	else \
		grep -h -e ERROR -e FAIL -e '%Error' $(TOP_BUILD)/$(2).log | head -n 20; \
		echo "$(2) FAIL"; exit 1; \
	fi
endef

.PHONY: unit-top unit-sampler unit-packer unit-regs

unit-top: unit-sampler unit-packer unit-regs

unit-sampler: $(TOP_BUILD)/sampler/Vhutia_sampler_tb $(TOP_VECTORS)/sampler.hex
	$(call top_run,$<,sampler,)

unit-packer: $(TOP_BUILD)/packer_2/Vhutia_packer_tb $(TOP_BUILD)/packer_3/Vhutia_packer_tb $(TOP_VECTORS)/sampler.hex
	$(call top_run,$(TOP_BUILD)/packer_2/Vhutia_packer_tb,packer_2_ready,+mode=0 +gaps=0)
	$(call top_run,$(TOP_BUILD)/packer_2/Vhutia_packer_tb,packer_2_random,+mode=1)
	$(call top_run,$(TOP_BUILD)/packer_2/Vhutia_packer_tb,packer_2_stalls,+mode=2)
	$(call top_run,$(TOP_BUILD)/packer_3/Vhutia_packer_tb,packer_3_ready,+mode=0 +gaps=0)
	$(call top_run,$(TOP_BUILD)/packer_3/Vhutia_packer_tb,packer_3_random,+mode=1)
	$(call top_run,$(TOP_BUILD)/packer_3/Vhutia_packer_tb,packer_3_stalls,+mode=2)

unit-regs: $(TOP_BUILD)/regs/Vhutia_regs_tb $(TOP_VECTORS)/sampler.hex
	$(call top_run,$<,regs,)
