# msr_top: synthesis, layout and the project's own checks

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tb/bench.mk
include tb/findings.mk
include eco/eco.mk

.DEFAULT_GOAL := place

# Layout picture for the README, from the routed design
picture: $(BLOCK_DIR)/final.stamp
	DEF=$(BLOCK_DIR)/final/$(DESIGN).final.def IMAGE=$(abspath $(BLOCK_DIR))/layout.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(BLOCK_DIR)/picture.log 2>&1
	cp $(BLOCK_DIR)/layout.png $(or $(LAYOUT_PICTURE),doc/images/layout$(if $(GRADE),_$(GRADE)).png)

# Figures of the documents, from the synthesized netlist and the routed layout. The tables name the
# run that built them, given as RUN=NAME.
need_run = @test -n "$(RUN)" || { echo "$@: name the run that built $(BLOCK_DIR), as RUN=NAME"; exit 1; }

.PHONY: unit-picture unit-table pin-table spare-picture

unit-picture: $(BLOCK_DIR)/final.stamp
	python3 scripts/unit_picture.py $(BLOCK_DIR)/final/$(DESIGN).final.def doc/images/units.png $(GDS_LEFS)

# The spare cells of release 1.3 marked over its placement
spare-picture: $(BLOCK_DIR)/final.stamp
	$(PYTHON_EXE) scripts/spare_picture.py $(BLOCK_DIR)/final/$(DESIGN).final.def $(or $(SPARE_PICTURE),doc/images/spares$(if $(GRADE),_$(GRADE)).png) \
	    $(GDS_LEFS) $(if $(SPARES_USED),--used $(SPARES_USED))

unit-table: $(BLOCK_DIR)/final.stamp
	$(need_run)
	python3 scripts/unit_table.py --run $(RUN) $(NETLIST) $(BLOCK_DIR)/final/$(DESIGN).final.def doc/tables/units.rst $(GDS_LEFS)

pin-table: $(BLOCK_DIR)/final.stamp
	$(need_run)
	python3 scripts/pin_table.py --run $(RUN) $(BLOCK_DIR)/final/$(DESIGN).final.def doc/tables/pins.rst

# Endpoints within CLASS_SLACK ns of failing at the 125 MHz grade's period, by path class, from the database
# of a stage of the layout in BLOCK_DIR (CLASS_STAGE=place with ideal clocks, clock or groute with the
# built tree and placement parasitics, or final with its extracted parasitics)
CLASS_STAGE ?= place
CLASS_SLACK ?= 0.5
CLASS_DIR = $(BLOCK_DIR)/classes

.PHONY: timing-classes
timing-classes: $(BLOCK_DIR)/$(CLASS_STAGE).stamp
	@mkdir -p $(CLASS_DIR)
	@STAGE_DB=$(BLOCK_DIR)/$(CLASS_STAGE)/$(DESIGN).$(CLASS_STAGE).odb CLASS_SDC=constraints/$(DESIGN)_g125.func.sdc \
	    SLACK_MAX=$(CLASS_SLACK) OUT=$(CLASS_DIR)/$(CLASS_STAGE).csv \
	    $(if $(filter final,$(CLASS_STAGE)),SPEF=$(FINAL).spef) $(if $(filter clock groute,$(CLASS_STAGE)),PROPAGATED=1) \
	    $(call pnr_run,scripts/timing_classes.tcl,$(CLASS_DIR)/$(CLASS_STAGE).log)
	@python3 scripts/timing_classes.py $(CLASS_DIR)/$(CLASS_STAGE).csv --title "$(BLOCK_DIR), stage $(CLASS_STAGE), at 8.0 ns"

# Continuous integration: the model's self-tests, the bench with coverage and mutants on release 1.0's RTL
# and on release 1.7's, the bench at the 125 MHz grade's period on the RTL of release 1.2, the tests of the
# merge and candidate findings on release 1.7's RTL, and for releases 1.0 and 1.7 the layout through
# global placement with its equivalence proof, the early constraint check and the floorplan check
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8

.PHONY: ci ci-model ci-function ci-function-lp ci-findings ci-layout ci-early ci-floorplan ci-beams picture

