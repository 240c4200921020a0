# ============================================================================
# TESTBENCH
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
VERILATOR ?= verilator
PYTHON ?= python3
BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 1.0
BENCH_TESTS := idle 1080p60 4k120 edges wrap core_reset apb_reset backpressure rotation errors timeout regs

FAKERAM_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
BENCH_RTL ?= rtl/hutia_pkg.sv $(filter-out rtl/hutia_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := tb/ICGx1_ASAP7_75t_L.sv $(BENCH_BUILD)/fakeram_256x64.v $(BENCH_RTL) tb/hutia_tb.sv
BENCH_BINARY := $(BENCH_BUILD)/obj/Vhutia_tb

.PHONY: cases bench

cases:
	$(PYTHON) model/gen_cases.py

# The kit model ORs a write into the old word. Our run-time copy stores the
# word as written, which is what sign-off simulates.
$(BENCH_BUILD)/fakeram_256x64.v: $(FAKERAM_MODEL)
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BENCH_BINARY): $(BENCH_SOURCES)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
		--top-module hutia_tb --Mdir $(BENCH_BUILD)/obj -o Vhutia_tb $(BENCH_SOURCES) \
		> $(BENCH_BUILD)/verilator.log 2>&1 || { tail -n 40 $(BENCH_BUILD)/verilator.log; exit 1; }

# A run passes only when its last line is BENCH PASS and it printed no error.
# Verilator's own closing lines start with a dash and are skipped.
bench: $(BENCH_BINARY)
	failed=0; \
	for test in $(BENCH_TESTS); do \
		log=$(BENCH_BUILD)/$$test.log; \
		start=$$(date +%s%N); \
		$(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; then \
			result=pass; \
		else \
			result=FAIL; failed=1; \
		fi; \
		printf "%-14s %-5s %6d ms  %s\n" $$test $$result $$milliseconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed
