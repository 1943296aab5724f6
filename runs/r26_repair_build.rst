==================================================================
R26: the routed-block repair with SLVT twins, on R24's routed block
==================================================================

R26 is the fill stage, with the reworked routed-block repair, then the
finish stage and ``make signoff FLOW_THREADS=12`` on a clean clone of
commit 94f9fa0, whose build folder started as a copy of R24's with the
fill and finish stages' files removed. The clone's files were dated back
so that make kept the copied stages, and ``make -n`` named only the fill
stage and those after it. The stages up to the detailed route are
therefore R24's: commit 94f9fa0 changes only the repair (``flow/eco.tcl``,
``flow/slvt.tcl``), the final report's hook, the GDS merge's files and
the views script, none of which an earlier stage reads, so a clean build
of 94f9fa0 on 12 threads would repeat them. That clean build was not
run in this session, and R26 is not the build from a clean checkout
that the sign-off milestone asks for.

==================  =======  ==========================================
Stage               Threads  Time
==================  =======  ==========================================
synthesis to        12       R24's (about 2 h 15 min)
detailed route
fill stage with     12       1 h 8 min (4,070 s), peak 38.3 GB
the repair
finish              12       about 6 minutes
sign-off            --       about 18 minutes (longest check 1,076 s)
==================  =======  ==========================================

Changes against R24
-------------------

The repair (``flow/eco.tcl``, commits 1476e9c and 94f9fa0) now, in this
order, on R24's routed block with its own extraction:

- moves the driver of a clock leaf net, with the dummy loads beside it,
  to the centre of its registers when one of their clock pins has more
  than 75 ps of slew at SS. On R24's final database at SS the six pins
  that sign-off found over 60 ps at TT (92.1 ps) had 98.0 to 98.8 ps,
  and the next of the 12,952 clock pins 60.9 ps;
- repairs slew and capacitance to a 20% margin;
- swaps each LVT cell on a path that misses setup at SS, or keeps less
  than 10 ps, for its SLVT twin (``flow/slvt.tcl``). The two cells have
  the same layout but the threshold implant (the platform's LVT and SLVT
  LEFs differ only in the LVTN/LVTP and SLVTN/SLVTP obstruction layers),
  so the swap moves no pin, and the repair treats the cell as unchanged
  when it decides which cells to lock and which wires to remove. Cells
  with a pin on a clock net are left alone. The SLVT LEF and Liberty are
  read by the repair and by the final report, the SLVT GDS by the merge,
  and the SLVT LEF by the stream's technology file;
- sizes for setup to a 10 ps margin, as before;
- gives each hold miss delay cells on its own pin where setup at SS
  keeps 40 ps, then runs repair_timing -hold with a 40 ps setup margin;
- legalises new and resized cells with a free site on each side;
- removes the wires of every signal net and routes the whole block from
  the guides (``HDS_ECO_ROUTE = full``), and writes the routed database
  before the filler placement;
- fills with the SLVT fillers and decaps as well as the LVT ones.

The trial that led to it (R25)
------------------------------

R25 ran the first half of these changes (the slew margin, the hold cells
on their own pins, the setup margins and the padding, without the SLVT
swap, the clock leaf and the whole route) on another copy of R24's
routed folder, on 12 threads. Its repair found 237 slew misses and
inserted 276 buffers in 225 nets, resized 219 cells for setup (the
sizing could not mend every endpoint, RSZ-0062), put 177 delay cells on
the hold misses' own pins and 4 hold buffers elsewhere, and released the
wires of 1,023 nets. Its router, on the kept wires, went from 16,978 to
1,550 violations in two iterations and then stopped in the third with::

    [ERROR DRT-1231] Pin g_header\[1\].copy\[370\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_extractor\[11\].u_extractor/window\[2\]$_DFF_P_/SI does not have access point

The first pin is the one at which R24's repair stopped, a scan flop that
neither repair touched, and the padding did not prevent it. The trial was
ended there, before its retry, about an hour in.

In a scratch OpenROAD session on R24's routed database with the repair's
parasitics, the SLVT swap alone took setup at SS from -110.3 ps (TNS
-5.50 ns) to -30.5 ps (TNS -0.05 ns) with 1,862 cells swapped, and left
hold at FF at -40.4 ps.

The first run of R26
--------------------

R26's first run (commit 1476e9c) repaired and routed the block and then
stopped in the filler placement::

    [INFO FLW-0189] eco: 1464 cells on setup paths swapped for their SLVT twins
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0216] eco: wires of all 65086 routed signal nets removed; the router starts from the guides
    [INFO DRT-0199]   Number of violations = 35670.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [ERROR DPL-0050] No fillers found for SLVTN.

