===============================================
R19: second closure build
===============================================

R19 is the second build after the first full pass (R15). It ran from a
clean build folder on a clone of the repository: synthesis and the
floorplan at commit 66cd8af, placement and every later stage at commit
a9029b7, whose changes since 66cd8af touch only flow/post_cts.tcl,
flow/config.mk (placer settings, read first by global placement) and
documents. Threads: 12 up to global route, 14 in detailed route.

Changes
-------

=====================================  ==============================================  ==============================
Change                                 Cause in R17                                    Where
=====================================  ==============================================  ==============================
M9 as two sets of 2.0 um pairs         5.0 um M9 straps over the layer's 2 um          flow/pdn.tcl
                                       maximum width (M9.W.5, 36 markers)
Late trunk registers move to a tree    16 port registers 73.5 ps off the mean at SS    flow/port_skew.tcl
net whose driver is within 20 um
AO221x1, OAI22x1 and OA33x2 left out   791 of the router's 1,432 M1 and M2 markers     flow/flow.mk
                                       sat on them
Each macro clocked by a branch of two  three macro clock pins on one leaf net, 28 to   flow/post_cts.tcl
buffers beside a leaf driver           77 um from its driver: 97.9 ps clock slew at
                                       TT on its 25 register pins
Setup repair to 25 ps of slack         -56.9 ps at global route, -113.1 ps routed      flow/config.mk
                                       at SS
Placer ends at 20% overflow, with one  the placer diverged after a region had          flow/config.mk
timing-driven reweighting at 64%       finished, twice without a revert (below)
test_mode given 10 ns in the flow      setup repair after the tree held at -9.7 ps     constraints
constraints                            on test_mode paths
Power-ratio check drops real           the timer's dump reader stopped ('stoll')       scripts/check_power_ratios
variables from the dumps               on R17's dumps
=====================================  ==============================================  ==============================

Attempts stopped before the build
---------------------------------

Three attempts at the placement went before the build.

1. Commit cdc279a, with OA211x2 also left out: the floorplan's region
   check stopped it, since an extractor grew from 180.0 to 215.2 um2
   and its region was 45% full. OA211x2 came back (commit 66cd8af).
2. Commit 66cd8af, R17's placer settings: after the placer's second
   timing-driven reweighting, at 19.5% overflow, kept its buffering, the
   wire length grew sixfold and the overflow then stayed at 39% from
   iteration 1,900 to 3,260, the density penalty growing to 6e12, with
   no revert. It was stopped::

        1750 |   0.2628 |  5.594346e+05 |   +0.06% |  4.82e-06 |  (extractors_0)
        1780 |   0.1772 |  3.509020e+06 | +292.49% |  1.08e-05 |  (extractors_3)
        3260 |   0.3928 |  5.792138e+06 |   +0.81% |  6.15e+12 |

3. Commit 0c90440, GPL_KEEP_OVERFLOW = 0 (the reweightings only weight
   the nets): the wire length grew 28.7% within 20 iterations of the
   second reweighting, and the placer reverted to iteration 1,198 at
   23.6% overflow. The repair after placement then buffered the
   realigner's offset selects as chains of up to 16 buffers in series.
   With ideal clocks and placement parasitics at SS, the placed block
   read -346.5 ps (TNS -95.4 ns) against R17's -24.0 ps (-0.17 ns), on
   the path from ``u_realigner/offset_q[4]`` to
   ``u_realigner/stage1_data[20]``; the repair after the tree began at
   -571.8 ps on 1,521 endpoints (R17 -188.4 ps on 334). It was stopped
   in its tree stage, and GPL_KEEP_OVERFLOW was taken out again
   (commit 85ab0dd).

4. Commit f044ef3, with the nets reweighted once, at 64% overflow: the
   wire length grew from 0.56 to 5.9 million um within 100 iterations
   of the west corner region finishing its placement (iteration 1,752),
   and the overflow stayed near 40% from iteration 1,850 to 3,730, with
   no revert. It was stopped::

        1752 |   0.0995 |  5.600737e+05 |          |  3.02e-05 | west_corner
        1770 |   0.3106 |  9.341908e+05 |  +66.09% |  1.21e-05 |
        1870 |   0.4239 |  5.394923e+06 |  +16.49% |  2.81e-04 |
        3730 |   0.4348 |  5.898546e+06 |   -0.17% |  2.74e+20 |

