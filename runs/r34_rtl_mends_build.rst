======================================================================
R34: the whole block rebuilt after five RTL mends
======================================================================

R34 is a build of every stage in one build folder, from synthesis to
sign-off, on a machine whose build folders were all empty, in a clean
clone of commit c495839 (the RTL of commit 16f1cb2, with the mends
below, and the tests and documents written after it), with
``make flow-final FLOW_THREADS=14``. The flow files are those of R31 to
R33, with one repair round in the fill stage (the default). The first
launch, with ``HDS_ECO = off``, was stopped in global placement and the
build started again from that step with the default, once the earlier
stages had shown this machine's speed (synthesis to the floorplan in 6
minutes).

=======================  =======  ==========================================
Stage                    Threads  Time
=======================  =======  ==========================================
synthesis, floorplan     14       about 6 minutes (00:19 to 00:25)
placement                14       606 s (from the relaunch at 00:27)
tree                     14       2,072 s
global route             14       2,138 s (port-skew step included)
detailed route           14       4,153 s, peak 36.8 GB, 0 violations
fill, one repair round   14       4,354 s (02:59 to 04:13), of which the
                                  whole route 3,830 s, peak 39.2 GB, 0
                                  violations
finish                   14       about 5 minutes (to 04:18)
sign-off                 --       about 22 minutes (05:00 to 05:22), then the own checks
=======================  =======  ==========================================

The clone was brought forward to 6f087b9 before sign-off, with its
files dated back, so that make redid no finished stage (only the GDS
merge ran again); only the pending rows differ between the two
commits.

Global route
------------

The port-skew step, from its log (``5_1_grt.log``)::

    eco round grt before: port skew, u_ingress/u_gate_input/u_icg, 534 registers, -61.6 to -10.7 ps from the mean 724.1 ps
    eco round grt before: port skew, trunk, 23 registers, -33.5 to 67.3 ps from the mean 724.1 ps
    eco round grt: port skew, 1 BUFx2_ASAP7_75t_L in series at u_ingress/u_gate_input/u_icg/CLK, 31.4 ps, predicted -30.2 to 20.6 ps
    eco round grt: port skew, u_ingress/ev_drop_spacing$_SDFF_PP0_ from -33.5 ps to clknet_2_0_0_clk_regs, predicted +11.8 ps
    eco round grt: port skew, u_realigner/out_mty\[0\]$_SDFF_PP0_ at +63.6 ps, no net within 40 um inside the aim, kept
    eco round grt after: port skew, u_ingress/u_gate_input/u_icg, 534 registers, -35.6 to 15.3 ps from the mean 725.2 ps
    eco round grt after: port skew, trunk, 23 registers, -9.4 to 62.2 ps from the mean 725.2 ps

Sixteen registers, among them ``u_realigner/out_mty``, found
no net of the tree within 40 um inside the aim and were kept. The
incremental route after the timing repair ended with congestion, and
the stage routed the whole block again without overflow. The stage
ended at -102.7 ps of setup and -11.2 ps of hold.

Fill stage
----------

The repair round, from its log (extracted parasitics before and after
its edits and its whole route)::

    eco before: 145 slew and 0 capacitance violations, test controls free
    eco before: hold at FF -4.3 ps (TNS -0.009 ns), test controls free
    eco before: setup at SS -109.2 ps (TNS -2.701 ns), functional mode
    eco: clock leaf clknet_2_0_0_clk_regs: driver clkbuf_2_0_0_clk_regs moved 28.8 um to its 2 registers
    eco: 804 cells on setup paths swapped for their SLVT twins
    hold leftovers: 59 delay cells inserted, 1 endpoints left for their setup slack
    eco: 411 cells new, resized or moved, wires of 355 nets removed for routing
    eco: wires of all 67289 routed signal nets removed; the router starts from the guides
    eco after: 113 slew and 0 capacitance violations, test controls free
    eco after: hold at FF -4.3 ps (TNS -0.008 ns), test controls free
    eco after: setup at SS -91.5 ps (TNS -1.702 ns), functional mode

Sign-off
--------

