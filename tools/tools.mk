# Commands of the synthesis, layout, simulation and equivalence tools

THREADS := 6

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# synth_run: netlist folder, log
synth_run = DESIGN=$(DESIGN) SYNTH_DIR=$(1) THREADS=$(THREADS) RTL_FILES=$(RTL_FILES) SYNTH_SDC=$(FUNC_SDC) \
	$(SYNTH) --run-record $(1)/run.json tools/synth.tcl > $(2) 2>&1

# pnr_run: stage script, log
pnr_run = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1

# Log lines of a layout run in which a constraint or command matched nothing
PNR_UNMATCHED := \[WARNING STA-[0-9]*\].*(not found|does nothing)

# sim_run: file list, top, seed
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# equiv_run: job file
equiv_run = $(EQUIV) --config $(1)

# equiv_layout: netlist, synthesis stages, work folder; passes only on a proof of equivalence
equiv_layout = sh tools/equiv.sh $(1) $(2) $(3) $(RTL_FILES) $(THREADS)

# equiv_netlists: golden netlist, candidate netlist, work folder; a sweep of every register pair, whose
# report equiv_differs holds to a list of the registers that must differ (and no others)
equiv_netlists = sh tools/equiv_netlists.sh $(1) $(2) $(3) $(THREADS)
equiv_differs = python3 tools/equiv_points.py $(1)/report.json $(2)

# gate_sim_run: file list, top, SDF file annotated on the top's instance dut with its early delays
gate_sim_run = $(SIM) sim -f $(1) --top $(2) --seed 1 -sdf min:$(2).dut=$(3) --threads $(THREADS) --build-threads $(THREADS)
