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
contains nine fakeram macros and, with its frozen RTL, 61,872 standard cells
at synthesis. Its die is 235.440 x 149.040 um (core 231.120 x 144.720 um),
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
``hresetn``, because the clk reset is reported to hclk through a register
that only ``hresetn`` clears, ``rst_n`` for at least two clk cycles, and
``trst_n``, so that the TAP and the BIST request start from reset. After
power-up each reset may be asserted alone. The tables are not cleared by any
reset and must be loaded over AHB before traffic.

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
TAP and the reset synchronizers are not on the chains.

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

``make handoff`` rebuilds the views below from a clean checkout and writes
them to ``build/handoff/``. The flow's own results stay under
``build/flow/results/asap7/hds/base/``.

=======================  ======================================  ==========================================
View                     File                                    Contents
=======================  ======================================  ==========================================
GDS                      ``hds.gds``                             routed layout; the macros are empty cells
LEF                      ``hds.lef``                             outline, pins, obstructions, supply pins
Liberty                  ``hds_ss.lib``, ``hds_tt.lib``,         timing model of the routed block with
                         ``hds_ff.lib``                          extracted parasitics
Netlist                  ``hds.v``                               final netlist with scan chains stitched
SPEF                     ``hds.spef``                            parasitics of the final netlist
SDC                      ``hds_func.sdc``, ``hds_shift.sdc``,    constraints by mode, as in
                         ``hds_capture.sdc``, ``hds_mbist.sdc``  ``constraints/``
=======================  ======================================  ==========================================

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
