# ----------------------------------------------------------------------
# eco_procs.tcl: procedures of the routed-block repair
# ----------------------------------------------------------------------
#
# Sourced by eco.tcl, the repair in the fill stage, and by
# eco_resume.tcl, which runs a later round on a block that the stage
# has already repaired. eco_round2.tcl uses them too.

# A stage that rewrites the repaired block keeps the block it found as
# kept, and a rerun of the stage starts again from that kept block
proc eco_start_from_kept {database kept label} {
    if {![file exists $database]} {
        utl::error FLW 245 "$label: no repaired block $database"
    }
    if {[file exists $kept]} {
        file copy -force $kept $database
        utl::info FLW 246 "$label: starts again from $kept"
    } else {
        # A copy keeps its source's date; the kept start takes the time
        # it was made, so that flow-final's chain keeps it when the step
        # that made it is run again, and drops it only once an earlier
        # step has written a newer block (flow.mk)
        file copy $database $kept
        file mtime $kept [clock seconds]
    }
}

# Extraction drops the router's patches from the database, so the
# routed block is extracted in a session of its own, and this one only
# once its result is written
proc eco_extract {database name} {
    set spef   [file join $::env(RESULTS_DIR) $name.spef]
    set script [file join $::env(RESULTS_DIR) $name.tcl]
    set file   [open $script w]
    puts $file "read_db $database"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $file "write_spef $spef"
    close $file
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc eco_setup {label} {
    set scene [sta::find_scene slow]
    set slack [sta::worst_slack_scene $scene max]
    utl::info FLW 171 [format "eco %s: setup at SS %.1f ps (TNS %.3f ns), functional mode" \
        $label [expr {$slack * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
    return [expr {$slack < 0}]
}

proc eco_hold {label} {
    set scene [sta::find_scene fast]
    set slack [sta::worst_slack_scene $scene min]
    utl::info FLW 175 [format "eco %s: hold at FF %.1f ps (TNS %.3f ns), test controls free" \
        $label [expr {$slack * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    return [expr {$slack < 0}]
}

proc eco_electrical {label} {
    set slew [sta::max_slew_violation_count]
    set cap  [sta::max_capacitance_violation_count]
    utl::info FLW 174 "eco $label: $slew slew and $cap capacitance violations, test controls free"
    return [expr {$slew > 0 || $cap > 0}]
}

# Hold repair before routing leaves chains of buffers on paths that no
# longer need all of them, and each costs about 65 ps at SS. A hold
# buffer on a failing setup path goes when the hold slack through its
# output, with the test controls free, keeps the margin once its own
# delay at FF is taken off.
# A hold repair buffer (holdN), at the top or inside a unit: the flat
# block keeps the unit's path in the name (g_extractor[10].u_extractor/
# hold7817). The trim below matches the name's start, so it sees only
# the top's buffers; the split uses this.
proc eco_is_hold_buffer {name} {
    return [regexp {(^|/)hold[0-9]+$} $name]
}

# A buffer's delay on the early arrivals (the later of its two edges),
# or "" where an edge has no arrival
proc eco_buffer_delay_min {name} {
    set input  [get_pins $name/A]
    set output [get_pins $name/Y]
    set delay ""
    foreach edge {rise fall} {
        set late  [get_property $output arrival_min_$edge]
        set early [get_property $input arrival_min_$edge]
        if {[string is double -strict $late] && [string is double -strict $early] &&
            abs($late) < 1e6 && abs($early) < 1e6} {
            set delay [expr {$delay eq "" ? $late - $early : max($delay, $late - $early)}]
        }
    }
    return $delay
}

proc trim_hold_buffers {margin} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            # Top-level names only: with the units' buffers too (R31's
            # first fill stage), remove_buffers on the routed block
            # stopped the stage with GRT-0703 at its first buffer
            if {$inst eq "NULL" || ![string match hold* [get_name $inst]] ||
                [get_property $pin direction] ne "output"} {
                continue
            }
            dict set candidates [get_full_name $inst] 1
        }
    }
    test_controls_free
    set removed 0
    foreach name [dict keys $candidates] {
        set cells [get_cells -quiet $name]
        if {[llength $cells] != 1} {
            continue
        }
        set output [get_pins $name/Y]
        set delay  [eco_buffer_delay_min $name]
        set slack [get_property $output slack_min]
        if {$delay eq "" || ![string is double -strict $slack] || $slack - $delay < $margin} {
            continue
        }
        remove_buffers $cells
        incr removed
    }
    utl::info FLW 176 "eco: $removed of [dict size $candidates] hold buffers on failing setup paths removed"
    functional_mode
}

# A hold buffer that serves several loads delays them all, and the hold
# repair puts it at the driver. On R31's tree database the repair's
# HB4xp67 hold7817 at g_extractor[10].u_extractor/s4_valid/QN fed 11 of
# its 15 loads: window[2]/SI, which needs it at FF (the window registers,
# three clock gates deep, are clocked 118 ps after s4_valid at FF and 28
# ps before it at SS), and the pass-1 select inverter _1532_ on every
# window path, where it took 205 ps of the -149.7 ps setup path at SS
# (placement parasitics). Each load of a hold buffer on a path under
# the setup margin at SS goes back to the buffer's input net when its
# hold slack, with the test controls free, keeps the hold margin once
# the buffer's own delay at FF is taken off. Loads that are hold buffers
# stay, and so does every load of a buffer that would be left with none
# (trim_hold_buffers judges those). The moved pins' nets lose their
# extracted wires and are routed again with the round.
proc eco_split_hold_buffers {setup_margin hold_margin} {
    functional_mode
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
                          -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq "" || ![eco_is_hold_buffer [get_name $inst]] ||
                [get_property $pin direction] ne "output"} {
                continue
            }
            dict set candidates [get_full_name $inst] 1
        }
    }
    # Setup slack of each load, in the functional mode
    set critical [dict create]
    foreach name [dict keys $candidates] {
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $setup_margin} {
                lappend loads [get_full_name $pin]
            }
        }
        dict set critical $name $loads
    }
    test_controls_free
    set block [ord::get_db_block]
    set split 0
    set moved 0
    foreach name [dict keys $candidates] {
        set delay [eco_buffer_delay_min $name]
        if {$delay eq ""} {
            continue
        }
        # The reader's name escapes the brackets, so the cell is found
        # through the timer
        set inst     [sta::sta_to_db_inst [get_cells $name]]
        set in_net   [[$inst findITerm A] getNet]
        set out_net  [[$inst findITerm Y] getNet]
        set loads    0
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set movable {}
        foreach load [dict get $critical $name] {
            set pin [get_pins $load]
            if {[eco_is_hold_buffer [get_name [$pin instance]]]} {
                continue
            }
            set hold [get_property $pin slack_min]
            if {[string is double -strict $hold] && $hold - $delay >= $hold_margin} {
                lappend movable [sta::sta_to_db_pin $pin]
            }
        }
        if {[llength $movable] == 0 || [llength $movable] >= $loads} {
            continue
        }
        foreach iterm $movable {
            $iterm disconnect
            $iterm connect $in_net
        }
        incr split
        incr moved [llength $movable]
    }
    utl::info FLW 240 "eco: $moved loads of $split hold buffers on setup paths under $setup_margin ps moved to the buffers' inputs ([dict size $candidates] buffers read)"
    functional_mode
}

