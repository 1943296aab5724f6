======================================================================
R37: a third repair round on R36's block, port-skew edits by trial
======================================================================

R37 is R36's routed and repaired block (R36 record) with a third repair
round, run on its own with ``make flow-eco-resume ECO_ROUND=3
FLOW_THREADS=14 HDS_ECO_PORT_SKEW_TRIAL=on`` in R36's third-round build
folder (whose kept block ``6_1_fill_before3.odb`` is R36's final block),
in a clone brought forward to commit b6d44bd, then the swap stage
(``make flow-eco-swap``, commit 8c80225) and ``make flow-final``, and
then signed off. The round routed the whole block again from its guides
(``HDS_ECO_ROUTE = full``), as every round since R28 has.

What changed against R36's second round: the port-skew step for the
trunk port registers (steps 2 to 2c) gave way to step 2t
(``flow/port_skew_trial.tcl``): each candidate move or tap is made on
the block in a session of its own, the nets it touches are estimated
with the placement estimate and every other net keeps its extracted
parasitics, all delays are read again, and the edit is undone. The
prediction is the extracted arrival plus the change that the edit made.
The centre is the flow's mean minus 5 ps, and the aim 25 ps either side.
``u_ingress/ev_stray`` and ``ev_drop_bist`` join the trunk port
registers by name: the search from the ports no longer finds them on
R36's block (it found them on R35's), while sign-off counts them.

A build from a clean checkout does not give R37 as it stands, for the
reasons given in the R36 record: R37 is R35's build (R35 record),
``make flow-eco-resume ECO_ROUND=2`` at 156e0d8, ``make flow-eco-resume
ECO_ROUND=3 HDS_ECO_PORT_SKEW_TRIAL=on`` at b6d44bd, and ``make
flow-eco-swap`` at 8c80225. At 8c80225 and later the trial also counts
``dp_open`` among the port registers (``HDS_ECO_PORT_SKEW_EXTRA``),
so its third round would choose its own edit for it.

=======================  =======  ==========================================
Stage                    Threads  Time
=======================  =======  ==========================================
third repair round       14       about 104 minutes (19:05 to 20:50): the
                                  trial session 27 minutes, the whole
                                  route 67:56 (12 iterations, 0
                                  violations, peak 38.7 GB)
swap stage               8        about 4 minutes, with its extraction
finish                   8        about 5 minutes
sign-off                 --       ``make signoff FLOW_THREADS=14
                                  SIGNOFF_RUN_ARGS=--record`` (21:33 to
                                  22:03), with no whole run before it
=======================  =======  ==========================================

The trial
---------

Before its trials, and with each taken edit carried forward (``from``),
the session read 16 of 22 trunk port registers outside 30 ps of the
centre. Its plan (``6_1_port_skew_plan3.txt`` beside the block), from
the round's log (SS, late derate, against the flow's mean of 699.8 ps)::

    s1_valid         +51.6  BUFx4 tap off clknet_1_1_0_clk_regs at its pin (180.8, 48.5)   predicted -29.7
    s1_cut           +42.6  BUFx4 tap, the same point                                     -18.8
    ev_drop_bist     -55.9  HB3xp67 tap off delaynet_61_clk of u_regs/g_counter[3].u_gate     -9.6
    ev_stray         -55.7  HB3xp67 tap, the same net                                         -9.3
    ev_drop_spacing  -55.6  HB3xp67 tap, the same net                                         -9.4
    out_sop          +46.9  BUFx4 tap off clknet_1_1_0_clk_regs (180.8, 48.5)              -22.9
    s1_eop           +41.4  moved to s1_cut's tap                                          -9.8
    meta_valid       +36.0  moved to s1_cut's tap                                         -14.2
    out_mty[4]       +45.7  BUFx4 tap off clknet_1_1_0_clk_regs (180.8, 48.5)              -12.9
    s1_sop           +44.6  BUFx4 tap off clknet_1_1_0_clk_regs (179.1, 62.0)              -21.2
    out_mty[5]       +45.1  moved to out_mty[4]'s tap                                     -11.4
    out_mty[1]       +42.8  BUFx8 tap off out_sop's tap net (180.1, 21.7)                  +16.1
    out_mty[0]       +41.8  BUFx4 tap off clknet_1_1_0_clk_regs (180.8, 48.5)               -8.8
    out_mty[3]       +42.4  moved to out_mty[0]'s tap                                      -7.6
    out_valid        +32.5  BUFx8 tap off out_sop's tap net (180.1, 21.7)                  +19.7
    out_mty[2]       +30.6  BUFx4 tap off clknet_1_1_0_clk_regs (180.8, 48.5)               -7.0

