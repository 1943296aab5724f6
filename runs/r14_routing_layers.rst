=====================================================
R14: routing layers, capped router and routed repair
=====================================================

R14 is the R12 sign-off build carried on from its clock-tree database,
since no flow input up to the tree had changed. The results of R12 up to
``4_1_cts.odb`` were copied into an empty build folder of a clean clone,
and the flow went on from global routing with the commits named below.

Global route
------------

R12's router spent about an hour on each iteration, mostly on end-of-line
rules on M2, while global route had left M5 at 16% and M7 at 2% of their
capacity. The global-route hook (``flow/global_route.tcl``, 091c4ba) now
takes 55% of M2, 45% of M3, 30% of M4 and 15% of M5 to M7, where the
platform takes 25% everywhere. Overflow of up to 130 gcell edges, all
horizontal and along x = 83 to 148 um, cleared after 12 extra
iterations, against 3 in R12::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              404592        202138           49.96%             0 /  0 /  0
    M3              683715        301063           44.03%             0 /  0 /  0
    M4              690899        348093           50.38%             0 /  0 /  0
    M5              906617        241880           26.68%             0 /  0 /  0
    M6              654709        288743           44.10%             0 /  0 /  0
    M7              674596         40110            5.95%             0 /  0 /  0

Demand on M2 fell from 310,260 to 202,138 tracks, and M5 and M7 took
the difference.

Repair after global route
-------------------------

The moved wires changed hold at FF far more than setup. The flow's
repair after global route found 2,593 hold misses (worst -53.8 ps, TNS
-16.9 ns), against 626 (worst -32.9 ps) in R12. The worst of them lay on
the realigner entries' data and scan inputs, whose clock passes three
gates (datapath, unit, entry) where that of the ingress registers that
feed them passes one. It inserted 375 hold buffers
in 37 minutes; R12 needed one::

    [INFO RSZ-0046] Found 2593 endpoints with hold violations.
        final |       0 |     375 |            0 |    +1.3% |  10.007 |   0.000 | g_header[0].copy[348]$_DFF_P_/SI
    Took 2205 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

Read outside the flow with the func constraints and global-route
parasitics, the database stood as follows.

=========================  ==========  ==========
Figure (func)              R12 GRT     R14 GRT
=========================  ==========  ==========
WNS SS (ps)                -21.4       -198.8
TNS SS (ns)                -0.28       -1.96
Hold FF (ps)               -5.3        -3.9
clk mean insertion SS      648         674
clk spread SS (ps)         157         170
Port registers SS (ps)     -21 / +11   -36 / +14
Instances                  76,768      79,120
=========================  ==========  ==========

Of the 61 failing setup endpoints, 24 carry hold buffers. The worst is an
input port register (``in_data[213]`` to ``u_ingress/s1_data[213]``)
behind six hold buffers, which cost about 380 ps at SS, while its hold
slack at FF with them is +203.9 ps. Why the repair
put them on that path was not found. The next worst endpoints carry none:
the realigner's stage-1 registers (-132.5 ps), whose clock arrives 115 ps
before their launch registers', and the strip unit's outer-length sum
(-93.6 ps).

Two global routes of the same clock-tree database were read before any
repair, in sessions of their own:

* with the platform's 25% everywhere (R12's setting), setup at SS
  was -95.5 ps and hold at FF -21.1 ps (TNS -0.12 ns);
* with R14's adjustments and the clock nets held to M4 and M5, where the
  tree was balanced, global route ended with 619 overflowed edges
  (GRT-0116), so that setting cannot stand as it is.

Detailed routing
----------------

The first detailed route ran on 10 threads with no iteration limit. Pin
access took 5.3 minutes, and the first iteration 36 minutes and 27 GB,
against 62 minutes in R12, ending with 33,941 violations (42,876 in
R12)::

    [INFO DRT-0199]   Number of violations = 33941.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      522    545      0   1301      0    755      0    211      0     57      0      1
    Short                0   1606     51    391     18    909     90    486     39    353     13     16
    eolKeepOut           0   8253      0    645      0   1690      0    285      0     45      0      3
    [INFO DRT-0267] cpu time = 05:32:28, elapsed time = 00:35:54, memory = 26763.75 (MB), peak = 29405.77 (MB)

The second iteration was at 25,449 violations after 18 minutes. At that
pace the router would not have converged within the session, and it
writes no database until it stops, so the run was stopped and started
again from the global-route database on 14 threads, with the router
capped at iteration 2 (81f6d77), which makes three iterations since they
count from 0.

Pin access took 4.3 minutes on 14 threads, and the three iterations 31,
51 and 30 minutes, ending at 4,223 violations, with 34 GB at the peak.
The detailed-route step took 119 minutes in all::

    [INFO DRT-0199]   Number of violations = 33941.
    [INFO DRT-0199]   Number of violations = 5214.
    [INFO DRT-0199]   Number of violations = 4223.
    [INFO DRT-0267] cpu time = 06:22:30, elapsed time = 00:30:27, memory = 28435.39 (MB), peak = 34095.70 (MB)

