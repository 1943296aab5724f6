======================================================================
R39: the repair chain of flow-final on R38's block, stopped in round 3
======================================================================

R39 is the first run of the repair chain that ``flow-final`` (and so
``make signoff``) runs since 4a2c4b8: after the fill stage's first
round, a second round, a third round with the port-skew trial, and the
leaf-buffer swap. It ran ``make signoff SIGNOFF_RUN_ARGS=--record`` in
a clean clone of 4a2c4b8 whose build folder was a copy of R38's flow
folder (R38 record), so that make found every stage through the fill
stage up to date: the clone's files were dated after R38's results,
and no input of those stages differs between 684f87d and 4a2c4b8 (the
diff changes flow.mk targets, config.mk comments, docs and
runs/signoff.csv). It is therefore not a build from a clean checkout.

The machine was restarted during the third round's whole route, which
ended the run, and its build folder did not survive. No sign-off was
made. The figures below are those read off the round logs while the
run went on (SS, functional mode unless a corner is named); the logs
themselves are lost.

=======================  =======  ==========================================
Step                     Threads  Time
=======================  =======  ==========================================
second round             14       about 84 minutes (12:01 to 13:25), of
                                  which the whole route 74:30, 14
                                  iterations, peak 39.1 GB, 0 violations
third round, trial       14       13:26 to about 14:19 (extraction, the
                                  trial of 15 edits and the round's edits)
third round, route       14       started about 14:19, at its third
                                  iteration at 14:57; ended by the restart
=======================  =======  ==========================================

The second round
----------------

- Before: 164 slew pins, hold at FF +1.5 ps, setup at SS -62.9 ps
  (R38's block and figures).
- Port-skew step: 2 trunk port registers moved, 1 tapped
  (``packet_open``); ``s1_cut``, ``s1_eop`` and ``s1_valid`` buffered
  for clock slew, which made them about +63 ps late in the round's own
  reading.
- 536 cells swapped for their SLVT twins; 6 wide nets split with 24
  buffers; estimate before the route: 37 slew pins, hold at FF +1.0 ps,
  setup +20.5 ps; 92 cells changed.
- After the whole route: 14 slew pins, hold at FF +2.8 ps, setup
  -6.2 ps; trunk port registers -38.1 to +68.4 ps from the mean of
  699.3 ps.

The third round
---------------

- Before, on its own extraction: 14 slew pins, hold at FF +2.8 ps,
  setup +10.4 ps.
- The trial's plan held 15 edits (``s1_cut``, ``s1_valid``, ``s1_eop``,
  ``s1_sop``, ``dp_open``, ``out_sop``, ``out_mty[0]`` to
  ``out_mty[5]``, ``packet_rejected``, ``packet_open``, ``out_valid``),
  with predictions from -24.8 to +18.5 ps of the centre and clock slews
  up to 54.4 ps at SS.
- 73 SLVT swaps, 1 net split, 9 buffers centred on their loads; estimate
  before the route: 14 slew pins, setup +20.4 ps, hold at FF +1.7 ps; 52
  cells changed.

What it showed
--------------

All 14 slew pins left after the second round lie on one net,
``g_extractor[4].u_extractor/net7527`` (95 loads, driven by
``load_slew7528``, a BUFx24 SLVT cell), up to 325.3 ps at FF, and none
of them is over the limit at SS. The rounds' slew list
(``eco2_slew_violators``) asked for the slow corner only, so the
wide-net split, the repeaters, the third round's centring and the last
slew-driver swap never saw a pin that is over the limit only at FF,
while sign-off judges SS, TT and FF (R38: 80 pins at SS, 164 at FF).
A scratch session on the block kept before the third round, with its
extraction, split that net into 8 groups with the list taken at every
corner (26 buffers with three other nets) and read 0 slew pins and setup
at SS -0.2 ps on placement estimates; it was not routed. 5dcafab makes
the list take every corner; R40 is the build from a clean checkout
with it.
