==================================================
R22: clock-gate copies, hold leftovers and the mesh
==================================================

R22 is a set of short runs on one placement, made to decide the changes
of the next build (R23) at the tree stage, where the misses of R21 start.
Its synthesis, floorplan and placement are ``make flow-detail-place
FLOW_THREADS=14`` on a clean clone of commit df9206d (R21's inputs); the
tree stage ran three times from a copy of that placement, five threads
each. No R22 database went past the tree stage.

Clock-gate copies
-----------------

R21's worst setup path ends at ``clone_1_u_gate_tables_u_icg/ENA``. The
tree builder's log of the unchanged tree stage (R22a) shows it as the
only copy of a clock gate in the block::

    [INFO CTS-0011]  Clock net "clonenet_1_tbl_clk" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "clonenet_1_tbl_clk_regs" for registers has 1 sinks.

The tree builder (OpenROAD's ``cloneClockGaters``) splits the sinks of
each clock gate into groups by the gate net's Steiner edges, keeps the
gate for the group nearest to it, gives each other group a copy, and
moves every gate, copies and originals, to the middle of its group's
sinks. It skips a gate whose placement is fixed. On R22a's tree database,
read with placement parasitics at SS (an OpenROAD script), the table gate
sits at (31.1, 55.9) um and its copy at (221.8, 92.6) um, where the copy
drives ``delaybuf_26_clk`` and ``clkbuf_0_clonenet_1_tbl_clk``. The copy's
enable path meets by 32.4 ps there::

    756.2  u_strip/rule_busy/CLK   behind delaybuf_82_clk to delaybuf_97_clk
    818.4  rule_busy/QN, then an inverter and two BUFx12f
   1048.8  _2069_/Y (OR5x2, 116.6 ps), which also drives the table gate
   1215.5  wire7541 to wire7537 (five repeaters)
   1226.4  clone_1_u_gate_tables_u_icg/ENA; its clock arrives at 1326.2
           (493.2 ps after the edge, behind delaybuf_28_clk to delaybuf_37_clk)

Two variants fixed clock gates before the tree was built (``cts.tcl``),
and freed them after it:

==========  ========================  ====================  ======================  =============
Run         Gates fixed               Tree stage, threads   Setup after its repair  Hold at its
                                                            (placement parasitics)  start / end
==========  ========================  ====================  ======================  =============
R22a        none (R21's flow)         1,595 s, 5            -6.5 ps, 5 endpoints    -102.6 / -39.9
R22b        all 117                   stopped after setup   -68.5 ps, 35 endpoints  -185.2 / --
R22c        the table gate only       1,110 s, 6            -31.1 ps, 7 endpoints,  -109.5 / +8.9
                                                            at the table gate's
                                                            enable
==========  ========================  ====================  ======================  =============

With every gate fixed, no gate is moved to its sinks, and the tree's
arrivals spread further (hold began 83 ps worse). With the table gate
alone fixed, the gate stays where the placer put it and drives the far
group through its own subtree, which clocks it earlier: its enable then
missed by 31.1 ps where R22a's copy met by 32.4 ps before routing.
Neither variant is better than the unchanged tree, so R23 keeps it, and
the copy's path stays the setup row's cause.

Hold leftovers
--------------

R22a's hold repair on global-route parasitics spent its last 3,600
iterations on one endpoint and stopped with RSZ-0064::

    final |  0 |  3 |  0 | +1.4% | -39.862 | -39.862 | g_extractor[5].u_extractor/width[0]$_DFF_P_/SI

On the tree database, with placement parasitics, that scan input misses
hold by 53.8 ps at FF and has 676.5 ps of setup slack at SS. It is fed
straight from ``u_map/g_macro[3].desc_word[53]/QN``, clocked at 377.8 ps
at FF behind 14 delay buffers and the map's descriptor gate, while the
extractor register is clocked at 467.2 ps behind the datapath, unit and
window gates. ``flow/hold_leftovers.tcl`` puts an HB4xp67 on each such
pin. Run on R22a's tree database with placement parasitics (where more
endpoints miss than on the global-route parasitics that the repair
reads), it inserted 308 cells, left 92 endpoints whose setup slack was
too small, and raised the worst hold slack from -53.8 to -28.5 ps. Two
first versions of the script crashed the reader: ``insert_buffer`` with
``-net`` and one load pin, and path ends read after a netlist change;
the committed version reads the register data pins one by one.

Mesh
----

Listing the M8 and M9 shapes of R22's floorplan database showed VSS
straps at 10.9, 23.4, 35.9 ... 223.4 um and VDD at 14.1, 26.6 ... 226.6 um
on M9, that is one pair every 12.5 um, plus a single VDD strap at 232.85
um; M8 likewise. The grid script laid each layer as two stripe sets at
12.5 um, offset by half a pitch, and pdngen kept only the first set,
without a message. R19 to R21 therefore had half the mesh metal that the
specification's power section gives, which fits R21's rise of the VSS
drop from R17's 1.97% to 3.19%. Each layer is now one set of pairs every
6.25 um with gaps of 1.1 um; pdngen run on R22's tapcell database with
the new script laid VSS at 4.70, 10.95, 17.20 ... and VDD at 7.80, 14.05,
20.30 ... um on both layers.

What was not done
-----------------

No R22 variant was routed. The sign-off checks were not run on R22.
