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
detailed_placement

# ======================================================================
# Wires to route again
# ======================================================================

# The router computes pin access again around every changed cell, and
# the old wires of untouched neighbours then miss their pins. So every
# net of a cell within 1.5 um of a changed one is routed again.
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(1.5 * $dbu)}]
set bin   [expr {5 * $dbu}]
set near  [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    incr changed
    set box [$inst getBBox]
    set x0  [expr {[$box xMin] - $reach}]
    set y0  [expr {[$box yMin] - $reach}]
    set x1  [expr {[$box xMax] + $reach}]
    set y1  [expr {[$box yMax] + $reach}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
            dict lappend near "$x $y" [list $x0 $y0 $x1 $y1]
        }
    }
}

proc near_change {box} {
    upvar near near bin bin
    set key "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]"
    if {![dict exists $near $key]} {
        return 0
    }
    foreach area [dict get $near $key] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            return 1
        }
    }
    return 0
}

set touched 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![near_change [$inst getBBox]]} {
        continue
    }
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
utl::info FLW 173 "eco: $changed cells changed, wires of $touched nets removed for routing"

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] \
    -droute_end_iter $::env(HDS_ECO_ROUTE_ITERATIONS) -verbose 1
filler_placement $::env(HDS_FILL_CELLS)
global_connect

set database [file join $::env(RESULTS_DIR) 6_1_fill.odb]
orfs_write_db $database

eco_extract $database 6_1_eco_after
eco_electrical after
eco_hold after
functional_mode
eco_setup after