``make signoff FLOW_THREADS=14 SIGNOFF_RUN_ARGS=--record`` in the clone
brought forward to 6f087b9 (the pending rows below, read from a partial
sign-off run of the same database first): ``SIGNOFF OPEN hds (not signed
off): 25 passed; open: slack, clocks, electrical``. runs/signoff.csv
holds R34's figures. In the table, n.r. marks a figure that R33's
record does not give.

==================  ==============  ==============
Figure              R33             R34
==================  ==============  ==============
setup SS            -55.3 (26)      -91.5 (71)
TNS SS              -0.76 ns        -1.70 ns
setup TT            +102.2          +114.0
setup FF            +173.8          +182.8
hold SS             +12.9           +11.7
hold TT             +10.9           +5.2
hold FF             +1.6            -4.3 (2)
slew SS / TT / FF   48 / 51 / 53    60 / 74 / 113 pins
clock slew TT       50.2            65.6 (1 pin)
port skew SS        36.7            50.5 (14)
routing check       pass            pass
DRC, LVS            pass            pass
IR VSS / VDD        1.75% / n.r.    1.74% / 1.22%
cell area           11,291 um2      11,092 um2
SLVT share          1.99%           1.14%
==================  ==============  ==============

- Setup at SS: ``u_map/g_macro[6].desc_word[22]`` to
  ``g_extractor[13].u_extractor/window[5]``, through ``wire12017``, a
  BUFx24 on 80 loads (80.6 fF) of the extractor's select net, and a
  NAND2x2 at 218 ps behind it: the same kind of net as R33's worst.
  The split of wide nets that answers it runs only in the second and
  third rounds, which were not run.
- Hold at FF: ``u_realigner/hdr_beat[271]`` to
  ``g_header[3].copy[271]``, -4.3 ps, the same before and after the
  round; the round's hold step left one endpoint for its setup slack.
- Port skew at SS: 14 late port registers (``u_realigner/out_sop`` at
  +50.5 ps from the mean of 645.7 ps); the step at global route had kept
  ``out_sop`` and 15 other registers, for which it found no net of the
  tree within 40 um inside its aim. Which 14 are over was not listed.
- Clock slew at TT: one pin, ``u_ingress/ev_drop_spacing/CLK``
  (65.6 ps), a register that the step at global route moved to
  ``clknet_2_0_0_clk_regs``, whose driver the round then moved 28.8 um
  toward its two registers; not traced further.
- Slew: the worst pins are the D pin of ``g_header[3].copy[254]``
  (407.5 ps at SS) and the inputs of the timing repair's clones
  (``clone7768/A``, 431.2 ps at FF); not traced.

Own checks on R34's final database (``make signoff``, after the
sign-off run): four-state (11 control outputs known in 600 samples),
BIST status (400 trials), bumps, SLVT (1.14% of 70,328 cells) and scan
shift (16 chains, 18,483 bits) pass; power ratios pass (idle 7.9% at SS
and 4.7% at TT, quarter load 27.5% and 25.5%, against 15% and 40%;
extracted by the check itself); the own clock check passes (it measures
the tree and prints the port registers' spread, 91.9 ps in its reading:
func.sdc, slow corner, no derates; sign-off's reading with derates and
its limit is the one above).

``make layout-picture`` drew doc/images/hds_routed.png from R34's final
database. Not run on R34: the hand-off views (``make views``), the drop
map (``make ir-report``), and the second and third repair rounds.

RTL mends
---------

