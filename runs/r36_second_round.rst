======================================================================
R36: a second repair round on R35's block
======================================================================

R36 is R35's routed and repaired block (the fill stage's first round,
R35 record) with a second repair round, run on its own in R35's build
folder with ``make flow-eco-resume ECO_ROUND=2 FLOW_THREADS=14`` in the
clone brought forward to commit 156e0d8, and then signed off. What
changed in the round against R35's:

- the port-skew step no longer moves a register onto a net driven by a
  cell of its own (R35's first round had moved ``out_sop`` and
  ``dp_open`` onto the output gate's clock net from the global-route
  step, and sign-off read ``out_sop`` 47 ps later than predicted);
- the wide-net split of the later rounds also takes a net on a path
  under the round's margin whose wire delay to a load reaches 60 ps,
  whatever its loads' slew (R35's worst path crossed such a net).

The RTL comment and documents of e409eba (a clk reset that ends while
hclk is stopped may go unreported) change no logic: synthesis of the RTL
at e409eba, in a clone of its own, gave the same netlist as R35's
(``1_2_yosys.v``, compared with the source-location attributes taken
out), so R35's block is a layout of the RTL as it stands.

A build from a clean checkout at a later commit does not give R36 as it
stands: ``make flow-final`` runs the first round only, and the
global-route stage and the first round now pass over nets of the
port-skew step, and the first round gives early trunk port registers a
chain (step 2c, commit 9f60000), which R35's build did not do. R36 is R35's build (the
commits of the R35 record) followed by ``make flow-eco-resume
ECO_ROUND=2`` at 156e0d8.

=======================  =======  ==========================================
Stage                    Threads  Time
=======================  =======  ==========================================
second repair round      14       about 89 minutes (12:53 to 14:21), of
                                  which the whole route 4,670 s, peak
                                  38.5 GB, 0 violations after 14
                                  iterations
finish                   8        about 5 minutes
sign-off                 --       a whole run without ``--record`` (14:27
                                  to 15:05) for the pending rows, then
                                  ``make signoff FLOW_THREADS=14
                                  SIGNOFF_RUN_ARGS=--record``
=======================  =======  ==========================================

The round
---------

