# ----------------------------------------------------------------------
# port_skew_trial.tcl: edits for the trunk port registers, each chosen
# by trying it on the block with its wires estimated
# ----------------------------------------------------------------------
#
# Run in a session of its own by hds_eco_port_skew_trial
# (port_skew_eco.tcl), on the block that a resumed repair round has
# loaded (HDS_TRIAL_DB, HDS_TRIAL_SDC) and its extraction
# (HDS_TRIAL_SPEF). It writes the edits that it chooses to HDS_TRIAL_PLAN,
# one a line, which the round then makes in its own session:
#   move REGISTER NET PREDICTED
#   tap  REGISTER NET MASTER X Y PREDICTED TAP_NET
# A move connects the register's clock pin to another net of the
# ungated tree. A tap puts a cell (MASTER) at X Y um, fed from NET, in
# front of the register's clock pin; TAP_NET is the name of its output
# net here, which a later line may name as its NET. PREDICTED is the
# register's arrival against the mean in ps, at SS with the late
# derate.
#
# Why. The round's own step (port_skew_eco.tcl, steps 2 to 2c) predicts
# a moved pin's arrival as the extracted arrival at the nearest pin of
# the new net, and a tap's as the tap point's plus a fixed delay. It
# counts neither the wire to the moved pin or from the tap point nor
# the load that either adds. R36's second round predicted +23.0 to
# +29.7 ps for the nine late registers that it moved or tapped, and its
# route gave +40.6 to +51.6 ps.
#
# How. Each candidate edit is made here by odb, the nets that it
# touches are estimated (est::estimate_parasitic_net, placement
# estimate), every other net keeps its extracted parasitics, and the
# edit is undone again. A register's predicted arrival is its extracted
# arrival plus the change that the edit makes to it, both read with the
# same nets estimated, so that the estimate's own error on those nets
# cancels. A check of the idea on R36's block before its second round,
# in a scratch session: the round's step was run again there, and the
# change that its edits made with every net estimated (placement
# estimate, before and after), added to the extracted arrivals, came
# within -9.0 to +5.6 ps of the arrivals after the round's route for
# the registers whose edits matched the round's (s1_eop, meta_valid,
# out_sop, out_mty[4], out_mty[5]), where the step's own prediction was
# 12 to 24 ps short. This session's form of it, with only the touched
# nets estimated, has not yet been compared with a route.
#
# The candidates for a register outside HDS_ECO_PORT_SKEW_AIM ps of the
# centre (the mean plus HDS_ECO_PORT_SKEW_TRIAL_CENTRE ps):
#   - a move to each net of its ungated tree with a pin within
#     HDS_ECO_PORT_SKEW_REACH um whose arrival there lies near the aim;
#   - a late register: a tap from each net of that tree with a pin
#     within HDS_ECO_PORT_SKEW_TAP_REACH um, 5 to 100 ps ahead of the
#     centre there, by each cell of HDS_ECO_PORT_SKEW_TRIAL_MASTERS;
#     an early one: the same from a net no more than 10 ps ahead of
#     its own arrival (its own net among them), by each cell of
#     HDS_ECO_PORT_SKEW_DELAY_CELLS; each cell placed at the register,
#     and also at the tap point where that lies over 10 um away.
# The candidate whose prediction lies nearest the centre is taken, if
# that lies inside HDS_ECO_PORT_SKEW_TRIAL_AIM ps of it, the register's
# clock pin then has at most HDS_ECO_PORT_SKEW_SLEW ps of slew at SS,
# and no other trunk port register leaves that aim or moves further
# from it by over 3 ps. A taken edit stays in place for the registers
# after it.
#
# The trunk port registers are those that the port-skew step finds,
# joined by HDS_ECO_PORT_SKEW_EXTRA (hds_eco_trunk_registers_named in
# port_skew_eco.tcl). With HDS_TRIAL_DEBUG on, every trial is logged
# (FLW 269).
#
# The centre. Sign-off takes the mean of the port registers without the
# derate; this step the mean of every register of clk with it. On R36
# sign-off read 0.944 times the flow's offset plus 5.2 ps (s1_valid:
# +51.6 ps here, +54.0 ps at sign-off), so that its window of 41.7 ps
# either side is -49.7 to +38.7 ps here, centred on -5.5 ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HDS_TRIAL_DB) $::env(HDS_TRIAL_SDC)
set ::clock_tree_built 1
set ::hds_eco_round $::env(HDS_TRIAL_ROUND)
source [file join [file dirname [info script]] clock_procs.tcl]
source [file join [file dirname [info script]] port_skew_eco.tcl]

proc hds_trial_spef {} {
    read_spef -corner slow $::env(HDS_TRIAL_SPEF)
    read_spef -corner fast $::env(HDS_TRIAL_SPEF)
}