# Setup, first by threshold: each LVT cell on a path that misses setup
# at SS, or keeps less than the margin, is swapped for its SLVT twin,
# and the paths are timed again, up to four rounds. The swap moves no
# pin, so these cells keep their wires. Cells with a pin on a clock net
# (the tree, its gates and the registers) are left alone, since they
# set the tree's balance.
proc eco_vt_swap {margin} {
    set swapped 0
    for {set round 0} {$round < 4} {incr round} {
        set cells [dict create]
        foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                              -endpoint_path_count 1 -slack_max $margin] {
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL" || $inst eq ""} {
                    continue
                }
                # A pin of a module's boundary has no cell
                set db_inst [sta::sta_to_db_inst $inst]
                if {$db_inst eq "NULL" || $db_inst eq ""} {
                    continue
                }
                set master  [[$db_inst getMaster] getName]
                if {![string match *_ASAP7_75t_L $master]} {
                    continue
                }
                set clocked 0
                foreach iterm [$db_inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                        set clocked 1
                    }
                }
                if {!$clocked} {
                    dict set cells [get_full_name $inst] $inst
                }
            }
        }
        if {[dict size $cells] == 0} {
            break
        }
        foreach inst [dict values $cells] {
            set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
            set twin [lindex [get_lib_cells -quiet */[string range $master 0 end-1]SL] 0]
            if {$twin eq ""} {
                continue
            }
            replace_cell $inst $twin
            incr swapped
        }
    }
    utl::info FLW 189 "eco: $swapped cells on setup paths swapped for their SLVT twins"
}

