# msr_top hand-off views from the routed database: abstract, netlists and parasitics

source flow/msr_top/setup.tcl
source flow/lib.tcl

set out $::env(VIEWS_DIR)
open_stage final

# Abstract
# Every layer that the block uses is blocked over the whole die. The finishing script then cuts
# the pins out of the blockage and puts in the antenna figures below where the writer left them out.
write_abstract_lef -bloat_occupied_layers $out/abstract.lef

# Antenna figures of the pins
# A pin's gate area is that of every cell input on its net, its diffusion area that of the
# drivers and diodes there, both from the cells' LEF.
set file [open $out/antenna.txt w]
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [[block] getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [[$bterm getNet] getITerms] {
        set mterm [$iterm getMTerm]
        set model [$mterm getDefaultAntennaModel]
        if {$model ne "NULL" && $model ne ""} {
            foreach pair [$model getGateArea] { set gate [expr {$gate + [lindex $pair 0]}] }
        }
        foreach pair [$mterm getDiffArea] { set diffusion [expr {$diffusion + [lindex $pair 0]}] }
    }
    puts $file [format "%s %s %.4f %.4f" [$bterm getName] [$bterm getIoType] $gate $diffusion]
}
close $file

# Spacing of the blocked layers, kept clear around each pin
set file [open $out/spacing.txt w]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    puts $file "$name [to_um [[[ord::get_db_tech] findLayer $name] getSpacing]]"
}
close $file

# Netlists
write_verilog -remove_cells $fill_cells $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/$design.pg.v

# Parasitics at nominal; the corners' copies scale them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.nominal.spef
close [open $out/layout.done w]
