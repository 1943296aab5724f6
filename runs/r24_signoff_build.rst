==============================================================
R24: sign-off build with the routed-block repair (not signed off)
==============================================================

R24 is ``make signoff FLOW_THREADS=12 SIGNOFF_RUN_ARGS=--record`` on a
clean clone of commit 55adc74, from synthesis to the verdict in one
build folder, with no stage run twice by hand and no input changed
during the build.

==================  =======  ==========================================
Stage               Threads  Time
==================  =======  ==========================================
synthesis to        12       about 14 minutes
detailed placement
tree                12       1,317 s
global route        12       1,980 s
detailed route      12       3,800 s, peak 35.1 GB
fill stage with     12       5,903 s (1 h 38 min), peak 40.0 GB
the routed-block
repair
finish              12       about 4 minutes
sign-off            --       about 20 minutes (longest check 1,020 s)
==================  =======  ==========================================

Changes against R23
-------------------

- The power grid script removes the V6 to V8 supply vias that do not lie
  inside one strap of their net on both of their layers (commit
  4171bc5). On R23's floorplan this removed 27 one-row V7 arrays in the
  30 nm where the core M7 straps end inside an M8 strap at the macro
  row's halo, the cause of R23's V7.AUX.1 markers; both supply nets
  stayed connected (``check_power_grid``).
- The routed-block repair (``flow/eco.tcl``, commit 55adc74) locks every
  cell that the repair left as it was while the placer legalises, routes
  again only the nets with a pin on a new, resized or moved cell or with
  changed pins, and, when the router stops with DRT-1231 (a pin without
  an access point), removes the wires of every net of that cell and of
  the cells within 0.5 um and runs the router again, up to eight times.
  A trial on a copy of R23's routed database had removed the wires of
  711 nets (22,149 under the old rule) and stopped twice with DRT-1231 at
  an untouched scan flop, before the retry was written.

The tree, global route and detailed route
-----------------------------------------

After the tree stage's port-skew step the trunk port registers sat 5.3
to 60.1 ps from the mean and the input gate's registers -35.0 to -8.7
ps (the same figures as an earlier try of this build on ten threads,
stopped during its detailed route); the hold leftovers step inserted 5
cells.
The global route ended without overflow after each repair::

    [INFO FLW-0197] global route after repair_design: no overflow
    [INFO FLW-0191] hold leftovers: 1 delay cells inserted, 1 endpoints left for their setup slack
    [INFO FLW-0197] global route after repair_timing: no overflow
    worst slack max -106.2
    worst slack min -18.7

The detailed router ended clean after its seventh iteration::

    [INFO DRT-0199]   Number of violations = 33878.
    [INFO DRT-0199]   Number of violations = 4561.
    [INFO DRT-0199]   Number of violations = 3829.
    [INFO DRT-0199]   Number of violations = 153.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Routed-block repair
-------------------

The repair ran on the clean route, with extracted parasitics::

    [INFO FLW-0174] eco before: 162 slew and 0 capacitance violations, test controls free
    [INFO FLW-0175] eco before: hold at FF -40.4 ps (TNS -0.668 ns), test controls free
    [INFO FLW-0171] eco before: setup at SS -110.3 ps (TNS -5.502 ns), functional mode
    [INFO RSZ-0038] Inserted 19 buffers in 24 nets.
    [INFO FLW-0176] eco: 0 of 0 hold buffers on failing setup paths removed
    [INFO RSZ-0051] Resized 183 instances: 183 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 128 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 142 hold buffers.
    [INFO FLW-0173] eco: 300 cells new, resized or moved, wires of 700 nets removed for routing

Its setup repair, sizing and pin swaps only, took the estimate from
-110.3 to -47.2 ps (worst ``g_extractor[5].u_extractor/window[6]``),
with wire-load models on the changed nets (EST-0027); its hold repair
reached +8.0 ps at FF with 142 buffers, the worst first at a map macro's
write data.

The router on the 700 nets first stopped in its third iteration::

    [INFO DRT-0199]   Number of violations = 7417.
    [INFO DRT-0199]   Number of violations = 1213.
    [ERROR DRT-1231] Pin g_header\[1\].copy\[370\]$_DFF_P_/SE does not have access point
    [INFO FLW-0181] eco: wires of 51 more nets around g_header\[1\].copy\[370\]$_DFF_P_ removed

The second run, in the same session, started again from iteration 0
and did not converge: 8,648, 2,234, 2,060, 1,225, 1,168, 1,157, 1,136
and 1,131, then 1,107 in each of the last 33 of its 40 iterations (at
1,168: 650 M1 and M2 metal spacing, 195 shorts on M2 to M7, 197
end-of-line keep-outs on M2 to M6, the rest cut spacing, end of line
and metal spacing above M2). The
repair then wrote the database and read it back extracted::

    [INFO FLW-0174] eco after: 126 slew and 0 capacitance violations, test controls free
    [INFO FLW-0175] eco after: hold at FF 4.9 ps (TNS 0.000 ns), test controls free
    [INFO FLW-0171] eco after: setup at SS -123.2 ps (TNS -11.595 ns), functional mode

Sign-off's routing check on the final database found no rule violation,
no short and no open, and its DRC found no marker beyond a stock
block's (below), against the router's last count of 1,107. The count
was not traced to shapes in this session. One reading, not checked, is
that the second run inside the stopped router's session kept the
released nets' old wires in the router's own copy of the design while
the database no longer held them, so that the router kept counting
violations against shapes that were not written. A router run in a
session of its own on the written database would test that reading; it
was written as a variant of ``flow/eco.tcl``, seen to take the retry
path with a stand-in router, and not kept, since it has not run on a
real database.