# Clock leaves. In R24, sign-off found 92.1 ps of clock slew at TT
# (limit 60) on the six registers of one leaf net of map descriptor
# clock 3, whose BUFx8 stood beside its dummy load 20 um from them: the
# leaf's wire had 3.1 kOhm in all. A leaf net with a register clock pin
# over the given slew at SS has its driver, and the dummy loads beside
# it, moved to the centre of its registers; the tree above it then
# drives the longer wire. This runs before the data repairs, so that
# they time the clock as moved.
proc eco_clock_leaves {limit} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict set leaves [[$iterm getNet] getName] [$iterm getNet]
    }
    set moved 0
    foreach net [dict values $leaves] {
        set driver ""
        set sinks {}
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$inst getMaster] isSequential]} {
                lappend sinks $iterm
            } else {
                # A dummy load: a cell whose output drives nothing
                set open 1
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set open 0
                    }
                }
                if {$open} {
                    lappend loads $inst
                }
            }
        }
        if {$driver eq "" || [llength $sinks] == 0} {
            continue
        }
        set sx 0
        set sy 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] - x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {round($sx / [llength $sinks])}]
        set cy [expr {round($sy / [llength $sinks])}]
        lassign [[$driver findITerm Y] getAvgXY] - dx dy
        foreach inst [concat [list $driver] $loads] {
            set location [$inst getLocation]
            $inst setLocation [expr {[lindex $location 0] + $cx - $dx}] [expr {[lindex $location 1] + $cy - $dy}]
            $inst setPlacementStatus PLACED
            incr moved
        }
        utl::info FLW 190 [format "eco: clock leaf %s: driver %s moved %.1f um to its %d registers" \
            [$net getName] [$driver getName] \
            [expr {(abs($cx - $dx) + abs($cy - $dy)) / double([$block getDbUnitsPerMicron])}] [llength $sinks]]
    }
    utl::info FLW 215 "eco: [dict size $leaves] clock leaves over [format %.0f $limit] ps at SS, $moved cells moved"
}

# Cells that the repair left as they were stay where they are: they are
# locked while the placer legalises, so only new and resized cells move.
proc eco_unchanged {inst} {
    upvar before before
    set name [$inst getName]
    return [expr {[dict exists $before $name] && [dict get $before $name] eq
        [list [hds_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]}]
}

# The router can stop with DRT-1231 (a pin without an access point) on
# a cell that the repair did not touch, beside one that it placed: in
# R23's first trial, at u_realigner/stage2_data[287]/SE. The wires of
# every net of that cell and of the cells within 0.5 um of it are then
# removed too, and the router runs again, at most eight times.
proc eco_release_around {inst_name} {
    set block [ord::get_db_block]
    # The router prints the name as the netlist escapes it
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 185 "eco: no cell $inst_name to route around"
    }
    set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    set box   [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set released 0
    foreach other [$block getInsts] {
        set b [$other getBBox]
        if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr released
            }
        }
    }
    utl::info FLW 186 "eco: wires of $released more nets around $inst_name removed"
}

# The procedures below serve the first round and the later ones
# (eco.tcl, eco_round2.tcl); their messages and new cells carry
# ::hds_eco_round.

