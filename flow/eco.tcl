# ----------------------------------------------------------------------
# eco.tcl: timing repair on the routed block
# ----------------------------------------------------------------------

# The platform uses no metal fill, so the fill step only copies the
# routed database. This hook then repairs what the routed block misses
# with extracted parasitics, routes the touched nets again and writes
# the fill step's database over that copy.

set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)

# HDS_ECO = off skips the repair, for a route whose repair cannot finish
# in the time at hand; the routed block then goes to sign-off as routed
if {$::env(HDS_ECO) eq "off"} {
    utl::info FLW 179 "eco: skipped, HDS_ECO is off"
    return
}

# The repair's router pass covers the whole block, so on a block that the
# router left with violations it is a third full iteration of about an
# hour. It then runs only when HDS_ECO is force.
set report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {![file exists $report]} {
    utl::error FLW 177 "eco: no router report $report"
}
set file [open $report]
set router_violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$router_violations > 0 && $::env(HDS_ECO) ne "force"} {
    utl::info FLW 178 "eco: skipped, the router left $router_violations violations"
    return
}

# The stage has copied the routed block to 6_1_fill.odb before this hook.
# A repair that stops with an error would leave that copy, and make
# would then take the unrepaired block on to the final report: R31's
# first fill stage stopped in the repair and its rerun went straight to
# the GDS merge. The copy goes; the repair writes the file at its end.
file delete [file join $::env(RESULTS_DIR) 6_1_fill.odb]

# ======================================================================
# Timing summary
# ======================================================================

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

# The flow constraints leave scan_en and test_mode free, so that slew
# and hold repair see the scan enable tree and the scan chains of the
# shift mode. Setup is judged in the functional mode, where the scan
# enable is not timed at the clk rate.
# (functional_mode and test_controls_free, in clock_procs.tcl)
source [file join [file dirname [info script]] clock_procs.tcl]

source [file join [file dirname [info script]] slvt.tcl]
hds_read_slvt
eco_extract [file join $::env(RESULTS_DIR) 5_route.odb] 6_1_eco_before
set electrical [eco_electrical before]
set hold       [eco_hold before]
functional_mode
set setup      [eco_setup before]
if {!$electrical && !$hold && !$setup} {
    utl::info FLW 172 "eco: nothing to repair"
    return
}

# ======================================================================
# Repair
# ======================================================================

