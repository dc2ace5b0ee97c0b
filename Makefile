# msr_top: synthesis, layout and the project's own checks

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk

.DEFAULT_GOAL := place

# Layout picture for the README, from the placed design
picture: $(BLOCK_DIR)/report.stamp
	DEF=$(BLOCK_DIR)/place/$(DESIGN).place.def IMAGE=$(abspath $(BLOCK_DIR))/layout.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(BLOCK_DIR)/picture.log 2>&1
	cp $(BLOCK_DIR)/layout.png doc/images/layout.png

# Continuous integration: the model's self-tests, the bench with mutants, the layout through
# global placement with its equivalence proof, the early constraint check and the floorplan check
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8

.PHONY: ci ci-model ci-function ci-early ci-floorplan picture

ci: ci-model ci-function layout-ci ci-early ci-floorplan
	@echo "ci: 5 passed, 0 failed"

ci-model:
	python3 model/test_model.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function

ci-early: layout-ci
	signoff run $(SIGNOFF_CONFIG) --early $(BLOCK_DIR)/stitch/$(DESIGN).stitch.def -j $(SIGNOFF_CORES) --out build/signoff/ci-early

ci-floorplan: check-floorplan check-floorplan-test
