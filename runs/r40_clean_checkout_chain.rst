======================================================================
R40: the committed flow from a clean checkout, stopped in round 1
======================================================================

R40 is ``make signoff SIGNOFF_RUN_ARGS=--record FLOW_HOME=/opt/orfs/flow``
in a clean clone of 670bea6 with an empty build folder: the flow whose
``flow-final`` runs the whole repair chain (4a2c4b8), whose rounds take
their slew list at every corner (5dcafab), and whose later steps start
again from their kept block when stopped part-way (670bea6). It started
at 15:31:49 and was stopped at 20:15, at the start of the first round's
whole route (the router's pin access); no sign-off was made, and runs/signoff.csv and
the pending rows are R38's. Running the same command again in the same
build folder goes on from the fill stage, which runs again from the
routed block. The commits after 670bea6 change comments and documents
only.

The machine was not the one of R38 and R39 (an Intel Xeon at 2.00 GHz,
15 cores, 47 GB). Through the global route every figure that the logs
give equals R38's (global route: setup at SS -85.0 ps, hold +6.4 ps, no
overflow), as it should, since no input of those stages changed between
684f87d and 670bea6; the stages took longer:

=======================  =======  ==========================================
Stage                    Threads  Time (R38's in brackets)
=======================  =======  ==========================================
synthesis, floorplan     14       about 6 minutes, 15:31 to 15:38 (about 3)
placement                14       about 21 minutes, to 15:58 (about 9)
tree                     14       56:26 (49 minutes); of it, the hook
                                  after the tree 3,272 s, the setup
                                  repair in it 412 s
global route             14       39:10 (27 minutes)
detailed route           14       2:20:58, to 19:56 (64:36); peak
                                  37.1 GB, 0 violations
fill, first round        14       from 19:57; its whole route from about
                                  20:14, stopped at 20:15
=======================  =======  ==========================================

The detailed route
------------------

From the route's log: seven iterations, with 21,962, 4,648, 3,738, 135,
6, 2 and 0 violations at their ends, which took 32:21, 49:34, 29:20,
18:32, 3:05, 1:00 and 0:21; 846,537 um of wire and 947,243 vias. The
first two iterations took 82 of its 141 minutes.

The first round
---------------

From the fill stage's log (the flow's own readings; SS and the
functional mode unless named), up to the start of its whole route::

    eco before: 167 slew and 0 capacitance violations, test controls free
    eco before: hold at FF 2.2 ps (TNS 0.000 ns), test controls free
    eco before: setup at SS -103.1 ps (TNS -5.375 ns), functional mode
    eco round 1: port skew, 1 input gates and 5 trunk port registers moved, 2 tapped, 3 early ones chained
    eco round 1: 21 buffers on 8 loads of nets with one or two loads
    eco: 1091 cells on setup paths swapped for their SLVT twins
    eco round 1: 9 nets of 20 loads or more split, 44 buffers (123 nets read)
    eco split: setup at SS 14.8 ps (TNS 0.000 ns), functional mode
    eco: 453 cells new, resized or moved, wires of 372 nets removed for routing

The readings before the round, the port-skew step, the SLVT swaps and
the setup reading after the split are those of R38's round (R38
record). Among the nets split is
``g_extractor[4].u_extractor/net7527`` (95 loads behind
``load_slew7528``, into 8 groups), which holds pins over the slew limit
at FF only: R38's round had left it whole, and all 14 slew pins left
after R39's second round were on it (R39 record). Whether the round
also split other nets that R38's did not is not known, since R38's log
is lost. Before placement, ``repair_design`` found 266 slew and 1
capacitance violations on the round's estimates, resized 48 cells and
inserted 310 buffers on 238 nets; the hold repair inserted 31 delay
cells and 1 buffer. The round's readings after its route were not reached; that is where
R38's round lost its setup (+14.8 to -62.9 ps).

What is left
------------

The rest of the chain (the rest of the first round, the second round,
the third round with the trial, the swap stage and the final stage)
and sign-off did not run. On the machine of R38 and R39 the first round
took 84 minutes (R38), the second 84 (R39) and the third 104 (R37). At
the 2.2 times of R40's detailed route, the three rounds take about ten
hours here, and the whole command from an empty folder about fifteen
(4 hours 26 minutes to the end of the detailed route, then the rounds,
about 20 minutes for the swap and final stages and about 45 for
sign-off).