# The bench with its mutants and the layout chain take about the same time and share nothing, so they run
# side by side (8 and 6 threads).
ci: ci-model ci-beams
	@$(MAKE) --no-print-directory --output-sync=target -j 4 ci-function ci-function-lp ci-findings ci-layout
	@echo "ci: 6 passed, 0 failed"

ci-layout: layout-ci ci-early ci-floorplan
	@$(LP_MAKE) layout-ci check-floorplan check-floorplan-test
	signoff run $(LP_SIGNOFF_CONFIG) --early $(LP_DIR)/stitch/$(DESIGN).stitch.def -j $(SIGNOFF_CORES) --out build/signoff/ci-early-lp

ci-model:
	python3 model/test_model.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function
	signoff run $(G125_SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci-g125

ci-function-lp:
	signoff run $(LP_SIGNOFF_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-lp

ci-findings:
	@$(MAKE) --no-print-directory findings-tests

ci-early: layout-ci
	signoff run $(SIGNOFF_CONFIG) --early $(BLOCK_DIR)/stitch/$(DESIGN).stitch.def -j $(SIGNOFF_CORES) --out build/signoff/ci-early

ci-floorplan: check-floorplan check-floorplan-test

# The memory plan serves five or six beams: elaboration must pass for those and stop for four and seven
beams_lint = verilator --lint-only -Wno-lint -Wno-style --top-module msr_top -GNUM_BEAMS=$(1) +define+FUNCTIONAL \
	-f rtl/files.f $(BENCH_SRAMS) tb/cells/sg13g2_slgcp_1.v > build/beams/$(1).log 2>&1

ci-beams:
	@mkdir -p build/beams
	@for beams in 5 6; do \
	    $(call beams_lint,$$beams) || { tail -5 build/beams/$$beams.log; echo "elaboration failed with $$beams beams"; exit 1; }; \
	done
	@for beams in 4 7; do \
	    if $(call beams_lint,$$beams); then echo "elaboration passed with $$beams beams"; exit 1; fi; \
	    grep -q 'NUM_BEAMS must be 5 or 6' build/beams/$$beams.log || { echo "elaboration with $$beams beams failed for another reason"; exit 1; }; \
	done
	@echo "elaboration passes with 5 and 6 beams and stops with 4 and 7"

# Own checks of the routed layout, each with a run on a spoiled input that it must fail
CHECKS      := $(BLOCK_DIR)/checks
FINAL       := $(BLOCK_DIR)/final/$(DESIGN).final
run_openroad = $(1) $(OPENROAD) -exit -no_init $(2) > $(3) 2>&1

.PHONY: signoff-extra-drc clock-report clock-report-test gated-share gated-share-test scan-shift scan-shift-test \
	floorplan-final check-targets check-targets-test layout-checks signoff

clock-report: $(BLOCK_DIR)/final.stamp
	@mkdir -p $(CHECKS)
	@$(call run_openroad,DEF=$(FINAL).def SPEF=$(FINAL).spef OUT=$(CHECKS)/clock.txt,scripts/clock_report.tcl,$(CHECKS)/clock.log); \
	    status=$$?; grep -E '^(slow|typical|fast|FAIL|clock_report)' $(CHECKS)/clock.log; exit $$status

# One register taken off its leaf and hung on the port: the skew check must fail
clock-report-test: $(BLOCK_DIR)/final.stamp
	@mkdir -p $(CHECKS)
	@python3 scripts/spoil_layout.py detach-clock $(FINAL).def $(CHECKS)/detached.def
	@if $(call run_openroad,DEF=$(CHECKS)/detached.def OUT=$(CHECKS)/clock_detached.txt,scripts/clock_report.tcl,$(CHECKS)/clock_detached.log); \
	    then echo "clock_report passed a register off the tree"; exit 1; fi
	@grep -q '^FAIL slow: skew' $(CHECKS)/clock_detached.txt || { echo "clock_report failed for another reason"; exit 1; }
	@grep '^FAIL' $(CHECKS)/clock_detached.txt
	@echo "clock_report fails on a register off the tree, as it must"

gated-share: $(BLOCK_DIR)/final.stamp
	@mkdir -p $(CHECKS)
	@$(call run_openroad,DEF=$(FINAL).def OUT=$(CHECKS)/gated.txt,scripts/gated_share.tcl,$(CHECKS)/gated.log); \
	    status=$$?; grep -E '^(flops|FAIL|gated_share)' $(CHECKS)/gated.log; exit $$status

# Every clock gate bypassed: the share must fall below the target
gated-share-test: $(BLOCK_DIR)/final.stamp
	@mkdir -p $(CHECKS)
	@python3 scripts/spoil_layout.py bypass-gates $(FINAL).def $(CHECKS)/bypassed.def
	@if $(call run_openroad,DEF=$(CHECKS)/bypassed.def OUT=$(CHECKS)/gated_bypassed.txt,scripts/gated_share.tcl,$(CHECKS)/gated_bypassed.log); \
	    then echo "gated_share passed a layout without clock gates"; exit 1; fi
	@grep -q '^FAIL .* behind a clock gate' $(CHECKS)/gated_bypassed.txt || { echo "gated_share failed for another reason"; exit 1; }
	@grep '^FAIL' $(CHECKS)/gated_bypassed.txt
	@echo "gated_share fails on a layout without clock gates, as it must"

# Scan shift at 25 MHz through all eight chains of the final netlist, with the fast corner's
# extracted delays; every scan flop must be in a chain of the length that stitching wrote
SCAN_SIM := $(CHECKS)/scan_shift
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(m).v)
scan_files = { echo $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v; echo $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	for model in $(SRAM_MODELS); do echo $$model; done; echo $(1); echo scripts/scan_shift_tb.sv; \
	awk '{ printf "+length%d=%d\n", NR - 1, NF }' $(BLOCK_DIR)/stitch/chains.txt; } > $(2)

scan-shift: $(BLOCK_DIR)/final.stamp
	@mkdir -p $(SCAN_SIM)
	@flops=$$(grep -c '^ *sg13g2_sdfrbpq_1 ' $(FINAL).v); chained=$$(wc -w < $(BLOCK_DIR)/stitch/chains.txt); \
	    test "$$flops" -eq "$$chained" || { echo "FAIL $$flops scan flops in the netlist, $$chained in the chains"; exit 1; }
	@$(call scan_files,$(FINAL).v,$(SCAN_SIM)/files.f)
	@$(call gate_sim_run,$(SCAN_SIM)/files.f,scan_shift_tb,$(FINAL).sdf) > $(SCAN_SIM)/run.log 2>&1; \
	    grep -E '^SCAN|tchk' $(SCAN_SIM)/run.log; grep -q '^SCAN PASS' $(SCAN_SIM)/run.log

# One scan data pin tied low: its chain must fail
scan-shift-test: $(BLOCK_DIR)/final.stamp
	@mkdir -p $(SCAN_SIM)
	@sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(FINAL).v > $(SCAN_SIM)/broken.v
	@! cmp -s $(SCAN_SIM)/broken.v $(FINAL).v || { echo "no scan data pin was tied"; exit 1; }
	@$(call scan_files,$(SCAN_SIM)/broken.v,$(SCAN_SIM)/broken.f)
	@if $(call gate_sim_run,$(SCAN_SIM)/broken.f,scan_shift_tb,$(FINAL).sdf) > $(SCAN_SIM)/broken.log 2>&1; \
	    then echo "the scan shift passed a broken chain"; exit 1; fi
	@grep -q '^SCAN FAIL chain' $(SCAN_SIM)/broken.log || { echo "the scan shift failed for another reason"; exit 1; }
	@grep -m 4 '^SCAN' $(SCAN_SIM)/broken.log
	@echo "the scan shift fails on a broken chain, as it must"

floorplan-final: $(BLOCK_DIR)/final.stamp
	@mkdir -p $(CHECKS)
	@$(call check_floorplan,$(FINAL).def,$(CHECKS)/floorplan.log); status=$$?; \
	    grep -E '^(FAIL|chains|starting|check_floorplan)' $(CHECKS)/floorplan.log; exit $$status

# The specification's targets that sign-off does not measure, from the reports above
check-targets:
	@python3 scripts/check_targets.py $(CHECKS)

# Without its reports, and with a clock report that misses the skew, the summary must fail
check-targets-test:
	@mkdir -p $(CHECKS)/spoiled
	@if python3 scripts/check_targets.py $(CHECKS)/spoiled > $(CHECKS)/spoiled/empty.log; then echo "check_targets passed without reports"; exit 1; fi
	@cp $(CHECKS)/floorplan.log $(CHECKS)/gated.txt $(CHECKS)/spoiled/
	@sed -E 's/^(slow .*skew )[0-9.]+/\10.750/' $(CHECKS)/clock.txt > $(CHECKS)/spoiled/clock.txt
	@if python3 scripts/check_targets.py $(CHECKS)/spoiled > $(CHECKS)/spoiled/skew.log; then echo "check_targets passed a skew of 0.75 ns"; exit 1; fi
	@grep -q 'skew, slow .* 0.750 *FAIL' $(CHECKS)/spoiled/skew.log || { echo "check_targets failed for another reason"; exit 1; }
	@echo "check_targets fails without reports and on a skew of 0.75 ns, as it must"

layout-checks: clock-report gated-share scan-shift floorplan-final
	@$(MAKE) --no-print-directory check-targets

# The kit's extra DRC rules, which the whole run leaves out at this size, on the routed GDS alone.
# They take over an hour: run in the background.
EXTRA_DRC_OUT ?= build/signoff/extra-drc
signoff-extra-drc: $(BLOCK_DIR)/gds.stamp
	@mkdir -p $(dir $(EXTRA_DRC_OUT))
	signoff run signoff/$(GRADE_NAME).extra.toml --only drc -j 2 -D block=$(BLOCK_DIR) --out $(EXTRA_DRC_OUT) > $(EXTRA_DRC_OUT).log 2>&1; \
	    status=$$?; tail -n 3 $(EXTRA_DRC_OUT).log; exit $$status

# Metal1 rails reach the grid at least once a TopMetal1 pitch, as the power-grid report of the views measures
# them: a target of the 1.1 ECO, which the 1.0 layout misses
rail_gap_check = grep -E '^(VDD|VSS) .* rails,' $(1) && grep -qx 'Rail gaps: PASS' $(1)

check-rail-gaps: views
	@$(call rail_gap_check,$(VIEWS)/power_grid.txt) || { echo "check_rail_gaps: FAIL"; exit 1; }
	@echo "check_rail_gaps: pass"

# The 1.0 layout's report, whose rails under the Metal5 straps hang on one via, and a missing report
check-rail-gaps-test: views
	@if $(call rail_gap_check,$(VIEWS)/power_grid.txt); then echo "check_rail_gaps passed the 1.0 layout"; exit 1; fi
	@grep -q '^VDD .* to an end 1239.120 .* FAIL$$' $(VIEWS)/power_grid.txt || { echo "check_rail_gaps failed for another reason"; exit 1; }
	@if { $(call rail_gap_check,$(VIEWS)/missing.txt); } 2> /dev/null; then echo "check_rail_gaps passed a missing report"; exit 1; fi
	@echo "check_rail_gaps fails on the 1.0 layout and on a missing report, as it must"

.PHONY: check-spares check-spares-test

# Spare cells of a layout that has them (release 1.3), listed by type and position. After an ECO, the
# spares that it used are named in SPARES_USED, and every other one must be as placed.
SPARES_USED ?=
comma := ,
check_spares = $(call run_openroad,DEF=$(1) OUT=$(2) USED=$(or $(4),$(SPARES_USED)),scripts/check_spares.tcl,$(3))

check-spares: $(BLOCK_DIR)/final.stamp
	@mkdir -p $(CHECKS)
	@$(call check_spares,$(FINAL).def,$(CHECKS)/spares.txt,$(CHECKS)/spares.log); status=$$?; \
	    grep -E '^(spares|FAIL|check_spares)' $(CHECKS)/spares.log; exit $$status

# One spare NOR taken out, one spare inverter's output put on the smp_valid net, and a missing layout:
# the check must fail on each. After an ECO, so must a list of used spares that leaves one out.
check-spares-test: $(BLOCK_DIR)/final.stamp
	@mkdir -p $(CHECKS)
	@nor=$$(grep -oE '^ *- spare_[0-9]+_[0-9]+_nor2 ' $(FINAL).def | tr -d ' -' | grep -v -x -F -f $(or $(SPARES_USED),/dev/null) | head -n 1); \
	    inv=$$(grep -oE '^ *- spare_[0-9]+_[0-9]+_inv ' $(FINAL).def | tr -d ' -' | grep -v -x -F -f $(or $(SPARES_USED),/dev/null) | head -n 1); \
	    test -n "$$nor" && test -n "$$inv" || { echo "no spare NOR or inverter in $(FINAL).def"; exit 1; }; \
	    sed -E -e "/^ *- $$nor /d" -e "s/ \( $$nor [A-Z_0-9]+ \)//g" \
	        -e "s/^( *- smp_valid \( PIN smp_valid \))/\1 ( $$inv Y )/" $(FINAL).def > $(CHECKS)/spares_spoiled.def; \
	    if $(call check_spares,$(CHECKS)/spares_spoiled.def,$(CHECKS)/spares_spoiled.txt,$(CHECKS)/spares_spoiled.log); then \
	        echo "check_spares passed a missing spare and a loaded one"; exit 1; fi; \
	    grep -q "^FAIL $$nor is missing" $(CHECKS)/spares_spoiled.log && grep -q "^FAIL $$inv/Y drives " $(CHECKS)/spares_spoiled.log || \
	        { echo "check_spares failed for another reason"; exit 1; }
	@if $(call check_spares,$(CHECKS)/missing.def,$(CHECKS)/spares_missing.txt,$(CHECKS)/spares_missing.log); then \
	    echo "check_spares passed a missing layout"; exit 1; fi
	@grep -q '^FAIL no layout $(CHECKS)/missing.def' $(CHECKS)/spares_missing.log || { echo "check_spares failed for another reason"; exit 1; }
	@if [ -n "$(SPARES_USED)" ]; then \
	    left=$$(grep -v '^#' $(SPARES_USED) | head -n 1); \
	    grep -v -x -F "$$left" $(SPARES_USED) > $(CHECKS)/spares_used_short.txt; \
	    if $(call check_spares,$(FINAL).def,$(CHECKS)/spares_short.txt,$(CHECKS)/spares_short.log,$(CHECKS)/spares_used_short.txt); then \
	        echo "check_spares passed a used spare that the list leaves out"; exit 1; fi; \
	    grep -q "^FAIL $$left/[A-Z0-9]* \(drives\|comes from\) " $(CHECKS)/spares_short.log || { echo "check_spares failed for another reason"; exit 1; }; \
	    grep -h '^FAIL' $(CHECKS)/spares_short.log | head -n 3; fi
	@grep -h '^FAIL' $(CHECKS)/spares_spoiled.log $(CHECKS)/spares_missing.log
	@echo "check_spares fails on a missing spare, a loaded spare output and a missing layout$(if $(SPARES_USED),$(comma) and on a used spare left off the list), as it must"

.PHONY: check-drop-in check-drop-in-test

# The abstract against release 1.1's: same outline, pins and TopMetal1 straps for the top's supply feeds
RELEASE_LEF := views/eco/$(DESIGN).lef

check-drop-in: views
	@python3 scripts/compare_lef.py $(RELEASE_LEF) $(VIEWS)/$(DESIGN).lef

# The abstract with rpl_tvalid moved 0.48 um west, and a missing abstract: the comparison must fail on both
check-drop-in-test: views
	@awk '/^  PIN rpl_tvalid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 -= 0.48; $$4 -= 0.48; pin = 0 } { print }' \
	    $(VIEWS)/$(DESIGN).lef > $(VIEWS)/moved_pin.lef
	@! cmp -s $(VIEWS)/moved_pin.lef $(VIEWS)/$(DESIGN).lef || { echo "no pin was moved"; exit 1; }
	@if python3 scripts/compare_lef.py $(VIEWS)/$(DESIGN).lef $(VIEWS)/moved_pin.lef > $(VIEWS)/moved_pin.log; then \
	    echo "compare_lef passed a moved pin"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(VIEWS)/moved_pin.log)" -eq 1 && grep -q '^FAIL pin rpl_tvalid: ' $(VIEWS)/moved_pin.log || \
	    { echo "compare_lef failed for another reason"; exit 1; }
	@if python3 scripts/compare_lef.py $(RELEASE_LEF) $(VIEWS)/missing.lef > $(VIEWS)/missing_lef.log; then \
	    echo "compare_lef passed a missing abstract"; exit 1; fi
	@grep -q '^FAIL cannot read $(VIEWS)/missing.lef' $(VIEWS)/missing_lef.log || { echo "compare_lef failed for another reason"; exit 1; }
	@grep -h '^FAIL' $(VIEWS)/moved_pin.log $(VIEWS)/missing_lef.log
	@echo "check_drop_in fails on a moved pin and on a missing LEF, as it must"

