# ----------------------------------------------------------------------
# post_pdn.tcl: supply connectivity after the grid is built
# ----------------------------------------------------------------------


# ======================================================================
# Sliver vias
# ======================================================================

# Where a core M7 strap ends at a macro halo 30 nm inside an M8 strap,
# pdngen still puts a one-row V7 array in the 30 nm overlap, and its
# cuts stand 1 to 2 nm outside the M8 strap and the M7 end (V7.AUX.1,
# R23: 21 cuts at three such ends). The strap has full arrays at every
# other M8 strap it crosses, so such an array carries nothing; each via
# on V6 to V8 that does not lie inside one strap of its net on the layer
# below and one on the layer above is removed.
proc hds_remove_sliver_vias {} {
    set block [ord::get_db_block]
    set removed 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set metal [dict create]
        set vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend vias $box
                } else {
                    dict lappend metal [[$box getTechLayer] getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach box $vias {
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                continue
            }
            set bottom [[$via getBottomLayer] getName]
            set top    [[$via getTopLayer] getName]
            if {$bottom ni {M6 M7 M8}} {
                continue
            }
            set inside 0
            foreach layer [list $bottom $top] {
                foreach area [expr {[dict exists $metal $layer] ? [dict get $metal $layer] : {}}] {
                    lassign $area x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 &&
                        [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                        incr inside
                        break
                    }
                }
            }
            if {$inside < 2} {
                utl::info FLW 201 [format "pdn: %s via %s at (%.3f %.3f %.3f %.3f) lies outside its straps, removed" \
                    $name [$via getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    utl::info FLW 202 "pdn: $removed sliver vias removed"
}
hds_remove_sliver_vias

# ======================================================================
# Connectivity
# ======================================================================

# Each supply must be one piece in our own metal, macro pins included.
# Cells are not placed yet, so only the grid and the macros are judged.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
}
