# ----------------------------------------------------------------------
# port_skew.tcl: port registers moved toward the mean clock arrival
# ----------------------------------------------------------------------

# Sourced by post_cts.tcl once the constraints are read on the built
# tree. The port registers hang from a few clock gates (input, realigner
# output, metadata output) and from the trunk. In R10 the input group
# sat 47 to 78 ps after the mean arrival at SS, outside the sign-off
# window of 5% of the period. A gate whose group is late is moved up the
# tree, one buffer at a time, onto the net that drives its buffer. A
# trunk register that is late alone is moved the same way. The input
# gate is clocked ahead of the mean, as its section below explains.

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

# The registers behind the data ports, from one path to each endpoint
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

# ======================================================================
# Late gates up the tree
# ======================================================================

set block [ord::get_db_block]
set mean [hds_clock_mean]
dict for {gate_name registers} $::hds_port_groups {
    if {$gate_name in $::hds_input_gates} {
        continue
    }
    set gate [$block findInst $gate_name]
    for {set step 0} {$step < 4} {incr step} {
        lassign [hds_group_offset $registers $mean] offset least most
        utl::info FLW 160 [format "port skew: %s, %d registers, %.1f to %.1f ps from the mean (mean offset %.1f)" \
            $gate_name [llength $registers] $least $most $offset]
        if {$offset < 20.0} {
            break
        }
        set clock_pin [$gate findITerm CLK]
        set parent [hds_parent_net [$clock_pin getNet]]
        if {$parent eq ""} {
            break
        }
        $clock_pin disconnect
        $clock_pin connect $parent
        estimate_parasitics -placement
        utl::info FLW 161 "port skew: $gate_name clocked from [$parent getName]"
    }
}

# ======================================================================
# Input gate ahead of the mean
# ======================================================================

# The input delays count from a reference register near the mean, and
# the timer gives such a delay no credit for the clock path it shares
# with the port register. At FF the 5% derates on the tree open about
# 56 ps between the two, which took about five hold buffers on each
# input bit. The input gate is clocked early instead, its mean at least
# 20 ps ahead of the mean arrival and no register more than 38 ps ahead,
# inside the sign-off window of 41.7 ps.
proc hds_clock_gate_from {gate registers net mean} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    return [hds_group_offset $registers $mean]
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

set input_target -20.0
set input_limit  -38.0
foreach gate_name $::hds_input_gates {
    set gate      [$block findInst $gate_name]
    set registers [dict get $::hds_port_groups $gate_name]
    set clock_pin [$gate findITerm CLK]
    lassign [hds_group_offset $registers $mean] offset least most
    utl::info FLW 160 [format "port skew: %s, %d registers, %.1f to %.1f ps from the mean (mean offset %.1f)" \
        $gate_name [llength $registers] $least $most $offset]

    # Up the tree
    set tried [list [[$clock_pin getNet] getName]]
    while {$offset > $input_target} {
        set home   [$clock_pin getNet]
        set parent [hds_parent_net $home]
        if {$parent eq ""} {
            break
        }
        lappend tried [$parent getName]
        set result [hds_clock_gate_from $gate $registers $parent $mean]
        if {[lindex $result 1] < $input_limit} {
            hds_clock_gate_from $gate $registers $home $mean
            utl::info FLW 164 [format "port skew: %s from %s would reach %.1f ps, kept on %s" \
                $gate_name [$parent getName] [lindex $result 1] [$home getName]]
            break
        }
        lassign $result offset least most
        utl::info FLW 161 "port skew: $gate_name clocked from [$parent getName]"
        utl::info FLW 160 [format "port skew: %s, %d registers, %.1f to %.1f ps from the mean (mean offset %.1f)" \
            $gate_name [llength $registers] $least $most $offset]
    }
    if {$offset <= $input_target} {
        continue
    }

    # Other nets of the ungated tree
    # One buffer of the tree is 25 to 40 ps at SS, more than the window
    # leaves. The buffered nets of the gate's own ungated tree that
    # arrive up to 60 ps before its present net are tried instead, the
    # latest first, and the first one that meets the target is kept.
    set home  [$clock_pin getNet]
    set start [hds_net_arrival $home]
    set candidates {}
    foreach net [hds_tree_nets $home] {
        if {[$net getName] in $tried || [hds_driver $net] eq ""} {
            continue
        }
        set arrival [hds_net_arrival $net]
        if {$arrival ne "" && $arrival < $start && $arrival >= $start - 60.0} {
            lappend candidates [list $net $arrival]
        }
    }
    set best ""
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set net [lindex $candidate 0]
        lassign [hds_clock_gate_from $gate $registers $net $mean] trial trial_least
        if {$trial <= $input_target && $trial_least >= $input_limit} {
            set best $net
            break
        }
    }
    if {$best eq ""} {
        hds_clock_gate_from $gate $registers $home $mean
        utl::warn FLW 165 "port skew: no net of the tree puts $gate_name inside $input_limit to $input_target ps, kept on [$home getName]"
        continue
    }
    lassign [hds_group_offset $registers $mean] offset least most
    utl::info FLW 161 "port skew: $gate_name clocked from [$best getName]"
    utl::info FLW 160 [format "port skew: %s, %d registers, %.1f to %.1f ps from the mean (mean offset %.1f)" \
        $gate_name [llength $registers] $least $most $offset]
}

