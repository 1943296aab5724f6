=====================================================
hds Header Decapsulation and Metadata Strip Unit
=====================================================

-----------------
Integration Notes
-----------------

1 Block
=======

The hds block is delivered as one flat hard block in ASAP7, to be placed
eight times on the line card die, once for each 400GbE egress pipeline. It
contains nine fakeram macros and 62,691 standard cells at synthesis (run
R35). Its die is 235.440 x 149.040 um (core 231.120 x 144.720 um),
and the LEF gives the final outline. Every signal pin but ``clk`` and ``rst_n`` is on
the south edge, where the egress spine runs. Ports, registers and behaviour
are specified in the hds Interface document, and sizes, clocking and
floorplan in the hds Specification.

2 Clocks
========

The block needs the three clocks below. They are asynchronous to each other,
and the block assumes no phase relation between them.

=========  ===============  ===========  ==========================================================
Port       Frequency        Shift mode   Notes
=========  ===============  ===========  ==========================================================
``clk``    1.2 GHz          100 MHz      enters at the middle of the north edge; the fabric
                                         ports are timed against it
``hclk``   400 MHz          100 MHz      AHB fabric clock; enters at the south-west corner
``tck``    up to 50 MHz     50 MHz       ``tdo`` changes on the falling edge
=========  ===============  ===========  ==========================================================

The fabric port budgets (350 ps input, 400 ps output, 1.0 ns each way on AHB)
count from the mean clock arrival at the block's port registers. The Liberty
model carries the clock insertion delay, so the chip's timing of the spine
uses it and not an ideal clock. ``clk`` must run whenever the block is
accessed over AHB, because a mapped access completes on the clk side.
``hclk`` may stop while no AHB access is in progress. A clk reset that ends
while ``hclk`` is stopped may be reported once ``hclk`` runs again, or not at
all.

3 Resets
========

Each domain has its own reset, and each can be asserted alone. The
requirements on the chip's reset controller are listed below.

=============  ==========================  ====================================  ==============================
Port           Assertion                   Release                               Clock during reset
=============  ==========================  ====================================  ==============================
``rst_n``      asynchronous, any time      any time, synchronized inside         ``clk`` running for at least
                                                                                 3 cycles
``hresetn``    asynchronous, any time;     synchronous to ``hclk``, as AMBA      ``hclk`` running
               low for at least 3 hclk     requires
               edges
``trst_n``     asynchronous, any time      any time, synchronized inside         not needed
=============  ==========================  ====================================  ==============================

The clk and hclk registers are reset synchronously, which is why their
clocks must run during reset. At power-up all three resets must be asserted:
``hresetn``, so that the AHB slave starts from reset, ``rst_n`` for at least
two clk cycles, and ``trst_n``, so that the TAP and the BIST request start
from reset. After power-up the resets may be asserted at any time, alone or
overlapping, and released in any order. The tables are not cleared by any
reset and must be loaded over AHB before traffic. In a four-state
simulation the block's flip-flops may start unknown: with ``rst_n`` held low
for at least 16 clk cycles, and clk and hclk running, the reset flag between
the clk and hclk sides and its acknowledge take known values during the
reset (Specification, section 6), and the first AHB access ends within the
16 hclk cycles of the Interface document, section 6.1.

4 AHB-Lite Attachment
=====================

The block is an AHB-Lite slave with a 64 KB window (``ahb_haddr[15:0]``). The
chip's address decoder drives ``ahb_hsel`` for each copy and passes the low
16 address bits. ``ahb_hready`` comes from the bus's HREADY, and
``ahb_hreadyout`` and ``ahb_hresp`` go to the response multiplexer. There are
no HPROT, HBURST or HMASTLOCK ports, and bursts are served transfer by
transfer. Narrow and misaligned accesses, unmapped addresses and writes to
read-only registers end with ERROR at once, without wait states.

