================================================
R21: release build 1.0 (not signed off)
================================================

R21 is ``make signoff FLOW_THREADS=14 SIGNOFF_RUN_ARGS=--record`` on a
clean clone of commit e63e2c8, with an empty build folder: synthesis to
GDS, then ``signoff run signoff/hds.toml --record`` in every mode at SS,
TT and FF, then the project's own checks. It is the build of release 1.0.
Its flow inputs are R20's (hold repair on global-route parasitics after
the tree, the router capped at three iterations). The figures below are
copied from its log and reports; the commit that records them changes
only records, pending rows and the two pictures.

Verdict
-------

::

    SIGNOFF FAIL hds (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``ir`` failed because it had no pending row (it passed in R17); the row
is added with R21's figure. The own checks all passed (four-state,
bumps, SLVT 0.00% of 69,604 cells, scan shift 16 chains and 18,486 bits,
power ratios, clocks), and ``make signoff`` exited 1 on the sign-off
verdict. Release 1.0 is therefore not signed off. With the new row,
``signoff run signoff/hds.toml --only ir`` on R21's build, at commit
befe5fe, reports ``OPEN  ir  1 of 2 items passed`` with the row's reason
beside the VSS miss.

Stages
------

Synthesis to detailed placement took 11 minutes, the tree stage 22, global
route 34, and the detailed router 47.8 minutes on 14 threads (peak 34.7
GB), against R20's 50.2 minutes for its second iteration alone on 12::

    [INFO DRT-0199]   Number of violations = 33805.
    [INFO DRT-0199]   Number of violations = 4708.
    [INFO DRT-0199]   Number of violations = 3431.

The first two counts equal R20's, which ran the same inputs on 12 threads.
The tree stage's hold repair on global-route parasitics ended, as in
R20, with one endpoint at -39.9 ps (``g_extractor[5].u_extractor/width[0]``,
scan input). The sign-off run took 1,190 seconds.

Sign-off figures (extracted, 5% OCV)
------------------------------------

::

    setup/func/SS: -81.8 ps, u_strip/rule_busy to clone_1_u_gate_tables_u_icg/ENA; 235 of 26,553 endpoints, -5.36 ns
    hold/func/SS:  -27.3 ps, u_map/g_macro[3].desc_word[53] to g_extractor[5].u_extractor/width[0]/SI; 2 endpoints
    hold/func/TT:  -30.8 ps (2 endpoints); hold/func/FF: -32.7 ps (13 endpoints, -64.0 ps in all)
    slew/func/SS:  147 pins over 320 ps, worst g_header[3].copy[194]/D 459 ps (TT 76 pins, FF 113)
    port_skew/clk: SS 89.1 ps (461 of 1,594 over 41.7 ps), TT 73.7 ps (63), FF 62.5 ps (4); u_ingress/s1_valid late
    clock slew/TT: 70.7 ps on 2 pins (u_metadata/meta_data[128])
    drc:           M4.AUX.3 29, M4.S.1 14, M4.S.2 36, M5.S.2 8, V4 spacing 18, V5 spacing 3 (72 of 360 windows)
    lvs:           124 shorts, VSS and VDD each to a signal among them
    ir:            VSS 3.19% (22.3 mV) at macro_clkbuf_9 (223.4, 146.3 um); VDD 2.18% at macro_clkbuf_4 (91.0, 146.6 um)

Against R17 (the last build that reached sign-off): setup at SS from
-113.1 to -81.8 ps and from 309 to 235 endpoints; hold at SS from -2.9 to
-27.3 ps; the M9 width rule no longer fails (the 2.0 um strap pairs);
DRC from 8 rules to 6; shorts from 121 to 124; router violations from
3,458 to 3,431; the port skew at SS from 73.5 ps on 16 registers to 89.1
ps on 461; and the static drop on VSS from 1.97% to 3.19%, now failing.
The worst setup path is the clock-gate copy that the R20 record traces:
the launch register sits behind the trunk's delay chain, 263 ps later
than the copy's own clock. The worst drops are both at buffers of the
per-macro clock branches (new since R19), in the row strip between the
macro tops and the north edge; R17 had no cells there. The rails of that
strip were not read in this session, so that cause is inferred from the
positions alone.

Power and IR
------------

The power-ratio check on R21's final database with extracted
parasitics (``make check-power`` inside ``make signoff``)::

    SS 100 C  idle  7.6 %   quarter 27.4 %   (budgets 15 % and 40 %), workload cells 36.998 mW
    TT        idle  4.6 %   quarter 25.5 %

``make ir-report IR_LABEL=...`` on R21's sign-off folder wrote the drop
map (doc/images/hds_ir_drop.png) and the current per bump: 12.70 mA on
each of 8 VDD bumps and 14.51 mA on each of 7 VSS bumps, from 71.1 mW
at 0.7 V with the macros' typical power, an estimate. ``make views VIEWS_THREADS=4`` on R21's final database printed ``VIEWS
PASS`` and wrote hds.gds, hds.lef, hds.v, hds_pg.v, hds_ss/tt/ff.lib,
hds_ss/tt/ff.spef and the four mode SDC files; ``make power-report
POWER_FROM=build/checks/power_ratios`` printed ``POWER REPORT PASS``.
Their contents were not read further in this session.

What was not done
-----------------

The detailed router stopped at its cap with 3,431 violations, so the
routed-block repair (flow/eco.tcl) did not run. Gate-level simulation
and equivalence ran inside sign-off (``gatesim`` 22 of 22, ``equiv`` 6
of 6). ``signoff run --release`` was not run, since the verdict is not
PASS.
