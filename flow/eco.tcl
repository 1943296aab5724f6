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
proc functional_mode {} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

proc test_controls_free {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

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
# nets whose pins were changed or moved
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
proc trim_hold_buffers {margin} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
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

# Only sizing and pin swaps for setup. A rebuffering move on a routed net
# stops with RSZ-0074, since the net has no global route to rebuild.
remove_fillers
# The routing layers and the layer adjustments of the global-route stage,
# which this session did not read
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
test_controls_free
repair_design -verbose
functional_mode
trim_hold_buffers 10
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap" -verbose
test_controls_free
repair_timing -hold -hold_margin 8 -verbose
source [file join [file dirname [info script]] hold_leftovers.tcl]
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
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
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
        utl::error FLW 180 "eco: no cell $inst_name to route around"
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
    utl::info FLW 181 "eco: wires of $released more nets around $inst_name removed"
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
    if {$attempt >= 8 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
        utl::error FLW 182 "eco: detailed_route failed on attempt $attempt: $message"
    }
    eco_release_around [string range $pin 0 [expr {[string last / $pin] - 1}]]
}
filler_placement $::env(HDS_FILL_CELLS)
global_connect

set database [file join $::env(RESULTS_DIR) 6_1_fill.odb]
orfs_write_db $database

eco_extract $database 6_1_eco_after
eco_electrical after
eco_hold after
functional_mode
eco_setup after