By kind and layer, from the router's report after the third iteration:

=============================  =====  =====
Violation                      Layer  Count
=============================  =====  =====
end-of-line keep-out           M2     1,320
metal spacing                  M3     499
end-of-line keep-out           M4     295
end-of-line spacing            M2     260
metal spacing                  M1     247
end-of-line keep-out           M3     143
short                          M2     141
cut spacing                    V3     108
other                          --     1,210
=============================  =====  =====

The densest 20 um tiles lie at x = 120 to 140 um, y = 60 to 100 um (the
middle band between the extractor groups and the realigner, 453 of them)
and along the south edge at x = 40 to 80 um (396), where the input pins
meet the ingress registers.

Repair on the routed block
--------------------------

The fill step's hook (``flow/eco.tcl``) found the router's 4,223
violations in its report and left the routed block as it was, as it does
on any route that is not clean unless ``HDS_ECO=force`` is given::

    [INFO FLW-0178] eco: skipped, the router left 4223 violations

The hook was tried on the platform's small gcd design, with the hold
margin raised to 40 ps and the mode switches taken out so that it had
work to do. It repaired hold with 38 buffers, routed the 246 nets it had
touched and their neighbours' nets to 0 violations, and wrote the fill
database. On the
R14 global-route database, outside the flow, its removal of hold buffers
took 30 of 31 off the failing setup paths and moved setup at SS from
-198.8 to -132.5 ps with hold unchanged. It has not run on a routed hds
block.

Sign-off
--------