The session took about 27 minutes (8 to 34 trials a register, 35 to 130
s a register). In the scratch sessions on R36's final block that came
before the round (with every trial logged), moves of ``s1_valid``,
``s1_cut``, ``out_sop`` and ``meta_valid`` to a level-2 net of the tree
(``clknet_2_*``) read -5 to -14 ps but 68.5 to 97.6 ps of slew at the
clock pin, and were refused against 55 ps. Those sessions first read the
timing incrementally, and found a register up to 8 ps away from where it
started after an edit and its undo; read in full, as the committed step
does, every register of the round came back within 0.0 ps.

The round
---------

From its log (extracted parasitics of R36's final block before the round,
and of the round's own route after it)::

    eco round3-before: 0 slew and 0 capacitance violations, test controls free
    eco round3-before: hold at FF 7.6 ps (TNS 0.000 ns), test controls free
    eco round3-before: setup at SS 6.6 ps (TNS 0.000 ns), functional mode
    eco round 3: port skew, 16 trial edits made from .../6_1_port_skew_plan3.txt
    eco: 119 cells on setup paths swapped for their SLVT twins
    eco round3-swapped: setup at SS 12.5 ps (TNS 0.000 ns), functional mode
    eco round 3: 0 nets of 20 loads or more split, 0 buffers (7 nets read)
    eco round3-sized: setup at SS 18.0 ps (TNS 0.000 ns), functional mode
    hold leftovers: 17 delay cells inserted, 1 endpoints left for their setup slack
    eco round3-estimate: setup at SS 20.4 ps (TNS 0.000 ns), functional mode
    eco round3-estimate: hold at FF 2.1 ps (TNS 0.000 ns), test controls free
    eco round 3: 63 cells new, resized or moved, wires of 48 nets removed for routing
    eco round3-after: 0 slew and 0 capacitance violations, test controls free
    eco round3-after: hold at FF 5.8 ps (TNS 0.000 ns), test controls free
    eco round3-after: setup at SS 15.2 ps (TNS 0.000 ns), functional mode
    eco round 3 after: port skew, u_ingress/u_gate_input/u_icg, 534 registers, -29.7 to 3.7 ps from the mean 701.0 ps
    eco round 3 after: port skew, u_metadata/u_gate_output/u_icg, 512 registers, -5.4 to 13.6 ps from the mean 701.0 ps
    eco round 3 after: port skew, u_realigner/u_gate_output/u_icg, 512 registers, -21.4 to -12.1 ps from the mean 701.0 ps
    eco round 3 after: port skew, trunk, 23 registers, -24.0 to 43.6 ps from the mean 701.0 ps

The move of ``s1_sop``'s clock 66 ps earlier put its input path under
the round's margin (the sizing step's one endpoint); the route then cost
5.2 ps of setup against the estimate.

Read one by one after the route (a scratch session on the round's block
with its own extraction; SS, late derate, mean 701.0 ps), against the
trial's predictions::

    register         predicted  after route
    s1_valid           -29.7      -22.9
    s1_cut             -18.8      -11.2
    s1_sop             -21.2      -18.6
    s1_eop              -9.8      -13.1
    meta_valid         -14.2      -17.2
    out_sop            -22.9      -24.0
    out_mty[4]         -12.9      -20.4
    out_mty[5]         -11.4      -20.4
    out_mty[0]          -8.8      -14.9
    out_mty[3]          -7.6      -14.9
    out_mty[2]          -7.0      -17.2
    out_mty[1]         +16.1      +14.9
    out_valid          +19.7      +15.0
    ev_drop_bist        -9.6       -8.0
    ev_stray            -9.3       -6.9
    ev_drop_spacing     -9.4       -4.9
    dp_open           (none)      +43.6

Every prediction came within -10.2 to +7.6 ps of the routed result (R36's
step: 12 to 24 ps short). ``dp_open`` was the one register outside the
window: the trial session's search from the ports had not found it, and
the round's report after its route, with the same search, had.

The swap stage
--------------

``make flow-eco-swap`` (commit 8c80225), on the round's block with its own
extraction::

    eco swap: dp_open$_DFF_P_ from +43.6 ps to +33.8 ps, clkbuf_leaf_28_clk_regs swapped for BUFx8_ASAP7_75t_SL
    eco swap-after: hold at FF 5.8 ps (TNS 0.000 ns), test controls free
    eco swap-after: setup at SS 15.2 ps (TNS 0.000 ns), functional mode
    eco swap: 1 leaf clock buffers swapped

