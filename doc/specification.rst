=====================================================
hds Header Decapsulation and Metadata Strip Unit
=====================================================

-------------
Specification
-------------

1 Design
========

The hds block is one slice of a fabric egress processor. A line card runs
eight 400GbE egress pipelines, so the block is placed eight times. Each copy
takes a packet-aligned, valid-only stream of 512-bit beats at one beat per
cycle and a new packet every second cycle. It reads the 16- to 64-byte system
header at the front of each packet, unpacks up to 32 bit-granular metadata
fields into a 512-bit metadata word, removes the system header and up to 64
bytes of outer tunnel and tag headers, and sends the payload out realigned to
byte 0 with the metadata word beside its first beat.

The block is one flat level named ``hds`` in ASAP7, clocked at 1.2 GHz
(0.833 ns). Its first synthesis has 63,307 standard cells, beside nine SRAM
macros. Because there is no hierarchy of hardened partitions, flat timing is
the sign-off timing, and the whole IR-drop budget belongs to this level.

The ports, formats, packet rules, registers and reset behaviour are specified
in the hds Interface document. This document gives the structure, the sizes
and margins behind it, the clocking, the floorplan and the test plan.

1.1 Units
---------

The block is built from the units below, one module per file. The extractor
count is the parameter ``NUM_EXTRACTORS``, allowed from 16 to 32, and the
block is built with 16. At 16 the first synthesis already gives 63,307 cells,
above the estimate of 50,000, and a unit-level estimate at 32 extractors gave
about 61,000 mapped cells before buffering. Sixteen is therefore the count in
the allowed range nearest to 50,000 cells. The number of passes is 32 divided
by the extractor count, rounded up, so the block runs two passes.

=====================  ===========================  ==================================================
Unit                   Instance                     Function
=====================  ===========================  ==================================================
``hds_ingress``        ``u_ingress``                input registers, profile and length parse,
                                                    packet rules, spacing and BIST drops
``hds_map``            ``u_map``                    eight map macros with their table access
                                                    arbitration, BIST port multiplexer and
                                                    BIST compare, descriptor registers
``hds_extractor``      ``g_extractor[e]``           byte window, bit align, width mask and extension,
                                                    one field a pass (16 instances)
``hds_metadata``       ``u_metadata``               metadata word queue of two entries, metadata
                                                    output register
``hds_strip``          ``u_strip``                  rule table macro with its table access
                                                    arbitration, BIST port multiplexer and BIST
                                                    compare, outer length, strip offset, header and
                                                    outer-length errors
``hds_realigner``      ``u_realigner``              eight-entry beat buffer, header beat register,
                                                    byte rotator, beat merge, output registers
``hds_ahb``            ``u_ahb``                    AHB-Lite slave in the hclk domain
``hds_regs``           ``u_regs``                   registers, counters, map staging, table access
``hds_mbist``          ``u_mbist``                  March C- engine over the nine macros
``hds_tap``            ``u_tap``                    IEEE 1149.1 test access port
``hds_reset_sync``     ``u_rst_sync``,              reset synchronizers for rst_n and trst_n
                       ``u_trst_sync``
``hds_clock_gate``     ``u_gate_*``                 integrated clock gate wrapper (ICGx1)
``hds_sync``           (in units)                   two-flop synchronizer wrapper
``hds_sram_256x64``    ``u_map.g_macro[m].u_sram``  wrapper of ``fakeram_256x64``
``hds_sram_256x32``    ``u_strip.u_sram``           wrapper of ``fakeram7_256x32``
=====================  ===========================  ==================================================

The top level holds the root clock gates and the four header copies
(``g_header[0]`` to ``g_header[3]``), each copy behind its own clock gate.
The macros themselves are the instances ``u_ram`` inside the wrappers, so the
rule table is ``u_strip.u_sram.u_ram``. The map and strip units apply the same
table access arbitration, each to the accesses whose macro number is its own.

2 Targets
=========

The targets of the block are listed below with the check that measures each.
Measured figures are kept in the run table in ``runs/``. Only the power
figures of section 7.4 and the drop of section 8.5 are repeated here, each
with the run that gave it.

====================================  =======================================  ==============================
Target                                Limit                                    Checked by
====================================  =======================================  ==============================
Core clock                            1.2 GHz (0.833 ns)                       sign-off timing, all modes
AHB clock, TCK                        400 MHz, 50 MHz, asynchronous to clk     sign-off timing
Scan shift                            100 MHz                                  sign-off timing, mode shift
Corners                               SS 0.63 V 100 C setup and hold,          sign-off timing
                                      FF 0.77 V 0 C hold
On-chip variation                     5% early and late                        sign-off timing
Uncertainty                           25 ps setup, 8 ps hold                   sign-off timing
Port budgets                          section 5.3                              sign-off timing
First beat in to first beat out       12 cycles or fewer                       bench, ``latency_cycles``
Line rate                             100% of minimum packets delivered        bench ``workload``,
                                                                               ``line_rate_pct``
SLVT share                            28% of cells or fewer                    project check on the netlist
Outline                               about 1.6:1, 47% starting utilization    floorplan check
Layers                                signals M2 to M7, power on M8 and M9     sign-off routing
Static IR drop                        3% per rail at 1.25 x full-load power    sign-off ``ir``
Idle power                            15% of full-load standard-cell power     power-ratio script
Quarter-load power                    40% of full-load standard-cell power     power-ratio script
====================================  =======================================  ==============================

3 Throughput and Latency
========================

3.1 Line rate
-------------

The clock was set by the minimum frame at 400GbE. A 64-byte frame behind a
16-byte system header is 80 bytes, which is two beats. The arithmetic below
shows that two beats at 1.2 GHz fit inside the line time of one minimum
frame.

==================================================  ====================================
Quantity                                            Value
==================================================  ====================================
Minimum frame                                       64 bytes
Preamble, start delimiter and inter-frame gap       8 + 12 = 20 bytes
Minimum frame on the line                           64 + 20 = 84 bytes
Line time of one minimum frame at 400 Gb/s          84 x 8 / 400 = 1.680 ns
Minimum packet on the fabric side                   16 + 64 = 80 bytes = 2 beats
Two beats at 1.2 GHz                                2 x 0.833 = 1.667 ns
Margin                                              0.013 ns (0.8%)
==================================================  ====================================

The block therefore accepts one beat a cycle and a new packet every second
cycle, and it has no way to stall its input. Longer packets leave idle cycles
on the fabric side, because a beat carries 64 bytes in 0.833 ns while the line
carries 41.7 bytes in the same time.

