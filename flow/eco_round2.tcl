# ----------------------------------------------------------------------
# eco_round2.tcl: later rounds of the routed-block repair, each on the
# extracted parasitics of the round before
# ----------------------------------------------------------------------
#
# Sourced at the end of eco.tcl, whose procedures it uses, once the
# first round's block is routed, filled and extracted (6_1_eco_after):
# as round 2 with ::hds_eco_round 2 and ::hds_eco_center 0, then as
# round 3 with ::hds_eco_round 3 and ::hds_eco_center 1, which moves
# buffers to the centre of their loads first (eco_center_buffers). A
# round's files, messages and buffers carry its number.
#
# Why a second round. The first round times the nets that it changes
# without their wires: after a read_spef, a net that the repair
# rebuilds has no parasitics until it is routed again. In R26 its
# estimate had setup met at SS with 10 ps of margin, and sign-off then
# read -303.6 ps: u_map/wire11356, a BUFx3 that repair_design had put
# in for a long wire, drove 80 um to u_map/_1872_ on M2 and M3 (51 fF,
# 253 ps of wire, 776 ps of slew at the load). On R26's routed block
# with sign-off's parasitics, the SLVT swap alone took setup misses at
# SS from 78 endpoints (TNS -3.99 ns) to 19 (TNS -0.60 ns); the two map
# read paths through such long nets stayed at -303.9 and -180.0 ps.
#
# Here every cell and net that no edit touches keeps its extracted
# parasitics while the edits are chosen, so that the slack read before
# an edit is sign-off's. The edits, in order:
#   0. With HDS_ECO_PORT_SKEW on, port registers outside the aim around
#      the mean clock arrival get a clock from another net of the tree,
#      or the input gate a buffer at its clock pin (port_skew_eco.tcl);
#      with HDS_ECO_PORT_SKEW_TRIAL on as well, in a resumed round, the
#      trunk port registers' edits are chosen by trial
#      (port_skew_trial.tcl).
#   0b. With HDS_ECO_SPLIT_HOLD on, loads of hold buffers on paths under
#      HDS_ECO2_SETUP_MARGIN at SS go back to the buffers' inputs where
#      their hold allows (eco_split_hold_buffers in eco.tcl).
#   1. SLVT twins on paths under HDS_ECO2_SETUP_MARGIN at SS; the
#      layout stays the same, so no wire changes.
#   1b. With HDS_ECO_SPLIT_WIDE on, a wide net that drives a slew miss,
#      or lies on a path under the margin with a slow edge or a long wire
#      delay at a load, is split by place into groups, each behind a
#      buffer at its centre (eco2_split_wide_nets).
#   2. A net with one or two loads and a slew miss at SS gets a chain of
#      buffers along the line from its driver to each missed load, at
#      most HDS_ECO2_REPEATER_SPACING um apart.
#   3. repair_design for the slew and capacitance misses left.
#   4. Delay cells on the pins of the registers that miss hold
#      (hold_leftovers.tcl), then the SLVT swap again for any path
#      that the edits slowed.
# New and resized cells are legalised with every other cell locked. The
# block is then routed again as HDS_ECO_ROUTE says (the whole block from
# its guides, or the changed nets on the kept wires of all others), and
# a last SLVT swap on the new route's extracted parasitics, which needs
# no wire, takes what the route gave back.

utl::info FLW 220 "eco round $::hds_eco_round: edits on the routed block, timed with its extracted parasitics"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The state that eco_unchanged compares, as of the first round's route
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

# Buffers moved to the centre of their loads. R27's worst path ran
# through two repair buffers (wire11814, 53 loads, and wire11800, 59)
# that stood at their drivers' side of load clusters some 36 by 40 um
# wide; their far loads, 63 and 73 um away, were reached over M2 and M3
# at 152.4 and 214.6 ps of wire. With ::hds_eco_center set, a buffer or
# inverter with at least min_loads loads, whose output pin lies over
# min_distance um from the centre of its loads, moves its output pin to
# that centre when it drives a net with a slew miss, sits on a path that
# misses setup at SS, or was put in by this round's slew repair. Its
# input net grows by as much as its output net shrinks.
proc eco_center_buffers {insts min_loads min_distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set sx 0
        set sy 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] - x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr loads
        }
        if {$loads < $min_loads} {
            continue
        }
        lassign [$output getAvgXY] - ox oy
        set dx [expr {round($sx / double($loads)) - $ox}]
        set dy [expr {round($sy / double($loads)) - $oy}]
        if {abs($dx) + abs($dy) <= $min_distance * $dbu} {
            continue
        }
        set location [$inst getLocation]
        $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
        $inst setPlacementStatus PLACED
        incr moved
        utl::info FLW 231 [format "eco round %s: %s moved %.1f um to the centre of its %d loads" \
            $::hds_eco_round [$inst getName] [expr {(abs($dx) + abs($dy)) / double($dbu)}] $loads]
    }
    utl::info FLW 230 "eco round $::hds_eco_round: $moved buffers moved to the centre of their loads"
}

