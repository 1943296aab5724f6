# ----------------------------------------------------------------------
# port_skew_eco.tcl: port registers brought to the mean clock arrival on
# global-route or extracted parasitics
# ----------------------------------------------------------------------
#
# Sourced by post_global_route.tcl after the repair of slew and
# capacitance, on global-route parasitics, and by eco_round2.tcl ahead
# of a round's other edits, with the round's extracted parasitics read,
# so that the hold and setup repair after it sees the moved clocks.
#
# Why here. port_skew.tcl places the port registers after the tree is
# built, on placement parasitics with the clock wires at M5's resistance.
# The routed clock wires are slower than that estimate, and the more so
# the longer a leaf net: on R24's databases the input gate's 512
# registers sat 22.9 ps ahead of the mean after the tree (placement
# parasitics), 57.6 ps ahead at global route and 50.2 ps ahead once
# routed and extracted, at SS. In R28 sign-off read them 27.7 to 61.8 ps
# ahead (444 of them outside the 41.7 ps window), and 30 trunk port
# registers 42 to 96 ps behind, u_ingress/s1_valid the latest.
#
# The step moves clock pins to other nets of the same ungated tree, and
# adds cells only as below:
#   1. An input gate whose registers leave the aim is clocked from the
#      ungated tree's net with a pin within HDS_ECO_PORT_SKEW_REACH um
#      whose predicted arrival keeps every register of the group inside
#      it, the earliest such net first, since the input delays take no
#      credit for the shared clock path and an early input gate costs
#      fewer hold cells. With no such net, up to
#      HDS_ECO_PORT_SKEW_CHAIN buffers (HDS_ECO_PORT_SKEW_BUFFER) in
#      series at the gate's clock pin delay the group, one at a time
#      while its earliest register is ahead of the aim and the next
#      buffer would keep its latest inside.
#   2. A trunk port register outside the aim moves to the ungated tree's
#      net with a pin within HDS_ECO_PORT_SKEW_REACH um of its clock pin
#      whose arrival at that pin lies nearest the mean, if that lies
#      inside the aim.
#   2b. A trunk port register later than the aim with no such net gets a
#      tap buffer of its own (HDS_ECO_PORT_SKEW_TAP_BUFFER) beside it,
#      fed from the ancestor net of its leaf, with a pin within
#      HDS_ECO_PORT_SKEW_TAP_REACH um, whose arrival there plus
#      HDS_ECO_PORT_SKEW_TAP_DELAY lies nearest the mean, inside the aim.
#      At global route in R31, 20 of the 23 trunk port registers sat 42
#      to 102 ps late, and no net of the tree in reach fitted: the south
#      edge's leaves all arrive late. The other late registers of the
#      same leaf net share that tap. On a copy of R34's routed block the first
#      round tapped u_realigner/out_err alone: the others of its leaf
#      then found the new tap as their nearest pin of the ancestor net,
#      with no arrival yet, and were kept at +46 to +47 ps.
#   2c. With delay cells given, a trunk port register earlier than the
#      aim with no such net gets a chain at its own clock pin, chosen as
#      for a gate in 1 (hds_eco_centre_gate). R35's three early event
#      registers of u_ingress (ev_stray, ev_drop_bist, ev_drop_spacing)
#      sat 55 to 58 ps ahead of the mean before its first and second
#      rounds, with no net of the tree in reach at a fitting arrival.
#   3. A trunk port register whose clock pin is over
#      HDS_ECO_PORT_SKEW_SLEW ps of slew at SS gets a buffer
#      (HDS_ECO_PORT_SKEW_BUFFER) of its own at that pin. No net over
#      that slew is a target in steps 1 and 2.
# At global route the clock nets' wires are the global router's: on
# R24's databases they put the input gate's registers 57.6 ps ahead,
# where the routed block read 50.2 ps, and placement parasitics 22.9 ps.
#
# The prediction for a clock pin moved to a net is the extracted arrival
# at that net's pin nearest to it, so it holds the wire to that point and
# not the short stub from it. The moved pins' nets lose their extracted
# parasitics until the round's route; the round's result after the route
# is read again in its log (FLW 235).
#
# The port registers are those behind the data ports with the test
# controls free, as the tree step finds them, and those on the paths of
# every other port in the functional mode (the reset synchroniser among
# them), which sign-off holds to the window too.
#
# The aim is HDS_ECO_PORT_SKEW_AIM ps either side of the mean arrival,
# inside the sign-off window of 5% of the clk period (41.7 ps). The
# arrivals here are the slow corner's with the late derate, about 7%
# over sign-off's, the corner with the widest spread.