3.2 Pipeline schedule
---------------------

The schedule counts clock edges from the cycle in which the first beat of a
packet is on ``in_data`` (cycle 0), so edge n is the rising edge at the end of
cycle n-1. The table gives the registers loaded at each edge for a packet
whose beats arrive back to back.

====  ================================================================  ============================
Edge  Registers loaded                                                  Unit
====  ================================================================  ============================
1     input register; profile and header length on an accepted sop      ``hds_ingress``
2     map and rule macros sample the profile; beat 0 enters the buffer  ``hds_map``, ``hds_strip``,
      and the header beat register                                      ``hds_realigner``
3     descriptor registers, rule register, four header copies from      ``hds_map``, ``hds_strip``,
      the header beat register                                          ``hds``
4     pass 0 byte windows                                               ``hds_extractor``
5     pass 0 fields; pass 1 byte windows with bit offset, width and     ``hds_extractor``,
      mode; second rule register                                        ``hds_strip``
6     pass 1 fields; outer length from pass 0 fields 0 to 15            ``hds_extractor``,
                                                                        ``hds_strip``
7     drop decision; strip offset, q and r beside the rotator;          ``hds_strip``,
      metadata word into queue (taken back in cycle 7 when the          ``hds_realigner``,
      packet is dropped)                                                ``hds_metadata``
8     rotator stage 1 (buffer read in cycle 7)                          ``hds_realigner``
9     rotator stage 2 and merge                                         ``hds_realigner``
10    output registers and metadata output registers                    ``hds_realigner``,
                                                                        ``hds_metadata``
====  ================================================================  ============================

Packets can start two cycles apart, so a per-packet register loaded at edge e
may feed only edges e+1 and e+2. A value that is needed later moves on with
its packet. The header length is carried from edge 1 to edge 7, the pass 1
windows carry their own bit offset, width and mode, a second rule register
holds the rule for the outer-length stage, and the rotation and merge controls
travel with each beat through the rotator.

The strip unit forms the strip offset in cycle 6 and hands it to the
realigner, which registers it at edge 7 next to the rotator whose selects it
drives, because the offset feeds the read-pointer and coarse-rotation selects
of the first rotator stage. The previous packet has issued its last beat by
then (section 3.3), so one offset register serves.

The metadata unit has its own ``start`` input, the lookup pulse delayed by one
cycle, and follows the packet with valid registers from there. Its write at
edge 7 is therefore decided by a register in cycle 6, while the drop decision
is loaded only at that edge. The word is written before the decision is
known, and the unit takes it back in cycle 7 when the packet is dropped.

The map read is one cycle from the profile register to registered
descriptors, because the macros have one read cycle and the 12-cycle bound
leaves little room to spread the lookup.

3.3 Latency
-----------

The first beat of a packet whose beats arrive back to back leaves in cycle 10.
The bound is 12 cycles, so two cycles stay in reserve for wire pipelining
that the layout may need.

Output beat k is built from input beats q+k and q+k+1, where q is the strip
offset divided by 64. It leaves no earlier than cycle s+10+k, no earlier
than 7 cycles after the later of its input beats arrived, and no earlier than
the cycle after beat k-1, because the realigner issues one beat a cycle. The
last condition acts only when the eop beat completes two output beats. The
exact rule, with a worked example of a packet with a gap, is in the hds
Interface document, section 4.4.

The figure 7 follows from the last three stages (buffer read in cycle T-3,
two rotator stages, output register at edge T) and two registered cycles
between the buffer write and the read. It is the largest value that never
delays a packet whose beats come back to back: at q = 2, beat q+k+1 arrives
in cycle s+3+k, and s+3+k+7 = s+10+k. A packet with gaps therefore leaves
later, and the bound of 12 cycles applies only to packets whose beats arrive
without gaps up to the beat that completes the first output beat.

The output of one packet does not meet that of the next. Packet A's last
beat is issued no later than cycle s_B+6, where s_B is the sop cycle of the
next accepted packet B, and so leaves no later than cycle s_B+9, while B's
first beat leaves no earlier than cycle s_B+10. An assertion in the
realigner checks the issue bound in simulation.

3.4 Beat buffer depth
---------------------

The beat buffer holds eight entries of 512 data bits, the empty-byte count,
sop and eop. A beat that arrives in cycle c is written at edge c+2. Its last
reader is the output beat that takes it as the earlier of its two input
beats, read in cycle T-3. With back-to-back beats, input beat j = q+k arrives
in cycle s+j and is read in cycle s+7+k, which is at most c+7. Beats below q
are freed when output beat 0 is issued or the packet is dropped, in cycle s+7
at the earliest and within c+7 for back-to-back beats. A beat is therefore
live from cycle c+2 to cycle c+7, six cycles, and with one beat a cycle at
most six entries are live.

A gap inside a packet holds its waiting beats longer, until the beat after
the gap, the eop or a cutting sop arrives, but no other accepted beat arrives
during the gap. At most q+1 waiting beats and the three beats that arrive
after the gap are then live, six again (at q = 2, beats 0 to 2 in cycles s to
s+2 and beats 3 to 5 in cycles s+10 to s+12 are all held in cycle s+14).
Eight entries cover the six live beats with two to spare. An assertion in
the realigner checks in every bench run that no write meets a held entry. A beat does not wait for an entry, and the pointers
wrap at a power of two.

3.5 Metadata queue depth
------------------------

The metadata word of packet A enters the queue at edge s_A+7 and leaves at
edge T_0, when ``meta_data`` is loaded beside the first output beat. T_0 is
at most s_B+8 for the next packet B. The term s_A+10 is at most s_B+8 because
packets are at least two cycles apart, and the term c_0+7 is at most s_B+7
because c_0 is a beat of A or the sop that cut it. The packet after B enters
no earlier than s_B+2+7 = s_B+9, after A has left. At most two words are
therefore queued, A and B, and two entries suffice. The word of a packet
dropped at edge 7 is written at that edge and taken back in cycle 7, before
the next packet's write at edge s_B+7 or later. A packet dropped for a strip
offset past its end cancels its entry before it would have left.

3.6 Sizes that follow from the extractor count
----------------------------------------------

At 16 extractors each extractor handles field e in pass 0 and field 16+e in
pass 1. Map macro m holds the descriptors of fields 2m, 2m+1, 16+2m and
17+2m, so each macro feeds extractors 2m and 2m+1 and no other. The four
header copies each serve four extractors (copy g serves extractor e when
e x 4 / N = g), which keeps the fan-out of a 512-bit header copy to four
window multiplexers. Fields 0 to 15 are pass 0 fields at every extractor count
from 16 to 32, which is why the strip rule may name only those.

