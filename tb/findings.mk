# Tests of the candidate and merge findings on the low-power RTL: three unit testbenches, and the bench's
# merge and backpressure runs on case folders of their own

FINDINGS_DIR ?= build/findings

# A unit run passes on exit 0 with its PASS line as the last line of its own
unit_passed = test $$? -eq 0 && grep -v '^- ' $(1) | tail -n 1 | grep -q '^$(2) PASS'

# The units under test are make variables, so that a fault laid on rtl/lp in a copy of the project is what runs.
# Each executable is rebuilt when the content of any of its sources changes, or when another source is named.
FR1_SOURCE   ?= rtl/lp/cand_mgr.sv
FR1_FILES    := tb/cand_mgr_free_files.f
FR1_DIR      := $(FINDINGS_DIR)/fr1
FR1_EXE      := $(FR1_DIR)/verilator/Vcand_mgr_free_tb

MERGE_AGE_SOURCE ?= rtl/lp/merge_out.sv
MERGE_AGE_FILES  := tb/merge_age_files.f
MERGE_AGE_DIR    := $(FINDINGS_DIR)/merge_age
MERGE_AGE_EXE    := $(MERGE_AGE_DIR)/verilator/Vmerge_age_tb
MERGE_AGE_SRAMS  := $(filter %/RM_IHPSG13_1P_core_behavioral_bm_bist.v %/RM_IHPSG13_1P_256x64_c2_bm_bist.v,$(BENCH_SRAMS))

EPOCH_SOURCE ?= rtl/lp/cand_mgr.sv
EPOCH_FILES  := tb/cand_mgr_epoch_files.f
EPOCH_DIR    := $(FINDINGS_DIR)/epoch
EPOCH_EXE    := $(EPOCH_DIR)/verilator/Vcand_mgr_epoch_tb

# unit_build: top module, build folder, file list, further sources
define unit_build
@mkdir -p $(2)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_THREADS) +define+FUNCTIONAL --top-module $(1) \
	-Mdir $(2)/verilator -o V$(1) -f $(3) $(4) > $(2)/verilator.log 2>&1 \
	|| { tail -n 30 $(2)/verilator.log; exit 1; }
endef

$(FR1_DIR)/sources.digest: FORCE
	@sh flow/stage_hash.sh $@ $(FR1_SOURCE) $(FR1_FILES) $(shell cat $(FR1_FILES) 2>/dev/null)

$(FR1_EXE): $(FR1_DIR)/sources.digest
	$(call unit_build,cand_mgr_free_tb,$(FR1_DIR),$(FR1_FILES),$(FR1_SOURCE))

$(MERGE_AGE_DIR)/sources.digest: FORCE
	@sh flow/stage_hash.sh $@ $(MERGE_AGE_SOURCE) $(MERGE_AGE_FILES) $(shell cat $(MERGE_AGE_FILES) 2>/dev/null) \
	    $(MERGE_AGE_SRAMS)

$(MERGE_AGE_EXE): $(MERGE_AGE_DIR)/sources.digest
	$(call unit_build,merge_age_tb,$(MERGE_AGE_DIR),$(MERGE_AGE_FILES),$(MERGE_AGE_SOURCE) $(MERGE_AGE_SRAMS))

$(EPOCH_DIR)/sources.digest: FORCE
	@sh flow/stage_hash.sh $@ $(EPOCH_SOURCE) $(EPOCH_FILES) $(shell cat $(EPOCH_FILES) 2>/dev/null)

$(EPOCH_EXE): $(EPOCH_DIR)/sources.digest
	$(call unit_build,cand_mgr_epoch_tb,$(EPOCH_DIR),$(EPOCH_FILES),$(EPOCH_SOURCE))

.PHONY: fr1-test merge-age-test epoch-test fr2-test repeat-test held-copy-test sender-entry-test findings-bench \
	findings-tests

# unit_test: target, executable, build folder, verdict prefix
define unit_test
@$(MAKE) --no-print-directory -s $(2) || { echo "$(1): $(4) FAIL: the testbench does not build, see $(3)/verilator.log"; exit 1; }
@log=$(3)/$(1).log; $(2) > $$log 2>&1; \
if $(call unit_passed,$$log,$(4)); then echo "$(1): $$(grep -m 1 '^$(4) PASS' $$log)"; \
else echo "$(1): $$(grep -m 1 '^$(4) FAIL' $$log || echo '$(4) FAIL: no verdict'), see $$log"; exit 1; fi
endef

fr1-test:
	$(call unit_test,fr1-test,$(FR1_EXE),$(FR1_DIR),FR1)

merge-age-test:
	$(call unit_test,merge-age-test,$(MERGE_AGE_EXE),$(MERGE_AGE_DIR),MERGE AGE)

