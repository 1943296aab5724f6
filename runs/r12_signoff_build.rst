============================================
R12: sign-off build of the frozen RTL to GDS
============================================

R12 is ``make signoff FLOW_THREADS=8`` on a clean clone of the repository,
with ``build/`` linked to an empty folder. It started at commit 6d59a00,
which holds the frozen RTL with the registered root-gate enable
(``dp_open``) and the slew repair after the tree. Placement had finished
when the port-register step (``flow/port_skew.tcl``, commit 447ced2) was
ready, so the clock-tree stage was stopped, the clone was brought to
447ced2, and the flow went on from the placed database. Later commits up
to the one named in the run table touched no flow input (RTL, constraints,
``flow/``), only the bench's macro checks, the project's own checks and
the sign-off configuration, which the sign-off step reads at its start.

Synthesis gave 61,881 cells (14,617 um2 with the macros) and the floorplan
step the core of 231.120 x 144.720 um at 46.87%.

Clock tree
----------

The tree builder balanced the three gate levels with 105 delay buffers on
``clk``. The root gate now takes its enable from ``dp_open``, one register
beside it, and the gating check that missed by 186 ps in R10 no longer
appears among the worst paths.

The port-register step found the input registers 31 ps late on average
and moved their gate up one buffer. It then moved the 21 trunk port
registers up one buffer each::

    [INFO FLW-0160] port skew: u_ingress/u_gate_input/u_icg, 534 registers, 19.6 to 39.1 ps from the mean (mean offset 30.7)
    [INFO FLW-0161] port skew: u_ingress/u_gate_input/u_icg clocked from delaynet_79_clk
    [INFO FLW-0163] port skew: u_ingress/u_gate_input/u_icg now -11.9 to 7.5 ps from the mean
    [INFO FLW-0163] port skew: u_metadata/u_gate_output/u_icg now -16.5 to 9.9 ps from the mean
    [INFO FLW-0163] port skew: u_realigner/u_gate_output/u_icg now -22.0 to -12.8 ps from the mean
    [INFO FLW-0163] port skew: trunk port registers now 7.7 to 31.8 ps from the mean

Repair after the tree inserted 3,479 hold buffers, against 13,176 in R10,
since the chains now take one clock net at a time (R11). Setup repair
stopped on the scan enable, which the flow constraints leave free and time
at the full clk rate into every SE pin::

    final |  11 |  248 |  63 |  24 |  17 |  +0.1% |  -68.893 |  -1237.3 |  -6732.3 |  111 | u_ahb/hrdata_q\[30\]$_SDFF_PP0_/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.

Global route
------------

Global routing ended without overflow, and antenna repair found no
violation::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              730199        310260           42.49%             0 /  0 /  0
    M3             1003110        377689           37.65%             0 /  0 /  0
    M4              772262        309071           40.02%             0 /  0 /  0
    M5              805283        131538           16.33%             0 /  0 /  0
    M6              573411        225794           39.38%             0 /  0 /  0
    M7              588706         10301            1.75%             0 /  0 /  0
    Total          4472971       1364653           30.51%             0 /  0 /  0
    [INFO ANT-0002] Found 0 net violations.

Read with the func constraints and global-route parasitics,
outside the flow, the block stood as follows.

======================  ==========  ==========
Figure (func)           R10 GRT     R12 GRT
======================  ==========  ==========
WNS SS (ps)             -186.2      -21.4
TNS SS (ns)             -12.24      -0.28
Hold SS (ps)            -76.7       +12.1
WNS FF (ps)             +164.5      +200.5
Hold FF (ps)            -57.0       -5.3
Hold TNS FF (ns)        -10.55      -0.007
clk insertion SS (ps)   640         648
clk spread SS/FF (ps)   164 / 91    157 / 90
Port registers SS (ps)  -43 / +72   -21 / +11
Instances               84,246      76,768
======================  ==========  ==========