4 Memories
==========

The nine macros are the kit's fakeram views, listed below. Their Liberty
views exist at the typical corner only, so the figures that rest on them
(macro timing at SS and FF, macro power, IR drop) are estimates. Sign-off
derates the typical-only macros by 10% instead of 5%.

====================  =========  ==============  ============  ======================
Macro                 Instances  Size (um)       Area (um2)    Use
====================  =========  ==============  ============  ======================
``fakeram_256x64``    8          16.72 x 42.0    702.2 each    unpack maps
``fakeram7_256x32``   1          8.36 x 42.0     351.1         strip rules
Total                 9                          5,969
====================  =========  ==============  ============  ======================

Each macro has one port. A lookup has priority, and a table read or write from
AHB takes the next cycle with no lookup. Accepted packets are at least two
cycles apart, so a table access waits at most one cycle. The map unit grants
the accesses to macros 0 to 7 and the strip unit those to macro 8, the rule
table, by the same rule: a grant needs a cycle without a lookup, the macros on
the datapath side and no earlier access of that unit in progress. During BIST
each unit compares its macros' read data with the expected word in a register
stage next to the macros, because the macro output arrives late in the cycle
and the engine sits in the west corner. The kit's behavioural model ORs a
write into the old word, so the project's simulations use separate macro
models behind the wrappers. The kit model also drives X on its output when
chip enable is low, so a macro's output is registered only in the cycle after
a read.

The map read is the tightest memory path. The budgets below use the typical
view's 50 ps setup and 218 ps clock-to-output (240 ps with the 10% derate),
with 25 ps of setup uncertainty.

=======================================================  ===========================================
Path                                                     Left for clock-to-output, wire and setup
=======================================================  ===========================================
profile register (edge 1) to macro address (edge 2)      833 - 25 - 50 = 758 ps
macro output (edge 2) to descriptor registers (edge 3)   833 - 25 - 240 = 568 ps
=======================================================  ===========================================

5 Clocks
========

5.1 Clock plan
--------------

The block has three clocks, asynchronous to each other. They are listed
below with their periods in each mode.

=========  ===========================  =====================  ====================================
Clock      Period in func, capture,     Period in shift        Domain
           mbist
=========  ===========================  =====================  ====================================
``clk``    0.833 ns                     10 ns                  datapath, macros, registers,
                                                               counters, BIST engine
``hclk``   2.5 ns                       10 ns                  AHB-Lite slave
``tck``    20 ns                        20 ns                  TAP; ``tdo`` changes on the
                                                               falling edge
=========  ===========================  =====================  ====================================

``clk`` and ``rst_n`` enter at the middle of the north edge, so the clock tree
starts from the centre of the long side. ``hclk`` and ``tck`` enter with the
AHB and test pins at the south-west corner, next to the logic they clock.

5.2 Crossings
-------------

Every crossing is either a two-flop synchronizer (``hds_sync``) or data held
stable under a synchronized four-phase handshake. Each is bounded by
``set_max_delay -ignore_clock_latency`` to one clk period, the shortest
period in every mode, with ``set_false_path -hold``. Clock groups and full
false paths are not used. The crossings are listed below.

===================================================  ======  ======  ==========================  ==================
Signal                                               From    To      Scheme                      Received in
===================================================  ======  ======  ==========================  ==================
``req``, ``rst_flag_seen``                           hclk    clk     synchronizer                ``hds_regs``
``req_write``, ``req_addr``, ``req_wdata``           hclk    clk     held under ``req``          ``hds_regs``
``ack``, ``rst_flag``                                clk     hclk    synchronizer                ``hds_ahb``
``ack_error``, ``ack_rdata``                         clk     hclk    held under ``ack``          ``hds_ahb``
``bist_request``                                     tck     clk     synchronizer                ``hds_mbist``
``bist_done``, ``bist_fail``, ``bist_fail_map``      clk     tck     synchronizer, quasi-static  ``hds_tap``
``rst_n``                                            port    clk     reset synchronizer          ``u_rst_sync``
``trst_n``                                           port    tck     reset synchronizer          ``u_trst_sync``
``hresetn`` (assertion)                              port    hclk    synchronizer                ``hds_ahb``
===================================================  ======  ======  ==========================  ==================

The handshake works as follows. The hclk side loads ``req_addr``,
``req_write`` and ``req_wdata`` only when it starts a request, which it does
only while ``req`` is low, ``ack`` is seen low and no clk reset is seen. It
then raises ``req``. The clk side serves a request when the synchronized
``req`` is high and has been seen low at least once since its reset. It
performs the access, stores the read data and the response in registers, and
raises ``ack``. The hclk side completes the AHB transfer when it sees ``ack``
and lowers ``req``, and the clk side lowers ``ack`` when it sees ``req``
low. ``hresetn`` does not lower
``req``. A raised request stays up until its acknowledge returns, and the
hclk side then discards the response, or until the hclk side sees a clk
reset. The request and response registers have no reset, and the clock gates
in front of them (the request-register gate in ``hds_ahb`` and the read-data
gate in ``hds_regs``) leave out the reset term. This keeps a reset of one side
from changing data that the other side is still reading.

An AHB access pays for two crossings and, when it follows another access,
for the return of the previous handshake to idle. The worst case at the
nominal periods is counted below.

=============================================================  ===================  ==========
Step                                                           Edges                Time
=============================================================  ===================  ==========
previous handshake returns to idle (``req`` low seen in clk,   4 clk + 3 hclk       10.8 ns
``ack`` low seen in hclk)
write data taken, ``req`` raised                               1 hclk               2.5 ns
``req`` synchronized into clk                                  3 clk                2.5 ns
decode, table request, lookup wait, macro edge, read           6 clk                5.0 ns
register, ``ack`` raised
``ack`` synchronized into hclk, response registered            4 hclk               10.0 ns
Total                                                                               30.8 ns
=============================================================  ===================  ==========

The total is 12.3 hclk cycles, or 13.3 with the second cycle of an ERROR
response. The interface bound of 16 hclk cycles leaves about three cycles of
margin.

The BIST status bits are quasi-static. They change only while the engine
runs, and the TAP reads them after ``done`` is seen. Each bit crosses on its
own path, so ``done`` rises two clk edges after ``fail`` and the per-macro
bits are final. With each path bounded to one clk period from its launch
flip-flop, fail and the map are settled at the synchronizer for a clk period
less the clk skew before ``done`` can change there, and the first capture
that shows ``done`` also shows their final values.

