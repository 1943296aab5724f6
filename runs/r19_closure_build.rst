===============================================
R19: second closure build
===============================================

R19 is the second build after the first full pass (R15). It ran from a
clean build folder on a clone of the repository: synthesis and the
floorplan at commit 66cd8af, placement and every later stage at commit
f044ef3, whose changes since 66cd8af touch only flow/post_cts.tcl,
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
One timing-driven reweighting of the   the placer diverged after its second            flow/config.mk
nets, at 64% overflow                  reweighting at 19.5% overflow (below)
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

In R17 and in attempts 2 and 3 the divergence began within 20
iterations of the second reweighting, kept buffering or not. The build
therefore reweights the nets once, at 64% overflow (commit f044ef3).

Tried on attempt 3's repaired placement and not kept: cells that belong
to no region (repair buffers) joined the region of most of their
neighbours (4,530 cells), then detailed placement alone. The dense row
under the extractor regions would empty, but the legalized wire length
rose from 714,582 to 841,616 um and the largest move to 84 um, since
the cells had been placed outside; an incremental global placement to
place them inside first skipped every cell as already placed.