# Offsets from the mean of the trunk port registers, by name
proc hds_trial_offsets {registers mean} {
    sta::find_timing_cmd 0
    set out [dict create]
    dict for {name entry} $registers {
        set value [hds_arrival [lindex $entry 1]]
        if {$value eq ""} {
            utl::error FLW 261 "port skew trial: no clock arrival at $name"
        }
        dict set out $name [expr {$value - $mean}]
    }
    return $out
}

proc hds_trial_estimate {nets} {
    foreach net $nets {
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            utl::error FLW 261 "port skew trial: no timing net for [$net getName]"
        }
        est::estimate_parasitic_net $sta_net
    }
}

# One edit made by odb, as a list {kind register net master x y}; returns
# what undoes it, for hds_trial_undo
proc hds_trial_make {edit} {
    lassign $edit kind name net master x y
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set home  [$clock_pin getNet]
    if {$kind eq "move"} {
        $clock_pin disconnect
        $clock_pin connect $net
        hds_trial_estimate [list $home $net]
        return [list move $clock_pin $home $net]
    }
    incr ::hds_trial_count
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_skew_trial_$::hds_trial_count]
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block port_skew_trial_net_$::hds_trial_count]
    $tap_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $tap_net
    [$cell findITerm Y] connect $tap_net
    [$cell findITerm A] connect $net
    hds_trial_estimate [list $home $net $tap_net]
    return [list tap $clock_pin $home $net $cell $tap_net]
}

proc hds_trial_undo {undo} {
    lassign $undo kind clock_pin home net cell tap_net
    $clock_pin disconnect
    $clock_pin connect $home
    if {$kind eq "tap"} {
        [$cell findITerm A] disconnect
        [$cell findITerm Y] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tap_net
    }
    hds_trial_estimate [list $home $net]
}

