# ----------------------------------------------------------------------
# config.mk: OpenROAD-flow-scripts settings for the hds block
# ----------------------------------------------------------------------

HDS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HDS_FLOW := $(HDS_ROOT)/flow

export DESIGN_NAME     = hds
export DESIGN_NICKNAME = hds
export PLATFORM        = asap7

# ======================================================================
# Sources and constraints
# ======================================================================

export VERILOG_FILES ?= $(addprefix $(HDS_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HDS_ROOT)/design.json))
export SDC_FILE        = $(HDS_ROOT)/constraints/flow.sdc
export HDS_FLOW_SDC    = $(HDS_ROOT)/constraints/flow.sdc
export HDS_CONSTRAINTS = $(HDS_ROOT)/constraints

# ======================================================================
# Libraries
# ======================================================================

# LVT for every cell. The port driver of the constraints is the RVT
# BUFx2, so its library is read for timing but its cells are never used.
export ASAP7_USE_VT = LVT

FAKERAM_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeram_256x64.lef \
               $(PLATFORM_HOME)/asap7/lef/fakeram7_256x32.lef
FAKERAM_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x64.lib \
               $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram7_256x32.lib
DRIVER_SLOW  = $(PLATFORM_HOME)/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_FAST  = $(PLATFORM_HOME)/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

export ADDITIONAL_LEFS = $(FAKERAM_LEFS)
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)

# SLVT twins, which only the routed-block repair uses (flow/slvt.tcl):
# their LEF and Liberty are read by that step and by the final report,
# and their layout by the GDS merge. The stream's technology file reads
# the SLVT LEF too, since the final DEF names SLVT cells.
export HDS_SLVT_LEF       = $(PLATFORM_HOME)/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export HDS_SLVT_SLOW_LIBS = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_HOME)/asap7/lib/NLDM/asap7sc7p5t_$(family)_SLVT_SS_nldm_2*.lib*))
export HDS_SLVT_FAST_LIBS = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_HOME)/asap7/lib/NLDM/asap7sc7p5t_$(family)_SLVT_FF_nldm_2*.lib*))
export ADDITIONAL_GDS     = $(PLATFORM_HOME)/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
do-klayout: ADDITIONAL_LEFS += $(HDS_SLVT_LEF)

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS) $(DRIVER_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS) $(DRIVER_FAST)

# ======================================================================
# Synthesis
# ======================================================================

# Every module stays whole, so that the floorplan finds each unit's
# cells by instance name. The extractors are parameterized, and their
# derived module names cannot be listed one by one.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 833

# The platform's adder map builds ripple chains of FAx1 and HAxp5,
# which left the 32-bit counters 300 ps short at SS. Without it the
# adders come from Yosys's Kogge-Stone carry map.
export ADDER_MAP_FILE =

# ======================================================================
# Reports
# ======================================================================

# The stock stage reports take minutes at this size; timing is reported
# by the project's own runs and by sign-off
export SKIP_REPORT_METRICS = 1

# ======================================================================
# Floorplan
# ======================================================================

# Outline frozen with the RTL at commit 6d59a00, from 47% starting
# utilization at 1.6:1 and a 2.16 um margin (specification, section 8.1)
export HDS_DIE_AREA  = 0 0 235.440 149.040
export HDS_CORE_AREA = 2.160 2.160 233.280 146.880

export PRE_FLOORPLAN_TCL = $(HDS_FLOW)/floorplan.tcl
export IO_CONSTRAINTS    = $(HDS_FLOW)/pins.tcl

export MACRO_PLACEMENT_TCL  = $(HDS_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HDS_FLOW)/regions.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08

export PDN_TCL      = $(HDS_FLOW)/pdn.tcl
export POST_PDN_TCL = $(HDS_FLOW)/post_pdn.tcl

# ======================================================================
# Placement
# ======================================================================

# R15's densest tiles (the middle band and the south edge) held most of
# the router's violations, while the east end of the middle band stayed
# empty, so the cells are spread further than the platform's 0.60
export PLACE_DENSITY         = 0.55