5.3 Port timing budgets
-----------------------

Port budgets count from the mean clock arrival at the port registers. The
table gives the part of each period left inside the block after the external
delay and the setup uncertainty, and that part before the 5% late derate.

=====================  =====  ========  ========  ===========  =============  ===============
Ports                  Clock  Period    External  Uncertainty  Left in block  Before derate
=====================  =====  ========  ========  ===========  =============  ===============
``in_*`` (input)       clk    833 ps    350 ps    25 ps        458 ps         436 ps
``out_*``, ``meta_*``  clk    833 ps    400 ps    25 ps        408 ps         389 ps
``ahb_*`` input        hclk   2500 ps   1000 ps   25 ps        1475 ps        1405 ps
``ahb_*`` output       hclk   2500 ps   1000 ps   25 ps        1475 ps        1405 ps
=====================  =====  ========  ========  ===========  =============  ===============

Each fabric port goes straight to or from a register placed under its pin, so
the input path is a short wire and the register setup, and the output path is
a clock-to-output, a port buffer and a short wire. The minimum external delay
is 0 ps, so the hold side needs only the 8 ps hold uncertainty and the
register's hold time, checked at FF. Every port is driven by ``BUFx2`` and
loaded with 4 fF. The port registers must also lie within the sign-off skew
window around the mean clock arrival (5% of the period, 41.7 ps), which the
clock tree script balances along the 224 um spine on placement parasitics.
The routed clock wires are slower than the tree's M5 estimate, and the input
group drifted from 22.9 ps ahead of the mean after the tree to 50.2 ps ahead
routed (R24). The routed-block repair therefore places the port registers
again on extracted parasitics, ahead of each later round's edits: a port
register outside 30 ps of the mean moves to another net of the ungated tree
within 40 um whose arrival there fits and whose slew at SS is at most
55 ps, the input gate gets a buffer at its clock pin when no net fits, and
a port register's clock pin over that slew gets a buffer of its own. In R29
this took the port skew at SS from 95.6 ps on 464 registers to 47.6 ps on
6, and met it at TT and FF. ``hresetn`` is timed as an hclk input with the AHB
budget, because its release is synchronous. The TAP ports are timed in the
tck domain, where the 20 ns period is not binding.

6 Resets
========

Each clock domain has its own active-low reset. The reset plan is summarized
below, and the behaviour at the ports is specified in the hds Interface
document, section 7.

=========  ============  ===========================================  ==========================================
Domain     Port          Assertion                                    Release
=========  ============  ===========================================  ==========================================
clk        ``rst_n``     asynchronous at ``u_rst_sync``, reaches the  internal reset ends after the third clk
                         domain at the next clk edge through a        edge after ``rst_n`` rises
                         timed stage
hclk       ``hresetn``   through a two-flop synchronizer; outputs     synchronous, in effect from the first hclk
                         forced from the second hclk edge after it    edge at which ``hresetn`` is high
                         falls, registers cleared at the third
tck        ``trst_n``    asynchronous, without TCK, at the TAP        through ``u_trst_sync``, at the second tck
                         state, IR, BIST request and ``tdo``          edge
=========  ============  ===========================================  ==========================================

The clk domain uses a synchronous reset ``rst``, active high. ``rst_n`` clears
two flip-flops of ``hds_reset_sync`` asynchronously, and one further plain
flip-flop (the extra stage) drives ``rst``. Without that stage the
asynchronous clear would reach the synchronous reset inputs and the
clock-gate enables at an arbitrary time in the cycle. With it, ``rst`` is a
register output, and the reset net is a timed path of one clk period in all
modes. All other flip-flops in clk and hclk use a synchronous reset or none,
because ASAP7 has no scan flip-flop with an asynchronous reset.

The hclk domain takes its reset as ``!hresetn & !hresetn_sync &
!released_q``, where ``hresetn_sync`` is the output of a two-flop
synchronizer. AMBA allows ``hresetn`` to be asserted asynchronously, so the
synchronizer keeps assertion away from the register inputs until two hclk
edges have passed. The synchronizer still shows the reset in the cycle after
a release, and ``released_q``, set at an edge with ``hresetn`` high while the
synchronizer shows the reset, masks that cycle, so that an assertion soon
after a release also waits for the synchronizer.
From then on ``ahb_hreadyout`` and ``ahb_hresp`` are forced by the reset term
directly, and the slave's registers are cleared at the third edge, so
``hresetn`` must be low for at least three hclk edges. Release is synchronous
to hclk (AMBA AHB-Lite Protocol Specification, section 7.1.2), so the direct
term ends the reset at the first edge at which ``hresetn`` is high, and a
transfer in the first cycle after release is taken.

A reset of the clk domain alone is reported to the hclk side by the flag
``rst_flag`` in ``hds_regs``. The hclk side returns it as ``rst_flag_seen``,
an hclk register that follows the synchronized flag, also during
``hresetn``, so a clk reset inside an ``hresetn`` is acknowledged before the
release. While hclk sees the flag, an access in flight ends with ERROR, a
new access ends with ERROR after one wait state, a raised request is
withdrawn and no new request starts, so an access is never lost silently.
The reset raises the flag only once the acknowledge of the previous round has
been seen low in clk, because its stale high level would otherwise clear the
new flag before hclk had seen it. A reset during that time is held pending
and raises the flag when the acknowledge drops. The flag falls only when the
acknowledge is seen, the internal reset has ended, the clk side is idle and
the request line is seen low, so that a request that hclk gave up on can
never be acknowledged into the next one.

The flag and its acknowledge have no reset of their own. The acknowledge
follows the flag, the flag falls only once the acknowledge is seen, and the
internal reset raises the flag or holds it pending, so from any start state
they finish at most two rounds once ``rst_n`` has been low for two clk
cycles. The power-up state therefore behaves as a second ``rst_n`` that
comes while the acknowledge of the first is still high, which is the
slowest case. The internal reset held for 16 clk edges (``rst_long``) also
counts as the acknowledge seen low, which gives the flag and its state
known values from the reset alone, and the acknowledge, its synchronizers
and the request line follow them. While hclk runs with a period of up
to 4.3 clk periods this term never acts, because a fallen flag's
acknowledge is seen low within 12 clk edges at the nominal periods
(comment at ``rst_long`` in ``hds_regs``). While hclk is stopped the
acknowledge can stay high, so a clk reset of 16 clk cycles or more raises
the flag, and if the reset ends before hclk runs again the flag falls
unseen and the reset is not reported. A four-state simulation
that holds ``rst_n`` low for at least 16 clk cycles, with clk and hclk
running, therefore leaves none of the loop's state unknown, and the AHB
slave answers its first access within the 16 hclk cycles of the Interface
document, section 6.1 (``make check-fourstate``: resets held 100 ns and
13.33 ns). A unit-level simulation
with synchronizers modelled to resolve late measured at most 13.2 hclk cycles
from the rise of ``rst_n`` to normal service. The interface promises normal
service to every access whose address phase starts 16 hclk cycles or more
after ``rst_n`` rises.

