# ----------------------------------------------------------------------
# eco_swap.tcl: the leaf clock buffers of late trunk port registers
# swapped for their SLVT twins on the routed block
# ----------------------------------------------------------------------
#
# 'make flow-eco-swap' runs it on the block that the fill stage or a
# resumed round wrote (6_1_fill.odb), which it keeps first as
# 6_1_fill_beforeswap.odb and starts from again on a rerun;
# 'make flow-final' then takes the new block on. A twin has the same
# layout as the cell it replaces, so no wire changes and no route is
# needed.
#
# Why. R37's third round routed the whole block again (about 80
# minutes); its report after the route read dp_open 43.6 ps behind the
# mean (SS, late derate), the one trunk port register outside the
# window, since the round's trial session had not counted it among the
# port registers. On R37's block in a scratch session, the SLVT twin of
# its leaf buffer (clkbuf_leaf_28_clk_regs, BUFx8) took it to +33.8 ps
# with setup at SS (+15.2 ps) and hold at FF (+5.8 ps) as they were;
# the twin of the buffer above that leaf as well took it to +21.4 ps,
# but moves a quarter of the tree and took hold at FF to +4.8 ps, so
# the stage swaps leaf buffers only.
#
# A trunk port register (hds_eco_trunk_registers_named) over
# HDS_ECO_SWAP_LATE ps behind the mean of clk, read on the block's own
# extraction, has the driver of its clock net swapped for that cell's
# SLVT twin, if that driver is a buffer of the flow's Vt whose twin
# exists; each register's arrival is read again after each swap.

source $::env(SCRIPTS_DIR)/load.tcl

set database [file join $::env(RESULTS_DIR) 6_1_fill.odb]
set kept     [file join $::env(RESULTS_DIR) 6_1_fill_beforeswap.odb]
source [file join [file dirname [info script]] eco_procs.tcl]
eco_start_from_kept $database $kept "eco swap"

load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
set ::hds_eco_round swap
source [file join [file dirname [info script]] clock_procs.tcl]
source [file join [file dirname [info script]] slvt.tcl]
source [file join [file dirname [info script]] port_skew_eco.tcl]
hds_read_slvt
eco_extract $database 6_1_swap_before

set late $::env(HDS_ECO_SWAP_LATE)
set registers [hds_eco_trunk_registers_named]
set mean [hds_clock_mean]
set swapped 0
dict for {name entry} $registers {
    lassign $entry inst pin
    sta::find_timing_cmd 1
    set before [expr {[hds_arrival $pin] - $mean}]
    if {$before <= $late} {
        continue
    }
    set driver [hds_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} {
        utl::error FLW 270 "eco swap: no driver of the clock net of $name"
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    set twin   ""
    if {[string match BUF*_ASAP7_75t_L $master]} {
        set twin [lindex [get_lib_cells -quiet */[string range $master 0 end-1]SL] 0]
    }
    if {$twin eq ""} {
        utl::info FLW 272 [format "eco swap: %s at %+.1f ps, its clock driver %s (%s) has no twin, kept" \
            $name $before [$cell getName] $master]
        continue
    }
    replace_cell [get_cells [$cell getName]] $twin
    incr swapped
    sta::find_timing_cmd 1
    utl::info FLW 272 [format "eco swap: %s from %+.1f ps to %+.1f ps, %s swapped for %s" \
        $name $before [expr {[hds_arrival $pin] - $mean}] [$cell getName] [get_name $twin]]
}
test_controls_free
sta::find_timing_cmd 1
eco_hold swap-after
functional_mode
eco_setup swap-after
utl::info FLW 272 "eco swap: $swapped leaf clock buffers swapped"
write_db $database
utl::info FLW 273 "eco swap: written to $database"
