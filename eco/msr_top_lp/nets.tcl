# Nets of release 1.3's netlist that the fixes of release 1.5 read, found by their registers, and the
# edits that rewire them. Sourced by the ECO stage and by the patch of the synthesized netlist.

proc inst_named {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "the start database has no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[plain_name $inst]/$pin is not connected" }
    return $net
}

proc net_name {net} { string map {\\ ""} [$net getName] }

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dll)|lgcp} [$master getName]]}
}

# Register outputs, ports and tie nets that a net's logic reads
proc cone_leaves {net} {
    set name [net_name $net]
    if {[info exists ::cone_memo($name)]} { return $::cone_memo($name) }
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver] || [is_register [$driver getInst]]
        || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set ::cone_memo($name) [list $name]
        return $::cone_memo($name)
    }
    set found {}
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[cone_leaves [$iterm getNet]]
        }
    }
    set ::cone_memo($name) [lsort -unique $found]
    return $::cone_memo($name)
}

# Nets of a register's next-state logic, nearest first, to the given depth
proc fanin_nets {net depth} {
    set level [list $net]
    set found {}
    for {set step 0} {$step <= $depth} {incr step} {
        set next {}
        foreach net $level {
            if {$net in $found} continue
            lappend found $net
            set driver [net_driver $net]
            if {$driver eq "" || [string match "*dbBTerm*" $driver] || [is_register [$driver getInst]]} continue
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set level $next
    }
    return $found
}

# FR-1: the free's hit on each candidate entry
# free_hit of slicer m, entry e is the logic whose only inputs are the free's valid and slot, the entry's
# valid bit and its seven slot bits. It feeds the entry's frees_slot register, among whose next-state
# nets it is looked up. An entry's valid register must hold while its free hit is high, so its next state
# becomes the old one ORed with the hit (the hit implies that the entry is valid).
set slot_bits 7
set entries {}
for {set slicer 0} {$slicer < 3} {incr slicer} {
    for {set entry 0} {$entry < 8} {incr entry} {
        set prefix "u_cand_mgr.g_slicer\\\[$slicer\\\]"
        set valid [inst_named "$prefix.valid_q\\\[$entry\\\]\$_DFFE_PP0P_"]
        set frees [inst_named "$prefix.frees_slot_q\\\[$entry\\\]\$_DFFE_PP0P_"]
        set hit ""
        foreach net [fanin_nets [pin_net $frees D] 3] {
            set leaves [cone_leaves $net]
            set slot 0
            set has_valid 0
            set has_free 0
            set other 0
            foreach leaf $leaves {
                if {$leaf eq "u_cand_mgr.g_slicer\[$slicer\].valid_q\[$entry\]"} {
                    set has_valid 1
                } elseif {$leaf eq "u_merge_out.free_valid"} {
                    set has_free 1
                } elseif {[string match "u_cand_mgr.g_slicer\\\[$slicer\\\].g_entry\\\[$entry\\\].slot_q\\\[*\\\]" $leaf]} {
                    incr slot
                } elseif {![string match "u_merge_out.free_slot\\\[*\\\]" $leaf]} {
                    set other 1
                }
            }
            if {$has_valid && $has_free && $slot == $slot_bits && !$other} {
                set hit $net
                break
            }
        }
        if {$hit eq ""} { error "no free hit found for slicer $slicer entry $entry" }
        lappend entries [list $slicer $entry $valid [pin_net $valid D] $hit]
        puts "FR-1: slicer $slicer entry $entry: next state [net_name [pin_net $valid D]], free hit [net_name $hit]"
    }
}

# FR-2: the merge's choice of way for a copy that matches nothing
# Way 0 is taken when it is invalid or sent, which the netlist forms as nand(way_valid[0], !way_sent[0])
# and reads both in the choice of way 1 and in the choice of a new entry. With !way_sent[0] replaced by
# nand(way_valid[1], way_sent[0]), way 0 is taken when it is invalid, or sent while way 1 is valid, and
# the new-entry choice, an OR with way 1 free, is unchanged.
set valid0 [pin_net [inst_named "u_merge_out.way_valid\\\[0\\\]\$_DFFE_PP_"] Q]
set valid1 [pin_net [inst_named "u_merge_out.way_valid\\\[1\\\]\$_DFFE_PP_"] Q]
set sent0 [pin_net [inst_named "u_merge_out.way_sent\\\[0\\\]\$_DFFE_PP_"] Q]
set way0_free {}
foreach iterm [$valid0 getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_nand2_1"} continue
    foreach input {A B} {
        set other [pin_net $inst $input]
        if {$other eq $valid0} continue
        set driver [net_driver $other]
        if {$driver ne "" && ![string match "*dbBTerm*" $driver]
            && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]
            && [pin_net [$driver getInst] A] eq $sent0} {
            lappend way0_free [list $inst $input]
        }
    }
}
if {[llength $way0_free] != 1} { error "[llength $way0_free] gates form way 0's free test, one expected" }
lassign [lindex $way0_free 0] way0_gate way0_pin
puts "FR-2: way 0 free test [plain_name $way0_gate], its !way_sent\[0\] input $way0_pin"

# Rewiring
set touched {}
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

proc new_net {name} {
    if {[[block] findNet $name] ne "NULL"} { error "the start database already has a net $name" }
    set net [odb::dbNet_create [block] $name]
    $net setSigType SIGNAL
    return $net
}
