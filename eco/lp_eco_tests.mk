# Tests of release 1.5's fixes for review findings FR-1 and FR-2, and the record that release 1.3 fails them

LPECO_TB_DIR    := eco/$(DESIGN)_lp/tb
LPECO_FR1_FILES := $(LPECO_TB_DIR)/files.f
LPECO_FR1_SOURCES = $(shell cat $(LPECO_FR1_FILES) 2>/dev/null)
LPECO_FR1_DIR   := $(LPECO_DIR)/fr1
LPECO_FR1_EXE   := $(LPECO_FR1_DIR)/verilator/Vcand_mgr_free_tb
LPECO_FR2_DIR   := $(LPECO_DIR)/fr2
LPECO_FR2_TEST  := merge
LPECO_FR2_CASES := eco/$(DESIGN)_lp/cases
LPECO_FINDINGS  := $(LPECO_DIR)/findings
LPECO_FR1_EXE_1_3 := $(LPECO_FINDINGS)/fr1/verilator/Vcand_mgr_free_tb

# Release 1.3's bench, built where its own runs build it
LPECO_1_3_BENCH := build/$(DESIGN)_lp/tb
LPECO_1_3_MAKE = $(MAKE) --no-print-directory GRADE=lp BLOCK_DIR=build/$(DESIGN)_lp RTL_FILES=rtl/lp/files.f \
	BENCH_DIR=$(LPECO_1_3_BENCH)

# The lines that each test prints when it meets the fault of release 1.3
LPECO_FR1_FAULT := ^FR1 FAIL: slot [0-9]* never released
LPECO_FR2_FAULT := ^BENCH FAIL $(LPECO_FR2_TEST) .*: a reply that case $(LPECO_FR2_TEST) does not expect

# A unit run passes on exit 0 with FR1 PASS as the last line of its own
fr1_passed = test $$? -eq 0 && grep -v '^- ' $(1) | tail -n 1 | grep -q '^FR1 PASS'

# fr1_build: the candidate manager's source, build folder
define fr1_build
@mkdir -p $(2)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_THREADS) --top-module cand_mgr_free_tb \
	-Mdir $(2)/verilator -o Vcand_mgr_free_tb -f $(LPECO_FR1_FILES) $(1) > $(2)/verilator.log 2>&1 \
	|| { tail -n 30 $(2)/verilator.log; exit 1; }
endef

$(LPECO_FR1_EXE): $(LPECO_DIR)/rtl/lp/cand_mgr.sv $(LPECO_FR1_FILES) $(LPECO_FR1_SOURCES)
	$(call fr1_build,$<,$(LPECO_FR1_DIR))

$(LPECO_FR1_EXE_1_3): rtl/lp/cand_mgr.sv $(LPECO_FR1_FILES) $(LPECO_FR1_SOURCES)
	$(call fr1_build,$<,$(LPECO_FINDINGS)/fr1)

.PHONY: lp-eco-fr1-test lp-eco-fr2-test lp-eco-findings-on-1.3

# The executables are made by a second make, which sees the dates of the sources that lp-eco-rtl has just written
lp-eco-fr1-test: lp-eco-rtl
	@$(MAKE) --no-print-directory -s $(LPECO_FR1_EXE)
	@log=$(LPECO_FR1_DIR)/fr1.log; $(LPECO_FR1_EXE) > $$log 2>&1; \
	if $(call fr1_passed,$$log); then echo "lp-eco-fr1-test: $$(grep -m 1 '^FR1 PASS' $$log)"; \
	else echo "lp-eco-fr1-test: $$(grep -m 1 '^FR1 FAIL' $$log || echo 'FR1 FAIL: no verdict'), see $$log"; exit 1; fi

lp-eco-fr2-test: lp-eco-rtl
	@$(LPECO_MAKE) -s bench-build
	@mkdir -p $(LPECO_FR2_DIR)
	@log=$(LPECO_FR2_DIR)/$(LPECO_FR2_TEST).log; \
	$(LPECO_DIR)/tb/verilator/Vmsr_tb +test=$(LPECO_FR2_TEST) +cases=$(LPECO_FR2_CASES) +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1; \
	if $(call bench_passed,$$log); then echo "lp-eco-fr2-test: BENCH PASS, run $(LPECO_FR2_TEST) on $(LPECO_FR2_CASES)"; \
	else echo "lp-eco-fr2-test: $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || echo 'no verdict'), see $$log"; exit 1; fi

# Both tests on release 1.3's RTL, which must fail each of them at its fault and at nothing else
lp-eco-findings-on-1.3:
	@mkdir -p $(LPECO_FINDINGS)
	@$(MAKE) --no-print-directory -s $(LPECO_FR1_EXE_1_3)
	@$(LPECO_1_3_MAKE) -s bench-build
	@failed=0; \
	$(LPECO_FR1_EXE_1_3) > $(LPECO_FINDINGS)/fr1.log 2>&1; \
	if $(call fr1_passed,$(LPECO_FINDINGS)/fr1.log); then \
	    failed=1; echo "FR-1 on release 1.3: the unit test passes, see $(LPECO_FINDINGS)/fr1.log"; \
	elif grep -q '$(LPECO_FR1_FAULT)' $(LPECO_FINDINGS)/fr1.log; then \
	    echo "FR-1 on release 1.3: fails as expected, $$(grep -m 1 '$(LPECO_FR1_FAULT)' $(LPECO_FINDINGS)/fr1.log)"; \
	else failed=1; echo "FR-1 on release 1.3: fails for another reason, see $(LPECO_FINDINGS)/fr1.log"; fi; \
	$(LPECO_1_3_BENCH)/verilator/Vmsr_tb +test=$(LPECO_FR2_TEST) +cases=$(LPECO_FR2_CASES) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(LPECO_FINDINGS)/fr2.log 2>&1; \
	if $(call bench_passed,$(LPECO_FINDINGS)/fr2.log); then \
	    failed=1; echo "FR-2 on release 1.3: the bench passes, see $(LPECO_FINDINGS)/fr2.log"; \
	elif grep -q '$(LPECO_FR2_FAULT)' $(LPECO_FINDINGS)/fr2.log; then \
	    echo "FR-2 on release 1.3: fails as expected, $$(grep -m 1 '$(LPECO_FR2_FAULT)' $(LPECO_FINDINGS)/fr2.log)"; \
	else failed=1; echo "FR-2 on release 1.3: fails for another reason, see $(LPECO_FINDINGS)/fr2.log"; fi; \
	test $$failed -eq 0
