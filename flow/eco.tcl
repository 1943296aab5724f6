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

# The repair's procedures, which the later rounds and a resumed round
# (eco_resume.tcl) share
source [file join [file dirname [info script]] eco_procs.tcl]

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
#
# With HDS_ECO1_LATER_EDITS on, this round also makes the later rounds'
# edits ahead of its own route: port registers to the mean clock arrival
# (port_skew_eco.tcl), wide nets split by place and repeaters on slow
# nets with one or two loads (eco_procs.tcl). Their names carry round 1.
# R34 ran this round alone, and its sign-off misses were of the kinds
# that those edits had answered in the second and third rounds of R32
# and R33: setup at SS behind a BUFx24 on 80 loads of an extractor's
# select net, and 14 late port registers.
set ::hds_eco_round 1
if {$::env(HDS_ECO1_LATER_EDITS) eq "on"} {
    set later_edits 1
} elseif {$::env(HDS_ECO1_LATER_EDITS) eq "off"} {
    set later_edits 0
} else {
    utl::error FLW 249 "eco: HDS_ECO1_LATER_EDITS is $::env(HDS_ECO1_LATER_EDITS), not on or off"
}
if {$later_edits && $::env(HDS_ECO_PORT_SKEW) eq "on"} {
    source [file join [file dirname [info script]] port_skew_eco.tcl]
    hds_eco_port_skew_report before
    hds_eco_port_skew $::env(HDS_ECO_PORT_SKEW_AIM) $::env(HDS_ECO_PORT_SKEW_REACH) \
        $::env(HDS_ECO_PORT_SKEW_BUFFER) $::env(HDS_ECO_PORT_SKEW_CHAIN) $::env(HDS_ECO_PORT_SKEW_SLEW) \
        $::env(HDS_ECO_PORT_SKEW_TAP_BUFFER) $::env(HDS_ECO_PORT_SKEW_TAP_REACH) $::env(HDS_ECO_PORT_SKEW_TAP_DELAY) \
        $::env(HDS_ECO_PORT_SKEW_DELAY_CELLS) $::env(HDS_ECO_PORT_SKEW_GATE_AIM)
}
eco_clock_leaves $::env(HDS_ECO_CLOCK_SLEW)
test_controls_free
if {$later_edits} {
    eco2_long_nets $::env(HDS_ECO2_REPEATER_SPACING) $::env(HDS_ECO2_REPEATER)
}
repair_design -slew_margin $::env(HDS_ECO_SLEW_MARGIN) -cap_margin $::env(HDS_ECO_SLEW_MARGIN) -verbose
functional_mode
trim_hold_buffers 10
if {$::env(HDS_ECO_SPLIT_HOLD) eq "on"} {
    eco_split_hold_buffers $::env(HDS_ECO2_SETUP_MARGIN) $::env(HDS_ECO_HOLD_MARGIN)
} elseif {$::env(HDS_ECO_SPLIT_HOLD) ne "off"} {
    utl::error FLW 241 "eco: HDS_ECO_SPLIT_HOLD is $::env(HDS_ECO_SPLIT_HOLD), not on or off"
}
eco_vt_swap $::env(HDS_ECO_SETUP_MARGIN)
if {$later_edits && $::env(HDS_ECO_SPLIT_WIDE) eq "on"} {
    eco2_split_wide_nets $::env(HDS_ECO_SPLIT_WIDE_LOADS) $::env(HDS_ECO_SPLIT_WIDE_GROUP) \
        $::env(HDS_ECO_SPLIT_WIDE_BUFFER) $::env(HDS_ECO2_SETUP_MARGIN) $::env(HDS_ECO_SPLIT_WIDE_SLEW)
    eco_setup split
}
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