# The placer's timing-driven pass keeps the buffering of its repair
# (about 3,800 buffers in, 3,100 out), and the wire length then grows
# sixfold until the placer reverts to a snapshot at about 20% overflow
# (R17). Without the kept buffering (GPL_KEEP_OVERFLOW = 0, R19's second
# attempt) the same revert came at 24% overflow, and the repair after
# placement strung up to 16 buffers in series on the realigner's offset
# selects: -346.5 ps at SS on the placed block with ideal clocks, against
# R17's -24.0 ps, and -571.8 ps when the repair after the tree began
# (R17 -188.4). The pass therefore keeps its buffering, as in R17.
#
# The placer ends at 20% overflow rather than its default 10%. In every
# run so far the wire length grew suddenly within about 20 iterations of
# a region finishing its own placement (R17, and in R19's attempts once
# the west corner region had finished), twice reverted by the placer to
# a snapshot at 19% and 24% overflow, and twice not, the overflow then
# staying near 40% for over 1,500 iterations. R17's routed block came
# from such a snapshot. The nets are reweighted for timing once, at 64%
# overflow.
#
# The placer ends at 25% overflow. With 20%, R35's first placement (the
# RTL of commit 1eed23f) stopped with GPL-0305 (a step length of Inf or
# NaN): the unfenced cells stood at 23.9% at iteration 2,050 with the
# wire length at 5.60e5 um, the extractor regions finished at iterations
# 2,065 to 2,086 while the wire length grew to 1.79e6 um, and the
# unfenced cells never came below 23.6% again. In R34 they had reached
# 19.8% at iteration 1,648, as the extractor regions finished (1,630 to
# 1,665). The target also moves the placer's routability iterations, so
# the path at 25% is another one: R35's second placement ran 19 of them
# (17 at 20%), and the unfenced cells ended at iteration 2,307 and the
# extractor regions at 2,313 to 2,329, all near 25%, with the wire length
# at 5.59e5 um (R34: 5.63e5 um at 19.8%).
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow 64 -overflow 0.25
export POST_GLOBAL_PLACE_TCL = $(HDS_FLOW)/post_place.tcl

# Scan chains are stitched on the globally placed cells, ahead of the
# repair and legalization of the resize and detail placement steps
export PRE_RESIZE_TCL        = $(HDS_FLOW)/scan_stitch.tcl

# ======================================================================
# Clock tree and repair
# ======================================================================

# Buffers of BUFx8 and BUFx12 only. The tree builder balances the
# gated branches against the free ones with delay buffers of its own.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL            = $(HDS_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HDS_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Routed nets came out up to twice the slew that repair saw on placed
# and globally routed wires (R15: 646 ps on the realigner entries' data
# inputs at SS, limit 320), so repair leaves a margin
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export HDS_HOLD_SETUP_MARGIN  ?= 50

# Setup repair after the tree and after global route works to 25 ps of
# slack. R17 left -56.9 ps at global route and -113.1 ps routed at SS:
# the map's read path was repaired at global route and lost about 60 ps
# to the routed wire.
export SETUP_SLACK_MARGIN     = 25

# ======================================================================
# Routing
# ======================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export PRE_GLOBAL_ROUTE_TCL  = $(HDS_FLOW)/global_route.tcl

# The router's overflow iterations, 60 against the platform's 30. With
# the hold cells placed after the tree, the first route of R20 still had
# three to six one-track overflows in the realigner and metadata rows
# from its 10th to its 25th iteration. The route stops at the first
# iteration without overflow, so the limit costs nothing where it is
# not needed. The global route inside the tree stage keeps 30: it is an
# estimate and may end with overflow.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose

# The repair on global-route parasitics runs in the hook below, whose
# incremental routes may end with overflow and count it; the flow's own
# stopped R19 on the first overflow (GRT-0116) with no database written
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(HDS_FLOW)/post_global_route.tcl

# The router runs up to 40 iterations, and stops earlier at the first
# iteration without violations. R21's three capped iterations took 47.8
# minutes on 14 threads and left 3,431 violations (33,805 and 4,708 after
# the first two), which a capped route ships as router, DRC and LVS
# misses. The later iterations rework only the regions with violations.
# The limit bounds a route that does not converge, which then shows in
# the routing row with the router's count.
export DETAILED_ROUTE_ARGS   = -droute_end_iter 40 -verbose 1 -drc_report_iter_step 1