The TAP is reset by ``trst_n`` through ``u_trst_sync``, which has no extra
stage. The TAP state, the instruction register, the BIST request and ``tdo``
use the synchronizer's output as an asynchronous reset, so ``trst_n`` clears
them while TCK is stopped. The TAP leaves reset at the second tck edge after
``trst_n`` rises. Test-Logic-Reset, reached with ``tms`` high, also clears the
BIST request, so any TAP reset aborts a running BIST.

A domain's reset forces the clock-gate enables in that domain on, so the
synchronous reset reaches the gated registers. Four gates leave the reset
term out on purpose, because the registers behind them have no reset and
must hold through one. They are listed below.

=====================================  ==============  ==================================================
Gate                                   Domain          Registers held through a reset
=====================================  ==============  ==================================================
``u_realigner.u_gate_output``          clk             ``out_data`` (the gate is also closed during
                                                       ``rst``)
``u_metadata.u_gate_output``           clk             ``meta_data`` (the gate is also closed during
                                                       ``rst``)
``u_regs.u_gate_rdata``                clk             read data of an acknowledge that may still
                                                       complete in hclk after a clk reset (the gate
                                                       is also closed during ``rst``)
``u_ahb.u_gate_request``               hclk            request address, write flag and write data of a
                                                       request held across ``hresetn``
=====================================  ==============  ==================================================

In ``test_mode`` the reset synchronizers are bypassed, and ``rst_n`` and
``trst_n`` drive their domains' resets directly, which lets the scan patterns
control them. The clk domain's reset stays synchronous there, so a low pulse
on ``rst_n`` that covers no rising clk edge has no effect.

7 Power
=======

7.1 Clock gates
---------------

Idle and quarter-load power are met with a hierarchy of clock gates behind
``hds_clock_gate``, which holds one ``ICGx1`` with its SE pin on ``scan_en``.
The three levels are described below. Every enable is ORed with its domain's
reset, apart from the four gates of section 6.

=====  =================================  ===========  ================================  ==============================
Level  Gate                               Clock in     Enable                            Clocks
=====  =================================  ===========  ================================  ==============================
1      ``u_ingress.u_gate_input``         ``clk``      ``in_valid``                      input data, empty-byte count,
                                                                                         profile and header length
1      ``u_gate_datapath``                ``clk``      ``dp_open``, a register loaded    ``dp_clk``, all datapath
                                                       a cycle ahead (below)             units
1      ``u_gate_tables``                  ``clk``      table access pending, BIST        ``tbl_clk``, table access and
                                                       active, map or rule access busy   BIST logic
1      ``u_map.g_macro[m].u_gate_desc``   ``clk``      the delayed lookup                descriptor registers of
                                                                                         macro m
1      ``u_regs.g_counter[i].u_gate``     ``clk``      the counter's event               each counter
2      one per unit                       ``dp_clk``   the unit's busy or incoming       extractors, strip, metadata,
                                                       valid                             realigner
2      ``g_header[g].u_gate_header``      ``dp_clk``   the delayed lookup                each header copy
3      one per group                      unit clock   the group's valid or load enable  each pipeline register group,
                                                                                         each beat-buffer entry
=====  =================================  ===========  ================================  ==============================

Control flip-flops that must see every cycle stay on the ungated trunk: the
valids, pointers, state machines, synchronizers and the reset stage.

The root gate of the datapath opens from one register, ``dp_open``, which is
loaded a cycle ahead with ``in_valid``, ``s1_valid``, the delayed lookup, every
datapath unit's busy and the reset. Each of those terms that is high in a
cycle follows from a term of the cycle before (an input beat, an earlier
stage, or the unit's own busy), so ``dp_open`` is high in every cycle in
which a datapath register must load, and in at most one cycle more after the
last. A gate near the root is clocked well ahead of the leaf registers: with
the clock tree of run R10 the ungated registers sit about 430 ps below it,
and an enable formed from the unit valids across the die missed the gating
check by 165 ps after repair. From one register beside the gate the path is
short. An enable taken straight from the ``in_valid`` port would not be in
time either, since the port arrives 350 ps after the leaf clock. The input
and profile registers therefore hang from the trunk under their own gate.

The macros are enabled only for lookups, table accesses and BIST. At idle no
macro is clocked with its enable high.

7.2 Power budgets
-----------------

Standard-cell power at idle must stay at or under 15% of full load, and at
quarter load at or under 40%. Idle means clocks running, tables loaded and no
traffic. Quarter load means mixed packet sizes offered at a quarter of 400
Gb/s, counting line bytes (frame plus 20 bytes of preamble and gap). Full load
is the ``workload`` run. The runs that give each figure are listed below.

=============  ===============================================  ======================================
Bench run      Traffic                                          Gives
=============  ===============================================  ======================================
``workload``   minimum packets every second cycle, back to      full-load power (the denominator),
               back                                             ``line_rate_pct``, sign-off activity
``quarter``    mixed sizes at a quarter of line rate            quarter-load power
``idle``       tables loaded, no traffic                        idle power
=============  ===============================================  ======================================

Each run is simulated on the routed netlist, and its activity is applied with
extracted parasitics. Each ratio is the standard-cell power of its run (macro
power left out) over that of ``workload`` at the same corner. Both ratios are
reported at SS 0.63 V 100 C and at TT 0.70 V 25 C. SS binds, because leakage
is highest there (SLVT leakage is about six times its TT value) and leakage
is most of idle power. The TT figure is the one on which the sign-off power
check runs. Results: section 7.4.

7.3 IR drop
-----------

The static IR-drop limit is 3% per rail at 1.25 times full-load power. Static
drop scales with current, so the check runs at full-load power against
3 / 1.25 = 2.4%. The budget is derived below.

=================================================  ==============================
Item                                               Value
=================================================  ==============================
Limit at 1.25 x full-load power                    3% per rail (VDD and VSS)
Limit at full-load power                           2.4% per rail
At TT 0.70 V (sign-off power corner)               16.8 mV
At SS 0.63 V                                       15.1 mV
Map macro power at full load (estimate)            8 x 2.0 mW = 16.0 mW
Rule table power at full load (estimate)           1.0 mW
Standard-cell power at full load                   from ``workload`` (see the run table)
=================================================  ==============================

The macro powers above are the specification's assumed figures. The IR check
applies the power of the macros' typical view at the ``workload`` activity
instead (5.4 mW for each map macro and 4.4 mW for the rule table, section
8.5), and either way the IR result is an estimate. The block is fed directly
from bumps, so the whole budget is this level's. Results are in the run
table.

7.4 Measured power
------------------

Run R27's final database (not signed off; the R37 record gives R37's ratios), with
its extracted parasitics, and the activity of each bench run over its own
window, from ``make power-report`` (record: the R27 record in runs/; R17's
figures are in its power record). Clock,
sequential and combinational are internal plus switching power of the
timer's groups; leakage is that of all three. The macros' power comes from
the fakeram views, which exist at 0.7 V 25 C only and are used at both
corners, so it is an estimate and is left out of the ratios.

