# Layout flow of one block, stage by stage. A stage is redone when the content of its inputs
# changes: its stamp holds the digest of its scripts, constraints and the previous stage's stamp.

DESIGN    ?= msr_top
# A grade is the same block at another clock (GRADE=g125), with its own constraints, settings over
# the block's and build folder
GRADE     ?=
GRADE_NAME := $(DESIGN)$(if $(GRADE),_$(GRADE))
GRADE_SETUP := $(if $(GRADE),flow/$(GRADE_NAME)/setup.tcl)
# The abstract whose pins a grade keeps
GRADE_PINS := $(if $(GRADE),views/eco/$(DESIGN).lef)
BLOCK_DIR ?= build/$(GRADE_NAME)
# A base with RTL of its own (GRADE=lp, release 1.3) has its file list in rtl/GRADE; a grade without
# constraints of its own takes the block's. Release 1.4 compiles release 1.3's RTL unchanged.
RTL_GRADE := $(if $(filter g125-lp,$(GRADE)),lp,$(GRADE))
RTL_FILES ?= $(or $(if $(RTL_GRADE),$(wildcard rtl/$(RTL_GRADE)/files.f)),rtl/files.f)
# Release 1.4 (GRADE=g125-lp) is release 1.3's base at the 125 MHz grade's clock, so it takes the grade's
# constraints
CONSTRAINT_NAME := $(DESIGN)$(if $(GRADE),_$(if $(filter g125-lp,$(GRADE)),g125,$(GRADE)))
FUNC_SDC  := $(firstword $(wildcard constraints/$(CONSTRAINT_NAME).func.sdc) constraints/$(DESIGN).func.sdc)
SHIFT_SDC := $(firstword $(wildcard constraints/$(CONSTRAINT_NAME).shift.sdc) constraints/$(DESIGN).shift.sdc)
SYNTH_DIR := $(BLOCK_DIR)/synth
NETLIST   := $(SYNTH_DIR)/$(DESIGN).synth.v
STAGE_DIR := flow/$(DESIGN)
PORT_TIMING := /opt/signoff/sdc.tcl

export DESIGN BLOCK_DIR NETLIST GRADE_SETUP

RTL_SOURCES = $(shell sed -e 's/\#.*//' -e 's,//.*,,' $(RTL_FILES) 2>/dev/null)
FLOW_COMMON := flow/lib.tcl $(STAGE_DIR)/setup.tcl $(GRADE_SETUP) $(FUNC_SDC) $(PORT_TIMING)

inputs_synth     = tools/synth.tcl tools/tools.mk scripts/cell_counts.py $(RTL_FILES) $(RTL_SOURCES) $(FUNC_SDC) $(PORT_TIMING)
inputs_floorplan = $(FLOW_COMMON) $(call stage_script,floorplan) $(GRADE_FLOORPLAN) $(GRADE_PINS) $(BLOCK_DIR)/synth.stamp
inputs_scan      = $(FLOW_COMMON) $(call stage_script,scan) $(BLOCK_DIR)/power.stamp
inputs_power     = $(FLOW_COMMON) $(call stage_script,power) $(BLOCK_DIR)/floorplan.stamp
inputs_global    = $(FLOW_COMMON) $(call stage_script,global) $(GRADE_SCRIPTS) $(BLOCK_DIR)/scan.stamp
inputs_stitch    = $(FLOW_COMMON) $(call stage_script,stitch) $(BLOCK_DIR)/global.stamp
inputs_place     = $(FLOW_COMMON) $(call stage_script,place) $(BLOCK_DIR)/stitch.stamp
inputs_report    = $(FLOW_COMMON) $(call stage_script,report) $(BLOCK_DIR)/place.stamp
inputs_clock     = $(FLOW_COMMON) $(call stage_script,clock) $(BLOCK_DIR)/place.stamp
inputs_groute    = $(FLOW_COMMON) $(call stage_script,groute) $(BLOCK_DIR)/clock.stamp
inputs_droute    = $(FLOW_COMMON) $(call stage_script,droute) $(BLOCK_DIR)/groute.stamp
inputs_final     = $(FLOW_COMMON) $(call stage_script,final) $(BLOCK_DIR)/droute.stamp
inputs_gds       = flow/gds_merge.py $(BLOCK_DIR)/final.stamp
inputs_verify    = $(FLOW_COMMON) $(SHIFT_SDC) $(call stage_script,verify) $(BLOCK_DIR)/stitch.stamp
inputs_equiv     = tools/equiv.sh tools/tools.mk $(RTL_FILES) $(RTL_SOURCES) $(BLOCK_DIR)/stitch.stamp

LAYOUT_STAGES := floorplan power scan global stitch place report clock groute droute final gds verify equiv

