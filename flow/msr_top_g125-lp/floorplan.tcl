# msr_top floorplan of release 1.4: the block's, with the whole channel east of the merge macro kept free

source flow/msr_top/floorplan.tcl

# The keep-out leaves rows in the last 20 um of the wider channel, where the power grid cannot reach the
# rails and cells would take tracks from the wires that pass. Those rows are taken out.
set merge_box [[lindex [instances_of $merge_master] 0] getBBox]
set keepout [um $side_keepout]
set removed 0
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$merge_box xMax] && [$box yMax] > [$merge_box yMin] - $keepout && [$box yMin] < [$merge_box yMax] + $keepout} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed rows taken out of the channel east of the merge macro"

save_stage floorplan
