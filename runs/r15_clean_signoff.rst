===============================================
R15: sign-off build from a clean checkout
===============================================

R15 is ``make signoff FLOW_THREADS=14 SIGNOFF_RUN_ARGS=--record`` on a
clean clone of commit 2d60971, with an empty build folder, run without a
break from synthesis to the sign-off verdict and the project's own
checks. Its flow inputs are those of R14, which had carried R12's
clock-tree database forward, so R15 is the first build of the frozen RTL
that went the whole way in one run.

Build
-----

Each stage repeated R12 up to the tree and R14 after it. Global route
started 14 extra iterations and ended with no overflow, R14's usage on
every layer and 983,031 um of wire, and the repair after it found the
same 2,593 hold misses and inserted the same 375 buffers::

    [INFO RSZ-0046] Found 2593 endpoints with hold violations.
        final |       0 |     375 |            0 |    +1.3% |  10.007 |   0.000 | g_header[0].copy[348]$_DFF_P_/SI
    Took 2135 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

Stage times on 14 threads:

=======================  ==========  ===========
Stage                    Minutes     Peak GB
=======================  ==========  ===========
synthesis                3.0         0.5
floorplan and grid       1.1         0.7
placement                23.9        1.4
clock trees and repair   14.1        1.6
global route and repair  57.7        3.1
detailed route           111.2       35.1
fill and repair hook     0.4         0.7
=======================  ==========  ===========

The router gave the same counts as in R14 after each of its three
iterations (33,941, 5,214 and 4,223), so the fill step's hook skipped
the repair of the routed block::

    [INFO FLW-0178] eco: skipped, the router left 4223 violations

Hold buffers on the input ports
-------------------------------

The six hold buffers on ``in_data[213]`` that R14 blamed on the repair
after global route are already in the clock-tree database. The repair
after the tree put them there (``hold12139`` and ``hold15198`` to
``hold15201``), and R15 rebuilt them under the same names. Read in a
session with the fast corner alone and placement parasitics, the hold
check on that port launches from the reference register that the
constraints take for the mean arrival (``u_metadata/meta_data[259]``)
at its early arrival, and captures at the port register's late
arrival::

    Path Type: min (FF, 4_cts.odb, placement parasitics)
      55.23   55.23 ^ clk (in)
      23.04  166.15 ^ u_gate_datapath/u_icg/GCLK (ICGx1_ASAP7_75t_L)
      15.02  261.01 ^ u_metadata/u_gate_unit/u_icg/GCLK (ICGx1_ASAP7_75t_L)
       9.59  298.90 ^ u_metadata/u_gate_output/u_icg/GCLK (ICGx1_ASAP7_75t_L)
       1.61  379.83 ^ u_metadata/meta_data[259]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.00  379.83 v input external delay
      ...
      62.28   62.28 ^ clk (in)
      34.22  315.69 ^ u_ingress/u_gate_input/u_icg/GCLK (ICGx1_ASAP7_75t_L)
       0.48  417.69 ^ u_ingress/s1_data[213]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.00  425.69   clock reconvergence pessimism

The same register's late arrival is 435.65 ps, so the 5% derates on
the block's own tree open 56 ps between the early and the late arrival
of the reference, and the timer gives an input delay with a reference
pin no reconvergence credit. Every input port register therefore needs
about a tenth of the insertion delay as hold margin at FF, and the
buffers that give it cost setup at SS, where the insertion delay is
about 700 ps. With
placement parasitics the six buffers add 16 ps each at FF and 31 to 39
ps at SS. After routing they drive 10 to 14 fF each and take about
70 ps each at SS, which is R14's sign-off miss of -221 ps on this path.

The clock latencies of the tree, grouped by the gates above each
register (fast and slow corner each in a session of its own, placement
parasitics, offsets from the mean of the 12,759 registers outside the
AHB and TAP units, 712.1 ps at SS and 432.8 ps at FF):

==========================================  =========  ===========  ==================  ===========
Registers under                             Count      SS mean ps   SS range ps         FF mean ps
==========================================  =========  ===========  ==================  ===========
realigner header                            512        -20.0        -30.3 to -9.9       -4.9
metadata entries                            1,024      -18.2        -28.1 to -1.7       -13.4
realigner entries                           4,168      -17.2        -30.7 to +0.3       -5.0
realigner output (port registers)           512        -16.1        -22.1 to -7.3       -10.4
ingress input (port registers)              534        -14.4        -28.3 to -0.1       -14.7
metadata output (port registers)            512        -13.8        -24.7 to +12.5      -10.7
realigner stage 2                           521        -10.9        -16.1 to -5.2       -9.1
realigner stage 1                           580        -9.1         -16.1 to -1.7       -6.1
header copies                               2,048      +23.2        -15.4 to +71.0      +14.6
map descriptors                             480        +26.6        +2.7 to +39.1       +3.5
extractor pass 1 fields                     256        +48.9        +0.1 to +86.1       +32.1
extractor pass 0 fields                     256        +51.6        -0.5 to +91.3       +33.5
counters                                    288        +57.6        +37.1 to +98.1      +16.4
extractor windows                           512        +69.5        +21.1 to +127.2     +44.7
==========================================  =========  ===========  ==================  ===========