Every other access crosses into the clk domain and holds the bus with wait
states. At the nominal clocks a data phase lasts at most 16 hclk cycles. The
bus should therefore not be shared with masters that cannot tolerate that
wait. Once the hclk side has seen a clk reset, accesses end with ERROR after
at most one further wait state, and every access that starts 16 hclk cycles or
more after ``rst_n`` rises is served normally. ``hresetn`` does not withdraw a
request already passed to the clk side, so a write in flight can still take
effect after the bus has been reset.

5 TAP Chain
===========

Each copy has an IEEE 1149.1 TAP with a 4-bit instruction register (capture
value 0001) and no boundary-scan register. In a daisy chain each copy adds 4
bits to the instruction path and 1 bit in BYPASS. ``tck``, ``tms`` and
``trst_n`` may be shared between the eight copies, with ``tdo`` of one copy
driving ``tdi`` of the next. ``tdo`` changes on the falling edge of ``tck``,
which gives the next copy half a ``tck`` period.

``tdo`` is driven to 0 outside Shift-IR and Shift-DR, not to high impedance,
so it must not share a wire with another TDO. All eight copies report the same
IDCODE, 0x1485_3001, whose manufacturer field is 0. The chip team assigns its
JEDEC manufacturer code, and the IDCODE parameter of ``hds_tap`` is changed
before the block is hardened again. The instructions are IDCODE, BYPASS,
BIST_CTRL and BIST_STATUS (hds Interface document, section 8). Any TAP
reset, by ``trst_n`` or by five ``tck`` cycles with ``tms`` high, clears the
BIST request and aborts a running BIST, so the chain must not be reset while
a BIST runs.

6 Scan and Test Modes
=====================

The block has 16 scan chains, stitched after placement. They are listed
below.

========  ======  ============  ============================================
Chains    Clock   Inputs        Outputs
========  ======  ============  ============================================
0 to 14   clk     ``scan_in``   ``scan_out``, bit i for chain i
15        hclk    ``scan_in``   ``scan_out``, bit 15
========  ======  ============  ============================================

The flip-flops are ``SDFHx1`` with inverting outputs, so the data inverts at
each stage, and pattern generation must use the hand-off netlist. Chain
lengths are reported by the scan script (see the run table in ``runs/``). The
TAP and the ``rst_n`` and ``trst_n`` synchronizers are not on the chains. The
``hresetn`` synchronizer is on chain 15.

The modes are set by two ports. In operation both are tied or driven to 0.

=============  ===========  =============  ================================================
Mode           ``scan_en``  ``test_mode``  Clocks
=============  ===========  =============  ================================================
operation      0            0              1.2 GHz, 400 MHz, up to 50 MHz
scan shift     1            1              ``clk`` and ``hclk`` at 100 MHz
scan capture   0            1              ``clk`` 1.2 GHz, ``hclk`` 400 MHz
=============  ===========  =============  ================================================

``test_mode`` bypasses the ``rst_n`` and ``trst_n`` synchronizers, so those
pins drive the resets directly during scan. ``scan_en`` opens every clock
gate. Memory BIST runs in operation mode through the TAP and takes about
2,600 ``clk`` cycles. The tables must be loaded again after BIST.

7 Pins
======

The south edge carries, from the west corner: AHB and test, payload-in lanes
0 to 63 with the input controls, metadata, then the output controls and
payload-out lanes 63 down to 0. The exact order and spans are given in the hds
Specification, section 8.2, and the LEF holds the pin shapes. The pins lie on
M5 and M7, about 0.130 um apart on average. ``clk`` and ``rst_n`` are at the
middle of the north edge. The chip's spine must present the buses in the same
order, so that no lane crosses another at the block's edge.

8 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V nominal (0.63 V
at SS and 0.77 V at FF). The block pins are the M9 mesh, and the intended
feed points are bumps of a 50 um array over the block, VDD and VSS
alternating as a checkerboard. The plan assumes the array's origin 25 um from
the die corner, which places 5 x 3 bumps on a die of about 228 x 144 um,
eight for VDD and seven for VSS. The chip's bump array must match that
alignment, or the IR result must be run again with the chip's positions.