Sign-off figures (extracted, 5% OCV)
------------------------------------

::

    SIGNOFF FAIL hds (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc`` failed only because its pending row had nothing left to excuse
(``nothing fails under the pending row hds:drc: remove the row``); its
other items passed, with no marker beyond a stock block's, so the row is
removed. The V7.AUX.1 markers of R23 are gone with the vias that the grid
script now removes. Routing, LVS, IR, power, corners and parasitics
passed::

    routing:   0 violations, 0 shorts, 0 of 69,323 signal nets open; 846,731 um of wire
    lvs:       7 of 7 items passed
    ir:        VSS 1.74% (12.2 mV) at macro_clkbuf_2 (34.3, 146.9 um); VDD 1.22% (8.5 mV) at macro_clkbuf_4 (91.0, 146.6 um)
    setup/func/SS: -123.2 ps, u_mbist/element_q[0] to u_map/g_macro[5].u_sram/u_ram/wd_in[43]; 367 of 26,553 endpoints, -11.59 ns
    setup/func/TT: +65.4 ps; setup/func/FF: +158.0 ps; setup in shift +4.647 ns at SS
    hold/func:     SS +19.3 ps, TT +15.0 ps, FF +4.9 ps: met in every mode and corner
    slew/func/SS:  84 pins over 320 ps, worst g_extractor[5].u_extractor/_1905_/A1 419 ps (TT 69 pins, FF 115); no capacitance miss
    clock slew/TT: 92.1 ps (limit 60) on 6 of 12,943 clock pins, u_map/g_macro[3].desc_word[14]/CLK
    port_skew/clk: SS 97.4 ps (461 of 1,594 over 41.7 ps), TT 78.4 ps (52), FF 65.6 ps (2); u_ingress/s1_valid late, mean 654.4 ps at SS

The worst setup path runs from the BIST's element register through seven
BUFx2 hold buffers (``hold11364`` to ``hold11382``) to a map macro's
write data, a pin whose timing view
is typical only, so the slack there is an estimate.

The same routed database without the repair
-------------------------------------------

To see what the repair bought, the routed folder of R24 was copied, the
finish stage and ``make signoff HDS_ECO=off FLOW_THREADS=8`` ran on the
copy (the clone's files dated back so that make kept the routed stages),
and sign-off judged it (run R24n)::

    SIGNOFF FAIL hds (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical; ...
    setup/func/SS: -110.3 ps, u_map/read_macro[0] to u_map/map_rdata[13]; 280 endpoints, -5.50 ns
    hold/func/TT:  -14.3 ps (3 endpoints); hold/func/FF: -40.4 ps (60 endpoints), u_regs/tbl_data_q[11] to u_map/g_macro[2].u_sram/u_ram/wd_in[43]
    slew/func/SS:  123 pins over 320 ps, worst g_extractor[9].u_extractor/width[1]/SE 466 ps
    clock slew/TT: 92.4 ps on the same 6 clock pins
    port_skew/clk: SS 98.3 ps (420 over)

So the repair closed hold at every corner (FF from -40.4 to +4.9 ps) and
took the slew misses at SS from 123 pins to 84, and cost 12.9 ps of setup
at SS (from -110.3 to -123.2 ps, TNS from -5.50 to -11.59 ns); the worst
path moved from the map's read path to a macro's write data, the
endpoint where the repair's hold repair started. The clock-slew
miss comes from the route itself, not from the repair.

Against R23: DRC now passes; hold from -19.6 ps at FF to +4.9 ps; slew
from 133 pins to 84; setup at SS from -83.8 ps to -123.2 ps; port skew at
SS from 69.1 to 97.4 ps (not traced); the clock slew at TT, met in
R23 at 47.7 ps, now misses on 6 pins.

Own checks
----------

The own checks of ``make signoff`` on R24's final database all passed;
the target exited 1 on the sign-off verdict::

    FOUR-STATE PASS: 11 control outputs known in all 600 samples after reset
    BUMPS PASS: 15 bumps on one 50 um checkerboard
    SLVT PASS: 0.00 % of 69528 standard cells are SLVT
    SCAN SHIFT PASS: 16 chains, 18486 bits compared, no error
    POWER RATIOS PASS   SS 100 C: idle 7.7 %, quarter 27.4 %; TT: idle 4.7 %, quarter 25.6 %
    clk latency            12766 flip-flops, min 636.1  mean 692.2  max 834.4 ps
    CLOCKS PASS: clock tree measured, port-register spread 55.5 ps

``make ir-report IR_LABEL=R24`` on the sign-off folder wrote the drop map
(doc/images/hds_ir_drop.png): 12.71 mA on each of 8 VDD bumps and 14.53
mA on each of 7 VSS bumps, from 71.2 mW, with the macros' typical power,
an estimate. ``make layout-picture`` drew doc/images/hds_routed.png from
R24's final database.

What was not done
-----------------

The router's 1,107 violations of the repair's route were not traced to
their shapes. The six clock-slew pins are the six flops of one leaf net
of ``u_map/g_macro[3].desc_clk``, read from the final database with an
OpenROAD query: their leaf buffer ``clkbuf_3_5__f`` sits at (90.7, 113.7)
um, about 20 um west of them (x = 110.5 to 111.6 um, y = 104.5 to 107.5
um), beside the subtree's seven other leaf buffers at x = 86.5 to 90.7
um; why the tree stage put it there was not traced. The hand-off views were
not rebuilt from R24's database (R23's were). ``signoff run --release``
was not run, since the verdict is not PASS.
