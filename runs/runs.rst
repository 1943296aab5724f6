=========
Run table
=========

Each row is one run of the flow on the hds block, newest last. WNS, TNS and
hold are for the func mode at the slow corner (SS, 0.63 V, 100 C) with
ideal clocks, as read at the stage reached. Area is the standard-cell area
without taps, or the synthesized area with the macros where marked. A dash
means the figure does not exist at that stage. Runs that decided something
have a record beside this table.

=====  ===========  ==============  ========  =======  ======  ========  =======  ===========  ============================
Run    Commit       Stage reached   WNS ps    TNS ns   Hold    Overflow  DRC      Area um2     Record
=====  ===========  ==============  ========  =======  ======  ========  =======  ===========  ============================
R01    91523b2      synthesis       --        --       --      --        --       14,382 (m)   r01_first_synthesis.rst
R02    91523b2      synthesis       --        --       --      --        --       14,760 (m)   r01_first_synthesis.rst
R03    5ebfe71      synthesis, 32   --        --       --      --        --       16,959 (m)   r01_first_synthesis.rst
R04    91523b2      global place    --        --       --      --        --       --           r04_fenced_regions.rst
R05    91523b2      global place    -302.4    -14.85   --      --        --       --           r05_stock_adders.rst
R06    b314046      detail place    -108.8    -18.97   +29.3   --        --       --           r06_placement.rst
R07    5ebfe71      detail place    +41.4     0        +29.3   --        --       9,814        r07_offset_in_realigner.rst
R08    0bde8af      bench           --        --       --      --        --       --           r08_mutants.rst
R09    b673d46      detail place    +54.9     0        +29.3   --        --       9,766        r09_final_realigner.rst
R10    35592a7      clock tree      -148.7    -0.68    -83.2   --        --       11,322       r10_chains_tree_route.rst
R10    35592a7      global route    -186.2    -12.24   -76.7   0         --       11,322       r10_chains_tree_route.rst
R10    35592a7      detail route    --        --       --      --        26,039   --           r10_chains_tree_route.rst
R11    b673d46      clock tree      --        --       --      --        --       --           r11_chains_by_clock_net.rst
R12    447ced2      clock tree      --        --       --      --        --       --           r12_signoff_build.rst
R12    447ced2      global route    -21.4     -0.28    +12.1   0         --       --           r12_signoff_build.rst
R12    447ced2      detail route    --        --       --      --        7,855    --           r12_signoff_build.rst
R13    b0db11c      bench           --        --       --      --        --       --           r08_mutants.rst
R14    091c4ba      global route    -198.8    -1.96    +17.0   0         --       --           r14_routing_layers.rst
R14    091c4ba      detail route    --        --       --      --        33,941   --           r14_routing_layers.rst
R14    81f6d77      detail route    --        --       --      --        4,223    --           r14_routing_layers.rst
R14    96c1a80      sign-off        -221.0    -4.58    +17.0   --        3,564    10,919       r14_routing_layers.rst
R15    2d60971      global route    --        --       --      0         --       --           r15_clean_signoff.rst
R15    2d60971      detail route    --        --       --      --        4,223    --           r15_clean_signoff.rst
R15    2d60971      sign-off        -221.0    -4.58    +17.0   --        3,564    10,919       r15_clean_signoff.rst
R16    d75f493      bench           --        --       --      --        --       --           r08_mutants.rst
R17    c290a53      clock tree      -9.7      -0.03    --      --        --       --           r17_closure_build.rst
R17    c290a53      global route    -56.9     -1.18    +10.0   0         --       --           r17_closure_build.rst
R17    c290a53      detail route    --        --       --      --        3,458    --           r17_closure_build.rst
R17    b76602b      sign-off        -113.1    -6.85    -2.9    --        2,915    --           r17_closure_build.rst
R17    f450488      power           --        --       --      --        --       --           r17_power.rst
R18    b76602b      bench           --        --       --      --        --       --           r08_mutants.rst
R19    a9029b7      detail place    -14.8     -0.05    --      --        --       --           r19_closure_build.rst
R19    a9029b7      clock tree      -6.5      --       +10.0   --        --       --           r19_closure_build.rst
R19    a9029b7      global route    -26.4     -1.22    +5.4    stopped   --       --           r19_closure_build.rst
R20    bdb3bac      clock tree      -6.5      --       -39.9   --        --       --           r20_closure_build.rst
R20    bdb3bac      global route    -77.2     -1.29    -40.3   0         --       --           r20_closure_build.rst
R20    f85d230      detail route    --        --       --      --        4,708    --           r20_closure_build.rst
R21    e63e2c8      sign-off        -81.8     -5.36    -27.3   --        3,431    11,013       r21_release_build.rst
R22a   df9206d      clock tree      -6.5      --       -39.9   --        --       --           r22_gate_copies_and_mesh.rst
R22b   df9206d      clock tree      -68.5     --       --      --        --       --           r22_gate_copies_and_mesh.rst
R22c   df9206d      clock tree      -31.1     --       +8.9    --        --       --           r22_gate_copies_and_mesh.rst
R23    09c92a1      clock tree      -6.5      --       +8.9    --        --       --           r23_clean_route.rst
R23    8dbcccb      global route    -20.1     -1.29    -24.7   0         --       --           r23_clean_route.rst
R23    8dbcccb      detail route    --        --       --      --        0        --           r23_clean_route.rst
R23    dad853f      sign-off        -83.8     -3.29    +1.7    --        0        11,000       r23_clean_route.rst
R24    55adc74      global route    -106.2    --       -18.7   0         --       --           r24_signoff_build.rst
R24    55adc74      detail route    --        --       --      --        0        --           r24_signoff_build.rst
R24    55adc74      sign-off        -123.2    -11.59   +19.3   --        0        11,011       r24_signoff_build.rst
R24n   55adc74      sign-off        -110.3    -5.50    +20.6   --        0        --           r24_signoff_build.rst
R26    94f9fa0      sign-off        -303.6    -3.99    -21.0   --        0        --           r26_repair_build.rst
R27    ff76592      sign-off        -71.6     -1.92    +19.9   --        0        11,059       r27_second_round.rst
R28    bbc550f      sign-off        -26.0     -0.23    +20.2   --        1        11,066       r28_third_round.rst
R29    d451e00      sign-off        -69.5     -1.47    +2.9    --        0        11,098       r29_port_skew_round.rst
R30    0f9a6d5      sign-off        -63.8     -1.41    +10.9   --        0        11,129       r29_port_skew_round.rst
R31    0a222eb      global route    -141.6    --       -40.3   0         --       --           r31_rebuild.rst
R31    0a222eb      detail route    --        --       --      --        0        --           r31_rebuild.rst
R31    1a2faa5      sign-off        -55.1     -1.84    -20.8   --        0        11,270       r31_rebuild.rst
R32    34af4ec      sign-off        -46.9     -0.73    -2.1    --        0        11,283       r32_resumed_round.rst
R33    37ef40d      sign-off        -55.3     -0.76    +1.6    --        0        11,291       r33_split_round.rst
R34    c495839      global route    -102.7    --       -11.2   0         --       --           r34_rtl_mends_build.rst
R34    c495839      detail route    --        --       --      --        0        --           r34_rtl_mends_build.rst
R34    c495839      sign-off        -91.5     -1.70    +11.7   --        0        11,092       r34_rtl_mends_build.rst
R35    1eed23f      global place    --        --       --      --        --       --           r35_flag_loop_build.rst
R35    c566094      global route    -85.0     --       +6.4    0         --       --           r35_flag_loop_build.rst
R35    f2270e9      detail route    --        --       --      --        0        --           r35_flag_loop_build.rst
R35    907b6a2      sign-off        -66.0     -2.29    +2.9    --        0        11,104       r35_flag_loop_build.rst
R36    156e0d8      sign-off        +6.6      0.00     +16.0   --        0        11,113       r36_second_round.rst
R37    1975db2      sign-off        +15.2     0.00     +16.0   --        0        11,122       r37_trial_round.rst
R38    684f87d      global route    -85.0     --       +6.4    0         --       --           r38_clean_checkout_build.rst
R38    684f87d      detail route    --        --       --      --        0        --           r38_clean_checkout_build.rst
R38    684f87d      sign-off        -62.9     -2.41    +1.5    --        0        11,105       r38_clean_checkout_build.rst
R39    4a2c4b8      second round    -6.2      --       +2.8    --        0        --           r39_chain_on_r38.rst
R40    670bea6      global route    -85.0     --       +6.4    0         --       --           r40_clean_checkout_chain.rst
R40    670bea6      detail route    --        --       --      --        0        --           r40_clean_checkout_chain.rst
=====  ===========  ==============  ========  =======  ======  ========  =======  ===========  ============================