The filler list held only LVT fillers, and the placer fills beside an
SLVT cell only with SLVT ones. The database was not written, so the
route was lost (75 minutes). Commit 94f9fa0 adds the SLVT fillers and
writes the routed database before the fill; a scratch session that swapped
300 cells to SLVT on R24's routed database then placed both kinds of
filler without an error, and a second session that loaded the result the
way the final report does timed paths through the SLVT cells.

The repair and route of R26
---------------------------

The second run repeated the first up to the router's last iteration, the
same counts in each, and went on::

    [INFO FLW-0174] eco before: 162 slew and 0 capacitance violations, test controls free
    [INFO FLW-0175] eco before: hold at FF -40.4 ps (TNS -0.668 ns), test controls free
    [INFO FLW-0171] eco before: setup at SS -110.3 ps (TNS -5.502 ns), functional mode
    [INFO FLW-0190] eco: clock leaf clknet_3_5__leaf_u_map\/g_macro\[3\].desc_clk: driver clkbuf_3_5__f_u_map\/g_macro\[3\].desc_clk moved 27.8 um to its 6 registers
    [INFO RSZ-0038] Inserted 276 buffers in 225 nets.
    [INFO FLW-0189] eco: 1464 cells on setup paths swapped for their SLVT twins
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0191] hold leftovers: 176 delay cells inserted, 6 endpoints left for their setup slack
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0173] eco: 482 cells new, resized or moved, wires of 394 nets removed for routing
    [INFO FLW-0216] eco: wires of all 65086 routed signal nets removed; the router starts from the guides
    [INFO DRT-0199]   Number of violations = 35670.
    [INFO DRT-0199]   Number of violations = 5092.
    [INFO DRT-0199]   Number of violations = 4123.
    [INFO DRT-0199]   Number of violations = 206.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0174] eco after: 90 slew and 0 capacitance violations, test controls free
    [INFO FLW-0175] eco after: hold at FF -16.4 ps (TNS -0.040 ns), test controls free
    [INFO FLW-0171] eco after: setup at SS -303.6 ps (TNS -3.987 ns), functional mode

The repair's estimate before the route had setup met at SS with 10 ps
to spare and hold met at FF; the routed block came out far from it.

Sign-off figures (extracted, 5% OCV)
------------------------------------