All VDD shapes are joined inside the block, as are all VSS shapes, so one
connection to each supply is electrically enough. The static IR drop is held
to 2.4% of the supply at full-load power (3% at 1.25 times full load), and
the whole budget is taken inside the block. The power figures (full load,
idle and quarter-load ratios at SS and TT) and the IR result are in the run
table.

9 Hand-off Views
================

The hand-off views are built from the final database of the sign-off
build (``build/flow/results/asap7/hds/base/6_final.odb``, made by ``make
signoff`` or ``make flow-final``). ``make views`` writes them to
``build/views/``, which is not committed. ``VIEWS_DB`` names another final
database, with the flow's ``6_final.gds`` beside it, and ``VIEWS_OUT``
another folder. The target runs ``VIEWS_THREADS`` tool sessions at once (2
by default), each on one thread, and takes about ten minutes. Every step
checks that its files are written and not empty, and the target fails when
any file of the table below is missing at the end. The session logs are
kept in ``logs/`` beside the views.

The views, the command that makes each and their use are listed below.

=========================  ======================================  ===================================  ======================================
View                       File                                    Made by                              Use
=========================  ======================================  ===================================  ======================================
GDS                        ``hds.gds``                             copy of the flow's ``6_final.gds``   chip assembly, chip DRC and LVS
LEF                        ``hds.lef``                             ``write_abstract_lef``               chip floorplan and routing
Liberty                    ``hds_ss.lib``, ``hds_tt.lib``,         ``write_timing_model``, functional   chip timing
                           ``hds_ff.lib``                          mode
Netlist                    ``hds.v``                               ``write_verilog``                    gate-level simulation, scan patterns,
                                                                                                        timing of the block in every mode
Netlist with supplies      ``hds_pg.v``                            ``write_verilog -include_pwr_gnd``   LVS and supply connection in the chip
SPEF                       ``hds_ss.spef``, ``hds_tt.spef``,       ``extract_parasitics`` (OpenRCX),    timing of the netlist
                           ``hds_ff.spef``                         ``write_spef``
SDC                        ``hds_func.sdc``, ``hds_shift.sdc``,    ``write_sdc`` after the mode file    timing of the netlist in each mode
                           ``hds_capture.sdc``, ``hds_mbist.sdc``
=========================  ======================================  ===================================  ======================================

9.1 Layout, abstract and netlists
---------------------------------

``hds.gds`` is the flow's ``6_final.gds``, the layout that sign-off judges,
copied unchanged. A GDS older than the database is refused. Its fill is the
filler and decap cells that the flow places in the free row sites after
detailed routing. The ASAP7 platform defines no metal density fill, so the
layout holds none. The fakeram macros are empty cells (section 10).

``hds.lef`` is OpenROAD's abstract with its default obstructions, the
block's shapes on each layer grown by ten routing pitches. The signal pins
are the port shapes on M5 and M7 at the die edge. The supply pins ``VDD``
and ``VSS`` are the M9 stripes of the mesh, on which the bumps land
(section 8). The writer repeats these stripes as M9 obstructions over the
pins, so the M9 obstructions are removed. M9 carries nothing else. The grown
obstructions of M5 and M7 reach over the inner end of the signal pins, so
each pin must be reached from outside the die edge. The abstract is checked
against the database as listed below.

================  ================================================================
Check             Rule
================  ================================================================
outline           the SIZE is the die
pins              one pin for every port, ``VDD`` and ``VSS`` included
signal pins       on the layer of the port's shape, reaching the die edge
supply pins       ``VDD`` and ``VSS`` on M9 only
obstructions      present on each layer from M1 to M8
================  ================================================================

``hds.v`` leaves out the physical-only cells (taps, fillers and decaps).
``hds_pg.v`` has the supply pins and keeps every cell of the layout, as LVS
needs.

9.2 Timing model
----------------

