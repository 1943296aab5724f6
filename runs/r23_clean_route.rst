=========================================
R23: the first clean route (not signed off)
=========================================

R23 is the fourth closure build. It ran in one build folder, stage by
stage, as the commits below landed; each stage ran once with the inputs
of the commit named, and no stage ran on inputs that a later commit
changed:

==================  ========  =======  ==========================================
Stage               Commit    Threads  Time
==================  ========  =======  ==========================================
synthesis to        5276315   8        11 minutes, on a clean clone
detailed placement
tree                09c92a1   14       1,465 s
global route        8dbcccb   14       26.6 minutes (a first try at fb6fcbd stopped,
                                       below)
detailed route      8dbcccb   14       3,687 s, peak 35.7 GB
finish with the     99e0939   14       stopped after 50 minutes (below)
routed-block repair
finish without it   dad853f   12       a copy of the routed folder, with
                                       ``HDS_ECO=off``, then ``make signoff
                                       SIGNOFF_RUN_ARGS=--record``
==================  ========  =======  ==========================================

Changes against R21
-------------------

- The M8 and M9 mesh as the specification's power section sizes it, one
  stripe set of 2.0 um pairs every 6.25 um per layer (R22 record: R19 to
  R21 had only one of two sets, pairs every 12.5 um).
- The detailed router runs up to 40 iterations instead of three, and the
  routed-block repair's router likewise.
- An HB4xp67 delay cell on each register data pin that the hold repair
  leaves under its margin (R22 record), after the tree, at global route
  and in the routed-block repair.
- The routed-block repair reads the routing layers and the layer
  adjustments before its incremental global route.
- After an incremental global route that ends with congestion, the
  global-route stage routes the whole block again.

Tree and global route
---------------------

The tree stage equalled R22a's figure for figure (setup -6.457 ps on 5
endpoints after its repair, the same copy of the table gate). Its hold
repair ended at +8.9 ps, and the leftover step inserted 5 cells.

The first global-route stage (at fb6fcbd) repaired slew on 247 nets
(408 buffers), setup to -20.1 ps on 17 endpoints (R20 -77.2), and hold
from 398 endpoints to one, ``u_ingress/packet_rejected`` at -24.7 ps,
whose setup slack was too small for a delay cell. The incremental route
after that repair ended with congestion (GRT-0116); such a route leaves
no routes, and the stage then stopped on the next parasitic estimate
(EST-0005) with no database written. The stage was run again with the
whole block routed anew after a congested incremental route::

    [ERROR GRT-0116] Global routing finished with congestion.
    [WARNING FLW-0196] global route after repair_timing ended with congestion (GRT-0116); the whole block is routed again
    [INFO FLW-0197] global route after repair_timing: no overflow after routing the whole block again
    worst slack max -86.9
    worst slack min -14.3

The full route took 4.5 minutes, used 36.7% of M2 to M7 (M2 52.2%, M4
52.1%) and 1,007,437 um of wire. Read on that database with placement
parasitics at SS (an OpenROAD script), the worst setup endpoint was
``u_ingress/s1_sop/D`` at -119.8 ps, from ``in_valid`` through two BUFx2
and two HB4xp67 hold cells, while the same endpoint's hold slack at FF
was +160.1 ps: hold cells that the repair had placed for other inputs
sharing the path. The detailed router was started on this database with
the setup miss known, since the routed-block repair removes hold cells
on failing setup paths.

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 31867.
    [INFO DRT-0199]   Number of violations = 4731.
    [INFO DRT-0199]   Number of violations = 3562.
    [INFO DRT-0199]   Number of violations = 93.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.

The route ended clean after its seventh iteration, in 61.5 minutes on 14
threads (R21: 3,431 left after three capped iterations in 47.8 minutes).

Routed-block repair
-------------------

On the clean route, ``flow/eco.tcl`` ran for the first time::

    [INFO FLW-0174] eco before: 153 slew and 0 capacitance violations, test controls free
    [INFO FLW-0175] eco before: hold at FF -19.6 ps (TNS -1.450 ns), test controls free
    [INFO FLW-0171] eco before: setup at SS -87.6 ps (TNS -3.459 ns), functional mode
    [INFO FLW-0176] eco: 2 of 3 hold buffers on failing setup paths removed
    [INFO FLW-0191] hold leftovers: 0 delay cells inserted, 0 endpoints left for their setup slack
    [INFO FLW-0173] eco: 1756 cells changed, wires of 22149 nets removed for routing

Its rule of routing again every net of a cell within 1.5 um of a
changed one took the wires off a third of the block's 69,279 nets, and
its incremental global route of them was still running after 50
minutes, single-threaded, with warnings that it dropped the tree's
non-default rules to relieve congestion (GRT-0273). It was stopped so
that the block could reach sign-off in the session, and the finish
stage ran on a copy of the routed folder with ``HDS_ECO=off``. The
repair's reach and its rerouting are the first thing to change: route
again only the nets whose pins changed or moved, as the router's own
incremental mode expects, and judge a repair on a copy of the routed
database before it goes into a build.