epoch-test:
	$(call unit_test,epoch-test,$(EPOCH_EXE),$(EPOCH_DIR),EPOCH)

# The bench of the low-power grade, built where its own runs build it. bench-build goes by file dates, so when
# the sources differ from those it was last built from here (a fault run in a copy that shares the build
# folder, or another file list), the executable is removed first.
FINDINGS_RTL_FILES  ?= rtl/lp/files.f
FINDINGS_BLOCK_DIR  := build/$(DESIGN)_lp
FINDINGS_BENCH_MAKE  = $(MAKE) --no-print-directory GRADE=lp BLOCK_DIR=$(FINDINGS_BLOCK_DIR) \
	BENCH_DIR=$(FINDINGS_BLOCK_DIR)/tb RTL_FILES=$(FINDINGS_RTL_FILES)
FINDINGS_BENCH_EXE  := $(FINDINGS_BLOCK_DIR)/tb/verilator/Vmsr_tb
FINDINGS_DIGEST     := $(FINDINGS_DIR)/bench/sources.digest
FINDINGS_BUILT      := $(FINDINGS_DIR)/bench/built.digest
FINDINGS_PERIOD_NS  := 10
FR2_CASES           ?= tests/cases/late-copy
REPEAT_CASES        ?= tests/cases/repeat
HELD_COPY_CASES     ?= $(FINDINGS_DIR)/cases/held-copy
SENDER_ENTRY_CASES  ?= tests/cases/sender-entry

findings-bench:
	@sh flow/stage_hash.sh $(FINDINGS_DIGEST) $(FINDINGS_RTL_FILES) tb/files.f \
	    $(shell sed -e 's/\#.*//' -e 's,//.*,,' $(FINDINGS_RTL_FILES) tb/files.f 2>/dev/null)
	@cmp -s $(FINDINGS_DIGEST) $(FINDINGS_BUILT) || rm -f $(FINDINGS_BENCH_EXE) $(FINDINGS_BUILT)
	@$(FINDINGS_BENCH_MAKE) -s bench-build || \
	    { echo "findings-bench: BENCH FAIL: the bench does not build, see $(FINDINGS_BLOCK_DIR)/tb/verilator.log"; exit 1; }
	@cp $(FINDINGS_DIGEST) $(FINDINGS_BUILT)

# findings_bench_run: target, case folder, bench run
define findings_bench_run
@test -d $(2) || { echo "$(1): BENCH FAIL: no case folder $(2)"; exit 1; }
@mkdir -p $(FINDINGS_DIR)/$(1)
@log=$(FINDINGS_DIR)/$(1)/$(3).log; \
$(FINDINGS_BENCH_EXE) +test=$(3) +cases=$(2) +period_ns=$(FINDINGS_PERIOD_NS) > $$log 2>&1; \
if $(call bench_passed,$$log); then echo "$(1): BENCH PASS, run $(3) on $(2)"; \
else echo "$(1): $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || echo 'BENCH FAIL: no verdict'), see $$log"; exit 1; fi
endef

fr2-test: findings-bench
	$(call findings_bench_run,fr2-test,$(FR2_CASES),merge)

repeat-test: findings-bench
	$(call findings_bench_run,repeat-test,$(REPEAT_CASES),merge)

# The backpressure run holds the stream over fixed fractions of the stall folder, which its cases are built around
# The held-copy folders (2.5 MB) are generated here, again whenever the generator or the model changes
$(FINDINGS_DIR)/cases/held-copy.digest: FORCE
	@sh flow/stage_hash.sh $@ model/gen_cases.py model/msr_model.py

$(HELD_COPY_CASES)/stall/samples.hex: $(FINDINGS_DIR)/cases/held-copy.digest
	@python3 model/gen_cases.py --set held-copy --out $(HELD_COPY_CASES) > $(FINDINGS_DIR)/cases/held-copy.log 2>&1 \
	    || { tail -n 5 $(FINDINGS_DIR)/cases/held-copy.log; echo "held-copy-test: BENCH FAIL: the cases were not generated"; exit 1; }

held-copy-test: findings-bench $(HELD_COPY_CASES)/stall/samples.hex
	$(call findings_bench_run,held-copy-test,$(HELD_COPY_CASES),backpressure)

sender-entry-test: findings-bench
	$(call findings_bench_run,sender-entry-test,$(SENDER_ENTRY_CASES),backpressure)

# Every test runs, and any failure fails the target
findings-tests:
	@failed=0; \
	for test in fr1-test merge-age-test epoch-test fr2-test repeat-test held-copy-test sender-entry-test; do \
	    $(MAKE) --no-print-directory -s $$test || failed=$$((failed + 1)); \
	done; \
	echo "findings-tests: $$((7 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