===========  =======  ==========  =============  =======  =======  =======  ================
SS 0.63 V    clock    sequential  combinational  leakage  cells    ratio    macros
100 C, mW                                                                   (estimate)
===========  =======  ==========  =============  =======  =======  =======  ================
idle         1.258    0.329       0.000          1.561    3.148    8.3%     30.224
quarter      2.538    2.679       4.069          1.217    10.504   27.7%    30.237
workload     7.021    11.026      18.781         1.152    37.979   100%     30.317
===========  =======  ==========  =============  =======  =======  =======  ================

===========  =======  ==========  =============  =======  =======  =======  ================
TT 0.70 V    clock    sequential  combinational  leakage  cells    ratio    macros
25 C, mW                                                                    (estimate)
===========  =======  ==========  =============  =======  =======  =======  ================
idle         1.549    0.397       0.000          0.181    2.127    4.7%     30.224
quarter      3.134    3.277       4.916          0.139    11.465   25.5%    30.237
workload     8.682    13.482      22.642         0.131    44.937   100%     30.317
===========  =======  ==========  =============  =======  =======  =======  ================

Both ratios meet their budgets (15% and 40%) at both corners. The activity
behind them: at idle no clock gate opens and no macro is enabled; in the
``quarter`` run the datapath gate is open 62.1% of the cycles, the input
gate 23.8%, the extractors' unit gates 14.4% on average and the macros are
enabled 4.8% of the cycles; in ``workload`` 99.2%, 97.9%, 74.9% and 33.4%.
Signal nets toggle 0.0464 times a cycle on average in ``quarter`` and 0.2057
in ``workload`` (none at idle). The duty of every gate group is in the run
record.

8 Floorplan
===========

8.1 Core size
-------------

The core is sized from the synthesized netlist. Starting utilization is the
synthesized cell area plus the macro area over the core area. The plan
started from an estimate of 50,000 cells with 8,280 um2 of area (12,400
flip-flops at 0.3645 um2 with scan and 37,600 other cells at about 0.1 um2),
which gave a core of about 30,300 um2. The first synthesis, with
``NUM_EXTRACTORS`` = 16, replaces it as follows.

======================================  ==========================================
Item                                    First synthesis
======================================  ==========================================
Standard cells                          63,307 cells, 8,791 um2
Macros                                  5,969 um2
Core at 47% utilization                 (8,791 + 5,969) / 0.47 = 31,405 um2
Outline at 1.6:1                        about 224 x 140 um
======================================  ==========================================

Up to the RTL freeze the flow's floorplan step applied the same rule to the
netlist that it read, with the scan flip-flops swapped in, and rounded the
width and height to the track and row grid. The extractor count moves the size most, because each
extractor beyond 16 adds its window multiplexer, align unit and registers.

The RTL is frozen at commit 6d59a00. The outline that follows from it, from
the floorplan step of the sign-off build of that RTL, is given in the table
below. It is now fixed as numbers in the flow settings (``HDS_DIE_AREA`` and
``HDS_CORE_AREA``), so that a later netlist change does not move it, and the
floorplan check holds the block to it. The die area of 35,090.0 um2 is the
specification's upper limit. After the freeze an RTL change needs a reason from a report, a review
finding or a failing test. The RTL was last changed at commit 1eed23f, and
synthesizes to 62,691 standard cells and the nine macros (run R35).

======================================  ==========================================
Item                                    Frozen RTL (commit 6d59a00)
======================================  ==========================================
Synthesized standard cells              61,881 cells, 14,617 um2 with macros
Scan-swapped cells and macros           9,709 um2 + 5,969 um2
Core                                    231.120 x 144.720 um (1.597:1), 33,447.7 um2
Starting utilization                    46.87%
Die (2.16 um margin on each side)       235.440 x 149.040 um, die_area_um2 35,090.0
======================================  ==========================================

The figures below that depend on the outline were first worked out for about
224 x 140 um, and the bump array of section 8.5 fits both.

8.2 Pins
--------

The three wide buses, 1,556 pins, and the AHB and test pins share the south
long edge, where the egress spine runs. ``clk`` and ``rst_n`` enter at the
middle of the north edge. The pin file is written by a script from the order
below, listed from the west corner.

=====  =================================================================  ======  ==========
Order  Group                                                              Pins    Span (um)
=====  =================================================================  ======  ==========
1      AHB and test: ``hclk``, ``hresetn``, ``ahb_*``, ``tck``, ``tms``,  131     17.4
       ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
2      payload-in lanes 0 to 63, then ``in_valid``, ``in_sop``,           521     69.2
       ``in_eop``, ``in_mty``
3      metadata: ``meta_valid``, then ``meta_data`` bits 0 to 511         513     68.1
4      ``out_valid``, ``out_sop``, ``out_eop``, ``out_err``,              522     69.3
       ``out_mty``, then payload-out lanes 63 down to 0
Total                                                                     1,687   224.0
=====  =================================================================  ======  ==========

Lane k is bits 8k to 8k+7 of its bus, in ascending bit order from the west.
The 1,687 pins are spread evenly over the core width, about 224 um, so they
are 0.133 um apart. They are placed on the vertical layers M5 (pitch 0.048 um)
and M7 (pitch 0.064 um), alternating, so each layer carries a pin every 0.266
um, which is 5.5 M5 tracks or 4.2 M7 tracks. That leaves tracks between pins
for routes that run along the edge.

Data enters and leaves on the same edge, so the datapath folds back against
it. Payload-in lane 0 is near the west end and payload-out lane 0 at the east
end, with the metadata in between, which keeps the input registers, the
metadata queue and the output registers each under the pins that they serve.