source [file join [file dirname [info script]] clock_procs.tcl]
set ::hds_port_skew_dir [file dirname [file normalize [info script]]]

# Names of the chain buffers carry the round (grt for the global-route
# stage) and count on across the rounds of one session
if {![info exists ::hds_port_skew_count]} {
    set ::hds_port_skew_count 0
}

# The input pin on a net nearest to a point, as {iterm distance-in-um};
# pins of instances whose names match exclude are passed over
proc hds_nearest_sink {net x y {exclude ""}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_distance 1e12
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$exclude ne "" && [string match $exclude [[$iterm getInst] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] -> sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [list $best [expr {$best_distance / double($dbu)}]]
}

# The latest slew at an iterm in ps (the slow corner), or ""
proc hds_iterm_slew {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    return [get_property $pin slew_max]
}

# The extracted arrival at an iterm, or ""
proc hds_iterm_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    return [hds_arrival $pin]
}

# The nets of a clock pin's ungated tree, other than its own, with an
# input pin within reach um of the point whose slew at SS is at most
# slew ps, each as {net arrival}: the arrival at that net's pin nearest
# to the point. The slew bound keeps moved pins off the tree's upper
# nets: in R29 the 13 registers moved to them read up to 88.7 ps of
# clock slew at TT, against 60.
#
# A net driven by a cell of this step (port_skew_*) is no target. Such a
# cell drives one gate or a few registers, so each pin moved onto it
# adds a large share of its load, which the arrival read before the move
# does not show: R35's first round moved u_realigner/out_sop and dp_open
# onto u_metadata/port_skew_net_grt_311545, the net of the output gate's
# clock pin, predicting +18.1 ps, and sign-off read out_sop at +65.4 ps
# with 72.1 ps of clock slew at TT.
proc hds_arrivals_in_reach {home x y reach slew} {
    set found {}
    foreach net [hds_tree_nets $home] {
        if {$net eq $home} {
            continue
        }
        set driver [hds_driver $net]
        if {$driver ne "" && [string match "*port_skew_*" [[$driver getInst] getName]]} {
            continue
        }
        set nearest [hds_nearest_sink $net $x $y]
        if {$nearest eq "" || [lindex $nearest 1] > $reach} {
            continue
        }
        set sink_slew [hds_iterm_slew [lindex $nearest 0]]
        if {$sink_slew eq "" || $sink_slew > $slew} {
            continue
        }
        set arrival [hds_iterm_arrival [lindex $nearest 0]]
        if {$arrival ne ""} {
            lappend found [list $net $arrival]
        }
    }
    return $found
}

# The port registers as the tree step finds them (the data ports, test
# controls free), joined by those of every other port in the functional
# mode, which sign-off also holds to the window. The mode is functional
# on return.
proc hds_eco_port_registers {} {
    test_controls_free
    hds_find_port_registers 0
    set groups $::hds_port_groups
    set trunk  $::hds_trunk_registers
    set gates  $::hds_input_gates
    functional_mode
    hds_find_port_registers 1
    set seen [dict create]
    dict for {name registers} $groups {
        foreach entry $registers {
            dict set seen [[lindex $entry 0] getName] 1
        }
    }
    foreach entry $trunk {
        dict set seen [[lindex $entry 0] getName] 1
    }
    dict for {name registers} $::hds_port_groups {
        foreach entry $registers {
            if {![dict exists $seen [[lindex $entry 0] getName]]} {
                dict lappend groups $name $entry
            }
        }
    }
    foreach entry $::hds_trunk_registers {
        if {![dict exists $seen [[lindex $entry 0] getName]]} {
            lappend trunk $entry
        }
    }
    set ::hds_port_groups     $groups
    set ::hds_trunk_registers $trunk
    set ::hds_input_gates     $gates
}