# A grade may run a stage through a script of its own in its folder, named after the stage. Its other
# scripts (the spare cells of release 1.3) are inputs of the global placement stage, which adds them.
# Release 1.4 adds the spare cells of release 1.3 with the same script, and its floorplan script runs
# the block's first.
GRADE_FLOORPLAN := $(if $(filter g125-lp,$(GRADE)),$(STAGE_DIR)/floorplan.tcl)
GRADE_SCRIPTS := $(if $(GRADE),$(filter-out flow/$(GRADE_NAME)/setup.tcl $(LAYOUT_STAGES:%=flow/$(GRADE_NAME)/%.tcl),\
	$(wildcard flow/$(GRADE_NAME)/*.tcl))) $(if $(filter g125-lp,$(GRADE)),flow/$(DESIGN)_lp/spares.tcl)
stage_script = $(firstword $(if $(GRADE),$(wildcard flow/$(GRADE_NAME)/$(1).tcl)) $(STAGE_DIR)/$(1).tcl)

.PHONY: synth floorplan place report clock route gds layout-ci check-floorplan check-floorplan-test FORCE
FORCE:

synth: $(BLOCK_DIR)/synth.stamp
floorplan: $(BLOCK_DIR)/floorplan.stamp
place: $(BLOCK_DIR)/report.stamp
clock: $(BLOCK_DIR)/clock.stamp
route: $(BLOCK_DIR)/final.stamp
gds: $(BLOCK_DIR)/gds.stamp
layout-ci: $(BLOCK_DIR)/verify.stamp $(BLOCK_DIR)/equiv.stamp

$(BLOCK_DIR)/synth.inputs: FORCE
	@test -f $(NETLIST) || rm -f $(BLOCK_DIR)/synth.stamp
	@test -f $(RTL_FILES) || { echo "$(RTL_FILES) is missing"; exit 1; }
	@sh flow/stage_hash.sh $@ $(inputs_synth)

$(BLOCK_DIR)/synth.stamp: $(BLOCK_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(DESIGN), log in $(SYNTH_DIR)/synth.log"
	@$(call synth_run,$(SYNTH_DIR),$(SYNTH_DIR)/synth.log) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@python3 scripts/cell_counts.py $(NETLIST) > $(SYNTH_DIR)/counts.txt
	@cat $(SYNTH_DIR)/counts.txt
	@cp $< $@

$(addprefix $(BLOCK_DIR)/,$(addsuffix .inputs,$(LAYOUT_STAGES))): $(BLOCK_DIR)/%.inputs: FORCE
	@test -f $(BLOCK_DIR)/$*/$*.done || rm -f $(BLOCK_DIR)/$*.stamp
	@sh flow/stage_hash.sh $@ $(inputs_$*)

$(BLOCK_DIR)/%.stamp: $(BLOCK_DIR)/%.inputs
	@rm -rf $(BLOCK_DIR)/$*
	@mkdir -p $(BLOCK_DIR)/$*
	@echo "stage $* of $(DESIGN), log in $(BLOCK_DIR)/$*/$*.log"
	@$(call pnr_run,$(call stage_script,$*),$(BLOCK_DIR)/$*/$*.log); \
	    test -f $(BLOCK_DIR)/$*/$*.done || { tail -30 $(BLOCK_DIR)/$*/$*.log; echo "stage $* failed"; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(BLOCK_DIR)/$*/$*.log; then echo "stage $*: a constraint or command matched nothing"; exit 1; fi
	@cp $< $@

# GDS: the final DEF with the cells' and SRAMs' own layouts, streamed by KLayout through the kit's
# layer map. Each SRAM's views come from the flow platform where it has them, else from the kit.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS        := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
sram_view     = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2).$(1) $(KIT_REF)/sg13g2_sram/$(1)/$(2).$(1)))
GDS_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(call sram_view,lef,$(m)))
GDS_CELLS    := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(call sram_view,gds,$(m)))
FINAL_GDS    := $(BLOCK_DIR)/gds/$(DESIGN).gds

$(BLOCK_DIR)/gds.stamp: $(BLOCK_DIR)/gds.inputs
	@rm -rf $(BLOCK_DIR)/gds
	@mkdir -p $(BLOCK_DIR)/gds
	@echo "stage gds of $(DESIGN), log in $(BLOCK_DIR)/gds/gds.log"
	@klayout -b -zz -r flow/gds_merge.py -rd def=$(BLOCK_DIR)/final/$(DESIGN).final.def -rd gds=$(FINAL_GDS) \
	    -rd map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map -rd "lefs=$(GDS_LEFS)" -rd "cells=$(GDS_CELLS)" \
	    > $(BLOCK_DIR)/gds/gds.log 2>&1 || { tail -5 $(BLOCK_DIR)/gds/gds.log; echo "stage gds failed"; exit 1; }
	@test -s $(FINAL_GDS) || { echo "stage gds wrote no GDS"; exit 1; }
	@touch $(BLOCK_DIR)/gds/gds.done
	@cp $< $@

# Own check of the floorplan and scan targets, with the open OpenROAD reading the DEFs
OPENROAD ?= openroad
CHECK_DIR := $(BLOCK_DIR)/check
check_floorplan = START_DEF=$(BLOCK_DIR)/scan/$(DESIGN).scan.def PLACED_DEF=$(1) \
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(2) 2>&1

check-floorplan: $(BLOCK_DIR)/place.stamp
	@mkdir -p $(CHECK_DIR)
	@$(call check_floorplan,$(BLOCK_DIR)/place/$(DESIGN).place.def,$(CHECK_DIR)/placed.log); status=$$?; \
	    grep -E '^(FAIL|chains|starting|check_floorplan)' $(CHECK_DIR)/placed.log; exit $$status

