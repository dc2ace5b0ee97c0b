#!/bin/sh
# Equivalence of two layout netlists of one block, register by register, in functional mode. Exit 0 when
# equal; the report lists the registers whose next state differs.
# Arguments: golden netlist, candidate netlist, work folder, thread count
set -e
golden=$1
candidate=$2
work=$(realpath -m "$3")
threads=$4
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cells=$platform/sg13g2_stdcell_slow_1p08V_125C.lib
macros="RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

# The checker refuses linked paths and inputs beside its job, so the inputs go one folder below
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

names="'$cells'"
for macro in $macros; do
    names="$names, '$sram/${macro}_slow_1p08V_125C.lib'"
done

# Both netlists come from one placed database, so their registers pair by name. Test controls are held off.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'msr_top'
verilog_design2_top: 'msr_top'
liberty_files: [$names]
registers: paired
clock: ['core_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: 1800
max_reported_differences: 1000
search: points
threads: $threads
report_json: 'report.json'
log_file: 'equiv.log'
JOB
cd "$work"
eqcheck --config job.yaml > run.log 2>&1
