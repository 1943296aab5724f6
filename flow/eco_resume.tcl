# ----------------------------------------------------------------------
# eco_resume.tcl: a later round of the routed-block repair, run on its
# own on the block that the fill stage has already repaired
# ----------------------------------------------------------------------
#
# The fill stage runs the repair's first round and, with HDS_ECO2 or
# HDS_ECO3 on, the later ones in the same session (eco.tcl). This script
# runs one later round, HDS_ECO_RESUME_ROUND (2 or 3), in a session of
# its own, on the fill stage's 6_1_fill.odb, so that a round can follow
# a build whose stage ran fewer rounds without routing it again from
# its first round. 'make flow-final' (and so 'make signoff') runs it for
# the second and then the third round after the fill stage, and 'make
# flow-eco-resume ECO_ROUND=N' runs one round alone. The round
# is eco_round2.tcl as the stage sources it; what differs is only that
# this session extracts the block again (6_1_resumeN_before) where the
# stage reads the parasitics of the route that it has just made. The
# stage's block is kept first as 6_1_fill_beforeN.odb, and the round
# writes 6_1_fill.odb over it, which the final stage then takes; a rerun
# starts from the kept block.

source $::env(SCRIPTS_DIR)/load.tcl

set round $::env(HDS_ECO_RESUME_ROUND)
if {$round ni {2 3}} {
    utl::error FLW 245 "eco resume: HDS_ECO_RESUME_ROUND is $round, not 2 or 3"
}
set database [file join $::env(RESULTS_DIR) 6_1_fill.odb]
set kept     [file join $::env(RESULTS_DIR) 6_1_fill_before${round}.odb]
source [file join [file dirname [info script]] eco_procs.tcl]
eco_start_from_kept $database $kept "eco resume: round $round"

load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] clock_procs.tcl]
source [file join [file dirname [info script]] slvt.tcl]
hds_read_slvt
source [file join [file dirname [info script]] hold_leftovers.tcl]
# The routing layers and the layer adjustments of the global-route stage
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]

eco_extract $database 6_1_resume${round}_before
# The block and its extraction as the port-skew trial reads them
# (port_skew_trial.tcl)
set ::hds_eco_trial_files [list 6_1_fill.odb 6_1_fill.sdc \
    [file join $::env(RESULTS_DIR) 6_1_resume${round}_before.spef]]

set ::hds_eco_round  $round
set ::hds_eco_center [expr {$round == 3}]
source [file join [file dirname [info script]] eco_round2.tcl]
utl::info FLW 246 "eco resume: round $round written to $database"
