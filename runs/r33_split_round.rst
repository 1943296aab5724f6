======================================================================
R33: a third repair round on R32's block, with the wide-net split
======================================================================

R33 is R32's build folder (runs/r32_resumed_round.rst) with a third
repair round, run as ``make flow-eco-resume ECO_ROUND=3
FLOW_THREADS=12`` in the same clone brought forward to commit 37ef40d
(files dated back, so that make redid no finished stage), then ``make
signoff FLOW_THREADS=10 SIGNOFF_RUN_ARGS=--record`` in the clone at
2972d9a, whose flow files are those of 37ef40d. Round 3 centres
buffers on their loads (eco_round2.tcl with ``::hds_eco_center``).

The round took about 100 minutes, of which the whole route 78.4
minutes on 12 threads (peak 38.7 GB; 34,891, 5,693, 4,337, 264, 73,
39, 37, 37, 0 violations); the sign-off about 23 minutes, then the own
checks.

The round
---------

Extracted figures of its log (SS with the late derate)::

    eco round3-before: 154 slew, hold at FF -2.1 ps, setup at SS -46.9 ps (TNS -0.726 ns)
    port skew, u_ingress/u_gate_input/u_icg kept, -30.5 to 10.9 ps: the buffer alone (23.2 ps) overshoots the 9.8 ps aimed
    eco: 53 cells on setup paths swapped for their SLVT twins
    eco round 3: net13978, 92 loads by wire13979, split into 8 groups
    ... 7 nets of 20 loads or more split, 32 buffers (183 nets read)
    eco round3-split: setup at SS -3.4 ps (TNS -0.003 ns)
    eco round3-sized: setup at SS 19.9 ps (TNS 0.000 ns)
    eco round 3: 10 buffers moved to the centre of their loads
    hold leftovers: 5 delay cells inserted
    eco round3-estimate: 0 slew, setup at SS 20.2 ps, hold at FF 4.9 ps
    eco round 3: 59 cells new, resized or moved, wires of 53 nets removed for routing
    eco round3-after: 53 slew, hold at FF 1.6 ps, setup at SS -70.2 ps (TNS -1.333 ns)
    eco: 58 cells on setup paths swapped for their SLVT twins
    eco round3-final: 53 slew, hold at FF 1.6 ps, setup at SS -55.3 ps (TNS -0.760 ns)

The split took the path of R32 (``g_extractor[4]``) off the list, and
the slew misses from 154 to 53 at FF. The worst path moved to
``g_extractor[6].u_extractor/s4_valid`` to ``window[17]`` (read on the
round's block with its extracted parasitics in a scratch session)::

    wire7659/Y     BUFx24   44 loads, 53.9 fF         885.5
    ...
    wire14083/Y    BUFx24   64 loads, 72.5 fF        1153.5
    _1787_/Y       NAND2x1  157.5 ps slew, 237.0 ps  1390.5
    ...                                              1534.3  window[17]/D
    required (window[17]/CLK at 701.1 after the edge) 1479.0

``wire14083`` is a buffer that the round's own slew repair
(repair_design) put in after the split had run, so no split judged its
64 loads; its far loads (``_1787_/A``, ``_1779_/A``) are the worst slew
misses of the sign-off below. In the later rounds the split runs
before repair_design; running it after as well is not in the flow and
has not been tried. Between the estimate and the extraction the whole
route again moved setup at SS by about 90 ps (+20.2 to -70.2 ps).

Sign-off
--------

``SIGNOFF OPEN hds (not signed off): 26 passed; open: slack,
electrical``: no check failed; the two open ones are held by their
pending rows. runs/signoff.csv holds R33's figures (--record).

==================  ==============  ==============  ==============
Figure              R31             R32             R33
==================  ==============  ==============  ==============
setup SS            -55.1 (85)      -46.9 (22)      -55.3 (26)
TNS SS              -1.84 ns        -0.73 ns        -0.76 ns
setup TT            +119.1          +126.7          +102.2
setup FF            +183.3          +207.0          +173.8
hold SS             -20.8 (2)       +10.7           +12.9
hold TT             -17.3 (2)       +9.3            +10.9
hold FF             -19.9 (10)      -2.1 (1)        +1.6
slew SS / TT / FF   41 / 50 / 83    79 / 103 / 154  48 / 51 / 53 pins
clock slew TT       50.7            49.1            50.2
port skew SS        68.1 (491)      36.6, met       36.7, met
port skew TT        61.2 (386)      25.7, met       27.2, met
port skew FF        58.8 (212)      26.6, met       28.1, met
routing check       pass            pass            pass
DRC, LVS            pass            pass            pass
IR VSS              1.75%           1.75%           1.75%
cell area           11,270 um2      11,283 um2      11,291 um2
SLVT share          0.77%           1.85%           1.99%
==================  ==============  ==============  ==============

- Open: setup at SS, -55.3 ps on 26 endpoints (the four worst, the
  only ones read, are ``g_extractor[6]``'s window paths); slew over 320 ps on 48, 51 and 53
  pins (worst ``g_extractor[6].u_extractor/_1787_/A``, 410.2 ps at FF).
- Met: hold at every corner in every mode, port skew and clock slew,
  setup at TT and FF, routing, DRC, LVS, IR.

Own checks on R33's final database (``make signoff``): four-state,
bumps, SLVT (1.99% of 72,169 cells), scan shift (16 chains, 18,486
bits) and the own clock check pass; power ratios pass: idle 8.1% at SS
100 C and 4.7% at TT, quarter load 27.6% and 25.5%, against 15% and
40%.

``make layout-picture`` drew doc/images/hds_routed.png from R33's final
database.
