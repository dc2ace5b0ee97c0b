# Hooks of the layout scripts for what laypnr offers beyond OpenROAD's commands and options

# Nets that must stay within a range of routing layers, such as the clock trunk
proc keep_to_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# Options of the tree builder: a bound on skew, which laypnr would otherwise spend on timing
proc tree_options {max_skew} {
    list -max_skew $max_skew
}

# Options of the detailed router: a limit on its time, after which it stops with what is left
proc route_options {seconds} {
    list -droute_time_limit $seconds
}

# Each input of a gate timed on its own, as the cells' Liberty arcs are. By default laypnr times inputs
# whose edges come from one clock edge as switching together, which sign-off's timer does not.
proc time_inputs_alone {} {
    set_joint_inputs 0
}

# The router's check of the wiring as it stands, with the nets of each marker; it routes nothing
proc check_routing {report} {
    detailed_route -check_only -output_drc $report -verbose 0
}

# Options of the detailed router in a metal-only change: antenna faults are cured by metal bridges
# alone, so that no cell is added
proc metal_only_route_options {} {
    list -bridge_antennas
}
