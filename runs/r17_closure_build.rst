===============================================
R17: first closure build
===============================================

R17 is the first build after the first full pass (R15) that changes the
flow at the causes that R15 showed. It ran from a clean build folder on
a clone of commit ef67d89, with commits aa8bebf and c290a53 taken in
before its clock-tree stage (they change only flow/port_skew.tcl,
flow/post_cts.tcl and the new flow/rename_clones.tcl, which no earlier
stage reads). Synthesis settings and RTL are R15's. Threads: 11.

Changes
-------

=====================================  ==============================================  ==============================
Change                                 Cause in R15                                    Where
=====================================  ==============================================  ==============================
Outline fixed as numbers               recomputed from the netlist on every build      flow/config.mk,
                                                                                       flow/floorplan.tcl
Power grid sized from current          mesh of 1.6 um straps took most of the 29.9 mV  flow/pdn.tcl, specification
                                       at the rule table                               section 8.5
HB delay cells for the hold repair     3,479 BUFx2 hold buffers after the tree,        flow/post_cts.tcl
after the tree, 50 ps setup margin     routed into the -221 ps path
Input gate clocked early               no reconvergence credit on input delays         flow/port_skew.tcl
                                       with a reference pin
Late trunk registers move only to a    moved registers 90 um from their driver:        flow/port_skew.tcl
parent driven within 20 um             143.7 ps clock slew at TT
PLACE_DENSITY 0.62 to 0.55             hot bands next to empty areas                   flow/config.mk
SLEW_MARGIN and CAP_MARGIN 20%         routed slew 646 ps against 320 ps               flow/config.mk
Router to its own limit                capped at three iterations                      flow/config.mk
scan_en given its 10 ns                setup repair held at -69 ps on 319 scan         constraints/hds_scan_ports.sdc
                                       enable endpoints
Clone names without '/'                read_spef missed the cloned clock gate          flow/rename_clones.tcl
=====================================  ==============================================  ==============================

Placement
---------

With the lower target density the global placer needed less inflation
for routability (0.63% against R15's 2.21%) and took 13.6 minutes
against 19. The legalized wire length grew by 6.9%::

    R15  [INFO GPL-1012] Total routability artificial inflation: 229.39 (+2.21%)
         legalized HPWL         643809.4 u
    R17  [INFO GPL-1012] Total routability artificial inflation: 66.04 (+0.63%)
         legalized HPWL         687945.7 u

In R15 the placer left the east end of the middle band, east of the
fourth extractor group and under the strip region, nearly empty. The
free cells of the ingress, realigner and metadata units are pulled
toward the spine pins and the extractor groups, and at a target density
of 0.62 they fit between the west corner and the third group, so
nothing pulls a cell further east. At 0.55 they reach the east edge of
the core, as the placed picture shows (drawn by ``make layout-picture`` with
``PICTURE_DB`` set to R17's 3_place.odb and ``PICTURE_ROUTING=0``).

.. image:: ../doc/images/hds_placed.png
   :alt: hds placed, run R17

Clock tree and hold repair
--------------------------

=========================================  ============  ============
After the tree and its repair              R15           R17
=========================================  ============  ============
Hold misses before the hold repair         2,212         2,060
Hold cells in the tree database (a)        5,268 BUFx2   1,864 HB4xp67
Area added by the hold repair              +2.3%         +1.2%
Setup WNS, flow constraints (ps)           -68.9         -9.7
=========================================  ============  ============

(a) Counted in the tree databases after R19. This row first gave the
repair's own message (``RSZ-0032 Inserted 3479 hold buffers`` in R15,
459 in R17), which counts fewer cells than the repair leaves: R17's tree
database holds 1,864 HB4xp67 cells. R15 used BUFx2 for hold, like other
repairs, so its figure is the growth in BUFx2 from the placed to the
tree database, all repairs of the stage together.

The repair after global route then found 1,763 hold misses (R15 2,593)
and inserted 309 buffers (R15 375)::

    [INFO RSZ-0046] Found 1763 endpoints with hold violations.
        final |       0 |     309 |            0 |    +0.6% |  10.001 |   0.000 | g_header[2].copy[499]$_DFF_P_/D
    Took 1160 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

The latency of the tree was not changed. It was broken down by segment
on R17's tree, in a session at SS with placement parasitics and the
platform's clock wire estimate (mean 714.8 ps over the clk registers;
the M5 estimate of the flow reads 681 ps). Each row follows the middle
register of its group. G1 is ``u_gate_datapath``, G2 a unit gate and G3
a group gate, and the counts in parentheses are buffers and, after the
slash, delay buffers that the tree builder added for balance.

