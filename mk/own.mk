# ============================================================================
# OWN SIGN-OFF CHECKS
# ============================================================================

OWN_BUILD   ?= build/own
OWN_RESULTS ?= build/flow/results/asap7/hutia_eis/base
OWN_FINAL   := $(wildcard $(OWN_RESULTS)/6_final.v)

# Netlist for the X check and the power runs, and the stitched database for
# the scan and threshold checks
OWN_NETLIST ?= $(if $(OWN_FINAL),$(OWN_FINAL),$(OWN_RESULTS)/1_2_yosys.v)
OWN_FINAL_ODB := $(wildcard $(OWN_RESULTS)/6_final.odb)
OWN_ODB     ?= $(if $(OWN_FINAL_ODB),$(OWN_FINAL_ODB),$(OWN_RESULTS)/3_3_place_gp.odb)
OWN_CHAINS  ?= $(OWN_RESULTS)/scan_chains.txt
OWN_SPEF    ?= $(wildcard $(OWN_RESULTS)/6_final.spef)

.PHONY: own-checks own-xprop own-xprop-netlist own-scan own-vt own-power own-checks-fail

own-checks: own-xprop own-xprop-netlist own-scan own-vt own-power

own-xprop:
	scripts/xprop_sim --work $(OWN_BUILD)/xprop_rtl

own-xprop-netlist:
	scripts/xprop_sim --netlist $(OWN_NETLIST) --work $(OWN_BUILD)/xprop_netlist

own-scan:
	scripts/scan_shift_sim --odb $(OWN_ODB) --chains $(OWN_CHAINS) --work $(OWN_BUILD)/scan

own-vt:
	scripts/vt_share $(OWN_ODB)

own-power:
	scripts/power_ratios --netlist $(OWN_NETLIST) $(if $(OWN_SPEF),--spef $(OWN_SPEF)) --work $(OWN_BUILD)/power

# Each check must reject its bad input, with the reason in its table
OWN_FAIL := $(OWN_BUILD)/fail

own-checks-fail:
	@mkdir -p $(OWN_FAIL)
	! scripts/xprop_sim --netlist tests/cases/own_xprop_bad/hutia_eis.v --work $(OWN_FAIL)/xprop \
		> $(OWN_FAIL)/xprop.log 2>&1
	grep -E "^gyro_ready +[1-9][0-9]* .* FAIL$$" $(OWN_FAIL)/xprop.log
	! scripts/scan_shift_sim --netlist tests/cases/own_scan_broken/hutia_eis.v \
		--chains tests/cases/own_scan_broken/scan_chains.txt --work $(OWN_FAIL)/scan > $(OWN_FAIL)/scan.log 2>&1
	grep -E "^ +5 clk +3 +never .* FAIL$$" $(OWN_FAIL)/scan.log
	test $$(grep -c " ok$$" $(OWN_FAIL)/scan.log) -eq 15
	! scripts/vt_share tests/cases/own_vt_over/hutia_eis.v > $(OWN_FAIL)/vt.log 2>&1
	grep -F "SLVT share 40.00% is above 35%" $(OWN_FAIL)/vt.log
	! scripts/power_ratios --reports tests/cases/own_power_bad > $(OWN_FAIL)/power.log 2>&1
	grep -F "has no power row for Macro" $(OWN_FAIL)/power.log
	@echo "own-checks-fail: every check rejected its bad input"

# Own checks of the final results, each under a key. A check that misses a
# limit in one of its table rows counts as open only while its key stands in
# signoff/pending; a crash or a missing input fails whatever is listed.
OWN_KEYS := own_xprop_rtl own_xprop_netlist own_scan_shift own_slvt_share own_power_ratios
own_xprop_rtl_cmd      = scripts/xprop_sim --work $(OWN_BUILD)/xprop_rtl
own_xprop_netlist_cmd  = scripts/xprop_sim --netlist $(OWN_NETLIST) --work $(OWN_BUILD)/xprop_netlist
own_scan_shift_cmd     = scripts/scan_shift_sim --odb $(OWN_ODB) --chains $(OWN_CHAINS) --work $(OWN_BUILD)/scan
own_slvt_share_cmd     = scripts/vt_share $(OWN_ODB)
own_power_ratios_cmd   = scripts/power_ratios --netlist $(OWN_NETLIST) $(if $(OWN_SPEF),--spef $(OWN_SPEF)) --work $(OWN_BUILD)/power

.PHONY: own-signoff
own-signoff:
	@test -n "$(OWN_FINAL)" || { echo "own-signoff: no final netlist in $(OWN_RESULTS)"; exit 1; }
	@test -n "$(OWN_FINAL_ODB)" || { echo "own-signoff: no final database in $(OWN_RESULTS)"; exit 1; }
	@mkdir -p $(OWN_BUILD)
	@failed=0; \
	$(foreach k,$(OWN_KEYS),\
	if $($(k)_cmd) > $(OWN_BUILD)/$(k).log 2>&1; then \
		echo "$(k): PASS"; \
	elif grep -vE '^[A-Z]+ FAIL$$' $(OWN_BUILD)/$(k).log | grep -qE 'FAIL$$|is above' \
		&& grep -q "^$(k) " signoff/pending; then \
		echo "$(k): OPEN, listed in signoff/pending"; \
		grep -vE '^[A-Z]+ FAIL$$' $(OWN_BUILD)/$(k).log | grep -E 'FAIL$$|is above'; \
	else \
		echo "$(k): FAIL"; tail -n 20 $(OWN_BUILD)/$(k).log; failed=1; \
	fi; ) \
	test $$failed -eq 0