``make signoff FLOW_THREADS=14 SIGNOFF_RUN_ARGS=--record`` then wrote
the final database and GDS and ran ``signoff run signoff/hds.toml`` on
them, in 31 minutes, with the signoff/pending of commit 96c1a80::

    SIGNOFF FAIL hds (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings,
    placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions, record;
    open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults

Each of the 16 failed checks failed on one item only, a pending row with
no miss left under it (``nothing fails under the pending row``), so
those checks passed on the block itself. The lock check was not
applicable because the clone stood where the locked copy is not beside
it. The rows were then brought to the misses below (commit d6d8123), and
the whole run was repeated with them, in 39 minutes beside a CI run::

    SIGNOFF OPEN hds (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check that fails now has a pending row, and the record check
matched the figures written by the first run.

Setup and hold, in ns, from the sign-off timing with extracted
parasitics and 5% OCV, each mode and corner in a session of its own:

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       -0.2210     +0.0170     -0.0115     +0.0093     +0.1015     -0.0056
capture    -0.2210     +0.0170     -0.0115     +0.0093     +0.1015     -0.0056
mbist      -0.2210     +0.0170     -0.0115     +0.0093     +0.1015     -0.0018
shift      +4.6124     +0.0170     +4.6814     +0.0093     +4.7199     -0.0056
=========  ==========  ==========  ==========  ==========  ==========  ==========

At SS 231 of 26,555 endpoints miss setup in func, by 4.58 ns in all, and
at FF 7 endpoints miss hold, by 15 ps in all. The worst setup path is the
one found at global route, an input port register behind six hold
buffers of about 70 ps each::

    Startpoint: in_data[213] (input port clocked by clk)
    Endpoint: u_ingress/s1_data[213]$_DFF_P_
                                  0.3500    1.0466 ^ input external delay
         1   19.0707    0.1517    0.0767    1.1233 ^ in_data[213] (in)
         1   11.8370    0.0817    0.0679    1.1912 ^ hold15198/Y (BUFx2_ASAP7_75t_L)
         1   11.2303    0.0767    0.0698    1.2610 ^ hold12139/Y (BUFx2_ASAP7_75t_L)
         1   12.2544    0.0818    0.0733    1.3343 ^ hold15199/Y (BUFx2_ASAP7_75t_L)
         1   13.5965    0.0919    0.0706    1.4049 ^ input227/Y (BUFx2_ASAP7_75t_L)
         1    9.7076    0.0663    0.0735    1.4783 ^ u_ingress/hold15200/Y (BUFx2_ASAP7_75t_L)
         1   11.4255    0.0770    0.0632    1.5415 ^ u_ingress/hold12140/Y (BUFx2_ASAP7_75t_L)
         1    3.1514    0.0262    0.0477    1.5891 ^ u_ingress/hold15201/Y (BUFx2_ASAP7_75t_L)
                                       -0.2210   slack (VIOLATED)

The worst hold path at FF runs from a table data register to a map
macro's write data (``u_regs/tbl_data_q[25]`` to
``u_map/g_macro[2].u_sram/u_ram/wd_in[57]``, -5.6 ps), in func, capture
and shift. Capture and mbist share func's worst setup path. In mbist the
worst hold at FF runs along a realigner entry's scan chain
(``g_entry[1].data[276]`` to ``g_entry[1].data[20]/SI``, -1.8 ps), and in
shift the worst setup runs from a realigner entry to ``scan_out[13]``
(+4,612.4 ps at SS).

The other open checks, with their worst items:

* routing: the router's checker found 3,564 violations and the trace
  295 shorts, all left by the capped router.
* lvs: 155 shorts in the GDS, one of them between VDD and VSS.
* drc: 142 markers in 7 rules that a stock block does not break, in the
  72 windows drawn (M4.S.2 48, M4.AUX.3 31, M4.S.1 28, V4.S.1-2-3 25,
  M5.S.2 4, V5.S.1-2-3 3, V6.S.1-2-3 3).
* ir: 4.27% (29.9 mV) on VSS at the rule-table macro and 2.96% on VDD at
  an extractor's window clock buffer under the macro row, against 2.4%::

      fail drop/VSS: 4.2701 % (at most 2.4), 29.9 mV at u_strip/u_sram/u_ram (229.09, 125.664)
      fail drop/VDD: 2.9596 % (at most 2.4), 20.7 mV at clkbuf_0_g_extractor[14].u_extractor/window_clk (199.206, 103.95)

* electrical: max slew at SS of 646 ps against 320 ps on 568 pins, the
  realigner entries' data inputs, and one output 0.8 fF over its limit.
* clocks: port skew of 53.9 ps at SS against 41.7 ps on two port
  registers (``u_regs/ack_rdata_q[23]``), and clock slew of 143.7 ps at
  TT against 60 ps on 32 pins, behind the shorted entry clocks.

The flow's own final report read 1.82% of drop with its own feed points,
which are not the bump array; sign-off's figure above stands.

Power, from sign-off's workload run on the final netlist with extracted
parasitics: 71.3 mW at TT, of which 47.6 mW are the macros' stated
power, 5.07 mW clock and 1.26 mW leakage.

The project's own checks ran on the final database after the sign-off
run::

    FOUR-STATE PASS: 11 control outputs known in all 600 samples after reset
    BUMPS PASS: 15 bumps on one 50 um checkerboard
    SLVT PASS: 0.00 % of 73778 standard cells are SLVT
    SCAN SHIFT PASS: 16 chains, 18486 bits compared, no error
    POWER RATIOS FAIL
    utilization            51.0 %  (cells 11074.7 + macros 5969.0 over core 33447.7 um2)
    clk latency            12766 flip-flops, min 634.8  mean 678.2  max 801.7 ps
    port registers         min 645.1  mean 664.0  max 689.8 ps, spread 44.8 ps
    CLOCKS PASS: clock tree measured, port-register spread 44.8 ps

The clock check reads func at SS without derates and with the flow's
own parasitics, so its port-register spread differs from sign-off's port
skew above. The power
ratios stopped with their own extraction, because OpenRCX gave 9 loaded
clock nets no parasitics, among them ``clone_1_u_gate_tables/u_icg/GCLK``::

    fail: SS idle: 9 loaded nets without parasitics, such as clone_1_u_gate_tables/u_icg/GCLK clkbuf_0_clonenet_1_tbl_clk/A delaybuf_24_clk/A
    POWER RATIOS FAIL

The same check with sign-off's extracted SS.spef stopped on the same 9
nets. Sign-off's trace finds no open net, and all 9 names hold '/', so
the likely cause is how the names are read back from SPEF, not missing
wires; it was not resolved, and the ratios of this build were not
computed.

Next changes
------------

These follow from the figures above and are not yet tried:

* Hold at FF between the ingress registers and the realigner entries
  rests on wire delay, because the entries' clock passes two more gates
  than the ingress registers' does. Moving wires up to M5 and M7 took that delay away, and the
  flow's repair then spent 375 buffers and up to 390 ps of setup at SS.
  The gate levels need balancing in the tree itself (the R12 record's
  third change), before the layer adjustments can stay.
* Hold buffers on the input port registers' paths keep more than 200 ps
  of hold slack at FF in the func mode. The repair of the routed block
  removes such buffers (30 of 31 on the global-route database), but it
  runs only on a clean route, so the cause in the flow's hold repair
  after global route still needs finding.
* The M1 spacing violations that no iteration clears lie inside
  OAI22x1 cells. After the second iteration 267 of the 274 sat in one,
  nearly all of them in the realigner's rotator, which holds most of the
  4,192 OAI22x1 cells of the netlist. No other OAI22 size is allowed
  (the platform bars the xp sizes), so taking OAI22x1 out of the cells
  that synthesis and repair may use is a netlist change, to be judged by
  its area and timing at placement.
* The scan enable's shift-rate budget in the flow constraints (the R12
  record's second change) is still to be made.