From its log (extracted parasitics of R35's final block before the round,
and of the round's own route after it)::

    eco round2-before: 115 slew and 0 capacitance violations, test controls free
    eco round2-before: hold at FF 3.0 ps (TNS 0.000 ns), test controls free
    eco round2-before: setup at SS -66.0 ps (TNS -2.292 ns), functional mode
    eco round 2: port skew, u_ingress/ev_stray$_SDFF_PP0_ at -57.6 ps, no net within 40 um inside the aim, kept
    eco round 2: port skew, u_ingress/s1_cut$_SDFF_PP0_ from +37.7 ps to a BUFx4_ASAP7_75t_L tap on clknet_2_3_0_clk_regs, predicted +27.2 ps (-12.8 ps at the tap point)
    eco round 2: port skew, dp_open$_DFF_P_ from +63.4 ps to clknet_leaf_28_clk_regs, predicted +29.7 ps
    eco round 2: port skew, u_realigner/out_sop$_SDFF_PP0_ from +63.5 ps to clknet_leaf_24_clk_regs, predicted +23.0 ps
    eco round 2: port skew, 0 input gates and 6 trunk port registers moved, 3 tapped
    eco: 436 cells on setup paths swapped for their SLVT twins
    eco round2-swapped: setup at SS 20.4 ps (TNS 0.000 ns), functional mode
    eco round 2: g_extractor\[8\].u_extractor/net12061, 60 loads by g_extractor\[8\].u_extractor/wire12062, split into 4 groups
    eco round 2: net12180, 52 loads by wire12181, split into 4 groups
    eco round 2: net12062, 58 loads by wire12063, split into 4 groups
    eco round2-estimate: 0 slew and 0 capacitance violations, test controls free
    hold leftovers: 11 delay cells inserted, 1 endpoints left for their setup slack
    eco round2-estimate: setup at SS 20.4 ps (TNS 0.000 ns), functional mode
    eco round2-estimate: hold at FF 8.0 ps (TNS 0.000 ns), test controls free
    eco round 2: 76 cells new, resized or moved, wires of 60 nets removed for routing
    eco round2-after: 0 slew and 0 capacitance violations, test controls free
    eco round2-after: hold at FF 7.6 ps (TNS 0.000 ns), test controls free
    eco round2-after: setup at SS 6.6 ps (TNS 0.000 ns), functional mode
    eco round 2 after: port skew, trunk, 23 registers, -55.9 to 51.6 ps from the mean 699.8 ps

The three nets that the split took were all slew misses; ``net12062``
is the net of ``wire12063``, R35's worst path. The wire-delay test took
no further net, since after the SLVT swap no path was under the margin.
The whole route moved setup at SS from the estimate of +20.4 ps to +6.6
ps. In R33's third round and R35's first round the same kind of route
had cost about 90 ps; why it cost 14 ps here was not analysed.

The moved and tapped registers came out later than predicted: read again
at the start of a third round on the same block (below), ``s1_valid``
+51.6 ps (predicted +27.2), ``s1_cut`` +49.5 (+27.2), ``out_sop`` +45.1
(+23.0), ``dp_open`` +44.4 (+29.7), ``s1_eop`` +44.0 (+23.2),
``meta_valid`` +42.2 (+23.2), ``s1_sop`` +41.2 (+27.2), ``out_mty[4]``
+41.7 (+28.4) and ``out_mty[5]`` +40.6 (+28.1), 12 to 24 ps later in
each case. The prediction holds the extracted arrival at the nearest pin
of the new net, without the wire to the moved pin or from the tap point
and without the load that either adds. These readings use the slow
corner with the late derate; sign-off read ``s1_valid`` at 54.0 ps,
2.4 ps more than the round's 51.6.

Sign-off
--------

``make signoff FLOW_THREADS=14 SIGNOFF_RUN_ARGS=--record`` in the clone
brought forward to 4a41787 (the pending rows, read from the whole run
without ``--record`` of the same database first): ``SIGNOFF OPEN hds
(not signed off): 27 passed; open: clocks``; no check failed.
runs/signoff.csv holds R36's figures.

==================  ==============  ==============  ==============
Figure              R33             R35             R36
==================  ==============  ==============  ==============
setup SS            -55.3 (26)      -66.0 (70)      +6.6
TNS SS              -0.76 ns        -2.29 ns        0
setup TT            +102.2          +127.8          +136.1
setup FF            +173.8          +188.9          +192.7
hold SS             +12.9           +2.9            +16.0
hold TT             +10.9           +5.8            +12.9
hold FF             +1.6            +3.0            +7.9
slew SS / TT / FF   48 / 51 / 53    89 / 98 / 115   0 / 0 / 0 pins
clock slew TT       50.2            72.1 (3 pins)   58.6
port skew SS        36.7            65.4 (7)        54.0 (12)
port skew TT / FF   27.2 / 28.1     39.5 / 35.3     37.9 / 33.8
routing check       pass            pass            pass
DRC, LVS            pass            pass            pass
IR VSS / VDD        1.75% / n.r.    1.74% / 1.25%   1.74% / 1.25%
cell area           11,291 um2      11,104 um2      11,113 um2
==================  ==============  ==============  ==============

n.r.: not in R33's record. The figures are func's; capture and mbist read
the same, and shift has no setup miss and the same hold. The worst slew at SS is 286.6
ps (``g_extractor[7].u_extractor/_2302_/A2``).

- Open: port skew at SS, 54.0 ps on 12 of 1,593 port registers
  (``u_ingress/s1_valid`` 54.0 ps after the mean of 655.6 ps); met at TT
  (37.9 ps) and FF (33.8 ps). The sign-off run names the worst register
  only. From the round's log, the 12 are most likely the nine moved or
  tapped registers above and the three early event registers of
  ``u_ingress`` (``ev_stray``, ``ev_drop_bist``, ``ev_drop_spacing``,
  55.9 to 57.6 ps ahead in the round's reading), for which the round had
  no edit; this list is inferred, not read from sign-off.

Own checks on R36's final database (``make signoff``, after the sign-off
run): four-state (both reset lengths), BIST status (400 trials), bumps,
SLVT (2.17% of 70,583 cells) and scan shift (16 chains, 18,499 bits)
pass; power ratios pass (idle 8.3% at SS and 4.9% at TT, quarter load
27.7% and 25.7%, against 15% and 40%; extracted by the check itself);
the own clock check passes (it measures the tree and prints the port
registers' spread, 83.5 ps in its reading: func.sdc, slow corner, no
derates; sign-off's reading with derates and its limit is the one
above).

``make layout-picture`` drew doc/images/hds_routed.png from R36's final
database. Not run on R36: the hand-off views (``make views``) and the
drop map (``make ir-report``).

A third round, stopped
----------------------

A third round (``make flow-eco-resume ECO_ROUND=3 FLOW_THREADS=8
HDS_ECO_ROUTE=incremental``, clone at 9f60000) ran on a copy of R36's
build folder, to try step 2c and a route on the kept wires. Before its
route it read::

    eco round 3: port skew, u_ingress/ev_stray$_SDFF_PP0_/CLK behind HB2xp67_ASAP7_75t_L and BUFx2_ASAP7_75t_L (55.1 ps, aimed 55.9), predicted -0.8 to -0.8 ps
    eco round 3: port skew, u_ingress/ev_drop_bist$_SDFF_PP0_/CLK behind BUFx3_ASAP7_75t_L, BUFx3_ASAP7_75t_L and BUFx2_ASAP7_75t_L (54.3 ps, aimed 56.4), predicted -2.1 to -2.1 ps
    eco round 3: port skew, u_ingress/ev_drop_spacing$_SDFF_PP0_/CLK behind BUFx3_ASAP7_75t_L, BUFx3_ASAP7_75t_L and BUFx2_ASAP7_75t_L (54.1 ps, aimed 57.0), predicted -2.9 to -2.9 ps
    eco round 3: port skew, 0 input gates and 3 trunk port registers moved, 0 tapped, 3 early ones chained
    eco round3-estimate: setup at SS 20.2 ps (TNS 0.000 ns), functional mode
    eco round3-estimate: hold at FF 7.6 ps (TNS 0.000 ns), test controls free
    eco round 3: 43 cells new, resized or moved, wires of 29 nets removed for routing

Six late registers (``s1_valid``, ``s1_cut``, ``dp_open``, ``s1_sop``,
``out_mty[4]``, ``out_mty[5]``) found no net or tap inside the aim and
were kept, so the round could not have met port skew. Its router was
killed by the kernel for lack of memory (30 GB resident) in its first
pass (iteration 0), while the sign-off run of R36 drew on the same memory
for its DRC.

The round was run again alone from the same block (``FLOW_THREADS=10``,
15:44 to 17:10), with the same edits before the route. Its router on the
kept wires stopped twice with DRT-1231 on pins that no edit had
touched, and each time the round released the wires around the cell and
started the router again::

    [ERROR DRT-1231] Pin u_realigner/g_entry\[5\].data\[435\]$_DFF_P_/D does not have access point
    [INFO FLW-0186] eco: wires of 45 more nets around u_realigner/g_entry\[5\].data\[435\]$_DFF_P_ removed
    [INFO DRT-0199]   Number of violations = 6307.
    [INFO DRT-0199]   Number of violations = 3001.
    [ERROR DRT-1231] Pin g_extractor\[1\].u_extractor/field_p1\[1\]$_DFF_P_/SI does not have access point
    [INFO FLW-0186] eco: wires of 27 more nets around g_extractor\[1\].u_extractor/field_p1\[1\]$_DFF_P_ removed
    [INFO DRT-0199]   Number of violations = 7167.

The first stop came during iteration 0, the second during iteration 2
(after 6,307 and 3,001 violations), and the third attempt stood at 7,167
violations after its iteration 0. Each attempt's iteration 0 took about
20 minutes. The run was ended after 86 minutes, in the third attempt's
iteration 1, since it could not have ended in time to be signed off; it
has no result. As in R24, R25 and R27, the router on the kept wires
stops on untouched pins, and its iteration 0 is no shorter than the
whole route's.

Weaknesses
----------

Found by reasoning or by the run, and not mended:

- The port-skew step predicts a moved pin's or a tap's arrival from the
  nearest pin of its new net as it stands: without the wire to the pin or
  from the tap point and without the load the change adds. In R36 every
  moved or tapped register came out 12 to 24 ps later than predicted,
  and its aim of 30 ps leaves less margin than that below the limit of
  41.7 ps.
- The step assumes 40 ps for a tap buffer (``HDS_ECO_PORT_SKEW_TAP_DELAY``);
  in R36 the taps gave about 60 ps from the tap point.
- Step 2c (a chain at an early register's clock pin) has run only to the
  estimate before a route.
- Why the second round's whole route cost 14 ps of setup against about
  90 ps in earlier rounds is not understood; another route of the same
  kind may land anywhere in that range.
- Two runs that each need most of the memory (a detailed route and
  sign-off's DRC) cannot share this machine.
