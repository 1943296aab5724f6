# ----------------------------------------------------------------------
# post_global_route.tcl: repair on global-route parasitics
# ----------------------------------------------------------------------

# The flow's own repair after global routing (skipped by
# SKIP_INCREMENTAL_REPAIR) routes the repaired nets again with an
# incremental global route that stops the flow on any overflow. In R19
# the hold repair found 3,336 endpoints at global-route parasitics (R17
# 1,763), and the incremental route after it stopped the build with
# GRT-0116 after an hour, leaving no database to look at. The repair
# runs here instead (design, then setup, then hold); a congested route is
# reported, its database is kept, and the stage then fails, since the
# detailed router is to start only from a global route without overflow.

set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] hold_leftovers.tcl]

# An incremental route that ends with overflow only warns (GRT-0115)
# with -allow_congestion, and writes no congestion report: tried on R19's
# tree database, the repair's route warned and no report was written.
# Each round's route therefore runs without it, and its GRT-0116 error is
# caught and counted. Any other error stops the stage.
proc hds_incremental_round {label body} {
    global_route -start_incremental
    uplevel 1 $body
    detailed_placement
    set report [file join $::env(REPORTS_DIR) congestion_post_$label.rpt]
    set congested [catch {global_route -end_incremental -congestion_report_file $report} message]
    if {$congested && ![string match *GRT-0116* $message]} {
        error $message
    }
    # A route that ends with congestion leaves no routes, so that R23's
    # stage stopped on the next parasitic estimate (EST-0005) with no
    # database written. The whole block is then routed again with the
    # stage's overflow iterations, and once more with congestion allowed
    # if that too ends with overflow, so that the database can be kept.
    if {$congested} {
        utl::warn FLW 196 "global route after $label ended with congestion (GRT-0116); the whole block is routed again"
        set congested [catch {global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $report} message]
        if {$congested && ![string match *GRT-0116* $message]} {
            error $message
        }
        if {$congested} {
            utl::warn FLW 199 "global route of the whole block after $label ended with congestion"
            global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
        } else {
            utl::info FLW 197 "global route after $label: no overflow after routing the whole block again"
        }
    } else {
        utl::info FLW 197 "global route after $label: no overflow"
    }
    estimate_parasitics -global_routing
    return $congested
}

estimate_parasitics -global_routing
set congested_design [hds_incremental_round repair_design {
    repair_design_helper
}]
# Port registers to the mean clock arrival (port_skew_eco.tcl) on the
# global router's clock wires, which read the routed block's drift far
# better than the placement parasitics of the tree step (port_skew.tcl),
# ahead of the timing repair, which then sees the moved clocks. The
# moved pins' nets and the new buffers are routed in the round's
# incremental route.
if {$::env(HDS_GRT_PORT_SKEW) eq "on"} {
    source [file join [file dirname [info script]] port_skew_eco.tcl]
    set ::hds_eco_round grt
    hds_eco_port_skew_report before
    set congested_skew [hds_incremental_round port_skew {
        hds_eco_port_skew $::env(HDS_ECO_PORT_SKEW_AIM) $::env(HDS_ECO_PORT_SKEW_REACH) \
            $::env(HDS_ECO_PORT_SKEW_BUFFER) $::env(HDS_ECO_PORT_SKEW_CHAIN) $::env(HDS_ECO_PORT_SKEW_SLEW)
    }]
    hds_eco_port_skew_report after
    test_controls_free
} elseif {$::env(HDS_GRT_PORT_SKEW) eq "off"} {
    set congested_skew 0
} else {
    utl::error FLW 239 "global route: HDS_GRT_PORT_SKEW is $::env(HDS_GRT_PORT_SKEW), not on or off"
}

# Setup first, then hold with the HB delay cells freed, as after the
# tree: the flow's own hold repair uses BUFx2 only, about 11 ps a cell at
# FF against 28.5 for HB4xp67, so it needs more cells in the same rows.
# The hold repair keeps the setup slack that the setup repair aims at.
set congested_timing [hds_incremental_round repair_timing {
    repair_timing_helper -setup
    set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    set_dont_use $hold_cells
    hds_mend_hold $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN)
}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A congested global route does not go on to the detailed router: the
# database is kept for the congestion map, and the stage fails, unless
# HDS_GRT_CONGESTION is allow
if {$congested_design || $congested_skew || $congested_timing} {
    write_db [file join $::env(RESULTS_DIR) 5_1_grt-congested.odb]
    if {![info exists ::env(HDS_GRT_CONGESTION)] || $::env(HDS_GRT_CONGESTION) ne "allow"} {
        utl::error FLW 198 "global route: the repaired design ends with congestion; database kept as 5_1_grt-congested.odb"
    }
}