So the divergence follows a region finishing, not the reweighting: in
R17 it began after the extractor regions finished, in attempt 3 after
the west corner. R17's routed block was placed from the snapshot that
the placer reverted to at 19% overflow. The build's placer therefore
stops at 20% overflow (commit a9029b7). A trial with the default
reweighting and the same target gave the same placement, figure for
figure, since the second reweighting would have come at 19.5%.

Placement
---------

The placer converged without a revert, in 618 seconds (R17: 791)::

    [INFO GPL-1016] Region 'extractors_1' placement finished at iteration 1870
    [INFO GPL-1012] Total routability artificial inflation: 111.71 (+1.06%)
    [INFO GPL-1013] Total timing-driven delta area: 309.23 (+2.94%)
    [INFO GPL-1014] Final placement area: 10966.95 (+4.14%)
         1870 |   0.1989 |  5.645561e+05 |          |  9.01e-06 | extractors_1

Tried on attempt 3's repaired placement and not kept: cells that belong
to no region (repair buffers) joined the region of most of their
neighbours (4,530 cells), then detailed placement alone. The dense row
under the extractor regions would empty, but the legalized wire length
rose from 714,582 to 841,616 um and the largest move to 84 um, since
the cells had been placed outside; an incremental global placement to
place them inside first skipped every cell as already placed.
The legalized wire length fell 4.7% below R17's, and with ideal clocks
and placement parasitics at SS the placed block reads -14.8 ps (TNS
-0.05 ns) against R17's -24.0 ps (-0.17 ns)::

    R17  legalized HPWL  687945.7 u   average displacement 0.6 u   max 24.8 u
    R19  legalized HPWL  655713.3 u   average displacement 0.5 u   max 25.0 u

The repair after placement inserted 442 buffers in 234 nets (R19's third
attempt: 4,890 in 1,384). The dense row along the lower edge of the
extractor regions, where cells outside every region are legalized, is
thinner than in R17's placement (drawn by ``make layout-picture`` with
``PICTURE_DB`` set to R19's 3_place.odb and ``PICTURE_ROUTING=0``).

.. image:: ../doc/images/hds_placed_r19.png
   :alt: hds placed, run R19

Clock tree and repair after it
------------------------------

The tree stage took 16.4 minutes with 99 delay buffers (R17 110). Each
macro got its own branch of two buffers (flow/post_cts.tcl)::

    [INFO FLW-0153] post cts: u_map/g_macro\[0\].u_sram/u_ram clocked by macro_clkdrv_1 and macro_clkbuf_1 (BUFx8_ASAP7_75t_L) at its pin, beside the driver of clkn...

The port registers' groups after flow/port_skew.tcl, from the mean
arrival at SS with placement parasitics::

    [INFO FLW-0163] port skew: u_ingress/u_gate_input/u_icg now -35.0 to -8.7 ps from the mean
    [INFO FLW-0163] port skew: u_metadata/u_gate_output/u_icg now -16.7 to 12.0 ps from the mean
    [INFO FLW-0163] port skew: u_realigner/u_gate_output/u_icg now -22.2 to -12.9 ps from the mean
    [INFO FLW-0163] port skew: trunk port registers now 5.3 to 60.1 ps from the mean
    [INFO FLW-0162] port skew: 0 trunk port registers of 21 moved to a net nearby, 0 of them back, 20 kept

The trunk port registers stay late: no net of the ungated tree with a
driver within 20 um brings one within 25 ps of the mean, since the
whole trunk below its delay chain is late, so the limit of commit
c60c173 left all of them in place. The own clock check on the tree
database (SS, no derates, placement parasitics)::

    clk latency            12766 flip-flops, min 634.6  mean 691.9  max 834.2 ps
    port registers         min 651.9  mean 676.4  max 707.5 ps, spread 55.6 ps

The setup repair after the tree, now working to 25 ps of slack, began
at -201.2 ps on 902 endpoints (R17, without the margin: -188.4 ps on
334) and its table ended at -6.5 ps on 5 endpoints (R17 -9.7 ps). The
hold repair put in 1,957 delay cells (R17 1,864), counted in the tree
databases; the repair's own message and the final line of its table
say 635 (R17 459), fewer than it leaves::

    final |  0 | 417 |  93 | 20 | 35 | +0.1% |  -6.457 | -1184.1 |  -6.5 |  5 | u_realigner/g_entry\[1\].u_gate_entry/u_icg/ENA
    final |  0 | 635 |   0 | +1.2% | 10.002 | 0.000 | u_realigner/g_entry[6].data[90]$_DFF_P_/SI