Each Liberty file is written in an OpenROAD session of its own, in which
only the libraries of that corner are read. With several corners loaded,
the model of the fast corner gets the slow clock-to-output delays. The
session reads the final database, the SPEF of its corner and the functional
constraints. The corners are listed below.

==============  ====================  ===========================================================
File            Corner                Libraries
==============  ====================  ===========================================================
``hds_ss.lib``  SS, 0.63 V, 100 C     the kit's LVT libraries of the corner, its RVT buffers for
``hds_tt.lib``  TT, 0.70 V, 25 C      the port driver of the constraints, and the typical fakeram
``hds_ff.lib``  FF, 0.77 V, 0 C       view at every corner
==============  ====================  ===========================================================

The model reads ``hds_func.sdc`` without the driving cells of the clock
ports, written to ``model/hds_func_model.sdc`` beside the views, because
write_timing_model otherwise adds the delay of the clock port's driver to
every arc. OpenSTA sets the port delays, loads and derates aside while it
builds the model, so the arcs carry no OCV derate and the chip's timing
applies its own. The setup, hold and clock-to-output arcs refer to the
block's clock pins, and the minimum and maximum clock tree paths give the
insertion delay of each clock (section 2). The writer gives the supplies
as signal inputs and the cell area of the instances inside. The target makes
``VDD`` and ``VSS`` pg_pins at the corner's voltage and sets the area to
that of the outline (section 1).

9.3 Parasitics and constraints
------------------------------

The SPEF of each corner is extracted by OpenRCX from the final database
with the platform's ``rcx_patterns.rules``, and the timing model of the
corner reads it. The kit has one set of rules, so the three files hold the
same parasitics and differ only in their header. Via resistances are those
stored in the database. Net and instance names are those of ``hds.v``.

Each SDC view is its mode file resolved by OpenSTA. The mode file is read
on the final database with the SS libraries and ``hds_ss.spef``, with the
clock tree marked as built, and ``write_sdc`` writes the constraints that
it set. The Tcl of the mode files and of the sign-off helper is thereby
replaced by plain commands, and each port budget refers by
``-reference_pin`` to the register nearest the mean clock arrival at SS.
Times are in ps, the time unit of the kit's Liberty files. The files name
pins inside the block, so they time the netlist and not the model.

9.4 Test modes
--------------

The timing model covers the functional mode only. Scan shift, scan capture
and memory BIST are timed on ``hds.v`` with the SPEF of each corner and
``hds_shift.sdc``, ``hds_capture.sdc`` or ``hds_mbist.sdc``, either on the
block alone or with the block's netlist inside the chip's. Capture and BIST
run the functional clocks and differ from the functional mode in case
analysis only (``test_mode`` at 1 in capture, the BIST mode register in
BIST). Shift runs ``clk`` and ``hclk`` at 100 MHz with ``scan_en`` at 1.

Note that with the kit's SEQ Liberty files OpenSTA leaves the paths of the
gated registers untimed once ``scan_en`` is held at 1, and ``check_setup``
reports them as unconstrained endpoints. The condition
``(ENA) + (!ENA * SE)`` on the CLK to GCLK fall arc of the ICG cells must
therefore be removed in the copy of those files that shift timing reads, as
the sign-off command does. Functional, capture and BIST timing are not
affected.

10 Estimates
============

The macros are the kit's fakeram views. They have a Liberty view at the
typical corner only and no layout. The figures below therefore rest on
estimates and are marked so in the run table.

=======================================  =================================================================
Figure                                   Estimate behind it
=======================================  =================================================================
timing of paths through the macros       typical-only view, used at SS and FF with a 10% derate
IR drop                                  macro power of 2.0 mW per map macro and 1.0 mW for the rule
                                         table at full load
full-load power                          macro power from the typical view only
DRC and LVS                              the macros' interiors are empty cells and are not checked
=======================================  =================================================================

A production macro of the same footprint and pins must replace each fakeram
before tape-out, and the block must then be signed off again.
