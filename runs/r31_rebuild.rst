======================================================================
R31: the whole block rebuilt, the port-skew step at global route and
the hold-buffer split in the repair
======================================================================

R31 is a build of every stage in one build folder, from synthesis to
sign-off, on a machine whose build folders were all empty. It ran in a
clone of the repository taken at commit 49a0c48; the clone was brought
forward with ``git pull`` between stages, each time before the stage
that reads the changed files started, and its files were dated back so
that make redid no finished stage. The stages up to the detailed route
read the files of commit 1a2faa5. The fill stage that counts read those
of e1429f8, which differ from 1a2faa5 in the default of ``HDS_ECO2``
(on, so the stage began a second round, which was stopped) and in the
deletion of the stage's copy (93188a8); its last two steps were run
again by hand, as written below. It is not a build from a single clean
checkout.

==================  =======  ==========================================
Stage               Threads  Time
==================  =======  ==========================================
synthesis to        12       about 12 minutes (23:59 to 00:11)
detailed placement
tree                12       1,390 s
global route        14       2,457 s (port-skew step included)
detailed route      14       3,708 s, peak 37.1 GB, 0 violations
fill stage, first   14       about 86 minutes (02:45 to 04:11), of
repair round                 which the whole route about 75 minutes
finish              14       about 4 minutes
sign-off            --       about 26 minutes, then the own checks
==================  =======  ==========================================

The stages up to the tree gave R24's figures to the tenth of a
picosecond (the tree step's port registers: input gate -35.0 to -8.7
ps, trunk +5.3 to +60.1 ps from the mean, placement parasitics).

Changes against R30's flow
--------------------------

- Port-skew step at global route (commit 0a222eb): the global-route
  stage runs port_skew_eco.tcl's step on global-route parasitics, after
  the slew repair and before the timing repair, in an incremental route
  of its own (``HDS_GRT_PORT_SKEW``).
- Hold-buffer split (commit f767018): in the repair, each load of a
  hold buffer on a setup path under 20 ps at SS goes back to the
  buffer's input net when its hold slack, with the test controls free,
  keeps 8 ps without the buffer's delay (``eco_split_hold_buffers``).
- Tap buffers for late trunk port registers (commit 76ee9a2, step 2b of
  the port-skew step in the second and third rounds, which R31 did not
  run).
- One repair round by default (commit 1a2faa5, ``HDS_ECO2 ?= off``).

Cause found: hold buffers on the window select
----------------------------------------------

On R31's tree database (placement parasitics, read in a scratch
session) the worst setup path at SS was the extractor's window path
found in R17 to R30, -149.7 ps::

    g_extractor[10].u_extractor/s4_valid/CLK       765.1  (launch)
    s4_valid/QN   SDFHx4     fanout 15              856.5
    hold7817/Y    HB4xp67    fanout 11, 294 ps slew 1061.7
    _1532_/Y      INVx3      pass-1 select          1165.5
    ...                                             1671.1  window[6]/D
    window[6]/CLK (window_clk, three gates deep)    740.2  (capture)

The hold repair after the tree had put an HB4xp67 delay cell on
``s4_valid``'s output and moved 11 of its 15 loads behind it. Only one
of them needs it: ``window[2]/SI``, the next bit of a scan chain, with
5.0 ps of hold at FF through the cell. The window registers are clocked
118 ps after ``s4_valid`` at FF and 28 ps before it at SS: the ungated
register tree is padded with 16 BUFx8 delay buffers (25 ps each at SS,
13.3 at FF), while the gated branch holds three ICGx1 gates and long
wires, which scale far less between corners. The other ten loads, the
pass-1 select ``_1532_`` among them, kept 112 to 116 ps of hold at FF
through the cell, against its 85 ps.

The split, tried on that database in a scratch session: with the trim
of hold buffers first (8 of 13 top-level buffers removed), one load of
one buffer moved, setup at SS went from -149.7 to -50.0 ps (TNS -3.81
to -0.79 ns) and the worst hold stayed at -35.7 ps; without the trim,
4 loads of 4 buffers, -60.6 ps. The path through ``s4_valid`` then had
+80.4 ps.

Global route
------------

The step at global route::

    eco round grt before: port skew, u_ingress/u_gate_input/u_icg, 534 registers, -59.6 to -18.7 ps from the mean 732.8 ps
    eco round grt: port skew, 1 BUFx2_ASAP7_75t_L in series at u_ingress/u_gate_input/u_icg/CLK, 34.2 ps, predicted -25.4 to 15.5 ps
    eco round grt after: port skew, u_ingress/u_gate_input/u_icg, 534 registers, -32.8 to 8.1 ps from the mean 733.9 ps
    eco round grt after: port skew, trunk, 23 registers, 25.0 to 100.8 ps from the mean 733.9 ps

The trunk port registers found no net of the tree in reach inside the
aim (``u_ingress/s1_valid`` and ``s1_sop`` at +101 ps); two were
buffered for clock slew. The incremental route after the timing repair
ended with overflow, and the stage routed the whole block again, as
written in post_global_route.tcl. The stage ended at -141.6 ps of setup
and -40.3 ps of hold (R24: -106.2 and -18.7). The worst setup path at
global route was the map macros' read path, ``u_map/read_macro[0]`` to
``u_map/map_rdata[37]``, whose capture register (two gates deep) is
clocked 220 ps before the launch register at SS; read in a scratch
session with its own global route, not traced further.

