======================================================================
R35: the whole block rebuilt after the reset flag loop's change
======================================================================

R35 is a build of every stage in one build folder, from synthesis to
sign-off, in a clean clone of commit 1eed23f: the RTL in which the clk
reset held for 16 edges gives the reset flag loop known values
(``rst_long`` in ``hds_regs``), with ``make flow-final FLOW_THREADS=14``.
Its aim was a layout of that RTL that reaches R33's figures in one build,
so the repair round of the fill stage was given the later rounds' edits
(commit c566094, then the port-skew changes of 1ec2796 and f2270e9).
The clone was brought forward with ``git pull`` while the build ran:

- to c566094 after the first placement stopped (below), before the
  second;
- to 1ec2796 during the global-route stage and to f2270e9 at the start
  of the detailed route, so that the fill stage's repair round ran the
  port-skew step of f2270e9. Global routing gives that step no tap
  buffer, and for it the step is the same at c566094 and f2270e9;
- to 907b6a2 before sign-off (pending rows, picture and documents), with
  its files dated back, and ``make -n signoff`` then listed no stage to
  redo.

=======================  =======  ==========================================
Stage                    Threads  Time
=======================  =======  ==========================================
synthesis, floorplan     14       about 5 minutes (06:27 to 06:32)
first placement          14       stopped with GPL-0305 (06:32 to 06:43)
placement                14       about 9 minutes from the relaunch at 06:50
tree                     14       1,677 s (06:59 to 07:27)
global route             14       1,248 s (07:27 to 07:48)
detailed route           14       3,157 s, peak 37.1 GB, 0 violations
fill, one repair round   14       6,232 s (08:46 to 10:30), of which the
                                  whole route 5,560 s, peak 38.1 GB, 0
                                  violations after nine iterations
finish                   14       about 5 minutes
sign-off                 --       a whole run without ``--record`` (10:34
                                  to 11:00) for the pending rows, then
                                  ``make signoff SIGNOFF_RUN_ARGS=--record``
=======================  =======  ==========================================

Synthesis gave 62,700 cells with the nine macros (62,691 standard cells;
R34: 62,653 with the macros).

First placement
---------------

With the placer's target of 20% overflow (the flow of R31 to R34), global
placement stopped with ``GPL-0305`` (a step length of Inf or NaN) after
10:41 minutes. The unfenced cells stood at 23.9% overflow at iteration
2,050 with the wire length at 5.60e5 um; the four extractor regions
finished at iterations 2,065 to 2,086 while the wire length grew to
1.79e6 um, and the unfenced cells never came below 23.6% again before the
stop. In R34 the unfenced cells had reached 19.8% at iteration 1,648, as
the extractor regions finished (1,630 to 1,665). The flow's comment on
the placer records the same growth after a region finishes in R17 and
R19. At 25% (c566094) the second placement took another path (19
routability iterations, against 17): the unfenced cells ended at
iteration 2,307 and the extractor regions at 2,313 to 2,329, all near
25%, with the wire length at 5.59e5 um (R34: 5.63e5 um at 19.8%). The
commit message of c566094 said that the path up to the end would stay
the same; it did not (f9ec7c3 corrects the comment).

Global route
------------

The stage ended without overflow at -85.0 ps of setup and +6.4 ps of
hold (R34: -102.7 and -11.2 ps). Its port-skew step, from its log::

    eco round grt before: port skew, trunk, 23 registers, -55.5 to 61.6 ps from the mean 737.2 ps
    eco round grt: port skew, 1 input gates and 8 trunk port registers moved, 0 tapped
    eco round grt after: port skew, trunk, 23 registers, -57.4 to 58.3 ps from the mean 739.1 ps

The repair round
----------------

Trial before the build. The round's new edits were tried in scratch
sessions on a copy of R34's routed block, each stopped before the
route. The first tapped ``u_realigner/out_err`` alone of the late output
control registers: every other late register of its leaf then found the
new tap (named ``u_realigner/port_skew_1_*`` by the buffer insertion) as
its nearest pin of the ancestor net, with no arrival yet, and was kept.
With the search passing over the round's taps and the leaf's tap shared
(1ec2796, f2270e9), 19 late trunk port registers were tapped; the
estimate read setup at SS +11.3 ps, hold at FF +8.0 ps and 2 slew misses.

In the build, from its log (extracted parasitics before the round and
after its whole route)::

    eco before: 167 slew and 0 capacitance violations, test controls free
    eco before: hold at FF 2.2 ps (TNS 0.000 ns), test controls free
    eco before: setup at SS -103.1 ps (TNS -5.375 ns), functional mode
    eco round 1 before: port skew, trunk, 23 registers, -55.3 to 71.5 ps from the mean 697.9 ps
    eco round 1: port skew, u_ingress/ev_stray$_SDFF_PP0_ at -55.3 ps, no net within 40 um inside the aim, kept
    eco round 1: port skew, dp_open$_DFF_P_ from +38.4 ps to u_metadata/port_skew_net_grt_311545, predicted +18.1 ps
    eco round 1: port skew, u_realigner/out_sop$_SDFF_PP0_ from +37.5 ps to u_metadata/port_skew_net_grt_311545, predicted +18.1 ps
    eco round 1: port skew, u_rst_sync/sync_q\[1\]$_DFF_PN0_ from +71.4 ps to a BUFx4_ASAP7_75t_L tap on clknet_1_0_0_clk_regs, predicted -7.1 ps (-47.1 ps at the tap point)
    eco round 1: port skew, 1 input gates and 7 trunk port registers moved, 2 tapped
    eco round 1: port skew, 3 port registers buffered for clock slew
    eco round 1: 21 buffers on 8 loads of nets with one or two loads
    eco: 1096 cells on setup paths swapped for their SLVT twins
    eco round 1: 8 nets of 20 loads or more split, 36 buffers (119 nets read)
    eco split: setup at SS 20.2 ps (TNS 0.000 ns), functional mode
    hold leftovers: 31 delay cells inserted, 1 endpoints left for their setup slack
    eco: 438 cells new, resized or moved, wires of 375 nets removed for routing
    eco after: 115 slew and 0 capacitance violations, test controls free
    eco after: hold at FF 3.0 ps (TNS 0.000 ns), test controls free
    eco after: setup at SS -66.0 ps (TNS -2.292 ns), functional mode