Each group is balanced within about 30 ps, but the groups are not: the
extractors' windows sit 70 ps after the mean at SS and the realigner's
registers 17 ps before it. The port registers sit within the 41.7 ps
window on average, but the early and late spread never cancels for a
port register, since the timer gives no credit for the part of the tree
that it shares with the reference.

The repair after the tree found 2,212 hold misses and inserted 3,479
hold buffers (2.3% of the area). Followed to the pin that each chain of
them ends on, 2,679 feed the D pins of the ingress input registers
(``u_ingress/s1_data``), 96 the AHB write data registers, and 636 scan
inputs. The input port paths take them for the reason above, and they
lie between the pins along the south edge and the ingress registers,
where R14's router left its densest band of violations.

``-balance_levels`` in the tree builder's arguments was tried on the
same placed database. The builder prints ``[WARNING CTS-0132]
-balance_levels is obsolete.`` and wrote a database identical to R15's:
its own latency balancing already runs on every tree and leaves the
groups as tabled above.

A second probe on the same placed database clocked the input gate
early, which the port window allows. The port skew hook was changed
(outside the flow of this run) to hang ``u_ingress/u_gate_input/u_icg``
from a buffered net of the ungated tree that puts its registers 20 to
38 ps ahead of the mean at SS, since one buffer up the gate's own chain
overshoots to -43.4 ps::

    [INFO FLW-0161] port skew: u_ingress/u_gate_input/u_icg clocked from delaynet_49_clk
    [INFO FLW-0163] port skew: u_ingress/u_gate_input/u_icg now -34.8 to -15.4 ps from the mean

=====================================================  ==========  ==========
After the tree and its repair                          R15         Probe
=====================================================  ==========  ==========
Hold misses before repair                              2,212       2,279
Hold TNS before repair (ns)                            -39.32      -33.88
Hold buffers inserted                                  3,479       2,657
Of those, ending at ``u_ingress/s1_data`` D pins       2,679       2,143
Setup WNS after repair (ps, flow constraints)          -68.9       -68.9
=====================================================  ==========  ==========

The gate's output moved only 10.5 ps earlier at FF against about 23 ps
at SS, so the change saved about one buffer of five on each input bit.
The probe was not routed, and sign-off's port skew, which takes the
midpoint of early and late arrival at each corner, was not measured on
it.

Sign-off
--------