The global route in a scratch session of the stage's database read the
mean 33 ps later than the stage had after its step (767.1 against
733.9 ps) and the input group at -65.9 to -20.1 ps: the clock nets'
global routes changed when the stage routed the whole block again.

Fill stage
----------

The first fill stage stopped in the repair's trim of hold buffers:
with the match on units' buffer names (commit f767018), its
``remove_buffers`` on the routed block ended the stage with
``GRT-0703`` (no segment connects to the pin). Commit e1429f8 returned
the trim to top-level names. The stage had copied the routed block to
6_1_fill.odb before its hook, so the rerun of ``make signoff`` went on
to the final report with the unrepaired block; that run was stopped,
the copies removed, and commit 93188a8 makes the repair delete the
copy when it starts. The second fill stage ran round 1 and began round
2 (the default then); round 2 was stopped at its start, since its route
and the sign-off would not have ended in the time at hand. Make deleted
the round's 6_1_fill.odb on the stop, so the repair's last two steps
after its routed database (6_1_eco_routed.odb: filler placement and
global connection) were run again in a scratch session and written as
6_1_fill.odb; then ``make signoff`` ran the finish and sign-off.

Round 1, extracted figures of its log::

    eco before: 244 slew and 0 capacitance violations, test controls free
    eco before: hold at FF -29.2 ps (TNS -4.561 ns), test controls free
    eco before: setup at SS -110.5 ps (TNS -2.064 ns), functional mode
    eco: 0 of 0 hold buffers on failing setup paths removed
    eco: 4 loads of 3 hold buffers on setup paths under 20 ps moved to the buffers' inputs (7 buffers read)
    eco: 558 cells on setup paths swapped for their SLVT twins
    hold leftovers: 1939 delay cells inserted, 92 endpoints left for their setup slack
    eco: 2342 cells new, resized or moved, wires of 900 nets removed for routing
    (route: 33,804, 5,347, 4,327, 307, 89, 48, 46, 46, 0 violations)
    eco after: 83 slew and 0 capacitance violations, test controls free
    eco after: hold at FF -19.9 ps (TNS -0.056 ns), test controls free
    eco after: setup at SS -55.1 ps (TNS -1.848 ns), functional mode

Sign-off
--------

``make signoff FLOW_THREADS=14 SIGNOFF_RUN_ARGS=--record`` in the clone:
``SIGNOFF FAIL hds (not signed off): 25 passed; failed: electrical;
open: slack, clocks``. runs/signoff.csv holds R31's figures.

==================  ==============  ==============
Figure              R30             R31
==================  ==============  ==============
setup SS            -63.8 (46)      -55.1 (85)
TNS SS              -1.41 ns        -1.84 ns
setup TT            +104.4          +119.1
setup FF            +185.9          +183.3
hold SS             +10.9           -20.8 (2)
hold TT             +7.9            -17.3 (2)
hold FF             +3.0            -19.9 (10)
slew SS / TT / FF   met             41 / 50 / 83 pins
clock slew TT       41.9            50.7
port skew SS        53.2 (12)       68.1 (491)
port skew TT        39.4            61.2 (386)
port skew FF        37.1            58.8 (212)
routing check       pass            pass
DRC, LVS            pass            pass
IR VSS / VDD        1.75% / 1.23%   1.75% / 1.23%
cell area           11,129 um2      11,270 um2
SLVT share          3.85%           0.77%
==================  ==============  ==============

- Setup at SS: the worst path is again an extractor's window path,
  ``g_extractor[4].u_extractor/s4_valid`` to ``window[15]``; the
  split moved 4 loads of 3 hold buffers in the round, and the paths
  that remain were not read.
- Hold: ``u_realigner/hdr_beat[65]`` to ``g_header[2].copy[65]`` at
  all three corners, 10 endpoints at FF.
- Slew: the worst pins are the inputs of two of the timing repair's
  clones (``clone10854/A``, ``clone10911/A``, 387 ps at FF); not traced.
- Port skew: the input gate's registers came out early again
  (``u_ingress/s1_data[469]`` 68.1 ps ahead of the mean of 683.5 ps at
  SS). The step at global route had moved them to -32.8 to +8.1 ps on
  the stage's clock wires before its timing repair; the stage then
  routed the whole block again, and a scratch global route of the
  stage's database read the group at -65.9 to -20.1 ps. The step on
  the stage's first global route does not hold for the routed block.
- R30 remains the best routed block; it was five repair rounds on
  copies of earlier blocks, whose databases are gone with the machine
  they were built on.

Own checks on R31's final database (``make signoff``): four-state,
bumps, SLVT (0.77%) and scan shift (16 chains, 18,486 bits) pass;
power ratios pass (idle 7.8% at SS and 4.7% at TT, quarter load 27.5%
and 25.5%, against 15% and 40%), and the own clock check passes (port
registers' spread 41.6 ps in its own reading: func.sdc, slow corner,
no derates; sign-off's reading with derates is the one above).

``make layout-picture PICTURE_PNG=...`` drew doc/images/hds_routed.png
from R31's final database, and ``make ir-report IR_LABEL=R31`` the drop
map doc/images/hds_ir_drop.png (VDD 8.61 mV, 1.23%; VSS 12.23 mV,
1.75%; 12.79 mA on each VDD bump; macro power from the typical view, so
an estimate). ``make views VIEWS_THREADS=4`` on R31's final database
printed VIEWS PASS (GDS, LEF, netlists with and without supplies, SPEF
at three corners, four SDCs, Liberty at SS, TT and FF, each corner in a
session of its own); only the file list and sizes were read. Not run:
the second and third repair rounds.