# The pins over the slew limit at any corner of the session (SS and FF),
# test controls free, as report_check_types lists them, each once at its
# worst corner. Sign-off judges slew at SS, TT and FF, and FF has the most
# pins over: R38's sign-off read 80 at SS and 164 at FF. With SS alone,
# the list missed the 14 pins of g_extractor[4].u_extractor/net7527 (95
# loads on a BUFx24 SLVT driver, up to 325.3 ps at FF and under the limit
# at SS) on R39's block after its second round, so that neither the
# wide-net split nor the third round's centring took that net. A line
# that does not parse stops the stage.
proc eco2_slew_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            utl::error FLW 221 "eco round $::hds_eco_round: unparsed slew report line: $line"
        }
        lappend pins $pin
    }
    return $pins
}

# Step 2: chains of buffers on slow nets with one or two loads. A load
# with a slew miss gets buffers, nearest the load first, at even steps
# on the straight line from the driver, so that no step is longer than
# the spacing.
proc eco2_long_nets {spacing master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach name [eco2_slew_violators] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
            continue
        }
        dict lappend nets [$net getName] $iterm
    }
    set chained 0
    set inserted 0
    dict for {name loads} $nets {
        set net [$block findNet $name]
        set driver ""
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr count
            }
        }
        if {$driver eq "" || $count > 2 || [llength [$net getBTerms]] > 0} {
            continue
        }
        lassign [$driver getAvgXY] - dx dy
        foreach load $loads {
            lassign [$load getAvgXY] - lx ly
            set length [expr {double(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
            set steps [expr {int(ceil($length / $spacing))}]
            if {$steps < 2} {
                continue
            }
            set target [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            # Buffers k = steps-1 down to 1, each driving the one after it
            for {set k [expr {$steps - 1}]} {$k >= 1} {incr k -1} {
                set x [expr {($dx + ($lx - $dx) * double($k) / $steps) / $dbu}]
                set y [expr {($dy + ($ly - $dy) * double($k) / $steps) / $dbu}]
                incr inserted
                set buffer eco${::hds_eco_round}_repeater_$inserted
                insert_buffer -buffer_cell $master -load_pins $target \
                    -buffer_name $buffer -net_name eco${::hds_eco_round}_repeater_net_$inserted -location [list $x $y]
                set target [get_pins $buffer/A]
            }
            incr chained
            utl::info FLW 222 [format "eco round $::hds_eco_round: %s to %s, %.1f um, %d buffers" \
                $name [[$load getInst] getName]/[[$load getMTerm] getName] $length [expr {$steps - 1}]]
        }
    }
    utl::info FLW 223 "eco round $::hds_eco_round: $inserted buffers on $chained loads of nets with one or two loads"
}

# Step 2c: wide nets split by place. On R31's block after its second
# round (R32), the worst setup path at SS, -46.9 ps, ran from
# g_extractor[4].u_extractor/s4_valid through wire13979, a BUFx24 that
# drove 92 loads (83.8 fF) across the unit: its far loads read up to
# 389 ps of slew at FF, 27 of the block's slew misses, and the OA21x2 on
# the path took 197.2 ps behind it for 6.6 fF of load. The window select
# nets have failed setup since R17 in one extractor or another, as the
# whole route of each round moved their wires. A net with at least
# min_loads loads that drives a slew miss, or that lies on a path under
# the round's setup margin at SS with min_slew ps of slew or more at a
# load (SS), has its loads cut in two across the
# longer side of their box, again and again, until no group holds more
# than max_group; each group gets a buffer (master) at its centre, fed
# by the net's driver.
proc eco2_split_groups {iterms max_group} {
    if {[llength $iterms] <= $max_group} {
        return [list $iterms]
    }
    set points {}
    set x0 1e12
    set x1 -1e12
    set y0 1e12
    set y1 -1e12
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        lappend points [list $iterm $x $y]
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -real -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    set first {}
    set second {}
    foreach point [lrange $sorted 0 [expr {$half - 1}]] {
        lappend first [lindex $point 0]
    }
    foreach point [lrange $sorted $half end] {
        lappend second [lindex $point 0]
    }
    return [concat [eco2_split_groups $first $max_group] [eco2_split_groups $second $max_group]]
}

# The worst arrival at an iterm, per transition at SS, as {rise fall}
# in ps, each "" where it has none
proc eco_pin_arrivals {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        return {"" ""}
    }
    set vertex [lindex [$pin vertices] end]
    set arrivals {}
    foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
        lappend arrivals [expr {$path eq "NULL" || $path eq "" ? "" : [sta::time_sta_ui [sta::Path_arrival $path]]}]
    }
    return $arrivals
}