Five defects of the RTL of R15 to R33 were mended at commit 16f1cb2.
Each has a test that fails on the RTL before the mend (d061a0f) and
passes after it. The failure lines below are those printed on the old
RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Defect
     - Mend
     - Test
   * - A BIST run after an aborted run reported every macro failed
       (STATUS 0x7, BIST_STATUS 0x7FF on fault-free macros): the
       engine's ``check_q`` outlived the stop of ``tbl_clk``
     - ``u_gate_tables`` keeps ``tbl_clk`` running while
       ``bist_check`` is high, so the engine clears its compare flag
       before the clock stops
     - bench ``bist``: aborts by trst_n 740 and 742 clk cycles after
       the update, by Test-Logic-Reset and by BIST_CTRL 0
   * - A tck capture could show done = 1 with fail = 0: done, fail and
       the map's last OR were set at one edge and cross bit by bit
     - ``done_q`` rises two clk edges after ``fail_q`` and
       ``fail_map_q`` are final
     - ``make check-bist-status`` (17 of 400 skewed trials fail)
   * - ``hresetn`` falling again within two hclk edges of a release
       reached ``ahb_hreadyout`` and ``ahb_hresp`` at once
     - ``released_q`` masks the cycle after a release, in which the
       synchronizer still shows the reset
     - bench ``resets``: ID read and an ERROR at once, sampled inside
       the cycle
   * - An ``rst_n`` inside an ``hresetn`` left the first accesses after
       the release with ERROR
     - ``rst_flag_seen_q`` follows the flag during ``hresetn`` as well
     - bench ``resets``: RULE[3] read in the first cycle after the
       release
   * - ``meta_data`` loaded the word of a packet lost to ``rst_n``
     - ``u_metadata.u_gate_output`` is closed during ``rst`` (and
       ``u_regs.u_gate_rdata`` the same way)
     - bench ``resets``: rst_n acting at the edge of a lost packet's
       first beat

Failure lines on the old RTL::

    BIST after an abort by trst_n from clk cycle 740 after the update: STATUS 00000007, expected 00000003
    BIST-STATUS FAIL: 17 of 400 trials failed (363 with a fault, 399 aimed, 35 with a tck edge between the arrivals of fail and done)
    AHB read 0000 in the first cycle after hresetn, hresetn low again in its data phase, just after the fall: hreadyout 1 hresp 0 hrdata 00000000, expected 0 0 0
    RULE[3] read in the first cycle after hresetn, 24 hclk cycles after an rst_n inside it: ERROR, expected OKAY
    meta_data changed when rst_n acted at the edge of a lost packet's first beat: field 0 is 0015, expected 001b

Weaknesses
----------

Found by reasoning or by the checks above, and not mended:

- The BIST status check models the skew of the crossing, not
  metastability, and aims its tck edges at the phase where done and
  fail arrive; it is a unit bench of ``hds_mbist`` and ``hds_tap``, not
  of the block.
- For the pattern of the first defect (state clocked by a gated clock
  that stops while the state is set), the registers of every always
  block on a clock below the block's two top gates were listed, with
  those that read their own value, by a throw-away script over the
  RTL: all of them load data, except the BIST engine's sequencer
  (mended) and the event counters, which hold their count by design.
  The control registers on the datapath clock (``dp_clk``) rest on the
  argument written beside ``dp_open`` in hds.sv, that the gate is open
  for every edge at which a valid or busy bit changes; that argument
  was read, not proved or simulated on its own.
- After an abort, the map and rule mismatch registers may hold a stale
  1 until the next tbl_clk edge in the engine's WAIT state; that edge
  clears them before RUN reads them, so no result changes.
- ``released_q`` is set at the first hclk edge with ``hresetn`` high.
  An ``hresetn`` pulse high that rises and falls between two hclk edges
  sets no ``released_q``: the slave reset lifts for the pulse and
  returns at once, as before the mend. Such a pulse is outside the
  interface's rules, which time ``hresetn`` as an hclk input.
- The mend of the reset flag leaves the flag loop without a reset, so
  a four-state simulation keeps it unknown after power-up (found by
  reasoning, not simulated); the specification, section 6, and the
  integration notes, section 3, say so.

Two further bench checks
answer mutants of the new draw (runs/r08_mutants.rst): table reads with
a one-period ``rst_n`` in their data phase, and ``rst_n`` with
``trst_n`` at the end of a BIST run.

On the mended RTL: every bench run passes (11 runs, 2.2 s together),
line and branch coverage 99.7% and 99.3%, mutants 29 of 30 and 20 of 20
in control (default draw; the one survivor is proved redundant),
28 of 30 and 19 of 20 (``--seed 2``), 30 of 30 and 19 of 20
(``--seed 3``), four-state pass, BIST
status pass (400 trials). Sign-off's gatesim on R34 ran the eleven
bench runs on the synthesized and on the final netlist, each from three
random starts and from all ones: 22 of 22 items pass, the new bench
checks among them.

