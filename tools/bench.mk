# Four-state runs of msr_tb in poppy, with the variables of tb/bench.mk

BENCH4_LIST := $(BENCH_DIR)/fourstate.f

$(BENCH4_LIST): $(RTL_FILES) tb/files.f
	@mkdir -p $(BENCH_DIR)
	{ echo +define+FUNCTIONAL; cat $(RTL_FILES) tb/files.f; printf '%s\n' $(BENCH_SRAMS); } > $@

bench4-%: $(BENCH4_LIST)
	@$(call sim_run,$(BENCH4_LIST),msr_tb,$(BENCH_SEED)) --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --timescale 1ns/1ps \
		+test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.fourstate.log 2>&1; \
	if $(call bench_passed,$(BENCH_DIR)/$*.fourstate.log); then echo "bench4 $*: pass"; \
	else grep -m 3 -e 'BENCH FAIL' -e rror $(BENCH_DIR)/$*.fourstate.log; echo "bench4 $*: FAIL, see $(BENCH_DIR)/$*.fourstate.log"; exit 1; fi

# Every run, one after the other
.PHONY: bench4-all
bench4-all: $(addprefix bench4-,$(BENCH_TESTS))