The worst setup path at SS runs from an extractor's field register to the
strip unit's outer-length sum. It is not a long path (684 ps of logic) but
its capture register sits 158 ps earlier on the tree than its launch
register, because the strip unit's gate is two levels deep and the
extractor's three::

    747.1 ^ g_extractor[4].u_extractor/field_p0[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1422.7 ^ u_strip/s6_outer_sum[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -21.4   slack (VIOLATED)

Max slew at SS is missed on 168 SE pins of the realigner's entries (370 ps
against 320). The repair of the scan enable's timing at global route
rebuilt that net after its slew repair.

The other three modes were read the same way, each in a session of its
own with its mode's constraints. Capture times the functional paths at
the full clk rate as func does; mbist holds the BIST mode register and
differs only in hold at FF.

=========  ==========  ==========  ==========  ==========
Mode       Setup SS    Hold SS     Setup FF    Hold FF
=========  ==========  ==========  ==========  ==========
func       -21.4       +12.1       +200.5      -5.3
capture    -21.4       +12.1       +200.5      -5.3
mbist      -21.4       +12.1       +200.5      +2.3
shift      +4,815.6    +31.7       +4,895.5    +10.0
=========  ==========  ==========  ==========  ==========

Slacks are in ps. The second worst setup endpoint at SS in func and mbist
is a map macro's write-data pin (-16.5 ps), which the fakeram's typical
view times at every corner.

Checks on the global-route database
-----------------------------------

The sign-off command's function and logic checks need no routing, so they
were run on the R12 global-route database with a copy of the configuration
that names it (``--only size,equiv,rtl,structure,crossings,gatesim``)::

    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  crossings    11 of 11 items passed, 135 s
    PASS  rtl          6 of 6 items passed, 180 s
    PASS  gatesim      22 of 22 items passed, 246 s
    figures: synth_cells=61872

The project's own checks ran on the same database. The scan shift passed
on all 16 chains::

    SCAN SHIFT PASS: 16 chains, 18486 bits compared, no error

The power ratios used parasitics estimated from global routing, since no
extraction exists before detailed routing, so they are early figures::

    SS 0.63 V 100 C            internal  switching  leakage    cells   ratio %  budget %
    idle      733.9-1067.1        0.920      0.518    1.225    2.663       7.4      15.0
    quarter  1217.0-3823.5        5.133      3.751    0.997    9.881      27.6      40.0
    workload 1217.0-2614.8       19.659     15.233    0.939   35.830     100.0
    TT 0.7 V 25 C
    idle      733.9-1067.1        1.106      0.653    0.122    1.882       4.4      15.0
    quarter  1217.0-3823.5        6.116      4.777    0.100   10.992      25.7      40.0
    workload 1217.0-2614.8       23.314     19.431    0.094   42.840     100.0
    POWER RATIOS PASS

Every pin took its activity from the dump, and 97% of the clock pins; the
other 394 sit on ungated branches, where the timer applies the clock's own
rate. The clock check read 50.4% utilization, ``clk`` insertion of 634.6 to
801.8 ps (mean 678.4) and port registers from 645.1 to 690.1 ps, with
placement parasitics and no derates. The SLVT share is 0% of 71,426 cells.

Detailed routing
----------------

Pin access took about 8 minutes. The first iteration of the router took
62 minutes on 8 threads and 27 GB, and ended with 42,876 violations, most
of them end-of-line keep-outs and shorts on M2::

    [INFO DRT-0199]   Number of violations = 42876.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1   4146    157   1166     33    853     54    170     34    275      6      9
    eolKeepOut           0      0  12087      0   1966      0   1586      0    189      0      9      0      0

The second iteration brought the count to 8,758 after 72 minutes::

    [INFO DRT-0199]   Number of violations = 8758.
    eolKeepOut           0   2901      0    506      0    538      0     51      0      0      0      0
    [INFO DRT-0267] cpu time = 08:57:50, elapsed time = 01:11:43, memory = 28204.07 (MB), peak = 30837.85 (MB)

The third iteration ended at 7,855 after 52 minutes, and the count fell
little. About 300 spacing violations on M1, where the router only reaches
the cells' pins, have stayed through all three iterations (580, 328, 297),
which suggests cell pairs that no route can clear::

    [INFO DRT-0199]   Number of violations = 7855.
    Metal Spacing      297    160      0    915      0    125      0     12      0      2      0      1
    eolKeepOut           0   2571      0    464      0    574      0     63      0      9      0      3
    [INFO DRT-0267] cpu time = 06:27:46, elapsed time = 00:51:44, memory = 27182.44 (MB), peak = 30837.85 (MB)

The run was stopped in its fourth iteration, at three hours of detailed
routing, to keep within the session. No routed database, fill, GDS,
extracted timing, IR drop, DRC, LVS or whole sign-off run exists, and
where the M1 violations lie was not read.

Next changes
------------

The figures above point at four changes for the next build, none of
which has been tried yet:

* M2 carries most of the router's violations, at 42% usage in global
  route under the platform's flat adjustment of 0.25. A larger adjustment
  on M2 and M3 would move wires up before detailed routing.
* The flow constraints time the scan enable at the full clk rate into every
  SE pin. That path is held constant in every sign-off mode but shift,
  where it has 10 ns, so a shift-rate budget in the flow would stop the
  repair from rebuilding that net and leave its slew repaired.
* The tree's spread between gate levels (p5 637 ps, median 657 ps, p95
  726 ps at SS before repair) costs the worst path 158 ps. The tree
  builder's ``-balance_levels`` gave exactly the same arrivals on the R12
  placement, so the late gate groups need moving up the tree as the port
  registers' gates are, where their own gating checks leave room. On the
  R12 global-route database the latest groups are the window and field
  gates of extractors 4 and 7 to 15 (+73 to +115 ps from the mean of
  691.7 ps at SS) and the event counters' gates (+47 to +119 ps), and each
  of those gates has 170 to 350 ps of gating slack. The earliest are the
  realigner's entry gates (-23 to -30 ps), whose gating slack is only
  3.6 to 15 ps, so they must stay where they are.
* The M1 violations that survive every iteration need their places read
  from the router's report before the next detailed route, since no
  iteration count clears a spacing fault between two cells' pins.