# The check must fail on a placed design with one history macro flipped, and on a missing layout
check-floorplan-test: $(BLOCK_DIR)/place.stamp
	@mkdir -p $(CHECK_DIR)
	@sed -E 's/^( *- u_hist1\.u_macro .*\) )N( ;)/\1FS\2/' $(BLOCK_DIR)/place/$(DESIGN).place.def > $(CHECK_DIR)/flipped.def
	@! cmp -s $(CHECK_DIR)/flipped.def $(BLOCK_DIR)/place/$(DESIGN).place.def || { echo "no macro was flipped"; exit 1; }
	@if $(call check_floorplan,$(CHECK_DIR)/flipped.def,$(CHECK_DIR)/flipped.log); then \
	    echo "check_floorplan passed a flipped macro"; exit 1; fi
	@grep -q '^FAIL u_hist1.u_macro is MX' $(CHECK_DIR)/flipped.log || { echo "check_floorplan failed for another reason"; exit 1; }
	@if $(call check_floorplan,$(CHECK_DIR)/missing.def,$(CHECK_DIR)/missing.log); then \
	    echo "check_floorplan passed a missing layout"; exit 1; fi
	@grep -h '^FAIL' $(CHECK_DIR)/flipped.log $(CHECK_DIR)/missing.log
	@echo "check_floorplan fails on a flipped macro and on a missing layout, as it must"

# The checks run once for each mode, since constraints once read stay for the whole run
$(BLOCK_DIR)/verify.stamp: $(BLOCK_DIR)/verify.inputs
	@rm -rf $(BLOCK_DIR)/verify
	@mkdir -p $(BLOCK_DIR)/verify
	@for mode in func shift; do \
	    echo "checks of $(DESIGN) in $$mode, log in $(BLOCK_DIR)/verify/$$mode.log"; \
	    MODE=$$mode $(call pnr_run,$(STAGE_DIR)/verify.tcl,$(BLOCK_DIR)/verify/$$mode.log); \
	    test -f $(BLOCK_DIR)/verify/$$mode.done || { grep -E '^FAIL|Error' $(BLOCK_DIR)/verify/$$mode.log; echo "checks failed in $$mode"; exit 1; }; \
	    if grep -E '$(PNR_UNMATCHED)' $(BLOCK_DIR)/verify/$$mode.log; then echo "a constraint matched nothing in $$mode"; exit 1; fi; \
	done
	@for stage in floorplan power scan global stitch; do \
	    if grep -E '$(PNR_UNMATCHED)' $(BLOCK_DIR)/$$stage/$$stage.log; then echo "stage $$stage: a constraint or command matched nothing"; exit 1; fi; \
	done
	@touch $(BLOCK_DIR)/verify/verify.done
	@cp $< $@

# The stitched netlist, the last of the first placement, against the RTL in functional mode
$(BLOCK_DIR)/equiv.stamp: $(BLOCK_DIR)/equiv.inputs
	@echo "equivalence of the stitched netlist with the RTL, log in $(BLOCK_DIR)/equiv/run.log"
	@$(call equiv_layout,$(BLOCK_DIR)/stitch/$(DESIGN).stitch.v,$(SYNTH_DIR)/stages,$(BLOCK_DIR)/equiv) || \
	    { tail -3 $(BLOCK_DIR)/equiv/run.log; echo "the stitched netlist is not proved equal to the RTL"; exit 1; }
	@touch $(BLOCK_DIR)/equiv/equiv.done
	@cp $< $@

# The stamps carry the chain, so no stage waits on another's files by date
$(BLOCK_DIR)/floorplan.inputs: $(BLOCK_DIR)/synth.stamp
$(BLOCK_DIR)/power.inputs: $(BLOCK_DIR)/floorplan.stamp
$(BLOCK_DIR)/scan.inputs: $(BLOCK_DIR)/power.stamp
$(BLOCK_DIR)/global.inputs: $(BLOCK_DIR)/scan.stamp
$(BLOCK_DIR)/stitch.inputs: $(BLOCK_DIR)/global.stamp
$(BLOCK_DIR)/place.inputs: $(BLOCK_DIR)/stitch.stamp
$(BLOCK_DIR)/report.inputs: $(BLOCK_DIR)/place.stamp
$(BLOCK_DIR)/clock.inputs: $(BLOCK_DIR)/place.stamp
$(BLOCK_DIR)/groute.inputs: $(BLOCK_DIR)/clock.stamp
$(BLOCK_DIR)/droute.inputs: $(BLOCK_DIR)/groute.stamp
$(BLOCK_DIR)/final.inputs: $(BLOCK_DIR)/droute.stamp
$(BLOCK_DIR)/gds.inputs: $(BLOCK_DIR)/final.stamp
$(BLOCK_DIR)/verify.inputs: $(BLOCK_DIR)/stitch.stamp
$(BLOCK_DIR)/equiv.inputs: $(BLOCK_DIR)/stitch.stamp
