# TESTBENCH

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := rpe_tb
BENCH_RTL := rtl/rpe_pkg.sv $(filter-out rtl/rpe_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/models/*.v))
# The capture check binds into the lookup, which sign-off's bench may not do, so it is added here only.
BENCH_TB := tb/rpe_tb_pkg.sv tb/rpe_tb.sv tb/rpe_tb_capture.sv
BENCH_PERIOD_NS := 0.941
BENCH_RUNS := \
	test=workload \
	test=latency \
	test=mbist \
	test=pipeline \
	test=reorder \
	test=anon \
	test=errors \
	test=resets \
	test=mbist_traffic,sram_fault=u_desc3.u_ram,sram_fault_address=200,sram_fault_bit=100,sram_fault_value=0,sram_fault_cycles=28000 \
	test=sequence \
	test=stress,seed=1 \
	test=stress,seed=2

.PHONY: bench bench-build cases

bench-build: $(BENCH_DIR)/V$(BENCH_TOP)

$(BENCH_DIR)/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Irtl --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_DIR)/obj -o ../V$(BENCH_TOP) $(BENCH_TB) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Each run is named as sign-off names it, with commas between its plusargs.
bench: $(BENCH_DIR)/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
		log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '__').log; \
		start=$$(date +%s%N); \
		$(BENCH_DIR)/V$(BENCH_TOP) $$args > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v a=$$start -v b=$$(date +%s%N) 'BEGIN { print (b - a) / 1e9 }'); \
		last=$$(grep -v '^- ' $$log | grep -v 'Verilog \$$finish' | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log \
			&& grep -q '^- lookup capture inputs compared in [1-9]' $$log; then \
			printf '%-24s pass %6.1f s\n' "$$run" "$$seconds"; \
		else \
			printf '%-24s FAIL %6.1f s  %s\n' "$$run" "$$seconds" "$$log"; \
			grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion' -e '^- lookup capture' $$log | sed 's/^/    /'; \
			failed=1; \
		fi; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	exit $$failed

cases:
	python3 model/gen_cases.py