8.3 Regions
-----------

The regions follow the data flow, from the spine at the south edge to the
macro row at the north edge. They are listed below with their height above the
south core edge, for a core of about 224 x 140 um.

=====================  ============  ==========================================================
Region                 Height (um)   Contents
=====================  ============  ==========================================================
South band             0 to 25       input registers under the payload-in pins, metadata queue
                                     and metadata output registers under the metadata pins,
                                     payload output registers under the payload-out pins
Middle band, west      25 to 59      ingress control, beat buffer
Middle band, east      25 to 59      rotator and merge
Extractor band         59 to 97      four groups of four extractors, each group under its
                                     macro pair; the strip unit under the rule table at the
                                     east end
Macro row              98 to 140     eight map macros as four facing pairs, rule table at the
                                     east end
West corner            4 to 59       AHB slave, registers, TAP, BIST engine, over the west
                                     27 um of the core
=====================  ============  ==========================================================

The flow fences the west corner, each extractor group and the strip unit. The
west corner takes 12% of the core width and reaches 42% of its height, above
a strip along the south edge kept for the port buffers, and the extractor
band runs from there to the macro row. Each extractor group is as wide as its
macro pair plus 2.16 um on each side. The port registers, ingress, realigner,
metadata queue, map control and header copies are left free, and their own
pins and connections pull them into the bands listed.

8.4 Macro row
-------------

The macros' signal pins are all on one long side, on M4. Each pair places one
macro in orientation MY (pins facing east) and its partner in R0 (pins facing
west), so both face a shared channel. Pair g holds map macros 2g and 2g+1
and stands over extractor group g, which is the only group that it feeds. The
rule table stands at the east end, above the strip unit. The macros take
4 x 33.44 + 8.36 = 142.1 um of the 224 um width, and the remaining 82 um is
shared between the four channels and the halos. A pair brings 278 signal pins
into its channel.

8.5 Power grid and bumps
------------------------

Bumps sit on M9 in one array of 50 um pitch, with VDD and VSS alternating as a
checkerboard, so each rail has half of the array's bumps. With the array's
origin 25 um from the die corner, the die of 235.44 x 149.04 um holds 5 x 3
sites, eight for VDD and seven for VSS. The bumps are given to sign-off as
feed points across each bump's footprint on M9. All VDD straps are joined in
the block's metal, as are all VSS straps, because same-named supply pins left
unjoined fail LVS.

The grid is sized from the full-load current. The IR check applies 71.3 mW
(23.7 mW of standard cells, 5.4 mW for each map macro and 4.4 mW for the rule
table, from the macros' typical view at the ``workload`` activity), so each
rail carries 102 mA, or 12.7 mA for each VDD bump and 14.6 mA for each VSS
bump. These macro figures lie above the 2.0 and 1.0 mW assumed in section
7.3, so the grid holds for either, and every figure that rests on macro power
is an estimate. Two thirds of the current is drawn in the macro row along the
north edge, where VSS has only two bumps, so the VSS corners of that row set
the drop. On the grid of the first full pass (1.6 um M8 and M9 straps in pairs
every 12.5 um) each mesh layer had about 3.1 ohm per square for one net, and
the mesh took most of the 29.9 mV found at the rule table. The 16.8 mV budget
of section 7.3 is shared out as follows.

=====================================================  ===========
Part of the path                                       Budget (mV)
=====================================================  ===========
M8 and M9 mesh, bump to load                           9.0
M7 straps and the vias from M6 to M8                   2.0
Macro pins (M4 to M6) or cell rails and via stacks     3.0
Margin                                                 2.8
=====================================================  ===========

The layers are sized as listed below. The sheet resistance is taken for one
net and counts only that net's straps, at the extraction values of 0.46 ohm
per square on M5 and 0.40 on M7 to M9.

========  ===========  ===============================================  ==============  ================
Layer     Direction    Straps                                           Ohm/sq, 1 net   Share of layer
========  ===========  ===============================================  ==============  ================
M1, M2    along rows   0.018 um rails on every row (0.27 um rows)
M5        vertical     0.12 um pairs every 5.4 um, 2.7 um over macros   20.8            4% (9% over
                                                                                        macros)
M6        horizontal   0.288 um pairs every 5.4 um, 2.7 um over macros  7.1             11% (21%)
M7        vertical     0.544 um pairs every 12.5 um on the bump lines,  9.2             9% (27%)
                       every 4.0 um over the macros
M8        horizontal   2.0 um pairs every 6.25 um (the layer's widest   1.25            64%
                       strap), 1.1 um apart
M9        vertical     2.0 um pairs every 6.25 um (the layer's widest   1.25            64%
                       strap), 1.1 um apart, bump landing
========  ===========  ===============================================  ==============  ================

The macro grid carries its own M5, M6 and M7, because the 8.36 um rule table
can fall between two core M7 pairs. With 5.0 um M9 straps, run R17's sign-off
IR check found 13.8 mV (1.97%) on VSS at the rule table and 11.4 mV (1.63%) on
VDD under the macro row, but its DRC found the M9 straps over the layer's 2 um
maximum width, so M9 took the same 2.0 um pairs as M8. Runs R19 to R21 laid
each mesh layer as two stripe sets of 1.2 um gaps at 12.5 um, offset by half
a pitch; pdngen kept only the first set and one strap of the second, without
a message, so those grids had pairs every 12.5 um, half the metal of the
table (R21: 22.3 mV, 3.19%, on VSS). The floorplan of run R22 showed it, and
each layer is now one stripe set of pairs every 6.25 um with 1.1 um gaps,
which pdngen accepts (it wants a pitch of at least twice the width plus gap,
6.2 um) and which keeps the 1.0 um that the layers want beside wide metal.
On this grid, run R24's sign-off IR check found 12.2 mV (1.74%) on VSS and
8.5 mV (1.22%) on VDD, both at per-macro clock buffers by the north edge
(R23: 12.1 mV and 8.5 mV). Where the core M7 straps end inside an M8 strap
at the macro row's halo, pdngen drops one-row V7 arrays into the 30 nm
that lies outside the M7 strap; the grid script removes every V6 to V8
supply via that is not inside one strap of its net on both its layers
(run R23's DRC found 21 V7.AUX.1 markers there, run R24's none).

Signals are routed on M2 to M7, beside the straps on M5 to M7. M1 carries cell
pins and rails only.

9 Test
======

9.1 Scan
--------

Scan uses mux-D flip-flops (``SDFHx1``), swapped in and stitched after
placement by the project's scan script, because the flow's scan replacement
fails on ASAP7. ``SDFHx1`` has an inverting QN output, so a chain inverts at
each stage, and the shift simulation and patterns account for the parity of
each chain. There are 16 chains. No chain mixes clocks, and no lockup latch is
needed. The plan is given below.

=======  ======  =======================================  ==============================
Chains   Clock   Flip-flops                               Length
=======  ======  =======================================  ==============================
0 to 14  clk     clk-domain flip-flops                    balanced, about 820 each
                                                          (estimate)
15       hclk    hclk-domain flip-flops                   the AHB slave's
=======  ======  =======================================  ==============================

The TAP flip-flops and the reset synchronizers ``u_rst_sync`` and
``u_trst_sync`` are left out of the chains. The two flip-flops of the
``hresetn`` assertion synchronizer (``u_ahb.u_hresetn_sync``) are on chain
15. At 100 MHz a chain of 820 flip-flops loads in 8.2 us. Chain
lengths from the scan script: see the run table (not yet run).

9.2 Modes
---------

The four sign-off modes are set by case analysis on ports and, for BIST, on
the output of the mode register ``bist_sel_q`` in ``hds_mbist``. They are
listed below.

============  ===========  =============  =========================  ==========================================
Mode          ``scan_en``  ``test_mode``  Clocks (clk, hclk, tck)    Use
============  ===========  =============  =========================  ==========================================
``func``      0            0              0.833, 2.5, 20 ns          operation
``shift``     1            1              10, 10, 20 ns              scan load and unload at 100 MHz
``capture``   0            1              0.833, 2.5, 20 ns          at-speed launch and capture
``mbist``     0            0              0.833, 2.5, 20 ns          macros driven by ``hds_mbist``
                                                                     (``bist_sel_q`` = 1)
============  ===========  =============  =========================  ==========================================

The tester changes ``scan_en`` at least one shift period (10 ns) before the
next ``clk`` edge, in both directions, so that the capture cycles launch
from settled scan enables, and it sets ``test_mode`` before a test session
and holds it throughout. No mode times a change of either, and the
implementation constraints give their buffer trees that period.

9.3 Test access port
--------------------

The TAP has a 4-bit instruction register and four instructions: IDCODE (the
reset value), BYPASS, BIST_CTRL and BIST_STATUS. It has no boundary-scan
register. The codes and data registers are given in the hds Interface
document, section 8.

9.4 Memory BIST
---------------

The BIST engine runs March C- on all nine macros at once, with all-0 and all-1
words over 256 addresses. The elements are up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0) and up(r0), which is 10 x 256 = 2,560 operations and
about 2,600 cycles (2.2 us) with the switch-over. It is started and read
through the TAP. A BIST request first stops new packets, then waits until no
lookup is in flight and no table access is requested or granted, and only then
switches the macro ports to the engine. The engine drives the address, the
write data and the expected word of all nine macros, and collects the
mismatch bits that the map and strip units return (section 4) into the fail
bits. The test
ends by writing 0 to every word and reading it back, so the tables read all
zeros after a completed run. The procedure is given in the hds Interface
document, section 9.