# A gate's group centred on the mean by a chain at its clock pin. A
# single chain buffer of HDS_ECO_PORT_SKEW_BUFFER steps by about 34 ps
# at SS (R31's step at global route), so that R31's input gate, whose
# 523 registers sat 74.5 to 31.1 ps ahead of the mean on its routed
# block (late derate), would end 40.3 ps ahead or 37.3 ps behind with
# one or two, near the edge of the aim either way. The chain therefore
# ends in the buffer (master), which gives the gate's pin a clean edge,
# and has up to max_chain - 1 delay cells ahead of it, chosen from the
# cells' delays as read at the gate's pin, so that their sum comes
# nearest the shift that puts the middle of the group on the mean. The
# shift is read back through the built chain and logged; the chain's
# nets have no extracted wire until the round's route.
proc hds_eco_centre_gate {gate_name clock_pin least most aim master max_chain delay_cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set target [expr {-($least + $most) / 2.0}]
    if {$target <= 0 || $least >= -$aim} {
        utl::info FLW 244 [format "eco round %s: port skew, %s late (%.1f to %.1f ps) and no net in reach, kept" \
            $::hds_eco_round $gate_name $least $most]
        return 0
    }
    lassign [$clock_pin getAvgXY] -> x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set pin_name "$gate_name/CLK"
    # The buffer at the pin, and each cell's delay in its place
    incr ::hds_port_skew_count
    set name port_skew_${::hds_eco_round}_$::hds_port_skew_count
    insert_buffer -buffer_cell $master -load_pins [sta::find_pin $pin_name] \
        -buffer_name $name -net_name port_skew_net_${::hds_eco_round}_$::hds_port_skew_count -location $location
    set driver [hds_driver [$clock_pin getNet]]
    if {$driver eq ""} {
        utl::error FLW 237 "eco round $::hds_eco_round: port skew, no driver at $pin_name after $name"
    }
    set last [$driver getInst]
    set delays [dict create]
    foreach cell [concat $delay_cells [list $master]] {
        replace_cell [get_cells [$last getName]] [lindex [get_lib_cells */$cell] 0]
        sta::find_timing_cmd 1
        set first   [hds_iterm_arrival [$last findITerm A]]
        set arrived [hds_iterm_arrival $clock_pin]
        if {$first eq "" || $arrived eq ""} {
            utl::error FLW 237 "eco round $::hds_eco_round: port skew, no arrival through $name as $cell"
        }
        dict set delays $cell [expr {$arrived - $first}]
    }
    # The master is last in the list, so the buffer stands as it
    set own [dict get $delays $master]
    set read {}
    dict for {cell delay} $delays {
        lappend read [format "%s %.1f" $cell $delay]
    }
    utl::info FLW 244 "eco round $::hds_eco_round: port skew, delays read at $pin_name (ps): [join $read {, }]"
    # The delay cells ahead of it: every multiset of up to max_chain - 1
    # cells, the one whose sum lands nearest the target
    set best {}
    set best_error [expr {abs($target - $own)}]
    set choices [list {}]
    for {set n 1} {$n < $max_chain} {incr n} {
        set longer {}
        foreach choice $choices {
            set from [expr {[llength $choice] ? [lsearch -exact $delay_cells [lindex $choice end]] : 0}]
            foreach cell [lrange $delay_cells $from end] {
                set picked [concat $choice [list $cell]]
                lappend longer $picked
                set sum $own
                foreach c $picked {
                    set sum [expr {$sum + [dict get $delays $c]}]
                }
                if {$most + $sum > $aim} {
                    continue
                }
                if {abs($target - $sum) < $best_error} {
                    set best $picked
                    set best_error [expr {abs($target - $sum)}]
                }
            }
        }
        set choices $longer
    }
    # No chain at all, where the buffer alone already overshoots: it is
    # taken out again (R32's input gate, 30.5 ps ahead to 10.9 ps behind
    # after round 2, would have got 24 ps for a target of 9.8)
    if {abs($target) <= $best_error} {
        remove_buffers [get_cells [$last getName]]
        utl::info FLW 244 [format "eco round %s: port skew, %s kept, %.1f to %.1f ps: the buffer alone (%.1f ps) overshoots the %.1f ps aimed" \
            $::hds_eco_round $gate_name $least $most $own $target]
        return 0
    }
    set chain [list $last]
    foreach cell $best {
        incr ::hds_port_skew_count
        set name port_skew_${::hds_eco_round}_$::hds_port_skew_count
        set head [lindex $chain 0]
        insert_buffer -buffer_cell $cell -load_pins [sta::find_pin "[$head getName]/A"] \
            -buffer_name $name -net_name port_skew_net_${::hds_eco_round}_$::hds_port_skew_count -location $location
        set driver [hds_driver [[$head findITerm A] getNet]]
        if {$driver eq ""} {
            utl::error FLW 237 "eco round $::hds_eco_round: port skew, no driver at [$head getName]/A after $name"
        }
        set chain [linsert $chain 0 [$driver getInst]]
    }
    sta::find_timing_cmd 1
    set first   [hds_iterm_arrival [[lindex $chain 0] findITerm A]]
    set arrived [hds_iterm_arrival $clock_pin]
    if {$first eq "" || $arrived eq ""} {
        utl::error FLW 237 "eco round $::hds_eco_round: port skew, no arrival through the chain at $pin_name"
    }
    set shift [expr {$arrived - $first}]
    utl::info FLW 234 [format "eco round %s: port skew, %s/CLK behind %s and %s (%.1f ps, aimed %.1f), predicted %.1f to %.1f ps" \
        $::hds_eco_round $gate_name [expr {[llength $best] ? [join $best {, }] : "no delay cell"}] $master $shift $target \
        [expr {$least + $shift}] [expr {$most + $shift}]]
    return 1
}