# The drivers of nets with a slew miss and the cells on paths that miss
# setup at SS
proc eco_center_candidates {} {
    set insts [dict create]
    foreach name [eco2_slew_violators] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                dict set insts [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
    functional_mode
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} {
                continue
            }
            set db_inst [sta::sta_to_db_inst $inst]
            if {$db_inst ne "NULL" && $db_inst ne ""} {
                dict set insts [$db_inst getName] $db_inst
            }
        }
    }
    test_controls_free
    return [dict values $insts]
}

set round_margin $::env(HDS_ECO2_SETUP_MARGIN)
eco_electrical round$::hds_eco_round-before
eco_hold round$::hds_eco_round-before
functional_mode
eco_setup round$::hds_eco_round-before

remove_fillers
global_route -start_incremental

# Port registers back inside the sign-off window (port_skew_eco.tcl)
if {$::env(HDS_ECO_PORT_SKEW) eq "on"} {
    source [file join [file dirname [info script]] port_skew_eco.tcl]
    # The trunk port registers by trial (step 2t), in a resumed round only,
    # whose block on disk is the one loaded here
    set trunk_step 1
    if {$::env(HDS_ECO_PORT_SKEW_TRIAL) eq "on"} {
        if {![info exists ::hds_eco_trial_files]} {
            utl::error FLW 236 "eco round $::hds_eco_round: HDS_ECO_PORT_SKEW_TRIAL is on, which only a resumed round (make flow-eco-resume) serves"
        }
        hds_eco_port_skew_trial {*}$::hds_eco_trial_files
        set trunk_step 0
    } elseif {$::env(HDS_ECO_PORT_SKEW_TRIAL) ne "off"} {
        utl::error FLW 236 "eco round $::hds_eco_round: HDS_ECO_PORT_SKEW_TRIAL is $::env(HDS_ECO_PORT_SKEW_TRIAL), not on or off"
    }
    hds_eco_port_skew $::env(HDS_ECO_PORT_SKEW_AIM) $::env(HDS_ECO_PORT_SKEW_REACH) \
        $::env(HDS_ECO_PORT_SKEW_BUFFER) $::env(HDS_ECO_PORT_SKEW_CHAIN) $::env(HDS_ECO_PORT_SKEW_SLEW) \
        $::env(HDS_ECO_PORT_SKEW_TAP_BUFFER) $::env(HDS_ECO_PORT_SKEW_TAP_REACH) $::env(HDS_ECO_PORT_SKEW_TAP_DELAY) \
        $::env(HDS_ECO_PORT_SKEW_DELAY_CELLS) $::env(HDS_ECO_PORT_SKEW_GATE_AIM) $trunk_step
} elseif {$::env(HDS_ECO_PORT_SKEW) ne "off"} {
    utl::error FLW 236 "eco round $::hds_eco_round: HDS_ECO_PORT_SKEW is $::env(HDS_ECO_PORT_SKEW), not on or off"
}

# Loads of hold buffers on setup paths back to the buffers' inputs where
# their hold allows (eco.tcl)
if {$::env(HDS_ECO_SPLIT_HOLD) eq "on"} {
    eco_split_hold_buffers $round_margin $::env(HDS_ECO_HOLD_MARGIN)
}
eco_vt_swap $round_margin
eco_setup round$::hds_eco_round-swapped
if {$::env(HDS_ECO_SPLIT_WIDE) eq "on"} {
    eco2_split_wide_nets $::env(HDS_ECO_SPLIT_WIDE_LOADS) $::env(HDS_ECO_SPLIT_WIDE_GROUP) \
        $::env(HDS_ECO_SPLIT_WIDE_BUFFER) $round_margin $::env(HDS_ECO_SPLIT_WIDE_SLEW) \
        $::env(HDS_ECO_SPLIT_WIDE_WIRE)
    eco_setup round$::hds_eco_round-split
    # The groups' buffers add their own delay on paths whose other cells
    # the swap has already made SLVT: those are sized up, as in the
    # first round (a trial on R32's block left u_map/read_macro[2] to
    # map_rdata[50] at -3.4 ps through an AO22x1 with 17.8 fF of load)
    repair_timing -setup -setup_margin $round_margin -sequence "sizeup,swap" -verbose
    eco_setup round$::hds_eco_round-sized
} elseif {$::env(HDS_ECO_SPLIT_WIDE) ne "off"} {
    utl::error FLW 248 "eco round $::hds_eco_round: HDS_ECO_SPLIT_WIDE is $::env(HDS_ECO_SPLIT_WIDE), not on or off"
}
test_controls_free
if {$::hds_eco_center} {
    eco_center_buffers [eco_center_candidates] $::env(HDS_ECO3_CENTER_LOADS) $::env(HDS_ECO3_CENTER_DISTANCE)
}
eco2_long_nets $::env(HDS_ECO2_REPEATER_SPACING) $::env(HDS_ECO2_REPEATER)
repair_design -slew_margin $::env(HDS_ECO_SLEW_MARGIN) -cap_margin $::env(HDS_ECO_SLEW_MARGIN) -verbose
if {$::hds_eco_center} {
    set inserted {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend inserted $inst
        }
    }
    eco_center_buffers $inserted $::env(HDS_ECO3_CENTER_LOADS) $::env(HDS_ECO3_CENTER_DISTANCE)
}
eco_electrical round$::hds_eco_round-estimate
hds_mend_hold $::env(HDS_ECO_HOLD_MARGIN) $::env(HDS_ECO_SETUP_MARGIN_HOLD)
hds_mend_hold 0 10
functional_mode
eco_vt_swap $round_margin
eco_setup round$::hds_eco_round-estimate
test_controls_free
eco_hold round$::hds_eco_round-estimate
functional_mode