The leaf net also clocks four other registers (``u_realigner/write_ptr[7]``,
``u_metadata/s6_valid``, ``u_metadata/write_pointer``,
``u_realigner/cut_entry_d1[3]``), none of them a port register.

Sign-off
--------

The pending row of port skew was taken out before the run (1975db2),
since the round's reading after its route and the swap put every trunk
port register inside the window; no run without ``--record`` came
first. ``make signoff FLOW_THREADS=14 SIGNOFF_RUN_ARGS=--record`` in the
clone at 1975db2: ``SIGNOFF PASS hds: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. runs/signoff.csv holds R37's
figures.

==================  ==============  ==============  ==============
Figure              R33             R36             R37
==================  ==============  ==============  ==============
setup SS            -55.3 (26)      +6.6            +15.2
TNS SS              -0.76 ns        0               0
setup TT            +102.2          +136.1          +125.0
setup FF            +173.8          +192.7          +182.1
hold SS             +12.9           +16.0           +16.0
hold TT             +10.9           +12.9           +15.1
hold FF             +1.6            +7.9            +5.8
slew SS / TT / FF   48 / 51 / 53    0 / 0 / 0       0 / 0 / 0 pins
clock slew TT       50.2            58.6            58.5
port skew SS        36.7            54.0 (12)       36.5
port skew TT / FF   27.2 / 28.1     37.9 / 33.8     26.4 / 28.0
routing check       pass            pass            pass
DRC, LVS            pass            pass            pass
IR VSS / VDD        1.75% / n.r.    1.74% / 1.25%   1.74% / 1.25%
cell area           11,291 um2      11,113 um2      11,122 um2
placed cells        n.r.            70,583          70,644
==================  ==============  ==============  ==============

n.r.: not in R33's record. Times in ps. The figures are func's; capture
and mbist read the same, and shift has no setup miss and the same hold.
The worst port register at SS is ``dp_open`` (693.2 ps against the mean
of 656.7 ps, 36.5 ps), at TT and FF ``u_ingress/s1_data[335]``, early.
The worst slew is 284.9 ps at SS and 310.9 ps at FF
(``g_extractor[6].u_extractor/_2116_/A1``), against 320 ps; the clock
slew's worst pin is ``u_ingress/lookup_d1`` (58.5 ps at TT).

Own checks on R37's final database (``make signoff``, after the sign-off
run): four-state (both reset lengths), BIST status (400 trials), bumps,
SLVT (2.34% of 70,644 cells) and scan shift (16 chains, 18,499 bits)
pass; power ratios pass (idle 8.4% at SS and 5.1% at TT, quarter load
27.8% and 25.8%, against 15% and 40%; extracted by the check itself),
which sign-off's power check does not read; the own clock check passes
(port-register spread 57.7 ps in its reading: func.sdc, slow corner, no
derates).

``make layout-picture`` drew doc/images/hds_routed.png from R37's final
database. Not run on R37: the hand-off views (``make views``) and the
drop map (``make ir-report``). The release bars (``signoff run
--release``) were not run.

Weaknesses
----------

Found by reasoning or by the run, and not mended:

- R37 is not what a build from a clean checkout gives (above).
- The search for port registers from the ports (``hds_find_port_registers``)
  gave different sets in different sessions on the same kind of block: it
  missed ``ev_stray`` and ``ev_drop_bist`` on R36's block, and ``dp_open``
  in the trial session of R37's round, while the same round's report
  after its route found ``dp_open``. Sign-off counts all three. They are
  named in ``HDS_ECO_PORT_SKEW_EXTRA``; why the search misses them was not
  found, so another register may be missed in a later build.
- The trial's predictions came within -10.2 to +7.6 ps of the routed
  arrivals, in this one round. ``dp_open`` stands 5.1 ps inside the window
  at SS, and the eleven registers behind taps of ``clknet_1_1_0_clk_regs``
  hang on wires of 30 to 60 um from a point near ``clkbuf_2_3_0_clk_regs``.
- The trial reads every delay again for each candidate (about 4 to 7 s
  each); incremental reads after an edit and its undo were up to 8 ps off
  in the scratch sessions, and why was not found.
- The swap stage uses an SLVT clock buffer, which the repair's own SLVT
  swap passes over (it leaves clocked cells alone).
- Hold at FF is 5.8 ps, 2.1 ps less than R36's.
