===============================================
R20: third closure build
===============================================

R20 is the third build after the first full pass (R15). It ran on a
clone of the repository and took its synthesis, floorplan and placement
from R19, whose inputs for those stages are those of every later commit
up to f85d230: a build from a clean checkout of e70aa0b, started beside
R20, reproduced R19's placement figure for figure (legalized HPWL
655,713.3 um, the same placer trace) before it was stopped (below). The
tree stage and global route ran at commit bdb3bac, detailed routing and
every later stage at f85d230, whose changes since bdb3bac touch only
comments, the router's iteration cap and the global router's overflow
iterations. Threads: 12 in every stage.

Changes
-------

=====================================  ==============================================  ==============================
Change                                 Cause in R19                                    Where
=====================================  ==============================================  ==============================
Hold repair after the tree reads       clock arrivals 45.1 ps later at global route    flow/post_cts.tcl
global-route parasitics (a global      than the tree stage's estimate, unevenly
route inside the tree stage)           (49.7 ps in the realigner, 19.5 ps in the
                                       ingress unit); 3,336 hold endpoints at global
                                       route, whose repair congested the route
Hold repair after global route with    the flow's hold repair uses BUFx2, 11 ps a      flow/post_global_route.tcl
the HB delay cells, after setup        cell at FF against 28.5 for HB4xp67
Detailed router capped at three        R17's three iterations took 146 minutes; a      flow/config.mk
iterations in the committed flow       clean build is to reach sign-off in a day
Up to 60 overflow iterations in        R20's own first route kept three to six         flow/config.mk
global route                           one-track overflows from its 10th to its
                                       25th iteration
=====================================  ==============================================  ==============================

Why the clock arrives later at global route
-------------------------------------------

An OpenROAD script read R19's tree database at SS three times with
placement parasitics (the clock wire as M5, as the tree stage sets it;
as the platform's default clock wire; as M2) and once after a global
route with the flow's layer adjustments, and wrote the clock arrival at
each of the 12,766 flip-flops on ``clk`` (macros not included). The
difference from the global-route arrival, over the flip-flops::

    estimate        mean    spread (s.d.)  min     max
    M5 (the flow)   +45.1   11.7           +8.7    +74.0 ps
    platform        +2.5    11.2           -32.1   +65.0 ps
    M2              -43.3   12.0           -77.2   +38.5 ps

    by unit, M5:        realigner +49.7, headers +48.5, metadata +45.5, extractors +46.7,
                        map +25.2, ingress +19.5, registers +14.4
    by unit, platform:  realigner +1.4, headers +7.8, metadata +4.0, extractors +0.9,
                        map +11.4, ingress -21.4, registers +7.8

No single wire setting removes the difference: the platform's value
centres it, but the ingress unit, clocked through the tree builder's
delay chain of nine buffers, then reads 21 ps early, and the spread
stays at 11 ps. The realigner entries sit three clock gates deep, and
their branch wires lengthen at global route (the wire into the entry
gate of ``g_entry[5]`` from 8.2 to 20.7 ps at FF). The path from
``u_ingress/s1_data[431]`` to ``u_realigner/g_entry[5].data[431]``, one
inverter, had +13.7 ps of hold slack at FF with the tree stage's
estimate and -31.4 ps after global route. Over the block, hold at the
two corners read::

    tree-stage estimate   worst +4.8 ps,   0 endpoints under 0,   16 under 10 ps
    global route          worst -43.6 ps, 850 endpoints under 0, 2,167 under 10 ps (TNS -6.30 ns)

So the tree stage now routes globally (overflow allowed, since it is an
estimate only) and repairs hold on those parasitics; the global-route
stage then routes the hold cells from its start, with its overflow
iterations, rather than in an incremental route.

Clock tree and repair after it
------------------------------

The tree and its port-register moves were R19's (80 delay buffers in
each tree database; trunk port registers 5.3 to 60.1 ps after the mean,
none moved). The setup repair on placement parasitics took 333 seconds.
The hold repair on global-route parasitics then began at -102.6 ps
(TNS -27.72 ns, 3,666 endpoints under the 10 ps margin) and ended with
one endpoint at -39.9 ps, ``g_extractor[5].u_extractor/width[0]`` (scan
input), whose cause was not read::

    [INFO RSZ-0046] Found 3666 endpoints with hold violations.
        0 |  0 |  0 | 0 | +0.0% | -102.610 | -27724.482 | g_extractor[9].u_extractor/width[1]$_DFF_P_/SI
    final |  0 |  3 | 0 | +1.4% |  -39.862 |    -39.862 | g_extractor[5].u_extractor/width[0]$_DFF_P_/SI