# The largest wire delay in ps from a net's driver to one of its loads,
# read as the difference of their worst arrivals for the same
# transition, after an incremental timing update (the round's earlier
# splits change the graph); "" where no load has an arrival
proc eco2_wire_delay {driver loads} {
    sta::find_timing_cmd 0
    lassign [eco_pin_arrivals $driver] driver_rise driver_fall
    set worst ""
    foreach iterm $loads {
        foreach from [list $driver_rise $driver_fall] to [eco_pin_arrivals $iterm] {
            if {$from eq "" || $to eq ""} {
                continue
            }
            if {$worst eq "" || $to - $from > $worst} {
                set worst [expr {$to - $from}]
            }
        }
    }
    return $worst
}

# min_wire, where above 0, also takes a net on a slow path whose wire
# delay to a load is at least min_wire ps, whatever its loads' slew: the
# worst path of R35 at sign-off (-66.0 ps at SS) crossed wire12063, a
# BUFx24 with 58 loads whose far load, place5744, read 168.4 ps from the
# buffer's output to its own, while the loads' slew before the route
# stayed under 150 ps and the first round passed the net over.
proc eco2_split_wide_nets {min_loads max_group master setup_margin min_slew {min_wire 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    set missed [dict create]
    test_controls_free
    foreach name [eco2_slew_violators] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
            dict set missed [[$iterm getNet] getName] 1
        }
    }
    functional_mode
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    set split 0
    set inserted 0
    dict for {name net} $nets {
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < $min_loads || [llength $loads] <= $max_group} {
            continue
        }
        # A net on a slow path is split only where its wire dominates,
        # which its loads' slew shows: a group buffer costs its own delay
        # on every load (a trial on R32's block put two on a map read
        # path, u_map/read_macro[2] to map_rdata[50], and took it to
        # -7.7 ps at SS)
        set wire ""
        if {![dict exists $missed $name]} {
            set worst 0.0
            foreach iterm $loads {
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set slew [expr {$pin eq "NULL" || $pin eq "" ? "" : [get_property $pin slew_max]}]
                if {[string is double -strict $slew]} {
                    set worst [expr {max($worst, $slew)}]
                }
            }
            if {$worst < $min_slew} {
                if {$min_wire <= 0} {
                    continue
                }
                set wire [eco2_wire_delay $driver $loads]
                if {$wire eq "" || $wire < $min_wire} {
                    continue
                }
            }
        }
        set groups [eco2_split_groups $loads $max_group]
        foreach group $groups {
            set sx 0
            set sy 0
            set pins {}
            foreach iterm $group {
                lassign [$iterm getAvgXY] - x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set x [expr {$sx / double([llength $group]) / $dbu}]
            set y [expr {$sy / double([llength $group]) / $dbu}]
            incr inserted
            insert_buffer -buffer_cell $master -load_pins $pins \
                -buffer_name eco${::hds_eco_round}_split_$inserted \
                -net_name eco${::hds_eco_round}_split_net_$inserted -location [list $x $y]
        }
        incr split
        utl::info FLW 247 [format "eco round %s: %s, %d loads by %s, split into %d groups%s" \
            $::hds_eco_round $name [llength $loads] [[$driver getInst] getName] [llength $groups] \
            [expr {$wire eq "" ? "" : [format " (wire delay %.1f ps)" $wire]}]]
    }
    utl::info FLW 247 "eco round $::hds_eco_round: $split nets of $min_loads loads or more split, $inserted buffers ([dict size $nets] nets read)"
    functional_mode
}