The final database and GDS took 8 minutes, and ``signoff run
signoff/hds.toml`` judged them in 33 minutes, with the signoff/pending
of commit 2d60971. The clone stood beside the locked copy of the
limits, so the lock check ran and passed::

    SIGNOFF OPEN hds (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that sign-off recorded equals R14's, and the record it
wrote is the same file (``runs/signoff.csv``). Setup and hold, in ns,
from the sign-off timing with extracted parasitics and 5% OCV, each mode
and corner in a session of its own:

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       -0.2210     +0.0170     -0.0115     +0.0093     +0.1015     -0.0056
capture    -0.2210     +0.0170     -0.0115     +0.0093     +0.1015     -0.0056
mbist      -0.2210     +0.0170     -0.0115     +0.0093     +0.1015     -0.0018
shift      +4.6124     +0.0170     +4.6814     +0.0093     +4.7199     -0.0056
=========  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path is ``in_data[213]`` to ``u_ingress/s1_data[213]``
through the six hold buffers described below, and the worst hold path
runs from ``u_regs/tbl_data_q[25]`` to the write data of map macro 2.
The other open checks have R14's worst items::

    fail drop/VSS: 4.2701 % (at most 2.4), 29.9 mV at u_strip/u_sram/u_ram (229.09, 125.664)
    fail drop/VDD: 2.9596 % (at most 2.4), 20.7 mV at clkbuf_0_g_extractor[14].u_extractor/window_clk (199.206, 103.95)
    fail slew/func/SS: 568 pins over; worst u_realigner/g_entry[5].data[217]$_DFF_P_/D 0.646 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.053937 ns (at most 0.04165), u_regs/ack_rdata_q[23]$_DFF_P_/CLK at 0.5994, mean 0.6533; 2 of 1595 port registers over
    fail slew/func/TT: 143.74 ps (at most 60), u_ingress/s1_eop$_SDFF_PP0_/CLK; 32 of 12943 pins over
    fail shorts: 155 shorts: VDD to VSS to _0576_ to _1758_, ...
    fail rule/M4.S.2: 48 of 'Min. horizontal spacing between M4 : 40nm' ...

The router's checker found 3,564 violations and the DRC 142 markers in
the seven rules listed in signoff/pending, as in R14.

Power ratios
------------

The power-ratio check of commit f59a9a3 reads the annotation report by
section, so that drivers without parasitics and loads outside their
net's extracted network are counted apart, and still computes the ratios
when either fails it. Run on R15's final database with its own OpenRCX
extraction (``scripts/check_power_ratios --threads 2``, 21 minutes), it
gives, in mW of standard-cell power:

=========  ==============  ==============  ==============  ==============
Run        SS 100 C        Ratio at SS     TT              Ratio at TT
=========  ==============  ==============  ==============  ==============
idle       2.687           7.2%            1.873           4.2%
quarter    10.295          27.5%           11.490          25.6%
workload   37.436          100%            44.828          100%
=========  ==============  ==============  ==============  ==============

Both ratios meet their budgets (15% and 40%) at both corners. Every pin
of the netlist and 97% of the clock pins take their activity from the
dumps, and the other 394 clock pins sit on ungated branches. The check
still fails::

    fail: SS idle: 5 load pins outside their net's extracted network, such as clkbuf_0_clonenet_1_tbl_clk/A delaybuf_24_clk/A clone_1_u_gate_tables/u_icg/CLK
    POWER RATIOS FAIL

All five pins belong to one clock gate that the repair after global
route cloned (``clone_1_u_gate_tables/u_icg``: its CLK, ENA and SE inputs)
or to the two loads of its output. No driver is left without parasitics.
The extracted SPEF names the instance ``clone_1_u_gate_tables/u_icg`` and
connects its pins, but the reader does not find the instance::

    [WARNING STA-1648] 6_final.spef line 4562327, instance clone_1_u_gate_tables/u_icg:GCLK not found.

The original ``u_gate_tables/u_icg`` is found. The database keeps the
module hierarchy (160 module instances), and the clone is a cell at the
top whose own name holds the '/', although the timer finds it by that
name (``sta::find_instance``). With the '/' escaped in a copy of the
SPEF's name map, the reader still warns and the same five pins stay
outside, so the cause is not resolved. R14's
count of nine came from reading the driver lines of partly annotated
nets as nets of their own. The make signoff run of R15 ran the check of
commit 2d60971, which fails on the same pins.

Gating checks
-------------

The clock-gate enables were read on the final database with the flow's
own extraction (``6_final.spef``), the func constraints and 5% OCV, SS
and FF each in a session of its own. The datapath root gate has +118.1
ps of setup at SS and +291.4 ps of hold at FF. Every gate enable's hold
at FF is +45.6 ps or more. Two enables miss setup at SS, the strip
unit's gate (-43.5 ps) and one realigner entry's gate (-7.0 ps), and
the next has +5.2 ps.

Own checks
----------

The project's own checks ran on the final database after the sign-off
run, as part of the same ``make signoff``, which then ended with status
2 because sign-off is open and the power-ratio check fails::

    FOUR-STATE PASS: 11 control outputs known in all 600 samples after reset
    BUMPS PASS: 15 bumps on one 50 um checkerboard
    SLVT PASS: 0.00 % of 73778 standard cells are SLVT
    SCAN SHIFT PASS: 16 chains, 18486 bits compared, no error
    POWER RATIOS FAIL
    utilization            51.0 %  (cells 11074.7 + macros 5969.0 over core 33447.7 um2)
    clk latency            12766 flip-flops, min 634.8  mean 678.2  max 801.7 ps
    port registers         min 645.1  mean 664.0  max 689.8 ps, spread 44.8 ps
    CLOCKS PASS: clock tree measured, port-register spread 44.8 ps

The whole ``make signoff`` took 4 hours 33 minutes, of which sign-off
took 33 and the own checks about 15.

Next changes
------------

These follow from the figures above and are not yet tried in a full
build:

* The input port registers need a clock closer to their reference's, or
  an earlier one within the port window. Clocking the input gate early
  saved about one hold buffer of five on each input bit at the tree; the
  rest needs a smaller spread between the tree's groups at SS and FF
  (extractor windows +70 ps, realigner -17 ps), which the tree builder's
  own balancing leaves.
* R14's list stands for the router (three iterations leave 4,223
  violations), the M1 spacing inside OAI22x1 cells, the scan enable's
  shift-rate budget, and the IR drop at the rule-table macro.
* The power-ratio check needs the cloned clock gate's pins found in the
  SPEF, or the clone renamed by the flow, before it can pass.
