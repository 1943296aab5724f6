# ----------------------------------------------------------------------
# clock_procs.tcl: clock arrivals, tree nets and port registers
# ----------------------------------------------------------------------

# Shared by port_skew.tcl, after the tree is built (placement
# parasitics), and by port_skew_eco.tcl at global route (global-route
# parasitics) and in the routed-block repair (extracted parasitics). Arrivals are the latest over the loaded
# corners, in ps.

# The flow constraints leave scan_en and test_mode free; these set and
# clear the functional mode (used by eco.tcl, port_skew_eco.tcl and
# post_global_route.tcl)
proc functional_mode {} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

proc test_controls_free {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

proc hds_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
        if {$path ne "NULL" && [string first "clk ^ (clock prop)" [sta::Path_tag $path]] >= 0} {
            return [sta::time_sta_ui [sta::Path_arrival $path]]
        }
    }
    return ""
}

proc hds_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock net one buffer above a net, or "" at a gate or the port
proc hds_parent_net {net} {
    set driver [hds_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match CLKBUF* [[$inst getMaster] getName]]} {
        return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    return [$input getNet]
}

# The clock gate above a register, or "" for the trunk
proc hds_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [hds_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            return $gate
        }
        set net [hds_parent_net $net]
        if {$net eq ""} {
            return ""
        }
    }
}

proc hds_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc hds_clock_mean {} {
    sta::find_timing_cmd 1
    set values {}
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk] {
        set value [hds_arrival $pin]
        if {$value ne ""} {
            lappend values $value
        }
    }
    return [hds_mean $values]
}

# ======================================================================
# Port registers by clock gate
# ======================================================================

# Sets ::hds_port_groups (gate name to a list of {instance clock-pin}),
# ::hds_input_gates (the gates of the data inputs' port registers) and
# ::hds_trunk_registers (port registers under no gate).
#
# Sign-off holds every register on a port path in the functional mode to
# the window: in R28 it counted 1,594 on clk where the data ports alone
# give 1,560. With all_ports 1 the other ports (the resets, the AHB and
# test ports) are taken as well, for the groups and the trunk, and the
# caller sets the functional mode first; only the data inputs' gates
# count as input gates either way.
proc hds_find_port_registers {{all_ports 0}} {
    sta::find_timing_cmd 1
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set other_inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {![string match in_* $name] && $name ni $clock_ports} {
            lappend other_inputs $port
        }
    }
    set other_outputs {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {![string match out_* $name] && ![string match meta_* $name]} {
            lappend other_outputs $port
        }
    }
    # The registers behind the ports, from one path to each endpoint
    set input_cells {}
    foreach path [find_timing_paths -from [get_ports {in_*}] -path_delay max \
                      -group_path_count 5000 -endpoint_path_count 1] {
        lappend input_cells [[get_property $path endpoint] instance]
    }
    set output_cells {}
    foreach path [find_timing_paths -to [get_ports {out_* meta_*}] -path_delay max \
                      -group_path_count 5000 -endpoint_path_count 1] {
        lappend output_cells [[get_property $path startpoint] instance]
    }
    if {!$all_ports} {
        set other_inputs  {}
        set other_outputs {}
    }
    if {[llength $other_inputs] > 0} {
        foreach path [find_timing_paths -from $other_inputs -path_delay max \
                          -group_path_count 5000 -endpoint_path_count 1] {
            lappend output_cells [[get_property $path endpoint] instance]
        }
    }
    if {[llength $other_outputs] > 0} {
        foreach path [find_timing_paths -to $other_outputs -path_delay max \
                          -group_path_count 5000 -endpoint_path_count 1] {
            lappend output_cells [[get_property $path startpoint] instance]
        }
    }
    set clk_pins [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk] {
        dict set clk_pins [get_full_name $pin] 1
    }
    set ::hds_port_groups [dict create]
    set ::hds_input_gates {}
    set ::hds_trunk_registers {}
    set seen [dict create]
    foreach cell [concat $input_cells $output_cells] {
        if {$cell eq "NULL" || [dict exists $seen $cell]} {
            continue
        }
        dict set seen $cell 1
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        # Registers of the other clocks (tck, hclk) are left out
        if {![dict exists $clk_pins [get_full_name [$cell find_pin CLK]]]} {
            continue
        }
        set entry [list $inst [$cell find_pin CLK]]
        set gate [hds_gate_of $inst]
        if {$gate eq ""} {
            lappend ::hds_trunk_registers $entry
        } else {
            dict lappend ::hds_port_groups [$gate getName] $entry
            if {$cell in $input_cells && [$gate getName] ni $::hds_input_gates} {
                lappend ::hds_input_gates [$gate getName]
            }
        }
    }
}

proc hds_group_offset {registers mean} {
    sta::find_timing_cmd 1
    set values {}
    foreach entry $registers {
        set value [hds_arrival [lindex $entry 1]]
        if {$value ne ""} {
            lappend values [expr {$value - $mean}]
        }
    }
    return [list [hds_mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc hds_net_arrival {net} {
    set driver [hds_driver $net]
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL"} {
        return ""
    }
    return [hds_arrival $pin]
}

# Every buffered net of the ungated tree that holds a net
proc hds_tree_nets {net} {
    set root $net
    while {[hds_parent_net $root] ne ""} {
        set root [hds_parent_net $root]
    }
    set tree     {}
    set frontier [list $root]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            lappend tree $net
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match CLKBUF* $master])} {
                    set output [[$iterm getInst] findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $tree
}
