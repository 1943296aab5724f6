===============================================
R19: second closure build
===============================================

R19 is the second build after the first full pass (R15). It ran from a
clean build folder on a clone of the repository: synthesis and the
floorplan at commit 66cd8af, placement and every later stage at commit
0c90440, whose changes since 66cd8af touch only flow/post_cts.tcl,
flow/config.mk (GPL_KEEP_OVERFLOW, read first by global placement) and
documents. Threads: 12 up to global route.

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
Placer keeps no buffers of its         wire length grew sixfold after the kept         flow/config.mk
timing-driven pass                     repair; R17's placer reverted to a snapshot
                                       at 19% overflow
test_mode given 10 ns in the flow      setup repair after the tree held at -9.7 ps     constraints
constraints                            on test_mode paths
Power-ratio check drops real           the timer's dump reader stopped ('stoll')       scripts/check_power_ratios
variables from the dumps               on R17's dumps
=====================================  ==============================================  ==============================

The first attempt of R19 (at commit 66cd8af, without GPL_KEEP_OVERFLOW)
was stopped in global placement: after the timing-driven pass kept its
buffering, the overflow stayed at 39% from iteration 1,900 to 3,260
while the wire length stood six times above its value before the pass
and the density penalty grew to 6e12::

     1750 |   0.2628 |  5.594346e+05 |   +0.06% |  4.82e-06 |  (extractors_0)
     1780 |   0.1772 |  3.509020e+06 | +292.49% |  1.08e-05 |  (extractors_3)
     3260 |   0.3928 |  5.792138e+06 |   +0.81% |  6.15e+12 |

The attempt before it, at commit cdc279a with OA211x2 also left out,
stopped in the floorplan on the region check (extractors_0 45% full).