10 Verification
===============

The reference model and this specification come before the RTL. The
self-checking testbench compares each output beat, its cycle, each metadata
word, each counter and each AHB and TAP response with the model. Its runs
are listed below. Every run prints ``FIGURE latency_cycles``, the largest
first-beat latency over the packets to which the bound applies, and checks
the other packets against the rule of section 3.3.

=====================  =========================================================================
Run                    Traffic and checks
=====================  =========================================================================
``workload``           400 minimum packets (16-byte header, no outer header, 64-byte frame)
                       every second cycle, back to back, then packets of mixed sizes; prints
                       ``FIGURE line_rate_pct``, the packets of the window delivered intact
                       over the packets offered, times 100
``idle``               tables loaded, clocks running, 400 cycles without traffic
``quarter``            mixed sizes and profiles at a quarter of line rate, gaps inside packets
``spacing``            sops at two-cycle spacing with alternating profiles whose pass 1 fields,
                       rules and header lengths differ; longer packets back to back; every
                       field index from 0 to 15 in both rule terms, with sums on either side
                       of 64; strip offset 100 with beats in cycles 0, 1 and 6
``errors``             each fault of the fault table, each followed by a packet checked intact;
                       packet ends around the strip offset on both sides of a beat boundary;
                       a sop after output has begun; sops on every cycle while AHB reads the
                       tables, failing if the reads take more than two wait states beyond
                       those without traffic
``resets``             ``rst_n`` with every clock gate closed; ``rst_n`` in mid-traffic with an
                       access in flight and a staged map word; accesses during ``rst_n`` and
                       in the first hclk cycle after it; a one-cycle ``rst_n`` pulse;
                       in ``test_mode``, traffic with ``rst_n`` pulsed low around every
                       falling clk edge, which must change nothing;
                       ``hresetn`` at seven points through a pending rule write, with the
                       neighbouring words read back; ``trst_n`` in mid-traffic, with IDCODE
                       read as soon as the TAP leaves reset
``ahb``                every register after reset, each ERROR case at once, rule and map words
                       over the address bits, map staging, IDLE, BUSY and unselected
                       transfers, another slave's wait state, pipelined transfers, table
                       writes to one profile while another carries traffic
``bist``               TAP instructions and state paths; BIST started in mid-traffic, with
                       table accesses during it; tables read back as zeros; stuck-at faults in
                       the rule table and in every map macro; ``rst_n`` clearing done and fail;
                       ``trst_n`` pulsed with ``tck`` stopped
``random`` (3 seeds)   random traffic with gaps, stray beats, cuts, bad header and outer
                       lengths and random rules (terms on field 15 included), beside table
                       rewrites and AHB accesses
=====================  =========================================================================

The bench compares the payload bytes of each last beat and checks that the
bytes after them are zero, as the hds Interface document, section 4.3,
requires. It reads and checks the
counters only with traffic stopped, after the stream has drained, so the
update bound and the same-cycle rule of the hds Interface document, section
5.3, are not exercised. The AHB master checks every response and the form of
the ERROR response, but holds the data phase to a limit of 300 wait states
and not to the bound of 16 hclk cycles.

The project's own scripts add a four-state simulation of reset from an
unknown start, gate-level runs from random and all-ones starts, a scan-shift
simulation through each chain, the SLVT share and the floorplan check. The
four-state and scan-shift simulations run after sign-off in ``make
signoff``, and sign-off's gate-level runs cover the netlists (run table).
Sign-off holds ``line_rate_pct`` at 100 or more and ``latency_cycles`` at 12
or fewer. Results: see the run table.
