# ECO of release 1.1 on the routed 1.0 database: via stacks that tie every Metal1 rail to the grid along
# its length. It writes its own database, GDS and views to its own build folder, where the stages
# before the routed database are those of 1.0: the own checks read its scan chains from there.

ECO_DIR   := $(BLOCK_DIR)-eco
ECO_START := $(BLOCK_DIR)/final/$(DESIGN).final.odb
ECO_STAGE := eco/$(DESIGN)/rail_vias.tcl
inputs_eco = $(FLOW_COMMON) tools/layout_hooks.tcl $(ECO_STAGE) $(BLOCK_DIR)/final.stamp

# make in the ECO's folder, with its routed database taken as built
ECO_MAKE = $(MAKE) --no-print-directory BLOCK_DIR=$(ECO_DIR) NETLIST=$(NETLIST) -o $(ECO_DIR)/final.stamp

.PHONY: eco eco-gds eco-views eco-views-update eco-extra-drc

eco: $(ECO_DIR)/final.stamp

# Release 1.0 alone has this ECO; the rules are left out in a grade's make, whose release 1.5 ECO
# (eco/lp_eco.mk) would otherwise share a folder name with it.
ifeq ($(GRADE),)
$(ECO_DIR)/final.inputs: $(BLOCK_DIR)/final.stamp FORCE
	@test -f $(ECO_DIR)/final/final.done || rm -f $(ECO_DIR)/final.stamp
	@sh flow/stage_hash.sh $@ $(inputs_eco)

$(ECO_DIR)/final.stamp: $(ECO_DIR)/final.inputs
	@rm -rf $(ECO_DIR)/final
	@mkdir -p $(ECO_DIR)/final
	@ln -sfn $(abspath $(BLOCK_DIR)/scan) $(ECO_DIR)/scan
	@ln -sfn $(abspath $(BLOCK_DIR)/stitch) $(ECO_DIR)/stitch
	@echo "ECO of $(DESIGN): rail via stacks, log in $(ECO_DIR)/final/final.log"
	@BLOCK_DIR=$(ECO_DIR) ECO_START=$(ECO_START) $(call pnr_run,$(ECO_STAGE),$(ECO_DIR)/final/final.log); \
	    test -f $(ECO_DIR)/final/final.done || { tail -30 $(ECO_DIR)/final/final.log; echo "the ECO failed"; exit 1; }
	@grep -E '^(rail vias|detailed route):' $(ECO_DIR)/final/final.log
	@cp $< $@

endif

eco-gds: $(ECO_DIR)/final.stamp
	@$(ECO_MAKE) $(ECO_DIR)/gds.stamp

eco-views: $(ECO_DIR)/final.stamp
	@$(ECO_MAKE) views

# The committed views of release 1.1
eco-views-update: eco-views
	@mkdir -p views/eco
	@cp $(ECO_DIR)/views/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/views/$(DESIGN)_$(corner_name_$(corner)).lib) views/eco/
	@git status --short views/eco

# The kit's extra DRC rules on the ECO's GDS, as signoff-extra-drc runs them on the 1.0 GDS (about three
# hours on one core). The configuration names the synthesized netlist under the block's folder, which the
# ECO shares with 1.0.
ECO_EXTRA_DRC_OUT ?= build/signoff/extra-drc-eco
eco-extra-drc: $(ECO_DIR)/final.stamp
	@ln -sfn $(abspath $(BLOCK_DIR)/synth) $(ECO_DIR)/synth
	@mkdir -p $(dir $(ECO_EXTRA_DRC_OUT))
	@$(ECO_MAKE) signoff-extra-drc EXTRA_DRC_OUT=$(ECO_EXTRA_DRC_OUT)
