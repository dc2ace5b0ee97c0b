# Release 1.5: a metal-only ECO of release 1.3's routed database for review findings FR-1 and FR-2. Its RTL
# is release 1.3's file list with the two files that the fixes change taken from a patched copy in its
# build folder. Release 1.3's sources stay as they are.

LPECO_DIR     ?= build/$(DESIGN)_lp-eco
LPECO_PATCH   := eco/$(DESIGN)_lp/fixes.patch
LPECO_CHANGED := rtl/lp/cand_mgr.sv rtl/lp/merge_out.sv
LPECO_FILES   := $(LPECO_DIR)/rtl/files.f
# A fault of release 1.5 on a file that the fixes change is a patch on the patched copy, laid on it here
ECO_RTL_FAULT ?=

# The routed database that the ECO starts from, with its grade: release 1.3's by default
LPECO_BASE_GRADE ?= lp
LPECO_BASE    ?= build/$(DESIGN)_$(LPECO_BASE_GRADE)
LPECO_START   := $(LPECO_BASE)/final/$(DESIGN).final.odb
LPECO_STAGE   := eco/$(DESIGN)_lp/fixes.tcl
LPECO_SETUP   := flow/$(DESIGN)_$(LPECO_BASE_GRADE)/setup.tcl
inputs_lpeco   = flow/lib.tcl flow/$(DESIGN)/setup.tcl $(LPECO_SETUP) constraints/$(DESIGN).func.sdc \
	constraints/$(DESIGN).shift.sdc $(PORT_TIMING) tools/layout_hooks.tcl $(LPECO_STAGE) eco/$(DESIGN)_lp/nets.tcl $(LPECO_PATCH) \
	$(LPECO_BASE)/final.stamp

# make in release 1.5's folder, with release 1.3's settings and constraints, the routed database taken as
# built and the views committed under views/lp-eco
LPECO_MAKE = $(MAKE) --no-print-directory GRADE=$(LPECO_BASE_GRADE) BLOCK_DIR=$(LPECO_DIR) RTL_FILES=$(LPECO_FILES) \
	BENCH_DIR=$(LPECO_DIR)/tb COMMITTED_VIEWS=views/lp-eco -o $(LPECO_DIR)/final.stamp

.PHONY: lp-eco-rtl