# The trunk port registers as a dict of name to {instance clock-pin}:
# those that hds_eco_port_registers finds, joined by the registers under
# no clock gate that match HDS_ECO_PORT_SKEW_EXTRA (glob patterns of
# instance names). Sign-off counts each of these among its port
# registers, and the search from the ports misses them in some sessions:
# on R36's block it found neither u_ingress/ev_stray nor ev_drop_bist
# (it found both on R35's), and in R37's third round the trial session
# missed dp_open, which the same round's report after its route found;
# the cause was not found. The mode is functional on return.
proc hds_eco_trunk_registers_named {} {
    set block [ord::get_db_block]
    hds_eco_port_registers
    set registers [dict create]
    foreach entry $::hds_trunk_registers {
        dict set registers [[lindex $entry 0] getName] $entry
    }
    foreach pattern $::env(HDS_ECO_PORT_SKEW_EXTRA) {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
                continue
            }
            incr found
            if {[dict exists $registers [$inst getName]] || [hds_gate_of $inst] ne ""} {
                continue
            }
            dict set registers [$inst getName] [list $inst [sta::find_pin "[$inst getName]/CLK"]]
            utl::info FLW 262 "port skew: [$inst getName] added to the trunk port registers"
        }
        if {$found == 0} {
            utl::error FLW 261 "port skew: no register matches $pattern"
        }
    }
    return $registers
}

