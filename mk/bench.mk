# ============================================================================
# TESTBENCH CASES
# ============================================================================

PYTHON ?= python3

.PHONY: cases

# Expected beats, register writes and gyro samples for every run, from the
# reference model
cases:
	$(PYTHON) model/gen_cases.py

# ============================================================================
# TOP-LEVEL TESTBENCH RUNS OUTSIDE SIGN-OFF
# ============================================================================

VERILATOR ?= verilator
FLOW_HOME ?= /opt/orfs/flow
BENCH_RTL_DIR ?= rtl
BENCH_EXTRA_BUILD ?= build/bench_extra

# Run name and the LANES of the bench that runs it. Sign-off holds the
# bench's own twelve runs, so these run here.
BENCH_EXTRA_RUNS := dt_signed:2 wide_span:3 stop_again:2 reset_pending:2 late_reads:2 reset_both:2 reset_both:3

# power_up runs once per seed on both LANES, every flop starting at a random value
POWER_UP_SEEDS ?= 260
POWER_UP_JOBS ?= 3

BENCH_EXTRA_SOURCES := tb/ICGx1_ASAP7_75t_L.sv $(BENCH_EXTRA_BUILD)/fakeram_256x64.v \
	$(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
	tb/hutia_tb.sv

.PHONY: bench-extra FORCE

# Rebuilds when the RTL folder changes
$(BENCH_EXTRA_BUILD)/rtl_dir: FORCE
	mkdir -p $(@D)
	echo '$(abspath $(BENCH_RTL_DIR))' | cmp -s - $@ || echo '$(abspath $(BENCH_RTL_DIR))' > $@

# The kit model ORs a write into the old word. This copy stores the word as
# written, as sign-off simulates it.
$(BENCH_EXTRA_BUILD)/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BENCH_EXTRA_BUILD)/lanes_%/Vhutia_tb: $(BENCH_EXTRA_SOURCES) $(BENCH_EXTRA_BUILD)/rtl_dir
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps --x-initial unique +define+HUTIA_TB_LANES=$* \
		--top-module hutia_tb --Mdir $(@D) -o $(@F) $(BENCH_EXTRA_SOURCES) \
		> $(@D)/verilator.log 2>&1 || { tail -n 40 $(@D)/verilator.log; exit 1; }

# A run passes when its log ends in BENCH PASS and holds no BENCH FAIL or
# %Error line. Verilator's closing lines start with a dash.
bench-extra: $(BENCH_EXTRA_BUILD)/lanes_2/Vhutia_tb $(BENCH_EXTRA_BUILD)/lanes_3/Vhutia_tb
	@failed=0; \
	for entry in $(BENCH_EXTRA_RUNS); do \
		run=$${entry%%:*}; lanes=$${entry##*:}; log=$(BENCH_EXTRA_BUILD)/$$run.log; \
		$(BENCH_EXTRA_BUILD)/lanes_$$lanes/Vhutia_tb +test=$$run > $$log 2>&1 || true; \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			echo "$$run pass  $$(grep -h '^FIGURE cycles' $$log)"; \
		else \
			grep -h -e 'BENCH FAIL' -e '%Error' $$log | head -n 5; \
			echo "$$run FAIL"; failed=1; \
		fi; \
	done; \
	mkdir -p $(BENCH_EXTRA_BUILD)/power_up; \
	for lanes in 2 3; do seq 1 $(POWER_UP_SEEDS) | sed "s/^/$$lanes /"; done | \
		xargs -P $(POWER_UP_JOBS) -n 2 sh -c ' \
			log=$(BENCH_EXTRA_BUILD)/power_up/lanes_$$1_seed_$$2.log; \
			$(BENCH_EXTRA_BUILD)/lanes_$$1/Vhutia_tb +test=power_up +verilator+rand+reset+2 +verilator+seed+$$2 > $$log 2>&1; \
			if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; then \
				echo "pass $$1 $$2"; else echo "FAIL $$1 $$2"; fi' sh \
		> $(BENCH_EXTRA_BUILD)/power_up/results; \
	passed=$$(awk '$$1 == "pass"' $(BENCH_EXTRA_BUILD)/power_up/results | wc -l); \
	awk '$$1 == "FAIL"' $(BENCH_EXTRA_BUILD)/power_up/results | sort -k 2n -k 3n | while read result lanes seed; do \
		echo "power_up LANES $$lanes seed $$seed: $$(grep -h -m 1 'BENCH FAIL' $(BENCH_EXTRA_BUILD)/power_up/lanes_$${lanes}_seed_$$seed.log)"; \
	done; \
	if [ "$$passed" -eq $$((2 * $(POWER_UP_SEEDS))) ]; then \
		echo "power_up pass  $$passed of $$((2 * $(POWER_UP_SEEDS))) seeds"; \
	else \
		echo "power_up FAIL  $$passed of $$((2 * $(POWER_UP_SEEDS))) seeds pass"; failed=1; \
	fi; \
	exit $$failed