Three event registers of ``u_ingress`` (``ev_stray``, ``ev_drop_bist``,
``ev_drop_spacing``) sat 55 ps ahead of the mean with no later net in
reach; the step has no edit for an early register other than a move.
Five ``out_mty`` registers were kept at +36 to +39 ps, inside the aim.

Sign-off
--------

``make signoff FLOW_THREADS=14 SIGNOFF_RUN_ARGS=--record`` in the clone
brought forward to 907b6a2 (the pending rows below, read from the whole
run without ``--record`` of the same database first): ``SIGNOFF OPEN hds
(not signed off): 25 passed; open: slack, clocks, electrical``.
runs/signoff.csv holds R35's figures. In the table, n.r. marks a figure
that R33's record does not give.

==================  ==============  ==============  ==============
Figure              R33             R34             R35
==================  ==============  ==============  ==============
setup SS            -55.3 (26)      -91.5 (71)      -66.0 (70)
TNS SS              -0.76 ns        -1.70 ns        -2.29 ns
setup TT            +102.2          +114.0          +127.8
setup FF            +173.8          +182.8          +188.9
hold SS             +12.9           +11.7           +2.9
hold TT             +10.9           +5.2            +5.8
hold FF             +1.6            -4.3 (2)        +3.0
slew SS / TT / FF   48 / 51 / 53    60 / 74 / 113   89 / 98 / 115 pins
clock slew TT       50.2            65.6 (1 pin)    72.1 (3 pins)
port skew SS        36.7            50.5 (14)       65.4 (7)
routing check       pass            pass            pass
DRC, LVS            pass            pass            pass
IR VSS / VDD        1.75% / n.r.    1.74% / 1.22%   1.74% / 1.25%
cell area           11,291 um2      11,092 um2      11,104 um2
==================  ==============  ==============  ==============

- Setup at SS: ``u_map/g_macro[7].desc_word[54]`` to
  ``g_extractor[15].u_extractor/window[19]`` through ``wire12063``, a
  BUFx24 on 58 loads (59.1 fF) of the extractor's select net, and
  ``place5744``, a BUFx12f at 168.4 ps behind it. The wide-net split reads
  a net on a slow path only where its loads' slew reaches 150 ps, and
  passed this one over. The route took the round's last reading before
  it, +20.2 ps after the split, to -66.0 ps.
- Port skew at SS and the clock slew at TT: ``u_realigner/out_sop`` at
  65.4 ps after the mean of 657.1 ps, and 72.1 ps of clock slew at its
  pin, on 3 pins in all. The round moved ``out_sop`` and ``dp_open``
  onto ``u_metadata/port_skew_net_grt_311545``, a net that the
  global-route step had made, predicting +18.1 ps for both from the
  arrival at that net's nearest pin; the step does not count the load
  that a moved pin adds to its new net. Which of the 7 registers are over
  was not listed.
- Slew: the worst pins are ``g_extractor[8].u_extractor/_2343_/A2`` and
  ``_2345_/A2`` (387.4 ps at SS, 431.3 ps at FF); not traced.

Own checks on R35's final database (``make signoff``, after the
sign-off run): four-state (both reset lengths), BIST status (400
trials), bumps, SLVT (1.55% of 70,507 cells) and scan shift (16 chains,
18,499 bits) pass; power ratios pass (idle 8.2% at SS and 4.9% at TT,
quarter load 27.7% and 25.6%, against 15% and 40%; extracted by the
check itself); the own clock check passes (it measures the tree and
prints the port registers' spread, 78.4 ps in its reading: func.sdc,
slow corner, no derates; sign-off's reading with derates and its limit
is the one above).

``make layout-picture`` drew doc/images/hds_routed.png from R35's final
database. Not run on R35: the hand-off views (``make views``), the drop
map (``make ir-report``), and the second and third repair rounds, which
would each route the whole block again (above 90 minutes here) and did
not fit in the time left for this build.

Weaknesses
----------

Found by reasoning or by the run, and not mended:

- The port-skew step predicts a moved pin's arrival from its new net's
  nearest pin as it stands, without the load that the move adds; R35's
  two moves onto a small net ended 47 ps later than predicted and over
  the clock slew limit.
- The step has no edit for an early trunk port register with no later
  net in reach (R35: three at -55 ps before the round; met at sign-off).
- The wide-net split passes over a wide net whose loads' slew stays
  under 150 ps before the route, though the route can then make it slow
  (R35's worst path).
- The placer's 25% target rests on one placement that converged; the
  growth after a region finishes, seen since R17, is not understood.
- ``rst_long`` changes nothing only while hclk runs with a period of at
  most 4.3 clk periods (the bound in the RTL comment); the bench runs the
  nominal periods only. While hclk is stopped, a clk reset of 16 clk
  cycles or more that ends before hclk runs again goes unreported.
