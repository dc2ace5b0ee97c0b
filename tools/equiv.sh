#!/bin/sh
# Equivalence of a layout netlist with the RTL, in functional mode
# Arguments: netlist, synthesis stages folder, work folder, RTL file list, thread count
set -e
netlist=$1
stages=$2
work=$(realpath -m "$3")
files=$4
threads=$5
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cells=$platform/sg13g2_stdcell_slow_1p08V_125C.lib
macros="RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

# The checker refuses linked paths and inputs beside its job, so the inputs go one folder below
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

libs="--lib $cells"
names="'$cells'"
for macro in $macros; do
    libs="$libs --lib $sram/${macro}_slow_1p08V_125C.lib"
    names="$names, '$sram/${macro}_slow_1p08V_125C.lib'"
done
gatesyn ref --top msr_top $libs -o "$work/in/ref.v" --findings "$work/in/findings.txt" -f "$files" > "$work/ref.log" 2>&1

# Registers are free, since the RTL leaves a few values open (x in the findings) that the netlist
# may fill either way. Test controls are held off, which also holds each scan output at 0.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'msr_top'
verilog_design2_top: 'msr_top'
liberty_files: [$names]
mode: settled
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
log_file: 'equiv.log'
JOB
cd "$work"
eqcheck --config job.yaml > run.log 2>&1
