# ----------------------------------------------------------------------
# pdn.tcl: power grid from the cell rails to the bump mesh
# ----------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Bump plan
# ======================================================================

# Bumps sit on a 50 um array, VDD and VSS alternating as a checkerboard,
# with the first one 25 um in from the die's south-west corner. A VDD
# and VSS pair of M9 straps runs under every bump column, with seven more
# pairs between, and a pair of M8 straps along every bump row, with seven
# more pairs between, so that a bump of either net lands on its own net's
# M9 strap.
set bump_pitch  50.0
set bump_offset 25.0
set mesh_pitch  [expr {$bump_pitch / 8}]
set mesh_width  2.0
set mesh_gap    1.1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_floor [expr {double([$core yMin]) / $dbu}]

# Offset of the first strap center from the core edge, for a VSS and
# VDD pair centered on each bump line, VSS to the west or south
proc pair_offset {core_edge pitch width gap} {
    upvar bump_offset bump_offset
    set center [expr {$bump_offset - $gap / 2 - $width / 2}]
    set offset [expr {fmod($center - $core_edge, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    return [expr {round($offset * 1000) / 1000.0}]
}

# ======================================================================
# Core grid
# ======================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps for the vias down to the rails
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set strap_pitch [expr {$bump_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch \
    -offset [pair_offset $core_left $strap_pitch 0.544 0.544] -starts_with GROUND

# Bump mesh
# A VDD and VSS pair every 6.25 um on M8 and on M9, of 2.0 um straps (the
# layers' widest) 1.1 um apart, so that the gap to the next pair is 1.15
# um; both lie above the 1.0 um that the layers want beside wide metal.
# pdngen wants a pitch of at least twice the width plus gap of a pair,
# 6.2 um here. Laid as two sets of 1.2 um gaps at 12.5 um, offset by half
# a pitch (the grid of R19 to R21), pdngen kept only the first set and
# one strap of the second, without a message: the mesh had half the
# metal that this section meant. The pairs on the bump lines are
# centred on them, so that the feed points 1.6 um off a bump column stay
# on its net's strap.
set mesh_floor [pair_offset $core_floor $mesh_pitch $mesh_width $mesh_gap]
set mesh_left  [pair_offset $core_left  $mesh_pitch $mesh_width $mesh_gap]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
    -offset $mesh_floor -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
    -offset $mesh_left -starts_with GROUND

# Vias
# pdngen's default arrays on V6, V7 and V8 break the cut spacing of
# the deck, so those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ======================================================================
# Macro grid
# ======================================================================

# The fakeram supply pins run along M4. The macro grid brings its own
# M5 and M6 at twice the core density to pick them up, and its own M7
# pairs every 4 um, because the core M7 pairs at 12.5 um can miss a macro
# of 8.36 um altogether.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_256x32} \
    -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 4.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.08 0.08}