# Sign-off from a clean checkout: the flow to GDS and the views of release 1.7, the feed points of the
# supply, its sign-off run, our own checks of the layout, among them the four-state reset run, in which no
# control output may stay unknown once reset has acted, and the tests of the merge and candidate findings.
# Every part runs, and any failure fails the target. make signoff-1.2 and signoff-1.1 do the same for
# releases 1.2 and 1.1, whose RTL is unchanged.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN).eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
OWN_CHECKS := clock-report gated-share scan-shift floorplan-final check-targets bench4-reset check-views
ECO_OWN_CHECKS := $(OWN_CHECKS) check-rail-gaps

# The 125 MHz grade, made in its own folder; its four-state run takes its period
G125_DIR := build/$(DESIGN)_g125
G125_MAKE = $(MAKE) --no-print-directory GRADE=g125 BLOCK_DIR=$(G125_DIR) BENCH_PERIOD_NS=8 BENCH_DIR=$(G125_DIR)/tb
G125_SIGNOFF_CONFIG := signoff/$(DESIGN)_g125.toml
G125_SIGNOFF_OUT ?= build/signoff/g125
G125_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
G125_OWN_CHECKS := $(OWN_CHECKS) check-rail-gaps check-drop-in

# Release 1.7, the low-power base with spare cells, made in its own folder from its own file list
LP_DIR := build/$(DESIGN)_lp
LP_MAKE = $(MAKE) --no-print-directory GRADE=lp BLOCK_DIR=$(LP_DIR) BENCH_DIR=$(LP_DIR)/tb
LP_SIGNOFF_CONFIG := signoff/$(DESIGN)_lp.toml
LP_SIGNOFF_OUT ?= build/signoff/lp
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP_OWN_CHECKS := $(OWN_CHECKS) check-rail-gaps check-drop-in check-spares
FINDINGS_TESTS := fr1-test fr2-test merge-age-test repeat-test epoch-test held-copy-test sender-entry-test