# Each instance's master, place and orientation, to find afterwards the
# nets whose pins were changed or moved. The master is compared without
# its threshold flavor, since an SLVT twin keeps the LVT cell's layout.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] \
        [list [hds_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
}
set net_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set net_pins [$net getName] [lsort $pins]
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

# Then sizing and pin swaps. A rebuffering move on a routed net
# stops with RSZ-0074, since the net has no global route to rebuild.
remove_fillers
# The routing layers and the layer adjustments of the global-route stage,
# which this session did not read
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
#
# The repair's estimate of a changed net is a Steiner tree at the
# platform's wire values; the routed net is what sign-off reads. In R24
# the two differed enough that slew misses went from 162 to 126 (84 at
# sign-off, the worst 419 ps on the loads of a buffer in g_extractor[5]
# that the repair had resized and moved, none of them over the limit
# before), and setup at SS from -110.3 to -123.2 ps. Slew and
# capacitance are therefore repaired to a margin, and setup to a margin
# of its own.
eco_clock_leaves $::env(HDS_ECO_CLOCK_SLEW)
test_controls_free
repair_design -slew_margin $::env(HDS_ECO_SLEW_MARGIN) -cap_margin $::env(HDS_ECO_SLEW_MARGIN) -verbose
functional_mode
trim_hold_buffers 10
if {$::env(HDS_ECO_SPLIT_HOLD) eq "on"} {
    eco_split_hold_buffers $::env(HDS_ECO2_SETUP_MARGIN) $::env(HDS_ECO_HOLD_MARGIN)
} elseif {$::env(HDS_ECO_SPLIT_HOLD) ne "off"} {
    utl::error FLW 241 "eco: HDS_ECO_SPLIT_HOLD is $::env(HDS_ECO_SPLIT_HOLD), not on or off"
}
eco_vt_swap $::env(HDS_ECO_SETUP_MARGIN)
repair_timing -setup -setup_margin $::env(HDS_ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
test_controls_free
# Hold. In R24, 110 of the hold misses at FF before the repair (worst
# -40.4 ps) were on map macros' inputs, with about 220 to 260 ps of
# setup slack at SS on those read. repair_timing -hold mended them with
# buffers on the paths' shared stems, some far off the path (hold11369
# at x = 4.5 um, on a stem from x = 35.6 to 58.5 um); the stems' setup
# at SS then fell to -123.2 ps (u_mbist/element_q[0] to macro 5's
# wd_in[43], through eight of those buffers, 346 ps of them). Each miss
# whose setup allows it therefore first gets delay cells on its own
# pin, where they delay no other endpoint, and the hold repair then
# mends the rest without taking setup at SS below its margin.
source [file join [file dirname [info script]] hold_leftovers.tcl]
hds_mend_hold $::env(HDS_ECO_HOLD_MARGIN) $::env(HDS_ECO_SETUP_MARGIN_HOLD)
repair_timing -hold -hold_margin $::env(HDS_ECO_HOLD_MARGIN) \
    -setup_margin $::env(HDS_ECO_SETUP_MARGIN_HOLD) -verbose
hds_mend_hold 0 10

# ======================================================================
# Placement and wires to route again
# ======================================================================

# Cells that the repair left as they were stay where they are: they are
# locked while the placer legalises, so only new and resized cells move.
proc eco_unchanged {inst} {
    upvar before before
    set name [$inst getName]
    return [expr {[dict exists $before $name] && [dict get $before $name] eq
        [list [hds_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]}]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The new and resized cells keep a site free on each side: in R23's
# and R24's trials the router stopped with DRT-1231 on a pin of an
# unchanged cell that a placed buffer abutted.
set padded {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![eco_unchanged $inst]} {
        lappend padded $inst
        dpl::set_padding_inst $inst 1 1
    }
}
utl::info FLW 184 "eco: [llength $padded] new or resized cells legalised with a free site on each side"
detailed_placement
foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net with a pin on a new, resized or moved cell, and
# of every net whose pins changed, are routed again; all others keep
# their wires.
set changed 0
set touched 0
foreach inst [$block getInsts] {
    if {[eco_unchanged $inst]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
utl::info FLW 173 "eco: $changed cells new, resized or moved, wires of $touched nets removed for routing"

global_route -end_incremental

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

# HDS_ECO_ROUTE = full routes every signal net again from its guides,
# the changed nets' new ones and the others' from the global route. In
# R24's repair and in a trial of this one on a copy of R24's routed
# block (R25, 1,023 nets released), the router on the kept wires
# stopped in its third iteration with DRT-1231 at the same untouched
# pin, g_header[1].copy[370]/SE, after 30 to 35 minutes; R24's retry
# around it then stayed at 1,107 violations for its last 33 iterations.
# The cause is not traced; one untested reading is that the access
# points are computed with the kept wires in place. From the guides
# alone the router starts as the detailed-route stage does, which ended
# clean in R23 and R24, at the cost of a whole route (R24's: 3,800 s on
# 12 threads).
if {$::env(HDS_ECO_ROUTE) eq "full"} {
    set released 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr released
        }
    }
    utl::info FLW 216 "eco: wires of all $released routed signal nets removed; the router starts from the guides"
} elseif {$::env(HDS_ECO_ROUTE) ne "incremental"} {
    utl::error FLW 217 "eco: HDS_ECO_ROUTE is $::env(HDS_ECO_ROUTE), not full or incremental"
}

for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] \
            -droute_end_iter $::env(HDS_ECO_ROUTE_ITERATIONS) -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= 8 || $::env(HDS_ECO_ROUTE) eq "full" ||
        ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
        utl::error FLW 187 "eco: detailed_route failed on attempt $attempt: $message"
    }
    eco_release_around [string range $pin 0 [expr {[string last / $pin] - 1}]]
}
# The routed database is kept before the fill, so that a later failure
# of the stage does not cost the route (R26's first run lost its 75
# minutes of routing to DPL-0050 in the filler placement)
orfs_write_db [file join $::env(RESULTS_DIR) 6_1_eco_routed.odb]
filler_placement $::env(HDS_FILL_CELLS)
global_connect

set database [file join $::env(RESULTS_DIR) 6_1_fill.odb]
orfs_write_db $database

eco_extract $database 6_1_eco_after
eco_electrical after
eco_hold after
functional_mode
eco_setup after

# The second round, on this route's extracted parasitics
# (eco_round2.tcl), and a third with the repair's buffers centred on
# their loads
foreach {round center variable} {2 0 HDS_ECO2 3 1 HDS_ECO3} {
    if {$::env($variable) eq "off"} {
        break
    }
    if {$::env($variable) ne "on"} {
        utl::error FLW 227 "eco: $variable is $::env($variable), not on or off"
    }
    set ::hds_eco_round  $round
    set ::hds_eco_center $center
    source [file join [file dirname [info script]] eco_round2.tcl]
}
