# Testbench runs of msr_top

BENCH_TESTS := workload overlap correct formats commit merge load lost backpressure reset apb_reset registers
BENCH_DIR := build/tb
BENCH_THREADS := 2
BENCH_PERIOD_NS := 10
BENCH_SEED := 1
BENCH_SECONDS := 40

BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SRAMS := $(addprefix $(BENCH_SRAM_DIR)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_1024x32_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
BENCH_SOURCES = $(shell cat $(RTL_FILES) tb/files.f 2>/dev/null)
BENCH_EXE := $(BENCH_DIR)/verilator/Vmsr_tb

# A run passes on exit 0 with BENCH PASS as the last line of its own, before the simulator's closing report
bench_passed = test $$? -eq 0 && ! grep -q 'BENCH FAIL' $(1) && test "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS"

.PHONY: bench-all bench-build

bench-build: $(BENCH_EXE)

# The executable takes the time at which the build started, so that a source saved during the build is rebuilt
$(BENCH_EXE): $(RTL_FILES) tb/files.f $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@touch $(BENCH_DIR)/verilator.start
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_THREADS) +define+FUNCTIONAL \
		--top-module msr_tb -Mdir $(BENCH_DIR)/verilator -o Vmsr_tb \
		-f $(RTL_FILES) -f tb/files.f $(BENCH_SRAMS) > $(BENCH_DIR)/verilator.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }
	@touch -r $(BENCH_DIR)/verilator.start $@

bench-%: $(BENCH_EXE)
	@$(BENCH_EXE) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	if $(call bench_passed,$(BENCH_DIR)/$*.log); then echo "bench $*: pass"; \
	else grep -m 3 -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$*.log; echo "bench $*: FAIL, see $(BENCH_DIR)/$*.log"; exit 1; fi

# Every run in turn, held to the time that sign-off allows for all of them together
bench-all: $(BENCH_EXE)
	@passed=0; failed=0; start=$$(date +%s%N); \
	for test in $(BENCH_TESTS); do \
		begin=$$(date +%s%N); \
		$(BENCH_EXE) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
		if $(call bench_passed,$(BENCH_DIR)/$$test.log); then passed=$$((passed + 1)); verdict=pass; \
		else failed=$$((failed + 1)); verdict=FAIL; grep -m 1 'BENCH FAIL' $(BENCH_DIR)/$$test.log; fi; \
		echo "bench $$test: $$verdict in $$((($$(date +%s%N) - begin) / 1000000)) ms"; \
	done; \
	total=$$((($$(date +%s%N) - start) / 1000000)); \
	echo "bench total: $$total ms, $(BENCH_SECONDS) s allowed"; \
	if [ $$total -gt $$(($(BENCH_SECONDS) * 1000)) ]; then failed=$$((failed + 1)); echo "bench runs take too long"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include tools/bench.mk
