# ============================================================================
# UNIT BENCHES: POSE, HOMOGRAPHY AND MULTIPLIER
# ============================================================================

VERILATOR ?= verilator
PYTHON ?= python3
UNIT_BUILD ?= build/unit

FRONT_BUILD := $(UNIT_BUILD)/front
FRONT_SEEDS ?= 1 2 3
POSE_FRAMES ?= 400
HOMOGRAPHY_ROWS ?= 20000
FRONT_COMMON := tb/ICGx1_ASAP7_75t_L.sv rtl/hutia_pkg.sv rtl/hutia_clock_gate.sv rtl/hutia_multiplier.sv

# Binary: name, sources
define front_binary
$(FRONT_BUILD)/$(1)/V$(1): $(2)
	mkdir -p $$(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 --top-module $(1) \
		--Mdir $$(@D) -o $$(@F) $(2) \
		> $$(@D)/verilator.log 2>&1 || { tail -n 40 $$(@D)/verilator.log; exit 1; }
endef

$(eval $(call front_binary,hutia_multiplier_tb,rtl/hutia_multiplier.sv tests/unit/hutia_multiplier_tb.sv))
$(eval $(call front_binary,hutia_homography_tb,$(FRONT_COMMON) rtl/hutia_homography.sv tests/unit/hutia_homography_tb.sv))
$(eval $(call front_binary,hutia_pose_tb,$(FRONT_COMMON) rtl/hutia_pose.sv tests/unit/hutia_pose_tb.sv))

# A run passes only when its log ends in UNIT PASS and holds no error line.
# Verilator's closing lines start with a dash and are skipped.
define front_verdict
	@if [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "UNIT PASS" ] && ! grep -q -e '^ERROR' -e 'UNIT FAIL' -e '%Error' $(1); then \
		echo "$(2) pass  $$(grep -h -e '^homography:' -e '^multiplier:' -e '^pose check:' $(1))"; \
	else \
		grep -h -e ERROR -e FAIL -e '%Error' $(1) | head -n 20; \
		echo "$(2) FAIL"; exit 1; \
	fi
endef

.PHONY: unit-front unit-multiplier unit-homography unit-pose

unit-front: unit-multiplier unit-homography unit-pose

unit-multiplier: $(FRONT_BUILD)/hutia_multiplier_tb/Vhutia_multiplier_tb
	$< > $(FRONT_BUILD)/multiplier.log 2>&1 || true
	$(call front_verdict,$(FRONT_BUILD)/multiplier.log,multiplier)

unit-homography: $(FRONT_BUILD)/hutia_homography_tb/Vhutia_homography_tb
	for seed in $(FRONT_SEEDS); do \
		log=$(FRONT_BUILD)/homography_$$seed.log; \
		$(PYTHON) tests/unit/hutia_homography_vectors.py --rows $(HOMOGRAPHY_ROWS) --seed $$seed \
			--out $(FRONT_BUILD)/homography_$$seed.txt > $$log 2>&1 || { cat $$log; exit 1; }; \
		$< +vectors=$(FRONT_BUILD)/homography_$$seed.txt +verilator+seed+$$seed >> $$log 2>&1 || true; \
		$(MAKE) --no-print-directory -f mk/unit_front.mk front-verdict LOG=$$log NAME="homography seed $$seed" || exit 1; \
	done

unit-pose: $(FRONT_BUILD)/hutia_pose_tb/Vhutia_pose_tb
	for seed in $(FRONT_SEEDS); do \
		log=$(FRONT_BUILD)/pose_$$seed.log; \
		$< +events=$(FRONT_BUILD)/pose_$$seed.events +frames=$(POSE_FRAMES) +verilator+seed+$$seed > $$log 2>&1 || true; \
		$(PYTHON) tests/unit/hutia_pose_check.py $(FRONT_BUILD)/pose_$$seed.events >> $$log 2>&1 || true; \
		$(MAKE) --no-print-directory -f mk/unit_front.mk front-verdict LOG=$$log NAME="pose seed $$seed" || exit 1; \
	done

.PHONY: front-verdict
front-verdict:
	$(call front_verdict,$(LOG),$(NAME))