==========================  ======  ============  =====  ===========  ============  ============  ============
Group (gates in series)     Sinks   Mean (ps)     Pin    Root to G1   G1 to G2      G2 to G3      To leaf
==========================  ======  ============  =====  ===========  ============  ============  ============
realigner entries (3)       4,168   702.5         107    184 (3)      82 (2)        87 (2)        171 (4)
realigner output, port (3)  512     702.7         107    184 (3)      82 (2)        146 (4/2)     117
metadata output, port (3)   512     705.3         107    184 (3)      134 (4/2)     82 (3/1)      136
extractor windows (3)       512     773.7         107    184 (3)      257 (7/5)     70            65
ingress input, port (1)     534     686.9         107    379 (12/10)  --            --            178
counters (1)                288     782.5         107    567 (19/16)  --            --            79
==========================  ======  ============  =====  ===========  ============  ============  ============

The realigner's branches, with three gates in series and no delay
buffers, set the latency that every other branch is padded to, and each
gate level costs 106 to 108 ps on them. The port drives 108 um of wire
to the root buffer, whose 211 ps input slew makes it take 62 ps instead
of about 30. Four clock-tree trials on R17's placement in scratch
sessions (the flow's own arguments, a buffer at the pin before the tree,
gates placed before the tree, and BUFx24 buffers with tighter sink
clustering) moved the mean by -6 to +111 ps, since the tree builder
moves every clock gate that it reaches from the port to the centre of
its fanout. Two changes after the tree were estimated on R17's tree: a
BUFx12f at the clk pin (-28.5 ps on every register) and hanging the
datapath gate from a strong buffer near the pin with every other
branch's delay chain shortened to match (mean 725.7 to 555.0 ps at SS,
439 to 348 ps at FF, with the first change). Neither was built; the
second needs per-group steps measured at both corners. Removing the
datapath gate from the RTL would save about 75 to 106 ps and is a change
of the clock-gate hierarchy for the design review.

Global route
------------

Global route ended with no overflow after 12 extra iterations (R15 14),
with 994,627 um of wire (R15 983,031) and usage of 52.0% on M2, 44.5% on
M3, 51.9% on M4, 27.0% on M5, 45.4% on M6 and 5.5% on M7. The stage took
43.6 minutes (R15 57.7). Setup with the flow's constraints after its
repair::

    R15  final |  76 | 191 | 89 | 12 | 44 | +0.1% | -131.620 | -1392.6 | -14251.6 | 144 | u_ahb/hrdata_q\[30\]$_SDFF_PP0_/SE
    R17  final |  10 | 217 | 74 |  4 | 36 | +0.1% |  -56.882 | -1376.7 |  -1179.7 |  26 | clone_1_u_gate_tables_u_icg/ENA

The remaining setup misses at global route are the enable of the cloned
tables gate, the rule-table writes from ``u_regs/tbl_macro_q`` to the
macros' write data, a few input port paths (``in_valid``, ``in_sop``)
and, with ``test_mode`` free in the flow, its reset bypass to the TAP's
asynchronous pins, which no sign-off mode times. The build went on to
detailed routing with them, since routing was the class that decides
the most.

Detailed route
--------------

The flow's router now runs to its own limit. R17 started it so, and at
60% of the first iteration it stood at 12,448 violations against R15's
13,026 at the same point, on the same course. In R12 and R15 each
iteration after the second cleared only a tenth of what was left, so a
router run to convergence would not have ended inside the working
session. That run was stopped after 28 minutes and started again with
the cap of R15 given on the command line, for this build only::

    make flow-route FLOW_THREADS=12 DETAILED_ROUTE_ARGS="-droute_end_iter 2 -verbose 1 -drc_report_iter_step 1"

so that R17's route compares with R15's iteration for iteration. The
committed flow keeps the router uncapped.

The router's counts after each iteration, against R15's:

=========  ==========  ==========
Iteration  R15         R17
=========  ==========  ==========
0          33,941      31,701
1          5,214       4,672
2          4,223       3,458
=========  ==========  ==========

On 12 threads the iterations took 40, 62 and 44 minutes (R15 on 14
threads: 35, 42 and 28), 2 h 26 min in all, with a peak of 33.4 GB.