Sign-off figures (extracted, 5% OCV)
------------------------------------

::

    SIGNOFF FAIL hds (not signed off): 21 passed; failed: routing, ir, lvs; open: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing``, ``ir`` and ``lvs`` failed only because their pending rows had
nothing left to excuse (``nothing fails under the pending row ...: remove
the row``); every other item of the three passed::

    lvs:       0 shorts, 0 ports without label, 0 n-wells without tap
    ir:        VSS 1.73% (12.1 mV) at macro_clkbuf_2 (34.3, 146.9 um); VDD 1.22% (8.5 mV) at macro_clkbuf_4 (91.0, 146.6 um)
    drc:       V7.AUX.1 21 (V7 must be inside M7 and M8), at (186.72, 103.70) um and 18 more; no other rule beyond a stock block's
    setup/func/SS: -83.8 ps, u_map/read_macro[2] to u_map/map_rdata[49]; 104 of 26,553 endpoints, -3.29 ns
    setup/func/TT: +82.1 ps; setup/func/FF: +175.8 ps; setup in shift +4.644 ns at SS
    hold/func/SS:  +1.7 ps
    hold/func/TT:  -4.4 ps, u_ingress/s1_data[19] to u_realigner/g_entry[3].data[19]; 24 endpoints, -0.041 ns
    hold/func/FF:  -19.6 ps, u_realigner/input_tag[0] to u_realigner/g_entry[5].tag[0]; 244 endpoints, -1.45 ns
    slew/func/SS:  133 pins over 320 ps, worst place5088/A 441 ps (TT 90 pins, FF 112); no capacitance miss
    clock slew/TT: 47.7 ps (limit 60), passes
    port_skew/clk: SS 69.1 ps (504 of 1,594 over 41.7 ps), TT 54.2 ps (170), FF 44.1 ps (4); u_ingress/s1_valid late, mean 664.3 ps at SS

With those three rows removed (commit f6b9cb3), ``signoff run
signoff/hds.toml --only lvs,ir,routing`` on R23's build reports::

    PASS  lvs          7 of 7 items passed, 142 s
    PASS  ir           2 of 2 items passed, 518 s
    PASS  routing      6 of 6 items passed, 567 s

Against R21: the router's checker, the trace and LVS now pass (R21: 3,431
router violations, 124 shorts); DRC is down from six rules at router
violations to one rule at the power grid; the static drop on VSS from
3.19% to 1.73%, passing; setup at SS from -81.8 ps on 235 endpoints to
-83.8 ps on 104 (TNS from -5.36 to -3.29 ns); hold at SS from -27.3 to
+1.7 ps, at FF from -32.7 ps on 13 endpoints to -19.6 ps on 244; slew from
147 pins to 133; the clock slew at TT now passes; port skew at SS from
89.1 to 69.1 ps.

The V7.AUX.1 markers lie along y = 103.70 um, the lower edge of the M8
VSS strap at 103.7 to 105.7 um, which the new 6.25 um mesh puts across
the macro row's halo, where the core M7 straps end. That cause is read
from the positions only; the grid there was not drawn in this session.

The copy of the table gate no longer makes the worst setup path; the
worst is the map's read path, which R17 also missed by about 60 ps after
routing. The hold misses at FF sit on the short paths from the ingress
and realigner input registers into the realigner entries, which the
routed-block repair would have mended.

Own checks and views
--------------------

The own checks of ``make signoff`` on R23's final database all passed;
the target exited 1 on the sign-off verdict::

    FOUR-STATE PASS: 11 control outputs known in all 600 samples after reset
    BUMPS PASS: 15 bumps on one 50 um checkerboard
    SLVT PASS: 0.00 % of 69485 standard cells are SLVT
    SCAN SHIFT PASS: 16 chains, 18486 bits compared, no error
    POWER RATIOS PASS   SS 100 C: idle 7.7 %, quarter 27.4 %; TT: idle 4.7 %, quarter 25.5 %
    clk latency            12766 flip-flops, min 635.1  mean 691.7  max 833.9 ps
    CLOCKS PASS: clock tree measured, port-register spread 56.3 ps

``make ir-report`` on the sign-off folder wrote the drop map
(doc/images/hds_ir_drop.png): 12.70 mA on each of 8 VDD bumps and 14.51
mA on each of 7 VSS bumps, from 71.1 mW, with the macros' typical power,
an estimate. ``make layout-picture`` drew doc/images/hds_routed.png, and
``make views VIEWS_THREADS=4`` printed ``VIEWS PASS``; the views' contents
were not read further.

What was not done
-----------------

The routed-block repair did not finish, so slew, hold and setup carry no
repair after routing. ``signoff run --release`` was not run, since the
verdict is not PASS. R23 is not a build from a clean checkout: its
stages ran at successive commits in one folder, as listed above.