# ======================================================================
# Placement and the changed nets' wires
# ======================================================================

set locked {}
set padded {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[eco_unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend padded $inst
        dpl::set_padding_inst $inst 1 1
    }
}
utl::info FLW 224 "eco round $::hds_eco_round: [llength $padded] new or resized cells legalised with a free site on each side"
detailed_placement
foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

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
utl::info FLW 225 "eco round $::hds_eco_round: $changed cells new, resized or moved, wires of $touched nets removed for routing"
global_route -end_incremental

# HDS_ECO_ROUTE = full routes every signal net again from its guides,
# as in the first round. A trial of this round on the kept wires of
# R26's route (R27's first attempt: 80 changed cells, 67 nets released)
# stopped at the end of the router's first iteration with DRT-1231 at
# u_map/g_macro[6].desc_word[36]/D, a cell that no edit touched; after
# the wires around it were released too, the same iteration stood at
# 13,105 violations when 80% done, and the run was ended. The repair's
# nets are timed without wires either way; the others, routed again
# from the same guides, came out close to the extracted timing that
# the edits were chosen on.
if {$::env(HDS_ECO_ROUTE) eq "full"} {
    set released 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr released
        }
    }
    utl::info FLW 228 "eco round $::hds_eco_round: wires of all $released routed signal nets removed; the router starts from the guides"
}

# On the kept wires, a DRT-1231 stop releases the wires around the
# named cell and the router runs again (eco.tcl)
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco${::hds_eco_round}_drc.rpt] \
            -droute_end_iter $::env(HDS_ECO_ROUTE_ITERATIONS) -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= 8 || $::env(HDS_ECO_ROUTE) eq "full" || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
        utl::error FLW 226 "eco round $::hds_eco_round: detailed_route failed on attempt $attempt: $message"
    }
    eco_release_around [string range $pin 0 [expr {[string last / $pin] - 1}]]
}
orfs_write_db [file join $::env(RESULTS_DIR) 6_1_eco${::hds_eco_round}_routed.odb]
filler_placement $::env(HDS_FILL_CELLS)
global_connect

set database [file join $::env(RESULTS_DIR) 6_1_fill.odb]
orfs_write_db $database

eco_extract $database 6_1_eco${::hds_eco_round}_after
eco_electrical round$::hds_eco_round-after
eco_hold round$::hds_eco_round-after
functional_mode
eco_setup round$::hds_eco_round-after
if {$::env(HDS_ECO_PORT_SKEW) eq "on"} {
    hds_eco_port_skew_report after
}

# ======================================================================
# Last swaps, on the round's own extracted parasitics
# ======================================================================

# A swap to the SLVT twin keeps every wire, so the route stands. Paths
# under HDS_ECO2_FINAL_MARGIN at SS get twins, and so does the driver of
# each net still over the slew limit (its stronger drive shortens the
# edge at the driver; the wire's share stays).
proc eco2_swap_slew_drivers {} {
    set swapped 0
    foreach name [eco2_slew_violators] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $master]} {
                continue
            }
            set twin [lindex [get_lib_cells -quiet */[string range $master 0 end-1]SL] 0]
            if {$twin ne ""} {
                replace_cell [get_cells [$inst getName]] $twin
                incr swapped
            }
        }
    }
    utl::info FLW 229 "eco round $::hds_eco_round: $swapped drivers of nets over the slew limit swapped for their SLVT twins"
}

eco_vt_swap $::env(HDS_ECO2_FINAL_MARGIN)
test_controls_free
eco2_swap_slew_drivers
eco_electrical round$::hds_eco_round-final
eco_hold round$::hds_eco_round-final
functional_mode
eco_setup round$::hds_eco_round-final
orfs_write_db $database