# The copy is written afresh each time; a file whose content is unchanged keeps its date.
lp-eco-rtl:
	@rm -rf $(LPECO_DIR)/rtl.new && mkdir -p $(LPECO_DIR)/rtl.new/rtl/lp $(LPECO_DIR)/rtl/lp
	@cp $(LPECO_CHANGED) $(LPECO_DIR)/rtl.new/rtl/lp/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LPECO_DIR)/rtl.new < $(LPECO_PATCH) || \
	    { echo "$(LPECO_PATCH) does not apply to release 1.3's sources"; exit 1; }
	@if [ -n "$(ECO_RTL_FAULT)" ]; then \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LPECO_DIR)/rtl.new < "$(ECO_RTL_FAULT)" || \
	        { echo "$(ECO_RTL_FAULT) does not apply to release 1.5's sources"; exit 1; }; \
	    echo "release 1.5's sources with $(ECO_RTL_FAULT)"; fi
	@sed $(foreach file,$(LPECO_CHANGED),-e 's,^$(file)$$,$(LPECO_DIR)/$(file),') rtl/lp/files.f > $(LPECO_DIR)/rtl.new/files.f
	@cd $(LPECO_DIR) && for file in $(LPECO_CHANGED) files.f; do \
	    source=rtl.new/$$file; target=rtl/$${file#rtl/}; \
	    cmp -s $$source $$target || cp $$source $$target; \
	done
	@rm -rf $(LPECO_DIR)/rtl.new

.PHONY: lp-eco-synth lp-eco-bench-all lp-eco-bench4-reset

lp-eco-synth: lp-eco-rtl
	@$(LPECO_MAKE) synth

lp-eco-bench-all: lp-eco-rtl
	@$(LPECO_MAKE) bench-all

# The four-state reset run on release 1.5's sources
lp-eco-bench4-reset: lp-eco-rtl
	@$(LPECO_MAKE) bench4-reset

.PHONY: lp-eco lp-eco-gds lp-eco-views lp-eco-views-update

# The base layout first, in its own folder, then the ECO on its routed database
lp-eco: lp-eco-rtl
	@$(MAKE) --no-print-directory GRADE=$(LPECO_BASE_GRADE) BLOCK_DIR=$(LPECO_BASE) BENCH_DIR=$(LPECO_BASE)/tb route
	@$(MAKE) --no-print-directory $(LPECO_DIR)/final.stamp

$(LPECO_DIR)/eco.inputs: FORCE
	@test -f $(LPECO_DIR)/final/final.done || rm -f $(LPECO_DIR)/final.stamp
	@test -f $(LPECO_START) || { echo "no routed database $(LPECO_START) to start the ECO from"; exit 1; }
	@sh flow/stage_hash.sh $@ $(inputs_lpeco)

$(LPECO_DIR)/final.stamp: $(LPECO_DIR)/eco.inputs
	@rm -rf $(LPECO_DIR)/final
	@mkdir -p $(LPECO_DIR)/final
	@ln -sfn $(abspath $(LPECO_BASE)/scan) $(LPECO_DIR)/scan
	@ln -sfn $(abspath $(LPECO_BASE)/stitch) $(LPECO_DIR)/stitch
	@echo "ECO of $(DESIGN) on $(LPECO_START): fixes FR-1 and FR-2, log in $(LPECO_DIR)/final/final.log"
	@BLOCK_DIR=$(LPECO_DIR) GRADE_SETUP=$(LPECO_SETUP) ECO_START=$(LPECO_START) $(call pnr_run,$(LPECO_STAGE),$(LPECO_DIR)/final/final.log); \
	    test -f $(LPECO_DIR)/final/final.done || { tail -30 $(LPECO_DIR)/final/final.log; echo "the ECO failed"; exit 1; }
	@grep -E '^(eco|detailed route):' $(LPECO_DIR)/final/final.log
	@cp $< $@

lp-eco-gds: lp-eco
	@$(LPECO_MAKE) gds

lp-eco-views: lp-eco
	@$(LPECO_MAKE) views

lp-eco-views-update: lp-eco
	@$(LPECO_MAKE) views-update

.PHONY: lp-eco-equiv lp-eco-equiv-base lp-eco-equiv-base-test

# The ECO's netlist against release 1.5's RTL: only a proof passes
lp-eco-equiv: RTL_FILES = $(LPECO_FILES)
lp-eco-equiv: lp-eco-synth $(LPECO_DIR)/final.stamp
	@$(call equiv_layout,$(LPECO_DIR)/final/$(DESIGN).final.v,$(LPECO_BASE)/synth/stages,$(LPECO_DIR)/equiv) || \
	    { tail -n 2 $(LPECO_DIR)/equiv/run.log; echo "lp-eco-equiv: FAIL, the ECO's netlist is not proved equal to release 1.5's RTL"; exit 1; }
	@echo "lp-eco-equiv: the ECO's netlist is proved equal to release 1.5's RTL"

# The ECO's netlist against release 1.3's, register by register: they must differ at the registers that the
# fixes change, and nowhere else
LPECO_REGISTERS := eco/$(DESIGN)_lp/changed_registers.txt
lp-eco-equiv-base: $(LPECO_DIR)/final.stamp
	@$(call equiv_netlists,$(LPECO_BASE)/final/$(DESIGN).final.v,$(LPECO_DIR)/final/$(DESIGN).final.v,$(LPECO_DIR)/equiv-base) || true
	@$(call equiv_differs,$(LPECO_DIR)/equiv-base,$(LPECO_REGISTERS))

# A list without one of the registers, and a missing report: the comparison must fail on both
lp-eco-equiv-base-test: $(LPECO_DIR)/final.stamp
	@test -f $(LPECO_DIR)/equiv-base/report.json || { echo "run make lp-eco-equiv-base first"; exit 1; }
	@mkdir -p $(LPECO_DIR)/equiv-test
	@grep -v -F 'u_merge_out.action_index[0]' $(LPECO_REGISTERS) > $(LPECO_DIR)/equiv-test/short.txt
	@if $(call equiv_differs,$(LPECO_DIR)/equiv-base,$(LPECO_DIR)/equiv-test/short.txt) > $(LPECO_DIR)/equiv-test/short.log; then \
	    echo "equiv_points passed a register that the list leaves out"; exit 1; fi
	@grep -q '^FAIL u_merge_out.action_index\[0\]\$$_DFFE_PP0P_ differs but is not listed' $(LPECO_DIR)/equiv-test/short.log || \
	    { echo "equiv_points failed for another reason"; exit 1; }
	@if $(call equiv_differs,$(LPECO_DIR)/equiv-test/missing,$(LPECO_REGISTERS)) > $(LPECO_DIR)/equiv-test/missing.log; then \
	    echo "equiv_points passed a missing report"; exit 1; fi
	@grep -q '^FAIL cannot read ' $(LPECO_DIR)/equiv-test/missing.log || { echo "equiv_points failed for another reason"; exit 1; }
	@grep -h '^FAIL' $(LPECO_DIR)/equiv-test/short.log $(LPECO_DIR)/equiv-test/missing.log
	@echo "equiv_points fails on a list that leaves out a changed register and on a missing report, as it must"

.PHONY: lp-eco-pictures

# The routed layout of release 1.5, and its spare cells with those that the ECO used marked apart
lp-eco-pictures: lp-eco
	@$(LPECO_MAKE) picture LAYOUT_PICTURE=doc/images/layout_lp-eco.png
	@$(LPECO_MAKE) spare-picture SPARE_PICTURE=doc/images/spares_lp-eco.png SPARES_USED=eco/$(DESIGN)_lp/spares_used.txt

.PHONY: lp-eco-synth-patch lp-eco-equiv-synth

# Sign-off's reference netlist: the base's synthesized netlist with the same two edits from plain cells
LPECO_SYNTH   := $(LPECO_DIR)/eco_synth/$(DESIGN).synth.v
LPECO_SYNTH_STAGE := eco/$(DESIGN)_lp/synth_patch.tcl
inputs_lpeco_synth = flow/lib.tcl flow/$(DESIGN)/setup.tcl $(LPECO_SETUP) tools/layout_hooks.tcl $(LPECO_SYNTH_STAGE) \
	eco/$(DESIGN)_lp/nets.tcl $(LPECO_PATCH) $(LPECO_BASE)/synth/$(DESIGN).synth.v

lp-eco-synth-patch:
	@$(MAKE) --no-print-directory GRADE=$(LPECO_BASE_GRADE) BLOCK_DIR=$(LPECO_BASE) BENCH_DIR=$(LPECO_BASE)/tb synth
	@$(MAKE) --no-print-directory $(LPECO_DIR)/eco_synth.stamp

$(LPECO_DIR)/eco_synth.inputs: FORCE
	@test -f $(LPECO_SYNTH).done || rm -f $(LPECO_DIR)/eco_synth.stamp
	@sh flow/stage_hash.sh $@ $(inputs_lpeco_synth)

$(LPECO_DIR)/eco_synth.stamp: $(LPECO_DIR)/eco_synth.inputs
	@rm -rf $(LPECO_DIR)/eco_synth
	@mkdir -p $(LPECO_DIR)/eco_synth
	@echo "fixes FR-1 and FR-2 on $(LPECO_BASE)/synth/$(DESIGN).synth.v, log in $(LPECO_DIR)/eco_synth/synth_patch.log"
	@BLOCK_DIR=$(LPECO_DIR) GRADE_SETUP=$(LPECO_SETUP) SYNTH_START=$(LPECO_BASE)/synth/$(DESIGN).synth.v SYNTH_OUT=$(LPECO_SYNTH) \
	    $(call pnr_run,$(LPECO_SYNTH_STAGE),$(LPECO_DIR)/eco_synth/synth_patch.log); \
	    test -f $(LPECO_SYNTH).done || { tail -30 $(LPECO_DIR)/eco_synth/synth_patch.log; echo "the patch of the synthesized netlist failed"; exit 1; }
	@grep -E '^synth patch:' $(LPECO_DIR)/eco_synth/synth_patch.log
	@cp $< $@

# That reference against release 1.5's RTL: only a proof passes
lp-eco-equiv-synth: RTL_FILES = $(LPECO_FILES)
lp-eco-equiv-synth: lp-eco-rtl lp-eco-synth-patch
	@$(call equiv_layout,$(LPECO_SYNTH),$(LPECO_BASE)/synth/stages,$(LPECO_DIR)/equiv-synth) || \
	    { tail -n 2 $(LPECO_DIR)/equiv-synth/run.log; echo "lp-eco-equiv-synth: FAIL, the patched synthesized netlist is not proved equal to release 1.5's RTL"; exit 1; }
	@echo "lp-eco-equiv-synth: the patched synthesized netlist is proved equal to release 1.5's RTL"