::

    SIGNOFF FAIL hds (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    routing:   0 violations, 0 shorts, 0 of 69,617 signal nets open; 847,210 um of wire
    lvs:       7 of 7 items passed; drc: passed (no marker beyond a stock block's)
    ir:        VSS 1.75% (12.2 mV) at macro_clkbuf_2; VDD 1.23% (8.6 mV) at a hold cell by map macro 3
    setup/func/SS: -303.6 ps, u_map/read_macro[2] to u_map/map_rdata[14]; 78 of 26,553 endpoints, -3.99 ns
    setup/func/TT: -150.0 ps (2 endpoints); setup/func/FF: -89.3 ps (1 endpoint), both macro 6's rd_out[14] to map_rdata[14]
    hold/func:     SS -21.0 ps (3 endpoints), TT -15.1 ps (2), FF -16.4 ps (8), u_realigner/hdr_beat[65] to g_header[2].copy[65]
    shift:         setup +4.648 ns at SS; hold as func
    slew/func/SS:  64 pins over 320 ps, worst u_map/_1872_/A 776 ps (TT 75 pins, FF 90); no capacitance miss
    clock slew/TT: 52.8 ps (limit 60), 0 of 12,943 clock pins over: met
    port_skew/clk: SS 98.4 ps (461 of 1,594 over 41.7 ps), TT 79.1 ps (51), FF 66.3 ps (2)

``record`` failed because R26 was not run with ``--record``: the figures
in runs/signoff.csv are R24's, from the last build on a clean checkout,
and were left so.

The failing setup endpoints at SS fall in four groups: three map read
endpoints at up to -303.6 ps, 64 extractor window registers fed from
their ``s4_valid`` (worst -86.9 ps), and eleven realigner stage-1
registers (worst -32.9 ps). The worst path runs through
``u_map/wire11356``, a BUFx3 that the repair's slew repair put at x =
168.4 um, next to its driver, to drive one OR4x1 at x = 88.9 um: about
80 um of wire, 51.4 fF, 484 ps and a slew of 776 ps at the OR4x1. The
repair's estimate of that net (a Steiner tree at the platform's wire
values) passed it; the routed net did not. The extractor group had met
the repair's 10 ps margin before the route and misses by 86.9 ps after
it. With every net routed again, the wires of the nets that the repair
never touched changed too, so the repair's timing, made on R24's wires,
no longer holds anywhere; the size of that change was not measured net
by net.

Against R24: setup at SS from -123.2 ps to -303.6 ps at its worst, from
367 to 78 failing endpoints and from -11.59 to -3.99 ns in all; setup at
TT and FF, met in R24, now misses on one or two endpoints of the same map
read path; hold, met in R24, misses by up to 21.0 ps; slew from 84 pins
(419 ps) to 64 pins (776 ps); the clock slew at TT, 92.1 ps in R24, is
met at 52.8 ps with the moved leaf driver; port skew is unchanged.
R26 is therefore not the better routed block on every figure: it is
better on the clock slew and on the number of setup misses, and worse
on the worst setup, on setup at TT and FF, on hold and on the worst slew.

Own checks
----------

The own checks of ``make signoff`` on R26's final database all passed;
the target exited 1 on the sign-off verdict::

    FOUR-STATE PASS: 11 control outputs known in all 600 samples after reset
    BUMPS PASS: 15 bumps on one 50 um checkerboard
    SLVT PASS: 2.10 % of 69822 standard cells are SLVT
    SCAN SHIFT PASS: 16 chains, 18486 bits compared, no error
    POWER RATIOS PASS   SS 100 C: idle 8.1 %, quarter 27.6 %; TT: idle 4.7 %, quarter 25.5 %
    clk latency            12766 flip-flops, min 636.1  mean 692.2  max 834.4 ps
    CLOCKS PASS: clock tree measured, port-register spread 55.5 ps

``make layout-picture`` drew doc/images/hds_routed.png and ``make
ir-report IR_LABEL=R26`` the drop map doc/images/hds_ir_drop.png (12.75 mA
on each VDD bump, from 71.4 mW; the macros' power from their typical
view, an estimate).

What was not done
-----------------

No further repair round ran on R26's routed block: a round costs a whole
route (68 minutes here), and there was no time for one and its sign-off
in this session. The repair's two faults that R26 shows are open: its
slew repair places repeaters by an estimate that the routed net misses
(``wire11356``), and a whole route takes the timing basis away from every
figure the repair worked on. Two ways were not tried: repairing again on
R26's extraction with the SLVT swap only (which moves no wire), and
restricting the whole route to the first attempt's failure. The hold
misses on ``g_header[2].copy[65]`` were not traced. The hand-off views
were not rebuilt from R26. No clean-checkout build of 94f9fa0 ran.