The tree database holds 2,304 HB4xp67 cells (R19 1,957; both counted in
the database, since the repair's message counts fewer). The stage took
41.7 minutes (R19 16.4), 40.4 of them in the hook.

Global route
------------

The first route took 29 overflow iterations, 29.3 minutes (R19: 12,
8.9 minutes), and ended without overflow::

    M2   52.19%   M3   46.51%   M4   52.25%   M5   26.86%   M6   42.82%   M7    5.03%
    [INFO GRT-0018] Total wirelength: 999667 um

The one-track overflows of its 10th to 25th iterations sat in the
realigner and metadata rows (x = 126 to 132 um, y = 35 to 54 um) and
under the map macros' edge (x = 79 to 94 um, y = 108 um), with the
entry clock nets among their nets. The repair of slew on global-route
parasitics put in 506 buffers on 305 nets, and its incremental route
had no overflow. Setup repair began at -221.4 ps on 768 endpoints
(R19: -169.7 on 507), worst into ``u_map/map_rdata``, and its table
ended at -77.2 ps on 25 endpoints (R19 -26.4 ps on 21), in 712 seconds.
The hold repair with the delay cells found 1,007 endpoints (R19 3,336),
worst -40.3 ps, and left the same extractor scan input, for 0.4% more
area; the global-route database holds 2,925 HB4xp67 cells, 621 more than
the tree database. Both incremental routes ended without overflow::

    [INFO FLW-0197] global route after repair_design: no overflow
    [INFO FLW-0197] global route after repair_timing: no overflow
    worst slack max -102.1
    worst slack min -45.5

The stage took 66.7 minutes (R19: stopped after 59.6). After the
rerouted nets' detours, setup read -102.1 ps and hold -45.5 ps on
global-route parasitics. The detailed router was started on this
database, with the setup miss known, so that the block reaches sign-off
and its views in the session; a route without overflow had been its
only gate.

The worst setup endpoint is the enable of ``clone_1_u_gate_tables_u_icg``,
a copy of the register unit's table clock gate that the tree builder
made and placed at x = 221.8 um, near the east edge. Read with placement
parasitics on the global-route database (SS, an OpenROAD script), the
path starts at ``u_strip/rule_busy``, which the ungated register trunk
clocks at 756.8 ps behind a delay chain of 16 buffers
(``delaybuf_82_clk`` to ``delaybuf_97_clk``), and reaches the gate
through an OR5 and five wire repeaters (167 ps); the gate's own clock
arrives at 493.3 ps. With placement parasitics it meets by 31.8 ps; the
global route takes the rest. The gate's copy far from its enable logic
and the 263 ps between the two clock arrivals are the cause, and are not
changed in R20.

Detailed route
--------------

The router, capped at its third iteration and on 12 threads, reported
after each iteration:

    iteration 0   33,805 violations   33.0 minutes   (R17 on 12 threads: 40)
    iteration 1    4,708 violations   50.2 minutes   (R17: 62)
    iteration 2    4,210 violations at 50% of the iteration

Its memory peaked at about 33.8 GB. The machine that ran R20 was shut
down during iteration 2, and its build folder, which is not kept beyond
the machine, was lost with it. R20 therefore has no routed database, no
final database and no sign-off verdict; its figures end at global route
and at the router's count at half of its last iteration. Its inputs are
those of commit f85d230, so a build of that commit or a later one with
no flow change repeats it.

The release build that was stopped
----------------------------------

A build from a clean checkout of e70aa0b (``make signoff`` with
``SIGNOFF_RUN_ARGS=--record`` on 12 threads) started 12 minutes after
R20 and was meant as release 1.0. Its placement equalled R19's, figure
for figure. It was stopped at the start of its global route: its tree
stage had taken 43 minutes, and at R20's pace its sign-off would have
ended after the working session. R20, 35 minutes ahead with the same
inputs, went on alone. Release 1.0 was therefore not built.