# ======================================================================
# Trunk registers off the mean
# ======================================================================

# A trunk register more than 30 ps from the mean moves to a buffered net
# of the ungated tree whose driver stands within 20 um and whose arrival
# brings it within 25 ps of the mean, taking its present wire delay as
# unchanged. In R15 every
# late one moved to the net one buffer up, driven up to 90 um away,
# which broke the clock slew limit (143.7 ps at TT on u_ingress/s1_eop)
# and put u_regs/ack_rdata_q 53.9 ps ahead of the mean once routed.
set reach [expr {20.0 * [$block getDbUnitsPerMicron]}]
set moved 0
set kept  0
set trunk_moves {}
foreach entry $::hds_trunk_registers {
    lassign $entry inst pin
    set clock_pin [$inst findITerm CLK]
    sta::find_timing_cmd 1
    set value [hds_arrival $pin]
    if {$value eq "" || abs($value - $mean) < 30.0} {
        continue
    }
    set home  [$clock_pin getNet]
    set start [hds_net_arrival $home]
    if {$start eq ""} {
        incr kept
        continue
    }
    set wire [expr {$value - $start}]
    lassign [$clock_pin getAvgXY] -> pin_x pin_y
    set best ""
    set best_error 1e9
    foreach net [hds_tree_nets $home] {
        set driver [hds_driver $net]
        if {$net eq $home || $driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] -> driver_x driver_y
        if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $reach} {
            continue
        }
        set arrival [hds_net_arrival $net]
        if {$arrival eq ""} {
            continue
        }
        set error [expr {abs($arrival + $wire - $mean)}]
        if {$error <= 25.0 && $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq "" || abs($value - $mean) <= $best_error} {
        incr kept
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    lappend trunk_moves [list $inst $pin $home]
    incr moved
}
estimate_parasitics -placement

# The new net's load changes its wire delay, so a move that lands more
# than 30 ps from the mean is taken back
set mean_now [hds_clock_mean]
set undone 0
foreach move $trunk_moves {
    lassign $move inst pin home
    set value [hds_arrival $pin]
    if {$value ne "" && abs($value - $mean_now) > 30.0} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $home
        incr undone
    }
}
if {$undone > 0} {
    estimate_parasitics -placement
}
utl::info FLW 162 "port skew: $moved trunk port registers of [llength $::hds_trunk_registers] moved to a net nearby, $undone of them back, $kept kept"

set mean [hds_clock_mean]
dict for {gate_name registers} $::hds_port_groups {
    lassign [hds_group_offset $registers $mean] offset least most
    utl::info FLW 163 [format "port skew: %s now %.1f to %.1f ps from the mean" $gate_name $least $most]
}
lassign [hds_group_offset $::hds_trunk_registers $mean] offset least most
utl::info FLW 163 [format "port skew: trunk port registers now %.1f to %.1f ps from the mean" $least $most]