(m) synthesized area with the 5,969 um2 of macros. R03 was made with
NUM_EXTRACTORS = 32 given to the flow on the command line. R01 to R06 ran
on working copies of the RTL between the commits named, which hold their
sources; R07 ran on 5ebfe71 exactly, R09 on b673d46. R10 and R11 continue
from the placed database of R07 (RTL of 5ebfe71) with the hooks of the
commits named. The R10 detailed route was stopped at 90% of its first
iteration, so its DRC count is the router's count so far. R12 is the
sign-off build of the frozen RTL (6d59a00) with the flow inputs of 447ced2;
its global-route figures are read with global-route parasitics after the
tree (propagated clocks), and its DRC count is the router's after its third
iteration (42,876 after the first); the run was stopped in the fourth. R13 is the mutant run of the bench with the macro models'
enable checks, recorded with R08. R14 continues R12 from its clock-tree
database. Its global-route figures are read with global-route
parasitics; its first detailed route was stopped in the second
iteration (count after the first), and the second was capped at three
iterations. The sign-off row gives sign-off's own figures with extracted
parasitics: the setup and hold slack of func at SS, the router
violations that its checker found, and the placed cell area. R15 is
``make signoff`` on a clean checkout, from synthesis to the verdict in
one run; its global route was not read outside the flow, and its
router and sign-off figures equal R14's. R16 is the bench run of the
reset-pulse sequence, recorded with R08. R17 is the first closure build,
from a clean build folder on a clone of ef67d89 with c290a53's hooks
before its clock tree; its clock-tree and global-route figures are those
of the flow's repair with the flow's constraints (TNS of endpoints), and
its router was capped at three iterations on the command line; its
sign-off ran on the clone at b76602b (bench of R18), and its DRC column
is the sign-off checker's count. R18 is
the bench run with the tests for the survivors of the other mutant
draws, recorded with R08. R19 is the second closure build, on a clone at
a9029b7 (synthesis and floorplan at 66cd8af, whose later commits change
only placement-stage and later hooks): its placed row is the own probe
with ideal clocks and placement parasitics at SS; its clock-tree and
global-route rows are the flow's repair tables, with the repair working
to 25 ps of slack; its first global route had no overflow, and the
incremental route after the repair stopped the stage (GRT-0116), so it
has no routed block and no sign-off. R20 is the third
closure build, on a clone: placement from R19 (the same inputs, which a
clean build reproduced), the clock tree and global route at bdb3bac and
the detailed route at f85d230; its clock-tree and global-route rows are
the flow's repair tables (hold on global-route parasitics in both), and
its detail-route row is the router's count after its second iteration
(33,805 after the first). The machine running it was shut down in the
router's third iteration, and its build folder was lost, so it has no
routed block and no sign-off. R21 is the release build
1.0, ``make signoff`` on a clean clone of e63e2c8; its row gives
sign-off's figures with extracted parasitics and the router's count
after its third iteration. R22a to R22c are
tree stages on one placement of df9206d, five or six threads each: the
unchanged flow, every clock gate fixed while the tree is built, and the
table gate alone fixed; their rows are the flow's repair tables on
placement parasitics (setup) and global-route parasitics (hold), and
R22b was stopped after its setup repair. R23 is the fourth
closure build, its stages run in one build folder at the commits named
(synthesis to placement at 5276315 on a clean clone); its clock-tree and
global-route rows are the flow's repair tables (hold on global-route
parasitics), its detail-route row the router's count after its seventh
and last iteration, and its sign-off row sign-off's figures, with the
finish stage run without the routed-block repair (HDS_ECO=off).
R24 is ``make signoff FLOW_THREADS=12`` on a clean clone of 55adc74, with
the routed-block repair; its global-route row gives the flow's figures
after the last reroute (global-route parasitics, worst over the flow's
slow and fast corners), its detail-route row
the router's count before the repair, and its sign-off row sign-off's
figures; the repair's own router ended at 1,107 violations, while
sign-off's routing check on the final database found none (R24 record).
R24n is the finish stage and sign-off on a copy of R24's routed folder
with ``HDS_ECO=off``. R26 is the fill stage with the reworked routed-block repair
(SLVT swap, hold cells on the endpoints' own pins, whole route from the
guides), the finish stage and sign-off, on a clean clone of 94f9fa0 with
R24's build folder up to the detailed route; its row gives sign-off's
figures. R25 was a trial of part of that repair on another copy of R24's
routed folder, ended when its router stopped with DRT-1231; it has no
row (R26 record). R27 is the routed-block repair's second round (commit
ff76592) on a copy of R26's routed block, in a scratch session of its
own, then the finish stage and sign-off on a clean clone of cdb9763 with
the round's files; its row gives sign-off's figures, and its first
attempt, on the kept wires, was ended in its router (R27 record). R28 is the repair's third round (commit bbc550f), buffers
centred on their loads, on a copy of R27's routed block, in a scratch
session, then the finish stage and sign-off; its row gives sign-off's
figures, and its DRC column the one marker of sign-off's routing check
(R28 record). R29 is the port-skew step (commit d451e00) and a fourth round on a copy
of R28's routed block, in a scratch session, then the finish stage and
sign-off on a clone of 2ea9cde; its row gives sign-off's figures (R29
record). R30 is a fifth round with the step of 0f9a6d5 on a copy of R29's
block, the same way, signed off with ``--record`` on a clone of d35e8b8. R31 is
the whole block rebuilt stage by stage in one build folder on an empty
machine, the clone brought forward between stages to the files of
1a2faa5 (one repair round), signed off with ``--record`` (R31 record). R32 is a
second repair round on R31's block, run on its own with ``make
flow-eco-resume ECO_ROUND=2`` in R31's clone brought forward to 34af4ec,
then the final stage and sign-off with ``--record`` (R32 record). R33 is a
third round on R32's block, with the wide-net split of 37ef40d, run the
same way (``ECO_ROUND=3``), signed off with ``--record`` on the clone at
2972d9a (R33 record). R34 is the whole block rebuilt after the RTL mends
of 16f1cb2, every stage in one build folder in a clean clone of c495839
with one repair round, signed off with ``--record`` in the clone
brought forward to 6f087b9 (R34 record); its global-route hold is the flow's
worst over its corners, and its sign-off hold is func at SS (FF: -4.3
ps on 2 endpoints). R35 is the whole block rebuilt after the reset flag loop's
change (1eed23f), every stage in one build folder in a clean clone of
1eed23f whose first placement stopped with GPL-0305 (its row); the clone
was brought forward to c566094 for the second placement and to f2270e9
by the start of the detailed route, with one repair round that also made
the later rounds' edits, and signed off with ``--record`` in the clone
brought forward to 907b6a2 (R35 record); its sign-off hold is the worst
over its corners (SS). R36 is a second repair round on R35's block, run
on its own with ``make flow-eco-resume ECO_ROUND=2`` in R35's build
folder with the clone brought forward to 156e0d8, then the final stage
and sign-off with ``--record`` on the clone at 4a41787 (R36 record); a
third round on a copy of it, routed on the kept wires, was ended before
its route did and has no row. R37 is a third repair round on R36's
block with the port-skew edits chosen by trial (``make flow-eco-resume
ECO_ROUND=3 HDS_ECO_PORT_SKEW_TRIAL=on`` at b6d44bd), the swap stage at
8c80225 and the final stage, signed off with ``--record`` on the clone at
1975db2: SIGNOFF PASS, 28 passed (R37 record). R38 is the build that ``make
signoff SIGNOFF_RUN_ARGS=--record`` gives from a clean checkout, every
stage in one command in a clean clone with the files of 684f87d (one
repair round): SIGNOFF FAIL on setup at SS, slew, port skew at SS and
the clock slew at TT, which are pending rows (R38 record); its sign-off
hold is the worst over its corners (FF). R39 is the repair chain
that ``make signoff`` runs since 4a2c4b8 (a second round, a third with
the trial, the swap), run with ``make signoff
SIGNOFF_RUN_ARGS=--record`` in a clean clone of 4a2c4b8 on a copy of
R38's flow folder, so that make took R38's stages through the fill stage
as they were; the machine was restarted during the third round's route,
which ended the run, and the row gives the second round's reading
after its route (the round's own extraction; hold at FF), from its log
as read during the run (R39 record). R40 is ``make signoff
SIGNOFF_RUN_ARGS=--record`` in a clean clone of 670bea6 with an empty
build folder, the committed flow with the whole chain; it was stopped
in its first round's whole route, and its global-route row equals
R38's (R40 record).