# The 125 MHz grade of the low-power RTL (release 1.4 at its own commit), made in its own folder from the
# same file list; not part of make signoff
G125LP_DIR := build/$(DESIGN)_g125-lp
G125LP_MAKE = $(MAKE) --no-print-directory GRADE=g125-lp BLOCK_DIR=$(G125LP_DIR) BENCH_PERIOD_NS=8 BENCH_DIR=$(G125LP_DIR)/tb

# Two sign-off runs side by side need about 20 GB of memory and 40 GB of disk; with less free, they run
# one after the other.
SIGNOFF_MEMORY_GB := 20
SIGNOFF_DISK_GB := 40

.PHONY: g125-layout g125-extra-drc lp-layout lp-extra-drc g125-lp-layout g125-lp-extra-drc signoff-1.1 signoff-1.2
g125-layout:
	@$(G125_MAKE) gds views

# The kit's extra DRC rules on the grade's GDS (about four and a half hours on one core)
G125_EXTRA_DRC_OUT ?= build/signoff/extra-drc-g125
g125-extra-drc:
	@$(G125_MAKE) signoff-extra-drc EXTRA_DRC_OUT=$(G125_EXTRA_DRC_OUT)

lp-layout:
	@$(LP_MAKE) gds views

# The kit's extra DRC rules on release 1.7's GDS (about four and a half hours on one core)
LP_EXTRA_DRC_OUT ?= build/signoff/extra-drc-lp
lp-extra-drc:
	@$(LP_MAKE) signoff-extra-drc EXTRA_DRC_OUT=$(LP_EXTRA_DRC_OUT)

