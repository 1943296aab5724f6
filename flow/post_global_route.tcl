# ----------------------------------------------------------------------
# post_global_route.tcl: repair on global-route parasitics
# ----------------------------------------------------------------------

# The flow's own repair after global routing (skipped by
# SKIP_INCREMENTAL_REPAIR) routes the repaired nets again with an
# incremental global route that stops the flow on any overflow. In R19
# the hold repair found 3,336 endpoints at global-route parasitics (R17
# 1,763), and the incremental route after it stopped the build with
# GRT-0116 after an hour, leaving no database to look at. The same
# repair runs here, each incremental route allowed to end with overflow,
# and the overflow is counted from its report. The detailed router is
# to start only with none: a count above zero is a warning in the log
# and a line in the run record.

set_dont_use $::env(DONT_USE_CELLS)

# The router writes its congestion report only when it ends with
# overflow (R19's first global route, with none, wrote no file), so a
# report that is absent after a round counts as none.
proc hds_grt_overflow {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

proc hds_incremental_round {label body} {
    global_route -start_incremental
    uplevel 1 $body
    detailed_placement
    set report [file join $::env(REPORTS_DIR) congestion_post_$label.rpt]
    file delete -force $report
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    set overflow [hds_grt_overflow $report]
    if {$overflow > 0} {
        utl::warn FLW 196 "global route after $label: $overflow congested edges in [file tail $report]"
    } else {
        utl::info FLW 197 "global route after $label: no overflow"
    }
    estimate_parasitics -global_routing
    return $overflow
}

estimate_parasitics -global_routing
hds_incremental_round repair_design {
    repair_design_helper
}
set ::hds_grt_overflow [hds_incremental_round repair_timing {
    repair_timing_helper
}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