The router's own report, binned by 20 x 15 um tiles (north at top, as
for R15 in its record), shows where the hold-buffer band was: the south
edge from x = 40 to 80 um held 344 violations in R15 and holds 30 now.
What is left sits in the extractor band (y = 60 to 90 um), inside the
four fenced extractor groups, and is still mostly M2 end-of-line
keep-outs between cell pins::

    total 3458
      1254  Lef58EolKeepOut on M2
       407  Metal Spacing on M3
       305  Recheck on M2
       246  Lef58SpacingEndOfLine on M2
       183  Recheck on M3
       169  Lef58EolKeepOut on M4
       162  Metal Spacing on M1
       111  Short on M2

    violations per 20 x 15 um tile
     105     0    23     0     0   123     0     0    38    23    43     0     0
      90     0    29    69    25    38     5    69    79    42    37     1     4
      75     8    72   111   119    68    16   162    60   115   114    13    20
      60    12    83    86   124   100    45   142   102    76   105    14    13
      45     1    25     5    14    42    30    17    28    26    14    10     0
      30     0     1     2    45    35    55    60    33    23    38    11     0
      15     0     5    30    38    25    84    57    49     2    18    12     0
       0     2    21     5    25    49    30    12    21     0    20     8     1

The next change for routing is therefore in the extractor groups. Each
group fills 37.9% of its fenced region on average, but the local density
of the cells inside the regions and the pin density of the window
multiplexers were not measured in this run.

Sign-off
--------

The fill step's hook skipped the repair of the routed block, since the
router left violations (``[INFO FLW-0178] eco: skipped, the router left
3458 violations``), and no cell needed renaming before the final
database, since the tree's clone had been renamed after the tree.
``signoff run signoff/hds.toml --record`` judged the final database and
GDS from 22:29, with the project's own checks run beside it instead of
after it to save time. Worst slack in ns, from the first path of each
report (sign-off timing, extracted parasitics, 5% OCV):

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       -0.1131     -0.0029     +0.1113     +0.0040     +0.1843     -0.0001
capture    -0.1131     -0.0029     +0.1113     +0.0040     +0.1843     -0.0001
mbist      -0.1131     -0.0029     +0.1113     +0.0040     +0.1843     -0.0001
shift      +4.6126     -0.0029     +4.7209     +0.0040     +4.7777     -0.0001
=========  ==========  ==========  ==========  ==========  ==========  ==========

R15 had -0.2210 at SS and -0.0115 at TT in func setup, and -0.0056 in
hold at FF.

The worst setup path at SS now runs from ``u_map/read_macro[2]`` to
``u_map/map_rdata[5]`` through a map macro's read data (-113.1 ps), then
inside extractor 13 from ``s4_valid`` to its window registers (-94.3
ps). The input port paths behind the hold buffers no longer lead. Hold
misses by 2.9 ps at SS on ``scan_in[9]`` to a realigner entry and by
0.1 ps at FF from a map descriptor to a header copy.

Static IR drop, at the 70.3 mW that sign-off applies (macro power from
the typical view, so an estimate), on the new grid::

    VDD  11.40 mV  1.63 %  at clkbuf_leaf_7_clk_regs (87.4, 123.4)
    VSS  13.79 mV  1.97 %  at u_strip/u_sram/u_ram (229.1, 125.7)

against 2.4%, where R15 had 2.96% and 4.27%. The ir check passes on both
rails; its row in signoff/pending is removed, which sign-off asks for
once the item passes. The drop map (``make ir-report``) is committed as
doc/images/hds_ir_drop.png. The IR report divides the rail current by
the bump count (12.55 mA per VDD bump and 14.35 mA per VSS bump), since
the feed segments of the current file add up to only 2.8 mA.

.. image:: ../doc/images/hds_ir_drop.png
   :alt: static IR drop, run R17

Slew at SS is over 320 ps on 100 pins of the report (R15: 568), worst
445 ps at ``g_header[3].copy[279]/D`` (R15: 646 ps), and no output is
over its capacitance limit (R15: one, 46.8 fF).

The power-ratio check failed on this database before computing a ratio:
``read_vcd`` stops with ``Error: power_ratios.tcl, 121 stoll`` on the
bench's idle dump. The dump now holds the bench's 64-bit
``bist_update_cycle``, the only declaration that the passing R15 run
lacked; that this is the cause was not confirmed. The scan shift
simulation passed (16 chains, 18,486 bits), and the clock check
measured a port-register spread of 61.4 ps.

