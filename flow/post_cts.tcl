# ----------------------------------------------------------------------
# post_cts.tcl: constraints on the built tree, then timing repair
# ----------------------------------------------------------------------

# Clone names
# The tree builder's gate clones keep the copied gate's path as their
# name, which readers of the hierarchy cannot resolve
source [file join [file dirname [info script]] rename_clones.tcl]

# ======================================================================
# Macro clock pins on the register tree
# ======================================================================

# Each macro taken off its clock net by cts.tcl is clocked beside the
# leaf net of that net's tree whose driver is nearest to its clock pin.
# Only buffers lie between the two nets, so the macro keeps its clock
# and gating, and it is clocked with the registers around it.
#
# R17 hung the clock pins on those leaf nets themselves, 28 to 77 um
# from their drivers, three macros on one of them. The wire and the
# macro pins slowed that leaf net's edges: sign-off found 97.9 ps of
# clock slew at TT on 25 register clock pins (u_map/read_macro[2]),
# against 60 ps. Each macro therefore gets a buffer of its own, a copy
# of the leaf driver on the same input net, so that the leaf net keeps
# the load that the tree builder balanced. On R17's placed database,
# with placement parasitics at SS, one such buffer beside the leaf
# driver drove up to 77 um of wire to the pin at 157 ps of slew, and one
# at the pin, with the long wire on its input, clocked the macros 60 to
# 115 ps after the registers' mean. The branch therefore has two
# buffers: a BUFx12 beside the leaf driver drives the wire, and a copy
# of the leaf driver at the pin drives the pin. Fed from the leaf
# driver's input net, that branch clocked the macros at 791 to 813 ps,
# so it is fed from the net one buffer above.
set block [ord::get_db_block]
set macro_buffers 0
dict for {name net_name} $::macro_clock_nets {
    set macro     [$block findInst $name]
    set clock_pin [$macro findITerm clk]
    lassign [$clock_pin getAvgXY] -> pin_x pin_y

    set best_net  [$block findNet $net_name]
    set best_dist  -1
    set frontier  [list $best_net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            set has_registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match BUF* $master]} {
                    # The tree's dummy loads are buffers with an open output
                    set output [[$load findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                    set has_registers 1
                }
            }
            if {!$has_registers} {
                continue
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                continue
            }
            lassign [$driver getAvgXY] -> driver_x driver_y
            set dist [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
            if {$best_dist < 0 || $dist < $best_dist} {
                set best_net    $net
                set best_dist   $dist
                set best_driver $driver
            }
        }
        set frontier $next
    }
    if {$best_dist < 0} {
        utl::error FLW 154 "post cts: no leaf net with registers found for $name under $net_name"
    }

    # The macro's own branch, beside the leaf driver: a BUFx12 there
    # drives the wire to a
    # copy of the leaf driver at the macro's clock pin, which drives the
    # pin alone. The copy is placed inside the core and legalized by the
    # detailed placement below.
    set leaf_driver [$best_driver getInst]
    set leaf_master [$leaf_driver getMaster]
    if {![string match BUF* [$leaf_master getName]]} {
        utl::error FLW 155 "post cts: leaf net [$best_net getName] is driven by [$leaf_master getName], not a buffer"
    }
    # The branch's two buffers take the place of the leaf driver's one,
    # so it starts one level up, on the net that drives the leaf driver
    # when a buffer drives that net
    set source_net [[$leaf_driver findITerm A] getNet]
    foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set source_net [[[$iterm getInst] findITerm A] getNet]
        }
    }
    incr macro_buffers
    set wire_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set wire_buffer [odb::dbInst_create $block $wire_master "macro_clkdrv_$macro_buffers"]
    lassign [$leaf_driver getLocation] driver_x driver_y
    $wire_buffer setLocation $driver_x $driver_y
    $wire_buffer setPlacementStatus PLACED
    set wire_net [odb::dbNet_create $block "macro_clkwire_$macro_buffers"]
    $wire_net setSigType CLOCK
    [$wire_buffer findITerm A] connect $source_net
    [$wire_buffer findITerm Y] connect $wire_net

    set buffer [odb::dbInst_create $block $leaf_master "macro_clkbuf_$macro_buffers"]
    set core [$block getCoreArea]
    set buffer_x [expr {max([$core xMin], min([$core xMax] - [$leaf_master getWidth], round($pin_x)))}]
    set buffer_y [expr {max([$core yMin], min([$core yMax] - [$leaf_master getHeight], round($pin_y)))}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block "macro_clknet_$macro_buffers"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $wire_net
    [$buffer findITerm Y] connect $macro_net
    $clock_pin connect $macro_net
    utl::info FLW 153 [format "post cts: %s clocked by %s and %s (%s) at its pin, beside the driver of %s, %.1f um away" \
        $name [$wire_buffer getName] [$buffer getName] [$leaf_master getName] [$best_net getName] \
        [expr {$best_dist / double([$block getDbUnitsPerMicron])}]]
}
# The new buffers take their supplies from the grid's connection rules
global_connect

# ======================================================================
# Constraints and repair
# ======================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the clocks are propagated. The flow
# has unset SDC_FILE by now, hence the variable of our own.
set ::clock_tree_built 1
read_sdc $::env(HDS_FLOW_SDC)

estimate_parasitics -placement
source [file join [file dirname [info script]] port_skew.tcl]

# The scan enable reaches every scan flip-flop and clock gate once the
# chains are stitched, and R10 left it at 459 ps of slew against 320 at
# SS, so slew, capacitance and fanout are repaired before timing.
repair_design_helper
repair_timing_helper -setup

# Hold repair
# The platform bars the HB delay cells with the other weak cells, which
# left BUFx2 as the hold buffer, about 11 ps a cell at FF. R15 put 3,479
# of them in, five or six on each input bit, spread over 20 um hops
# in the south band, and routed they cost 221 ps of setup at SS.
# HB4xp67 gives 28.5 ps at FF for 1.4 times the area, so the delay cells
# are freed for this repair only. It keeps 50 ps of setup slack at SS
# for the wire that routing adds.
#
# The repair reads global-route parasitics. On R19's tree the clock
# arrived 45.1 ps later at the flip-flops on average after global route
# than the placement estimate of this stage said (M5 wire), and not
# evenly: 49.7 ps in the realigner, 19.5 ps in the ingress unit. The
# hold slack from the ingress registers into the realigner entries,
# one inverter apart, went from +13.7 ps here to -31.4 ps, and the
# global-route stage found 3,336 endpoints under its margin where this
# stage had repaired them all; the incremental route after that repair
# ended with overflow. A global route here gives the repair the clock
# arrivals that the router will see, and the global-route stage then
# routes the hold cells from scratch with its overflow iterations. The
# route here is only an estimate: it may end with overflow.
detailed_placement
source [file join [file dirname [info script]] global_route.tcl]
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1

set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HDS_HOLD_SETUP_MARGIN) -verbose
set_dont_use $hold_cells
source [file join [file dirname [info script]] hold_leftovers.tcl]
hds_mend_hold $::env(HOLD_SLACK_MARGIN) $::env(HDS_HOLD_SETUP_MARGIN)

detailed_placement
check_placement -verbose