# The repair of the routed block runs on a clean route, or on any route
# with HDS_ECO = force, and not at all with HDS_ECO = off; its router has the same iteration limit as
# the route, so that the repaired block ends clean too
export HDS_ECO                  ?= auto
export HDS_ECO_ROUTE_ITERATIONS  = 40
# full: the repair's router starts from the guides of every net;
# incremental: it keeps the wires of the nets that the repair left alone
export HDS_ECO_ROUTE            ?= full
# Margins of the routed-block repair: slew and capacitance repair aims
# HDS_ECO_SLEW_MARGIN percent below the limits (the flow's SLEW_MARGIN
# and CAP_MARGIN are not passed to the fill step); in ps, setup repair
# aims above zero by HDS_ECO_SETUP_MARGIN, hold repair by
# HDS_ECO_HOLD_MARGIN at FF, and hold repair keeps
# HDS_ECO_SETUP_MARGIN_HOLD of setup at SS
export HDS_ECO_SLEW_MARGIN       = 20
# A register clock pin over HDS_ECO_CLOCK_SLEW ps of slew at SS moves its
# leaf driver to its registers (flow/eco.tcl). On R24's final database at
# SS, the six pins that sign-off found over 60 ps at TT had 98.0 to 98.8
# ps, and the next of the 12,952 clock pins 60.9 ps.
export HDS_ECO_CLOCK_SLEW        = 75
export HDS_ECO_SETUP_MARGIN      = 10
export HDS_ECO_HOLD_MARGIN       = 8
export HDS_ECO_SETUP_MARGIN_HOLD = 40
# The hold buffers' loads on setup paths under HDS_ECO2_SETUP_MARGIN ps
# at SS go back to the buffers' inputs where their hold keeps
# HDS_ECO_HOLD_MARGIN without the buffer (eco_split_hold_buffers in
# flow/eco.tcl), in every round. On R31's tree database (placement
# parasitics) that moved 4 loads of 4 buffers and took setup at SS from
# -149.7 to -60.6 ps (TNS -3.81 to -0.97 ns), hold unchanged at -35.7 ps.
export HDS_ECO_SPLIT_HOLD       ?= on
# A second round (flow/eco_round2.tcl) on the first round's extracted
# parasitics: SLVT twins on paths under HDS_ECO2_SETUP_MARGIN ps at SS
# (HDS_ECO2_FINAL_MARGIN after its route),
# and HDS_ECO2_REPEATER cells at most HDS_ECO2_REPEATER_SPACING um apart
# on slow nets with one or two loads. R26's net from u_map/wire11356
# had about 124 ohm/um as routed (253 ps of wire on 80 um, 51 fF),
# against the platform's estimate of 32; 25 um of it reads about 25 ps.
# The build (make flow-final, flow/flow.mk) runs the second and third
# rounds each in a session of its own after the fill stage
# (flow/eco_resume.tcl), so the fill stage's own later rounds are off;
# HDS_ECO2 = on runs the second round inside the fill stage instead,
# which no build on record since R31 has done.
export HDS_ECO2                  ?= off
# The first round makes the later rounds' port-skew, wide-net and
# repeater edits too, ahead of its own route (flow/eco.tcl); off gives
# the first round of R31 to R34
export HDS_ECO1_LATER_EDITS      ?= on
export HDS_ECO2_SETUP_MARGIN      = 20
export HDS_ECO2_FINAL_MARGIN      = 5
export HDS_ECO2_REPEATER_SPACING  = 25
export HDS_ECO2_REPEATER          = BUFx4f_ASAP7_75t_L
# A third round (the same file) first moves buffers and inverters with
# at least HDS_ECO3_CENTER_LOADS loads to the centre of their loads when
# their output pin lies over HDS_ECO3_CENTER_DISTANCE um from it and
# they drive a slew miss, sit on a failing setup path at SS or come from
# the round's own slew repair (R27's worst path: two repair buffers 63
# and 73 um from their far loads)
# Inside the fill stage the third round runs only after the second;
# HDS_ECO3 = on runs it there, and is off for the same reason.
export HDS_ECO3                  ?= off
export HDS_ECO3_CENTER_LOADS      = 4
export HDS_ECO3_CENTER_DISTANCE   = 10
# In each later round, a net with at least HDS_ECO_SPLIT_WIDE_LOADS loads
# that drives a slew miss, or lies on a path under HDS_ECO2_SETUP_MARGIN
# at SS with HDS_ECO_SPLIT_WIDE_SLEW ps of slew at a load or, in the
# later rounds but not the first round's later edits, with
# HDS_ECO_SPLIT_WIDE_WIRE ps of wire delay to a load, is split by place
# into groups of at most HDS_ECO_SPLIT_WIDE_GROUP loads, each behind an
# HDS_ECO_SPLIT_WIDE_BUFFER at its centre (eco2_split_wide_nets in
# eco_procs.tcl)
export HDS_ECO_SPLIT_WIDE        ?= on
export HDS_ECO_SPLIT_WIDE_LOADS   = 20
export HDS_ECO_SPLIT_WIDE_GROUP   = 16
export HDS_ECO_SPLIT_WIDE_BUFFER  = BUFx4f_ASAP7_75t_L
export HDS_ECO_SPLIT_WIDE_SLEW    = 150
export HDS_ECO_SPLIT_WIDE_WIRE    = 60
# Port registers outside HDS_ECO_PORT_SKEW_AIM ps of the mean clock
# arrival at SS get their clock from another net of the ungated tree
# with a pin within HDS_ECO_PORT_SKEW_REACH um, or an input gate up to
# HDS_ECO_PORT_SKEW_CHAIN buffers in series at its clock pin
# (port_skew_eco.tcl), in each later round, ahead of its other edits
export HDS_ECO_PORT_SKEW         ?= on
export HDS_ECO_PORT_SKEW_AIM      = 30
export HDS_ECO_PORT_SKEW_REACH    = 40
export HDS_ECO_PORT_SKEW_BUFFER   = BUFx2_ASAP7_75t_L
export HDS_ECO_PORT_SKEW_CHAIN    = 4
# The same step on global-route parasitics (post_global_route.tcl), with
# the same aim, reach, buffer, chain and slew bound, ahead of the timing
# repair there
export HDS_GRT_PORT_SKEW         ?= on
# Clock slew at SS (ps) over which a net is no target for a moved pin,
# and over which a port register's clock pin gets a buffer of its own;
# R29 read 97.0 ps at SS where sign-off read 88.7 ps at TT (limit 60)
export HDS_ECO_PORT_SKEW_SLEW     = 55
# A late trunk port register with no net in reach gets a tap buffer of
# its own, fed from an ancestor net of its leaf with a pin within
# HDS_ECO_PORT_SKEW_TAP_REACH um, taken to add HDS_ECO_PORT_SKEW_TAP_DELAY
# ps to that pin's arrival (port_skew_eco.tcl, step 2b; rounds 2 and 3)
export HDS_ECO_PORT_SKEW_TAP_BUFFER = BUFx4_ASAP7_75t_L
export HDS_ECO_PORT_SKEW_TAP_REACH  = 60
export HDS_ECO_PORT_SKEW_TAP_DELAY  = 40
# In the later rounds every clock gate of port registers is judged, and
# a gate's chain is the buffer at its pin behind up to
# HDS_ECO_PORT_SKEW_CHAIN - 1 of these cells, the sum of whose delays
# comes nearest the shift that centres its group on the mean
# (hds_eco_centre_gate in port_skew_eco.tcl)
# The buffers give the finer steps: on R31's routed block, with the
# delay cells and BUFx2 alone, the input gate's chain came out as two
# BUFx2 at 42.4 ps where 52.8 was aimed
export HDS_ECO_PORT_SKEW_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
                                       HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L \
                                       BUFx4_ASAP7_75t_L