Sign-off's other figures on R17, as far as the run had reached when this
record was written: the router's checker found 2,915 violations (R15
3,564) and the trace 121 shorts (R15 155); the DRC broke the seven
routing rules of R15 at fewer markers and, new, M9.W.5 on 36 markers,
the 5.0 um M9 straps of the new grid over the layer's 2 um maximum
width, which commit 60b2ea8 replaces by 2.0 um pairs (not yet built).
The lock, placement, grid, equivalence, crossings, bench (16 of 16),
gate-level (22 of 22), coverage, mutant, macro, parasitics, corner and
power checks passed::

    fail setup/func/SS: -0.11313 ns (at least 0), u_map/read_macro[2]$_DFFE_PP_/QN to u_map/map_rdata[5]$_DFF_P_/D; 309 of 26553 endpoints miss, by 6.848 ns in all
    fail hold/func/SS: -0.002863 ns (at least 0), scan_in[9] to u_realigner/g_entry[2].data[420]$_DFF_P_/SI; 2 of 26446 endpoints miss
    fail hold/func/FF: -0.000134 ns (at least 0), u_map/g_macro[2].desc_word[60]$_DFF_P_/QN to g_header[3].copy[184]$_DFF_P_/SI; 1 of 26446 endpoints miss
    fail shorts: 121 shorts: VSS to _0988_ to field_p0[1][9] to g_extractor[10].u_extractor/net11030, ...
    fail rule/M9.W.5: 36 of 'Max. width of M9 : 2000nm' at (128.10, 74.52) in hds, ...

The clock checks fail on port skew, 73.5 ps at SS (16 of 1,596 port
registers, ``u_ingress/s1_cut`` late), 55.3 ps at TT and 43.3 ps at FF,
against 41.7 ps, where R15 had 53.9 ps on 2 registers: the late trunk
registers that R17 left on their leaves, since their parent nets are
driven from far away, stay late. Clock slew at TT is 97.9 ps on 25 pins
(R15 143.7 ps on 32)::

    fail port_skew/func/SS/clk: 0.073502 ns (at most 0.04165), u_ingress/s1_cut$_SDFF_PP0_/CLK at 0.7049, mean 0.6314; 16 of 1596 port registers over
    fail slew/func/TT: 97.903 ps (at most 60), u_map/read_macro[2]$_DFFE_PP_/CLK; 25 of 12943 pins over

Not checked when this record was first written: the constraint checks
of the sign-off run, which had not finished, and its verdict line; the
power-ratio check, which stopped as described.

Read after the first record
---------------------------

The sign-off run ended 41 minutes after its start. The sdc (40 of 40),
constrained (33 of 33), exceptions (3 of 3) and goals (3 of 3) checks
passed, and its verdict line is::

    SIGNOFF FAIL hds (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ir failure is the stale pending row of an item that now passes,
removed after this run.

Power-ratio check. The timer's dump reader handles no value change of a
real variable: of ``r733.9 2F&`` it skips the value and then reads the
identifier as a token of its own, and an identifier that begins with
``#`` (here ``#S&``, the bench's real ``DRIVE_DELAY``) is taken for a
time, which ``stoll`` cannot convert. The simulator hands out
identifiers in order, so a new bench declaration moved ``#S&`` onto a
real variable; ``bist_update_cycle`` itself is not the cause. From
commit cdc279a the check leaves real and string variables out of each
dump before the timer reads it, and fails on any other line that it
does not recognize (seen to fail on a dump with the real value change
of a kept variable). On R17's final database, with the OpenRCX
parasitics of R17's own check, it passes::

    SS   idle  7.3 %   quarter 27.2 %   (budgets 15 % and 40 %)
    TT   idle  4.3 %   quarter 25.3 %
    POWER RATIOS PASS

Router markers by cell. The 1,432 M1 and M2 markers of the router's
last report (end-of-line keep-outs on M2 and spacing on M1) were mapped
to the cell under each with an OpenROAD script on the routed database:
AO221x1 567 (1,275 instances), OA211x2 363 (4,765), OAI22x1 158, all M1
spacing (4,192), OA33x2 66 (455), SDFHx1 51 (12,761), AO21x1 33
(3,284), and 194 spread over 14 other cells or outside any cell.

Clock slew and the macros. cts.tcl takes the macros off the tree and
post_cts.tcl hung each clock pin on the leaf net whose driver was
nearest: 28.0 to 76.9 um away, three macros on ``clknet_leaf_7_clk_regs``
and two on ``clknet_leaf_12_clk_regs``. In sign-off's worst setup path
that leaf net carries 91.2 fF at 160 ps slew, and the trunk registers on
it (``u_map/read_macro[2]``) are clocked about 180 ps after the map's
read data registers that they feed.

Next changes
------------

- Routing: the extractor groups, where the router's violations now sit
  (local density and pin access of the window multiplexers).
- Setup at SS: the map macros' read path to ``u_map/map_rdata`` and the
  extractors' ``s4_valid`` loads; the routed-block repair (flow/eco.tcl)
  runs only once the route is clean.
- Clock latency: the pin buffer and the rewiring of the datapath gate
  after the tree, estimated above; removing the datapath gate is a
  change of the clock-gate hierarchy for the design review.
- The power-ratio check's dump reader (done in cdc279a, above), and the
  M9 grid of commit 60b2ea8 through a build.