# A tap: a cell of master at location (um) in front of a register's
# clock pin, fed from net; returns the cell
proc hds_eco_tap {clock_pin master location net} {
    set name [[$clock_pin getInst] getName]
    incr ::hds_port_skew_count
    set cell_name port_skew_${::hds_eco_round}_$::hds_port_skew_count
    # A delay cell is dont_use in the flow (the platform's *xp* pattern):
    # freed for this insertion only, as hold_leftovers.tcl does
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
            set barred 1
        }
    }
    if {$barred} {
        unset_dont_use [get_lib_cells */$master]
    }
    insert_buffer -buffer_cell $master -load_pins [sta::find_pin "$name/CLK"] \
        -buffer_name $cell_name -net_name port_skew_net_${::hds_eco_round}_$::hds_port_skew_count \
        -location $location
    if {$barred} {
        set_dont_use [get_lib_cells */$master]
    }
    # The tool prefixes and numbers the name: the cell is read back as
    # the driver of the clock pin
    set driver [hds_driver [$clock_pin getNet]]
    if {$driver eq ""} {
        utl::error FLW 237 "eco round $::hds_eco_round: port skew, no driver at $name/CLK after $cell_name"
    }
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
    return [$driver getInst]
}

# 2t. With HDS_ECO_PORT_SKEW_TRIAL on, in a resumed round: the trunk port
# registers' edits are chosen by trial in a session of its own on the
# round's block as written (port_skew_trial.tcl), and made here, in
# place of steps 2 to 2c. The plan is kept beside the block.
proc hds_eco_port_skew_trial {database sdc spef} {
    set plan [file join $::env(RESULTS_DIR) 6_1_port_skew_plan$::hds_eco_round.txt]
    file delete -force $plan
    set ::env(HDS_TRIAL_DB)    $database
    set ::env(HDS_TRIAL_SDC)   $sdc
    set ::env(HDS_TRIAL_SPEF)  $spef
    set ::env(HDS_TRIAL_PLAN)  $plan
    set ::env(HDS_TRIAL_ROUND) $::hds_eco_round
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [file join $::hds_port_skew_dir port_skew_trial.tcl] >@ stdout 2>@ stderr
    if {![file exists $plan]} {
        utl::error FLW 267 "eco round $::hds_eco_round: port skew trial wrote no plan $plan"
    }
    set block [ord::get_db_block]
    set file [open $plan]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    # Output nets of the trial session's taps, by their names there
    set tap_nets [dict create]
    set made 0
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign $line kind name net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 267 "eco round $::hds_eco_round: port skew plan names no register $name"
        }
        if {[dict exists $tap_nets $net_name]} {
            set net [dict get $tap_nets $net_name]
        } else {
            set net [$block findNet $net_name]
        }
        if {$net eq "NULL"} {
            utl::error FLW 267 "eco round $::hds_eco_round: port skew plan names no net $net_name"
        }
        set clock_pin [$inst findITerm CLK]
        if {$kind eq "move"} {
            set predicted [lindex $line 3]
            $clock_pin disconnect
            $clock_pin connect $net
            utl::info FLW 268 [format "eco round %s: port skew, %s moved to %s, predicted %+.1f ps by trial" \
                $::hds_eco_round $name [$net getName] $predicted]
        } elseif {$kind eq "tap"} {
            lassign $line - - - master x y predicted trial_net
            set cell [hds_eco_tap $clock_pin $master [list $x $y] $net]
            dict set tap_nets $trial_net [$clock_pin getNet]
            utl::info FLW 268 [format "eco round %s: port skew, %s behind a %s (%s) at (%.1f, %.1f) fed from %s, predicted %+.1f ps by trial" \
                $::hds_eco_round $name $master [$cell getName] $x $y [$net getName] $predicted]
        } else {
            utl::error FLW 267 "eco round $::hds_eco_round: port skew plan line not read: $line"
        }
        incr made
    }
    utl::info FLW 268 "eco round $::hds_eco_round: port skew, $made trial edits made from $plan"
}