g125-lp-layout:
	@$(G125LP_MAKE) gds views

# The kit's extra DRC rules on the GDS of the 125 MHz grade of the low-power RTL (about five hours on one core)
G125LP_EXTRA_DRC_OUT ?= build/signoff/extra-drc-g125-lp
g125-lp-extra-drc:
	@$(G125LP_MAKE) signoff-extra-drc EXTRA_DRC_OUT=$(G125LP_EXTRA_DRC_OUT)

# Two sign-off runs, side by side when memory and disk allow: configuration, output and -D options of each
define signoff_pair
	memory=$$(awk '/^MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo); \
	disk=$$(df -BG --output=avail $(dir $(2)) | tail -n 1 | tr -dc 0-9); \
	echo "signoff: $$memory GB of memory and $$disk GB of disk free"; \
	signoff run $(1) -j $(SIGNOFF_CORES) --out $(2) $(3) > $(2).log 2>&1 & first=$$!; \
	if [ "$$memory" -lt $(SIGNOFF_MEMORY_GB) ] || [ "$$disk" -lt $(SIGNOFF_DISK_GB) ]; then \
	    echo "signoff: one run after the other"; wait $$first; first_status=$$?; \
	fi; \
	signoff run $(4) -j $(SIGNOFF_CORES) --out $(5) $(6) > $(5).log 2>&1; second_status=$$?; \
	test -n "$$first_status" || { wait $$first; first_status=$$?; }
endef

signoff: lp-layout
	@python3 scripts/power_sources.py $(LP_DIR)/final/$(DESIGN).final.def signoff/$(DESIGN).power.toml
	@mkdir -p $(dir $(LP_SIGNOFF_OUT))
	@memory=$$(awk '/^MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo); \
	disk=$$(df -BG --output=avail $(dir $(LP_SIGNOFF_OUT)) | tail -n 1 | tr -dc 0-9); \
	echo "signoff: $$memory GB of memory and $$disk GB of disk free"
	@failed=0; \
	signoff run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(LP_SIGNOFF_OUT) -D block=$(LP_DIR) $(LP_SIGNOFF_FLAGS) \
	    > $(LP_SIGNOFF_OUT).log 2>&1 || failed=1; \
	tail -n 1 $(LP_SIGNOFF_OUT).log; \
	for check in $(LP_OWN_CHECKS); do \
	    $(LP_MAKE) $$check || failed=$$((failed + 1)); \
	done; \
	for check in $(FINDINGS_TESTS); do \
	    $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff of release 1.7: $$failed of 18 parts failed"; test $$failed -eq 0

# Release 1.2, the 125 MHz grade of release 1.1's RTL, built and signed off alone
signoff-1.2: g125-layout
	@python3 scripts/power_sources.py $(G125_DIR)/final/$(DESIGN).final.def signoff/$(DESIGN).power.toml
	@mkdir -p $(dir $(G125_SIGNOFF_OUT))
	@failed=0; \
	signoff run $(G125_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(G125_SIGNOFF_OUT) -D block=$(G125_DIR) $(G125_SIGNOFF_FLAGS) \
	    > $(G125_SIGNOFF_OUT).log 2>&1 || failed=1; \
	tail -n 1 $(G125_SIGNOFF_OUT).log; \
	for check in $(G125_OWN_CHECKS); do \
	    $(G125_MAKE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff-1.2: $$failed of 10 parts failed"; test $$failed -eq 0

signoff-1.1: $(BLOCK_DIR)/gds.stamp views eco-gds eco-views
	@python3 scripts/power_sources.py $(FINAL).def signoff/$(DESIGN).power.toml
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(ECO_SIGNOFF_OUT))
	@failed=0; eco_failed=0; first_status=; \
	$(call signoff_pair,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),-D block=$(BLOCK_DIR) $(SIGNOFF_FLAGS),$\
	    $(ECO_SIGNOFF_CONFIG),$(ECO_SIGNOFF_OUT),-D base=$(BLOCK_DIR) -D block=$(ECO_DIR) $(ECO_SIGNOFF_FLAGS)); \
	test $$first_status -eq 0 || failed=1; test $$second_status -eq 0 || eco_failed=1; \
	tail -n 1 $(SIGNOFF_OUT).log; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff of release 1.0: $$failed of 8 parts failed"; \
	tail -n 1 $(ECO_SIGNOFF_OUT).log; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(ECO_MAKE) $$check || eco_failed=$$((eco_failed + 1)); \
	done; \
	echo "signoff of the 1.1 ECO: $$eco_failed of 9 parts failed"; \
	echo "signoff-1.1: $$((failed + eco_failed)) of 17 parts failed"; test $$((failed + eco_failed)) -eq 0

# Power of a routed layout on the workload by class, unit, clock gate and register, from the power and
# activity of a sign-off run (by default the 1.1 ECO's run of make signoff). RUN names that sign-off run.
SIGNOFF_RUN ?= $(ECO_SIGNOFF_OUT)
BREAKDOWN_DEF ?= $(ECO_DIR)/final/$(DESIGN).final.def
BREAKDOWN_OUT ?= build/power-breakdown/$(RUN).rst
BREAKDOWN_TEST := build/power-breakdown/spoiled
breakdown = python3 scripts/power_breakdown.py --run $(or $(RUN),test) $(1) $(BREAKDOWN_DEF) $(2) $(GDS_LEFS)

.PHONY: power-breakdown power-breakdown-test

power-breakdown:
	@test -n "$(RUN)" || { echo "$@: name the sign-off run that wrote $(SIGNOFF_RUN), as RUN=NAME"; exit 1; }
	@mkdir -p $(dir $(BREAKDOWN_OUT))
	@$(call breakdown,$(SIGNOFF_RUN),$(BREAKDOWN_OUT))

# The power table cut short, the activity missing, and a clock power 1% off sign-off's: each must fail
power-breakdown-test:
	@rm -rf $(BREAKDOWN_TEST) && mkdir -p $(BREAKDOWN_TEST)/short/power $(BREAKDOWN_TEST)/short/activity \
	    $(BREAKDOWN_TEST)/silent/power $(BREAKDOWN_TEST)/clock/power $(BREAKDOWN_TEST)/clock/activity
	@head -n 100000 $(SIGNOFF_RUN)/power/instances.tsv > $(BREAKDOWN_TEST)/short/power/instances.tsv
	@for case in short silent clock; do cp $(SIGNOFF_RUN)/report.json $(BREAKDOWN_TEST)/$$case/; done
	@for case in silent clock; do ln -s $(abspath $(SIGNOFF_RUN))/power/instances.tsv $(BREAKDOWN_TEST)/$$case/power/; done
	@for case in short clock; do ln -s $(abspath $(SIGNOFF_RUN))/activity/activity.tcl $(BREAKDOWN_TEST)/$$case/activity/; done
	@sed -i -E 's/("clock_power_mw": )[0-9.]+/\17.9/' $(BREAKDOWN_TEST)/clock/report.json
	@grep -q '"clock_power_mw": 7.9,' $(BREAKDOWN_TEST)/clock/report.json || { echo "no clock power was changed"; exit 1; }
	@for case in short silent clock; do \
	    if $(call breakdown,$(BREAKDOWN_TEST)/$$case,$(BREAKDOWN_TEST)/$$case.rst) > $(BREAKDOWN_TEST)/$$case.log 2>&1; then \
	        echo "power_breakdown passed the $$case input"; exit 1; fi; \
	done
	@grep -q '^power_breakdown: [0-9]* instances of the layout have no power in ' $(BREAKDOWN_TEST)/short.log && \
	    grep -q '^power_breakdown: cannot read .*/activity/activity.tcl (no such file)' $(BREAKDOWN_TEST)/silent.log && \
	    grep -q "^power_breakdown: clock network 7.8[0-9]* mW differs from sign-off's clock_power_mw 7.9000 mW" \
	    $(BREAKDOWN_TEST)/clock.log || { echo "power_breakdown failed for another reason"; exit 1; }
	@cat $(BREAKDOWN_TEST)/short.log $(BREAKDOWN_TEST)/silent.log $(BREAKDOWN_TEST)/clock.log
	@echo "power_breakdown fails on a short power table, a missing activity file and a clock power off sign-off's, as it must"