proc hds_trial_plan {} {
    set aim    $::env(HDS_ECO_PORT_SKEW_TRIAL_AIM)
    set target_aim $::env(HDS_ECO_PORT_SKEW_AIM)
    set centre $::env(HDS_ECO_PORT_SKEW_TRIAL_CENTRE)
    set reach  $::env(HDS_ECO_PORT_SKEW_REACH)
    set tap_reach $::env(HDS_ECO_PORT_SKEW_TAP_REACH)
    set slew   $::env(HDS_ECO_PORT_SKEW_SLEW)
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set ::hds_trial_count 0

    hds_trial_spef
    set registers [hds_eco_trunk_registers_named]
    set mean [hds_clock_mean]
    # The extracted offsets, carried forward by each taken edit
    set base [hds_trial_offsets $registers $mean]
    set targets {}
    dict for {name value} $base {
        if {abs($value - $centre) > $target_aim} {
            lappend targets [list $name [expr {abs($value - $centre)}]]
        }
    }
    set targets [lsort -real -decreasing -index 1 $targets]
    utl::info FLW 262 [format "port skew trial: %d of %d trunk port registers outside %.1f ps of the centre (mean %.1f %+.1f ps)" \
        [llength $targets] [dict size $registers] $target_aim $mean $centre]

    # The estimator needs one whole estimate before it estimates a net;
    # the extracted parasitics are then read again over it
    if {[llength $targets] > 0} {
        estimate_parasitics -placement
        hds_trial_spef
    }
    set plan {}
    foreach target $targets {
        set name [lindex $target 0]
        set inst [lindex [dict get $registers $name] 0]
        set clock_pin [$inst findITerm CLK]
        set home [$clock_pin getNet]
        lassign [$clock_pin getAvgXY] -> px py
        set x [expr {double($px) / $dbu}]
        set y [expr {double($py) / $dbu}]
        set now [dict get $base $name]
        set early [expr {$now < $centre}]
        set masters $::env(HDS_ECO_PORT_SKEW_TRIAL_MASTERS)
        if {$early} {
            set masters $::env(HDS_ECO_PORT_SKEW_DELAY_CELLS)
        }
        # Candidates, by the arrivals as they stand
        sta::delays_invalid
        sta::find_timing_cmd 1
        set candidates {}
        set touched [list $home]
        foreach net [hds_tree_nets $home] {
            set nearest [hds_nearest_sink $net $px $py "port_skew_trial_*"]
            if {$nearest eq ""} {
                continue
            }
            lassign $nearest sink distance
            set arrival [hds_iterm_arrival $sink]
            if {$arrival eq ""} {
                continue
            }
            set at [expr {$arrival - $mean}]
            set used 0
            if {$net ne $home && $distance <= $reach && $at >= $centre - $aim - 15 && $at <= $centre + $aim} {
                lappend candidates [list move $name $net "" $x $y]
                set used 1
            }
            # An early register's tap is a delay cell off a net about as
            # early as its own; a late one's a buffer off an earlier net
            set earliest [expr {$early ? $now - 10 : $centre - 100}]
            if {$distance <= $tap_reach && $at < $centre - 5 && $at > $earliest} {
                lassign [$sink getAvgXY] -> sx sy
                foreach master $masters {
                    lappend candidates [list tap $name $net $master $x $y]
                    if {$distance > 10} {
                        lappend candidates [list tap $name $net $master [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
                    }
                }
                set used 1
            }
            if {$used} {
                lappend touched $net
            }
        }
        # The baseline with the same nets estimated
        hds_trial_estimate $touched
        sta::delays_invalid
        sta::find_timing_cmd 1
        set before [hds_trial_offsets $registers $mean]
        set started [clock seconds]
        set best ""
        set best_error [expr {abs($now - $centre)}]
        set tried 0
        set debug [expr {[info exists ::env(HDS_TRIAL_DEBUG)] && $::env(HDS_TRIAL_DEBUG) eq "on"}]
        # Every reading with all delays found again: read incrementally
        # after an edit and its undo, R36's block gave the register up to
        # 8 ps away from where it started, and 0.0 ps read in full
        set first_before $before
        foreach edit $candidates {
            set undo [hds_trial_make $edit]
            sta::delays_invalid
            sta::find_timing_cmd 1
            set after [hds_trial_offsets $registers $mean]
            set pin_slew [hds_iterm_slew $clock_pin]
            hds_trial_undo $undo
            incr tried
            set predicted [expr {[dict get $base $name] + [dict get $after $name] - [dict get $before $name]}]
            set error [expr {abs($predicted - $centre)}]
            set harm ""
            set carried [dict create]
            dict for {other value} $base {
                set moved [expr {$value + [dict get $after $other] - [dict get $before $other]}]
                dict set carried $other $moved
                if {$other ne $name && abs($moved - $centre) > $aim && abs($moved - $centre) > abs($value - $centre) + 3} {
                    lappend harm [format "%s %+.1f" $other $moved]
                }
            }
            if {$debug} {
                utl::info FLW 269 [format "port skew trial: %s, %s: %+.1f ps predicted, %s ps of slew%s" \
                    $name [lreplace $edit 2 2 [[lindex $edit 2] getName]] $predicted $pin_slew \
                    [expr {$harm eq "" ? "" : ", moves [join $harm {, }]"}]]
            }
            if {$pin_slew eq "" || $pin_slew > $slew || $error > $aim || $error >= $best_error || $harm ne ""} {
                continue
            }
            set best $edit
            set best_error $error
            set best_carried $carried
            set best_slew $pin_slew
        }
        # Back where it started, all delays read again; the drift is logged
        sta::delays_invalid
        sta::find_timing_cmd 1
        set back [expr {[hds_arrival [lindex [dict get $registers $name] 1]] - $mean}]
        set drift [expr {$back - [dict get $first_before $name]}]
        if {abs($drift) > 10.0} {
            utl::error FLW 263 [format "port skew trial: %s reads %.2f ps after its %d trials, %.2f before" \
                $name $back $tried [dict get $first_before $name]]
        }
        if {$best eq ""} {
            utl::info FLW 264 [format "port skew trial: %s at %+.1f ps, none of %d edits tried lands within %.1f ps of the centre, kept (%d s, drift %+.1f ps)" \
                $name $now $tried $aim [expr {[clock seconds] - $started}] $drift]
            continue
        }
        set made [hds_trial_make $best]
        set base $best_carried
        lassign $best kind - net master bx by
        set predicted [dict get $base $name]
        if {$kind eq "move"} {
            lappend plan [list move $name [$net getName] [format %.1f $predicted]]
            utl::info FLW 265 [format "port skew trial: %s from %+.1f ps to %s, predicted %+.1f ps, %.1f ps of slew (%d edits tried, %d s, drift %+.1f ps)" \
                $name $now [$net getName] $predicted $best_slew $tried [expr {[clock seconds] - $started}] $drift]
        } else {
            lappend plan [list tap $name [$net getName] $master [format %.3f $bx] [format %.3f $by] [format %.1f $predicted] \
                              [[lindex $made 5] getName]]
            utl::info FLW 265 [format "port skew trial: %s from %+.1f ps to a %s tap on %s at (%.1f, %.1f), predicted %+.1f ps, %.1f ps of slew (%d edits tried, %d s, drift %+.1f ps)" \
                $name $now $master [$net getName] $bx $by $predicted $best_slew $tried [expr {[clock seconds] - $started}] $drift]
        }
    }
    set file [open $::env(HDS_TRIAL_PLAN) w]
    foreach line $plan {
        puts $file $line
    }
    close $file
    utl::info FLW 266 "port skew trial: [llength $plan] edits written to $::env(HDS_TRIAL_PLAN)"
}

hds_trial_plan