proc hds_eco_port_skew {aim reach master max_chain slew {tap_master ""} {tap_reach 0} {tap_delay 0} {delay_cells ""} {gate_aim 0} {trunk_step 1}} {
    set block [ord::get_db_block]
    set tapped 0
    set dbu   [$block getDbUnitsPerMicron]
    hds_eco_port_registers
    set mean [hds_clock_mean]
    set moved_gates 0
    set moved_registers 0

    # 1. Input gates; with delay cells given, every gate of port registers
    set gate_names $::hds_input_gates
    if {$delay_cells ne ""} {
        set gate_names [dict keys $::hds_port_groups]
    }
    foreach gate_name $gate_names {
        set gate      [$block findInst $gate_name]
        if {$gate eq "NULL"} {
            utl::error FLW 243 "eco round $::hds_eco_round: port skew, no gate $gate_name"
        }
        set registers [dict get $::hds_port_groups $gate_name]
        set clock_pin [$gate findITerm CLK]
        set home      [$clock_pin getNet]
        lassign [hds_group_offset $registers $mean] offset least most
        utl::info FLW 232 [format "eco round %s: port skew, %s, %d registers, %.1f to %.1f ps from the mean" \
            $::hds_eco_round $gate_name [llength $registers] $least $most]
        # A gate other than the inputs' is moved only outside gate_aim:
        # it clocks unit registers too, and moving it shifts their paths
        set limit $aim
        if {$gate_name ni $::hds_input_gates && $gate_aim > 0} {
            set limit $gate_aim
        }
        if {$least >= -$limit && $most <= $limit} {
            continue
        }
        set now [hds_iterm_arrival $clock_pin]
        if {$now eq ""} {
            utl::warn FLW 233 "eco round $::hds_eco_round: port skew, no arrival at $gate_name/CLK, gate kept"
            continue
        }
        lassign [$clock_pin getAvgXY] -> gate_x gate_y
        set best ""
        set best_shift 0.0
        foreach candidate [hds_arrivals_in_reach $home $gate_x $gate_y $reach $slew] {
            lassign $candidate net arrival
            set shift [expr {$arrival - $now}]
            if {$least + $shift < -$limit || $most + $shift > $limit} {
                continue
            }
            if {$best eq "" || $shift < $best_shift} {
                set best $net
                set best_shift $shift
            }
        }
        if {$best ne ""} {
            $clock_pin disconnect
            $clock_pin connect $best
            incr moved_gates
            utl::info FLW 234 [format "eco round %s: port skew, %s clocked from %s instead of %s, predicted %.1f to %.1f ps" \
                $::hds_eco_round $gate_name [$best getName] [$home getName] \
                [expr {$least + $best_shift}] [expr {$most + $best_shift}]]
            continue
        }
        # No net of the tree lies in reach at a fitting arrival: buffers
        # in series at the gate's clock pin delay the group instead. The
        # shift is read as the chain's own delay, since the changed net
        # lost its extracted wire.
        if {$delay_cells ne ""} {
            incr moved_gates [hds_eco_centre_gate $gate_name $clock_pin $least $most $limit $master $max_chain $delay_cells]
            continue
        }
        lassign [$clock_pin getAvgXY] -> x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set chain {}
        set shift 0.0
        while {$least + $shift < -$limit && [llength $chain] < $max_chain} {
            if {[llength $chain] > 0 && $most + $shift + $shift / [llength $chain] > $limit} {
                break
            }
            incr ::hds_port_skew_count
            set name port_skew_${::hds_eco_round}_$::hds_port_skew_count
            insert_buffer -buffer_cell $master -load_pins [get_pins $gate_name/CLK] \
                -buffer_name $name -net_name port_skew_net_${::hds_eco_round}_$::hds_port_skew_count -location $location
            # The tool prefixes and numbers the name: the new buffer is
            # read back as the driver of the gate's clock pin
            set driver [hds_driver [$clock_pin getNet]]
            if {$driver eq ""} {
                utl::error FLW 237 "eco round $::hds_eco_round: port skew, no driver at $gate_name/CLK after $name"
            }
            lappend chain [$driver getInst]
            sta::find_timing_cmd 1
            set first   [hds_iterm_arrival [[lindex $chain 0] findITerm A]]
            set arrived [hds_iterm_arrival $clock_pin]
            if {$first eq "" || $arrived eq ""} {
                utl::error FLW 237 "eco round $::hds_eco_round: port skew, no arrival through $name"
            }
            set shift [expr {$arrived - $first}]
        }
        incr moved_gates
        utl::info FLW 234 [format "eco round %s: port skew, %d %s in series at %s/CLK, %.1f ps, predicted %.1f to %.1f ps" \
            $::hds_eco_round [llength $chain] $master $gate_name $shift \
            [expr {$least + $shift}] [expr {$most + $shift}]]
    }

    # 2. Trunk port registers. A tap of 2b serves every other late
    # register of the same leaf net that found no net either, also one
    # met before the tap: they share the leaf's arrival. The round's new
    # taps have no arrival yet, so the search for a tap passes over them.
    set taps [dict create]
    set late_kept {}
    set chained 0
    set trunk_entries $::hds_trunk_registers
    if {!$trunk_step} {
        set trunk_entries {}
    }
    foreach entry $trunk_entries {
        lassign $entry inst pin
        set value [hds_arrival $pin]
        if {$value eq "" || abs($value - $mean) <= $aim} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set home      [$clock_pin getNet]
        lassign [$clock_pin getAvgXY] -> pin_x pin_y
        set tried {}
        set best ""
        set best_error [expr {abs($value - $mean)}]
        foreach candidate [hds_arrivals_in_reach $home $pin_x $pin_y $reach $slew] {
            lassign $candidate net arrival
            set error [expr {abs($arrival - $mean)}]
            if {$error <= $aim && $error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best eq "" && $value > $mean + $aim && [dict exists $taps [$home getName]]} {
            lappend late_kept [list $inst $home $value ""]
            continue
        }
        if {$best eq "" && $value > $mean + $aim && $tap_master ne ""} {
            # 2b. A late register with no net in reach: a tap buffer of its
            # own from the ancestor net of its leaf whose arrival at its
            # pin nearest the register, plus the tap's delay, lies nearest
            # the mean, inside the aim
            set tap ""
            set tap_error [expr {abs($value - $mean)}]
            set tap_arrival 0.0
            for {set net [hds_parent_net $home]} {$net ne ""} {set net [hds_parent_net $net]} {
                set nearest [hds_nearest_sink $net $pin_x $pin_y "*port_skew_${::hds_eco_round}_*"]
                if {$nearest eq ""} {
                    lappend tried "[$net getName]: no pin"
                    continue
                }
                set sink [lindex $nearest 0]
                set arrival [hds_iterm_arrival $sink]
                lappend tried [format "%s: %s/%s at %.1f um, %s" [$net getName] [[$sink getInst] getName] \
                    [[$sink getMTerm] getName] [lindex $nearest 1] \
                    [expr {$arrival eq "" ? "no arrival" : [format "%+.1f ps" [expr {$arrival - $mean}]]}]]
                if {[lindex $nearest 1] > $tap_reach || $arrival eq ""} {
                    continue
                }
                set error [expr {abs($arrival + $tap_delay - $mean)}]
                if {$error <= $aim && $error < $tap_error} {
                    set tap $net
                    set tap_error $error
                    set tap_arrival $arrival
                }
            }
            if {$tap ne ""} {
                set name [[hds_eco_tap $clock_pin $tap_master \
                    [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] $tap] getName]
                incr tapped
                dict set taps [$home getName] [list [$clock_pin getNet] $name \
                    [expr {$tap_arrival + $tap_delay - $mean}]]
                utl::info FLW 242 [format "eco round %s: port skew, %s from %+.1f ps to a %s tap on %s, predicted %+.1f ps (%.1f ps at the tap point)" \
                    $::hds_eco_round [$inst getName] [expr {$value - $mean}] $tap_master [$tap getName] \
                    [expr {$tap_arrival + $tap_delay - $mean}] [expr {$tap_arrival - $mean}]]
                continue
            }
        }
        if {$best eq ""} {
            if {$value > $mean + $aim && $tap_master ne ""} {
                lappend late_kept [list $inst $home $value [join $tried {; }]]
                continue
            }
            # 2c. An early register with no net in reach: a chain at its
            # own clock pin, built as for a gate
            if {$value < $mean - $aim && $delay_cells ne ""} {
                set offset [expr {$value - $mean}]
                if {[hds_eco_centre_gate [$inst getName] $clock_pin $offset $offset $aim $master $max_chain $delay_cells]} {
                    incr chained
                    continue
                }
            }
            utl::info FLW 234 [format "eco round %s: port skew, %s at %+.1f ps, no net within %s um inside the aim, kept" \
                $::hds_eco_round [$inst getName] [expr {$value - $mean}] $reach]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved_registers
        utl::info FLW 234 [format "eco round %s: port skew, %s from %+.1f ps to %s, predicted %+.1f ps" \
            $::hds_eco_round [$inst getName] [expr {$value - $mean}] [$best getName] $best_error]
    }
    # Late registers of a leaf net with a tap share it
    foreach entry $late_kept {
        lassign $entry inst home value tried
        if {[dict exists $taps [$home getName]]} {
            lassign [dict get $taps [$home getName]] tap_net tap_name predicted
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $tap_net
            incr tapped
            utl::info FLW 242 [format "eco round %s: port skew, %s from %+.1f ps to the tap %s of its leaf %s, predicted %+.1f ps" \
                $::hds_eco_round [$inst getName] [expr {$value - $mean}] $tap_name [$home getName] $predicted]
            continue
        }
        utl::info FLW 234 [format "eco round %s: port skew, %s at %+.1f ps, no net within %s um inside the aim, kept" \
            $::hds_eco_round [$inst getName] [expr {$value - $mean}] $reach]
        if {$tried ne ""} {
            utl::info FLW 250 "eco round $::hds_eco_round: port skew, tap points read for [$inst getName]: $tried"
        }
    }
    utl::info FLW 235 "eco round $::hds_eco_round: port skew, $moved_gates input gates and $moved_registers trunk port registers moved, $tapped tapped, $chained early ones chained"

    # 3. A port register whose clock pin is over the slew bound (an upper
    # net of the tree, where an earlier round moved it) gets a buffer of
    # its own at that pin; its delay is read back and logged.
    set buffered 0
    foreach entry $::hds_trunk_registers {
        lassign $entry inst pin
        set clock_pin [$inst findITerm CLK]
        set pin_slew  [hds_iterm_slew $clock_pin]
        if {$pin_slew eq "" || $pin_slew <= $slew} {
            continue
        }
        set before [hds_arrival $pin]
        lassign [$clock_pin getAvgXY] -> x y
        incr ::hds_port_skew_count
        insert_buffer -buffer_cell $master -load_pins [get_pins [get_full_name $pin]] \
            -buffer_name port_skew_${::hds_eco_round}_$::hds_port_skew_count \
            -net_name port_skew_net_${::hds_eco_round}_$::hds_port_skew_count \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        sta::find_timing_cmd 1
        set after [hds_arrival $pin]
        incr buffered
        utl::info FLW 238 [format "eco round %s: port skew, %s at %.1f ps of clock slew gets %s, now %+.1f ps from the mean (was %+.1f)" \
            $::hds_eco_round [$inst getName] $pin_slew $master [expr {$after - $mean}] [expr {$before - $mean}]]
    }
    utl::info FLW 238 "eco round $::hds_eco_round: port skew, $buffered port registers buffered for clock slew"
    functional_mode
}

# The port registers' place against the mean, for the round's log
proc hds_eco_port_skew_report {label} {
    hds_eco_port_registers
    set mean [hds_clock_mean]
    set groups $::hds_port_groups
    dict set groups trunk $::hds_trunk_registers
    dict for {name registers} $groups {
        if {[llength $registers] == 0} {
            continue
        }
        lassign [hds_group_offset $registers $mean] offset least most
        utl::info FLW 235 [format "eco round %s %s: port skew, %s, %d registers, %.1f to %.1f ps from the mean %.1f ps" \
            $::hds_eco_round $label $name [llength $registers] $least $most $mean]
    }
    functional_mode
}