# A gate other than the data inputs' is judged against
# HDS_ECO_PORT_SKEW_GATE_AIM ps instead, since it clocks unit registers
# too: on R31's routed block the aim of 30 moved g_extractor[5]'s
# window gate 35.6 ps earlier for one register 38.7 ps late, on the
# extractor window paths that miss setup at SS
export HDS_ECO_PORT_SKEW_GATE_AIM    = 40
# In a resumed round (make flow-eco-resume), with HDS_ECO_PORT_SKEW_TRIAL
# on (which make flow-final sets for the third round), each trunk port register outside HDS_ECO_PORT_SKEW_TRIAL_AIM ps of
# the mean plus HDS_ECO_PORT_SKEW_TRIAL_CENTRE gets the move or tap whose
# trial on the block, with the touched nets' wires estimated, lands it
# nearest that centre (port_skew_trial.tcl); a late one's tap is one of
# HDS_ECO_PORT_SKEW_TRIAL_MASTERS, an early one's one of the delay cells
export HDS_ECO_PORT_SKEW_TRIAL        ?= off
export HDS_ECO_PORT_SKEW_TRIAL_AIM     = 25
export HDS_ECO_PORT_SKEW_TRIAL_CENTRE  = -5
export HDS_ECO_PORT_SKEW_TRIAL_MASTERS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
# Port registers that sign-off counts and the search from the ports
# missed in some sessions (hds_eco_trunk_registers_named)
export HDS_ECO_PORT_SKEW_EXTRA         = u_ingress/ev_stray* u_ingress/ev_drop_bist* dp_open*
# The swap stage (make flow-eco-swap, flow/eco_swap.tcl): the leaf clock
# buffer of a trunk port register over HDS_ECO_SWAP_LATE ps behind the
# mean gets its SLVT twin
export HDS_ECO_SWAP_LATE               = 30

# ======================================================================
# Timing repair on the routed block, and final report
# ======================================================================

export POST_DENSITY_FILL_TCL = $(HDS_FLOW)/eco.tcl

# The fill step drops the platform's filler list, which the repair needs
# to fill the routed rows again; the SLVT fillers fill beside SLVT cells
# (without them the filler placer stops with DPL-0050, "No fillers found
# for SLVTN")
export HDS_FILL_CELLS = $(FILL_CELLS) $(patsubst %_L,%_SL,$(FILL_CELLS))

export PRE_FINAL_REPORT_TCL = $(HDS_FLOW)/pre_final_report.tcl