Global route: stopped by the flow
---------------------------------

The first global route ended without overflow after its extra
iterations (532 seconds), at about R17's usage::

    M2   51.81%   M3   45.46%   M4   51.55%   M5   25.42%   M6   43.57%   M7    4.35%
    [INFO GRT-0018] Total wirelength: 979654 um

The repair on global-route parasitics then took 2,106 seconds. Setup
went from -169.7 ps on 507 endpoints to -26.4 ps on 21 (R17: -56.9 ps
on 26), the worst now the enable of the input gate, which
flow/port_skew.tcl clocks early. The hold repair found 3,336 endpoints
(R17 1,763), worst -40.5 ps on the realigner entries' data, and ended at
+5.4 ps, with 1.0% more area. The incremental route of the repaired
nets then stopped the stage, after 59.6 minutes, and wrote no database::

    [INFO RSZ-0046] Found 3336 endpoints with hold violations.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

So R19 has no routed block and no sign-off. There was no time in the
session for a second global route and a detailed route. The repair on
global-route parasitics now runs in flow/post_global_route.tcl
(SKIP_INCREMENTAL_REPAIR = 1): each incremental route may end with
overflow, and the overflow is counted from its report and printed as a
warning. It was tried on R19's tree database (below).

Not measured in R19: anything after global route, including the effect
of the M9 grid change on the DRC and the drop, of the macro clock
branches on clock slew at TT, and of the three dont-use cells on the
router's violations.

Trials on R19's databases after the build
-----------------------------------------

Trunk delay chain (commit 6ea7abd, reverted in 19bf9e2). flow/port_skew.tcl
took buffers out of the tree builder's delay chain above the ungated
trunk while the trunk port registers came nearer the mean. Run as a tree
stage of its own on R19's placed database, with 4 threads::

    [INFO FLW-0166] port skew: trunk delay chain of 16 buffers, trunk port registers 5.3 to 60.1 ps from the mean (mean 48.3)
    [INFO FLW-0168] port skew: delaybuf_97_clk taken out of the trunk delay chain, trunk port registers -18.1 to 36.7 ps from the mean
    [INFO FLW-0168] port skew: delaybuf_96_clk taken out of the trunk delay chain, trunk port registers -41.4 to 13.4 ps from the mean

The setup repair after it began at -153.6 ps on 503 endpoints (R19
-201.2 ps on 902) and its table ended at +11.8 ps (R19 -6.5 ps); the
hold repair left 1,907 delay cells in the tree database (R19 1,957). But the own clock check on
that repaired database read the port registers from 610.8 to 702.6 ps
against a mean of 690.7 ps, a spread of 91.8 ps (R19 55.6 ps). The
arrivals that port_skew.tcl reads move by 30 to 40 ps in the repair
that follows it in the same stage: in R19, 20 trunk port registers were
more than 30 ps from the mean when it ran, and on the repaired tree
database, read again by the same script, one was (it moved that one)
and the rest lay within -2.1 to 16.4 ps. Port-register moves are
therefore judged on figures that the rest of the stage changes. The
trim was reverted; measuring the port registers again after the repair
and detailed placement, and moving them there, is the next change.

Repair after global route in a hook (flow/post_global_route.tcl). Run as
a global-route stage of its own on R19's tree database, with 6 threads,
in 59.8 minutes: the same repair as the flow's (394 buffers for slew,
setup to -26.4 ps in its table, hold on 3,336 endpoints), then the
incremental route with -allow_congestion. That route warned of
congestion and, unlike the first global route, wrote no congestion
report, so the hook's count from the report read zero::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO FLW-0197] global route after repair_timing: no overflow
    worst slack max -112.7
    worst slack min -4.3

The count was wrong, and the hook now runs each incremental route
without -allow_congestion, catches its GRT-0116 and counts that; on a
congested route it writes 5_1_grt-congested.odb and stops the stage
unless HDS_GRT_CONGESTION is allow. That version ran only against
stand-in commands (congested, clean and other-error cases), not in a
build. After the congested incremental route, setup at global-route
parasitics reads -112.7 ps against the repair's -26.4 ps: the rerouted
nets detour. Where the congestion sits was not read. The hold repair's
buffers (1.0% of the area, on 3,336 endpoints, twice R17's) are the
change between the route that had no overflow and the one that had;
cutting the hold work at global route, or its cause (the difference in
clock arrival between placement and global-route parasitics on the
realigner entries, -40.5 ps of hold at global route after +10 ps at the
tree), is the next change.
