=====================================================
hds Header Decapsulation and Metadata Strip Unit
=====================================================

---------
Interface
---------

1 Design
========

The hds block takes packets as a valid-only stream of 512-bit beats on the
``in_*`` ports, one beat per clk cycle. For each packet it reads a system
header, unpacks 32 metadata fields by the unpack map of the header's profile,
and removes the system header and an outer header whose length follows from
the strip rule of that profile. The payload leaves on the ``out_*`` ports
realigned to byte 0, and the metadata word leaves on ``meta_*`` beside the
first payload beat. Neither stream can be stalled.

The unpack maps, the strip rules, the counters and the status are reached
through a 32-bit AHB-Lite slave on ``hclk``. The memory BIST is started and
read through an IEEE 1149.1 test access port on ``tck``. The three clocks are
asynchronous to each other.

2 Ports
=======

The ports are listed below in the order of the module header. A clock of "-"
marks a clock or an asynchronous input.

==================  =====  =====  =====  ===============================================================
Port                Dir    Width  Clock  Description
==================  =====  =====  =====  ===============================================================
``clk``             in     1      -      core clock, 1.2 GHz
``rst_n``           in     1      -      clk-domain reset, active low, asserted asynchronously
``in_valid``        in     1      clk    a beat is on ``in_data``
``in_sop``          in     1      clk    the beat is the first of a packet
``in_eop``          in     1      clk    the beat is the last of a packet
``in_mty``          in     6      clk    empty bytes at the end of an eop beat, read only with
                                         ``in_eop``
``in_data``         in     512    clk    beat, byte k on bits [8k+7:8k]
``meta_valid``      out    1      clk    metadata word valid, only beside the first output beat
``meta_data``       out    512    clk    metadata word
``out_valid``       out    1      clk    a payload beat is on ``out_data``
``out_sop``         out    1      clk    first payload beat of a packet
``out_eop``         out    1      clk    last payload beat of a packet
``out_err``         out    1      clk    with ``out_eop``, the packet was cut short
``out_mty``         out    6      clk    empty bytes in the last beat, 0 on other beats
``out_data``        out    512    clk    payload beat, byte k on bits [8k+7:8k]
``hclk``            in     1      -      AHB clock, 400 MHz
``hresetn``         in     1      hclk   AHB reset, active low, asserted asynchronously, released
                                         synchronously to ``hclk``
``ahb_hsel``        in     1      hclk   slave select
``ahb_haddr``       in     16     hclk   byte address
``ahb_htrans``      in     2      hclk   transfer type
``ahb_hwrite``      in     1      hclk   write when high
``ahb_hsize``       in     3      hclk   transfer size, only 2 (32 bits) is accepted
``ahb_hwdata``      in     32     hclk   write data
``ahb_hready``      in     1      hclk   previous transfer complete on the bus
``ahb_hreadyout``   out    1      hclk   transfer complete at this slave
``ahb_hresp``       out    1      hclk   0 OKAY, 1 ERROR
``ahb_hrdata``      out    32     hclk   read data
``tck``             in     1      -      test clock, up to 50 MHz
``tms``             in     1      tck    test mode select
``tdi``             in     1      tck    test data in
``trst_n``          in     1      -      TAP reset, active low, asynchronous
``tdo``             out    1      tck    test data out, changes on the falling edge of ``tck``
``scan_en``         in     1      -      scan shift enable, 0 in operation
``test_mode``       in     1      -      scan test mode, 0 in operation
``scan_in``         in     16     -      scan chain inputs
``scan_out``        out    16     -      scan chain outputs
==================  =====  =====  =====  ===============================================================

3 Formats
=========

3.1 Beats and bit numbering
---------------------------

Byte k of a beat is carried on bits [8k+7:8k], and byte 0 is the first byte
on the line. Byte b of a packet is byte b mod 64 of beat b / 64, where beats
are counted from the sop beat over the cycles with ``in_valid`` high. A beat
with ``in_eop`` carries 64 - ``in_mty`` bytes (bytes 0 to 63 - ``in_mty``),
and every other beat carries 64. A packet of n beats therefore holds
64 x n - ``in_mty`` bytes.

Field offsets count bit positions within beat 0 from its first bit on the line.
Bit position p (0 to 511) is bit 7 - (p mod 8) of byte p / 8, which is
``in_data[8 x (p / 8) + 7 - (p mod 8)]``. Examples are given below.

============  ================  ======================================
Position      Bit               Meaning
============  ================  ======================================
0             ``in_data[7]``    most significant bit of byte 0
7             ``in_data[0]``    least significant bit of byte 0
8             ``in_data[15]``   most significant bit of byte 1
511           ``in_data[504]``  least significant bit of byte 63
============  ================  ======================================

3.2 System header
-----------------

The system header leads every packet. Its first two bytes are defined below,
and the rest are read only through field descriptors.

======  ==============  ======================================================
Byte    Name            Meaning
======  ==============  ======================================================
0       profile         selects the unpack map and strip rule, 0 to 255
1       header length   length of the system header in bytes, legal 16 to 64;
                        any other value is a header error
======  ==============  ======================================================

3.3 Field descriptor
--------------------

Each of the 32 fields has a 16-bit descriptor in the unpack map of each
profile, laid out as follows.

=======  ==========  ========================================================
Bits     Name        Meaning
=======  ==========  ========================================================
8:0      offset      bit position of the field's most significant bit
12:9     width       field width in bits minus one (1 to 16 bits)
14:13    mode        0 zero-extend, 1 sign-extend, 2 off, 3 off
15       (ignored)   stored and read back, not used
=======  ==========  ========================================================

With w = width + 1, the field value is the w bits at positions offset to
offset + w - 1 of beat 0, with the bit at ``offset`` most significant.
Positions past 511 read 0. In a packet of one beat, the positions past its
last byte read whatever was on ``in_data`` in the sop cycle. In mode 0 the
value is zero-extended to 16 bits, and in mode 1 it is sign-extended, with the
bit at ``offset`` as the sign. In modes 2 and 3 the field is 0. For example,
offset 8, width 7 and mode 0 give the header length (byte 1) as a field.

3.4 Strip rule
--------------

Each profile has one 32-bit strip rule, laid out as follows.

=======  ======================================================================
Bits     Meaning
=======  ======================================================================
6:0      base outer length in bytes, 0 to 127
7        reserved, stored and read back, not used
8        term 0 enable
12:9     term 0 field index, 0 to 15
14:13    term 0 left shift, 0 to 3
15       reserved
16       term 1 enable
20:17    term 1 field index, 0 to 15
22:21    term 1 left shift, 0 to 3
31:23    reserved
=======  ======================================================================

The outer length is the base plus, for each enabled term, the 16-bit value of
its field (after extension, taken as unsigned) shifted left by its shift. The
sum is formed without overflow. An outer length over 64 is an outer-length
error. The strip offset is S = header length + outer length, from 16 to 128
bytes, and q = S / 64 and r = S mod 64.

3.5 Metadata word
-----------------

The metadata word holds the 32 field values. Field f is on bits
[16f+15:16f] of ``meta_data``. Every field is produced, and a field that is
off reads 0.

4 Packets
=========

4.1 Acceptance
--------------

Nothing happens in a cycle with ``in_valid`` low, and the other ``in_*``
ports are then ignored. ``in_valid`` may drop between the beats of a packet.
In a cycle with ``in_valid`` high the rules below apply in order.

1. A beat with ``in_sop`` first ends the open packet, if there is one (a
   packet accepted and without its eop). The open packet is cut after its
   last received beat, whether or not the new sop is accepted.
2. The new sop is rejected for spacing if an accepted sop arrived in the
   previous cycle. Otherwise it is rejected for BIST if BIST is requested or
   running (``STATUS.bist_active`` = 1). Spacing is counted when both hold.
3. A rejected packet loads nothing and starts no lookup. Its beats up to and
   including its eop are discarded with no further count. The next sop ends
   the discarding and is judged by these rules.
4. An accepted sop opens a packet, which closes on its eop beat or when it is
   cut. A packet of one beat has ``in_sop`` and ``in_eop`` together.
5. A beat without ``in_sop`` belongs to the open packet, and ``in_eop``
   closes it.
6. A beat without ``in_sop`` when no packet is open and no rejected packet is
   being discarded is a stray beat. It is dropped and counted.

While the clk domain is in reset, every beat is ignored without a count. Beats
that follow the reset and belong to a packet whose sop came during the reset
are stray beats.

4.2 Faults
----------

An accepted packet that is checked at edge 7 (section 4.4) is dropped when its
header length is outside 16 to 64, or else when its outer length is over 64.
A packet that passes these checks but holds no payload byte (packet bytes at
or below S) is dropped before any of its beats leaves, and its metadata word
is not sent. Nothing of a dropped packet appears on the outputs. The faults
and their counters are listed below, in order of precedence for one packet.

=======================================================  ====================================  ==================
Fault                                                    Action                                Counter
=======================================================  ====================================  ==================
sop in the cycle after an accepted sop                   packet rejected whole                 ``DROP_SPACING``
sop while BIST is requested or running                   packet rejected whole                 ``DROP_BIST``
header length outside 16 to 64                           packet dropped                        ``DROP_HEADER``
outer length over 64                                     packet dropped                        ``DROP_OUTER``
no payload byte (packet bytes at or below S)             packet dropped                        ``DROP_SHORT``
sop inside an open packet, cut packet with no payload    cut packet dropped                    ``DROP_SHORT``
byte (64 x beats received at or below S)
sop inside an open packet, cut packet with payload       payload up to its last received       ``CUT``
                                                         beat sent, ``out_err`` on the last
beat with no packet open                                 beat dropped                          ``STRAY_BEATS``
                                                                                               (one per beat)
=======================================================  ====================================  ==================

A cut packet has received 64 bytes in each of its beats, since ``in_mty`` is
read only with ``in_eop``. Every accepted packet is counted in ``PKT_IN`` and,
once it has left or been dropped, in exactly one of ``PKT_OUT``, ``CUT``,
``DROP_HEADER``, ``DROP_OUTER`` and ``DROP_SHORT``, unless ``rst_n``
intervenes.

4.3 Payload and metadata
------------------------

The payload of a packet is its bytes from S onward, P = bytes - S of them (for
a cut packet, bytes = 64 x beats received). It leaves in K = ceil(P / 64)
beats. Output beat k carries payload bytes 64k to 64k + 63, which are packet
bytes S + 64k to S + 64k + 63, so it is built from input beats q + k and
q + k + 1. The output flags follow the rules below.

================  ==============================================================
Port              Value with ``out_valid`` = 1
================  ==============================================================
``out_sop``       1 on beat 0 only
``out_eop``       1 on beat K - 1 only
``out_err``       1 on beat K - 1 of a cut packet only
``out_mty``       64 x K - P on beat K - 1, 0 on other beats
``meta_valid``    1 with beat 0 only, with ``meta_data`` the packet's metadata word
================  ==============================================================

In the last beat the payload occupies bytes 0 to 63 - ``out_mty``, and the
bytes after them are 0. A packet that leaves with
``out_eop`` and no ``out_err`` is counted in ``PKT_OUT``, and one that leaves
with ``out_err`` in ``CUT``.

4.4 Output timing
-----------------

A packet whose sop is accepted in cycle s is checked at edge s+7, the rising
clk edge at the end of cycle s+6. Output beat k leaves (``out_valid`` = 1) in
exactly cycle

    T_k = max(s + 10 + k, c_k + 7, T_(k-1) + 1)

where the last term is left out for k = 0, and c_k is the cycle in which
input beat q+k+1 arrived. If the packet has no beat q+k+1, c_k is the cycle
of its eop beat, and for a cut packet without that beat, the cycle of the sop
that cut it. The last term matters only when the eop beat completes two
output beats, which then leave in consecutive cycles. ``meta_valid`` is 1 in
cycle T_0 only. A packet whose beats arrive back to back up to beat q+1 (or
its eop) has its first beat out in cycle s+10, a latency of 10 cycles.
Packets leave in the order in which they arrived, and their output beats
never overlap.

Two examples follow, with the sop in cycle 0.

* A packet of 80 bytes with a 16-byte header, no outer header and its two
  beats in cycles 0 and 1 has S = 16, q = 0, P = 64 and K = 1. Its single
  output beat leaves in cycle max(10, 1 + 7) = 10 with ``out_sop``,
  ``out_eop``, ``out_mty`` = 0 and ``meta_valid``.
* A packet with S = 100 (q = 1) whose three beats arrive in cycles 0, 1 and
  6, the last with ``in_mty`` = 10, holds 182 bytes, so P = 82 and K = 2.
  Beat 2 completes both output beats. Beat 0 leaves in cycle
  max(10, 6 + 7) = 13, and beat 1 in cycle max(11, 6 + 7, 13 + 1) = 14 with
  ``out_mty`` = 46.

4.5 Outputs between packets
---------------------------

In a cycle with ``out_valid`` = 0, ``out_sop``, ``out_eop``, ``out_err`` and
``out_mty`` are 0, and ``meta_valid`` is 0 in every cycle but T_0.
``out_data`` and ``meta_data`` hold the value of their last transfer. They are
unknown after power-up until the first transfer and are not cleared by reset.

5 Registers
===========

5.1 Register map
----------------

Every register is 32 bits wide and is reached by word accesses only. The map
is given below. Every address not listed is unmapped.

===================  ==================  ======  ====================================================
Address              Name                Access  Content
===================  ==================  ======  ====================================================
0x0000               ``ID``              RO      0x4844_5301
0x0004               ``STATUS``          RO      BIST status, section 5.2
0x0010               ``PKT_IN``          RO      accepted sops
0x0014               ``PKT_OUT``         RO      packets sent whole (``out_eop``, no ``out_err``)
0x0018               ``DROP_SPACING``    RO      sops rejected for spacing
0x001C               ``DROP_HEADER``     RO      packets dropped for header length
0x0020               ``DROP_OUTER``      RO      packets dropped for outer length
0x0024               ``DROP_SHORT``      RO      packets dropped for no payload, cut ones included
0x0028               ``CUT``             RO      packets sent with ``out_err``
0x002C               ``STRAY_BEATS``     RO      stray beats
0x0030               ``DROP_BIST``       RO      sops rejected during BIST
0x2000 + 4p          ``RULE[p]``         RW      strip rule of profile p (section 3.4), p = 0 to 255
0x4000 + 64p + 4w    ``MAP[p][w]``       RW      descriptors 2w (bits 15:0) and 2w+1 (bits 31:16)
                                                 of profile p, w = 0 to 15
===================  ==================  ======  ====================================================

5.2 STATUS
----------

``STATUS`` reports the memory BIST, as follows.

======  ===============  ================================================================
Bits    Name             Meaning
======  ===============  ================================================================
0       ``bist_active``  BIST requested and seen by the engine, until the macros have
                         returned; table accesses end with ERROR and new sops are dropped
1       ``bist_done``    the last BIST run finished
2       ``bist_fail``    the last BIST run found a mismatch
31:3    (zero)           read 0
======  ===============  ================================================================

``bist_active`` rises one clk cycle after the synchronized BIST request, and
``bist_done`` and ``bist_fail`` are cleared at that same edge. They are also
cleared by ``rst_n`` and otherwise hold. ``bist_fail`` is set together with
``bist_done``, so ``STATUS`` never shows ``bist_fail`` without ``bist_done``.
``bist_active`` falls at the edge at which the macros return to the datapath.

5.3 Counters
------------

The counters are 32 bits wide, wrap at 2^32, and are cleared by ``rst_n`` only.
A counter read returns the value as of the clk cycle that performs the access,
so an event in that same cycle is not included. A counter includes its event
no later than 16 clk cycles after the input beat that decides it, or after the
last output beat for ``PKT_OUT`` and ``CUT``.

5.4 Tables
----------

``RULE[p]`` is one 32-bit word of the rule table, written and read as a
whole. ``MAP[p][w]`` is half of a 64-bit word of a map macro. For w below 8 it
is the low half (bits 31:0) of entry p of map macro w. For w of 8 and above it
is the high half (bits 63:32) of entry p of map macro w - 8. Map macro m
therefore holds descriptors 2m and 2m+1 in its low half and 16+2m and 17+2m
in its high half. A 64-bit map word is written through the staging register
of section 6.3, and a read of a map word returns the macro's contents, not
the staging register. Table contents are not cleared by any reset.

6 AHB-Lite Slave
================

6.1 Transfers and responses
---------------------------

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are all 1. A SEQ transfer is treated like a NONSEQ one, since every transfer
is served on its own. IDLE and BUSY transfers get a zero-wait OKAY.

A transfer that passes the checks of section 6.2 (a word access to a mapped
address, and for a write, to a table) is passed to the clk side. It holds its
data phase with wait states (``ahb_hreadyout`` = 0, ``ahb_hresp`` = 0) until
the clk side has finished it. It then ends with OKAY (``ahb_hreadyout`` = 1,
``ahb_hresp`` = 0) or with the two-cycle ERROR response (first cycle
``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, second cycle both 1), as in the
AMBA AHB-Lite Protocol Specification, section 5.1.3. At the nominal periods
(clk 0.833 ns, hclk 2.5 ns) the data phase of such an access lasts at most 16
hclk cycles, the ERROR response included. ``ahb_hrdata`` carries the read
data in the OKAY cycle of a read and is 0 in every other cycle. Outside its
own data phases the slave drives ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0.

6.2 ERROR cases
---------------

The cases that end with ERROR are listed below. An ERROR "at once" is the
two-cycle response from the first cycle of the data phase, without wait
states, and the access does not reach the clk side. The clk reset is seen
from the time that the reset flag of section 7.1 reaches the hclk side until
it is seen low again. At the nominal periods hclk sees the reset no later
than 4 hclk cycles after ``rst_n`` falls, unless the acknowledge of an
earlier reset holds it back (section 7.1). An access that ends with ERROR
changes nothing, except where the table says otherwise. The at-once cases
apply first, also while the clk reset is seen.

=====================================================  ==========================  =========================================
Case                                                   Response                    Effect
=====================================================  ==========================  =========================================
``ahb_hsize`` other than 2                             at once                     none
``ahb_haddr[1:0]`` other than 0                        at once                     none
unmapped address                                       at once                     none
write to a read-only register                          at once                     none
high map write without a matching staged low word      after wait states           none, staging unchanged
``RULE`` or ``MAP`` access while ``bist_active`` = 1   after wait states           none, staging unchanged
new access while the clk reset is seen                 after one wait state        none
access in flight when the clk reset is seen            after wait states           a write may or may not have taken
                                                                                   effect
=====================================================  ==========================  =========================================

6.3 Map word staging
--------------------

A 64-bit map word is written as two AHB words. The staging register holds a
32-bit low word, its profile, its macro and a valid bit. The writes behave as
follows.

===============================================  ======================================================
Write                                            Outcome
===============================================  ======================================================
``MAP[p][w]``, w below 8                         low word, profile p and macro w staged, valid set,
                                                 no macro write, OKAY
``MAP[p][w]``, w of 8 and above, staging valid   one macro write of {high word, staged low word} to
with profile p and macro w - 8                   entry p of macro w - 8, valid cleared, OKAY
``MAP[p][w]``, w of 8 and above, otherwise       ERROR, table and staging unchanged
===============================================  ======================================================

A second low write replaces the staged word. ``rst_n`` clears the valid bit,
and ``hresetn`` leaves the staging register as it is.

7 Resets
========

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset. Table contents are kept through every reset. At
power-up ``hresetn`` must be asserted, and ``rst_n`` must be held low for at
least two clk cycles with ``clk`` running. After power-up the resets may be
asserted at any time, alone or overlapping, and released in any order.

7.1 rst_n
---------

``rst_n`` resets the clk domain. Its effects are listed below.

=====================  ========================================================================
Item                   Behaviour
=====================  ========================================================================
Assertion              asynchronous; the internal reset acts at the second clk edge after
                       ``rst_n`` falls (the third when it falls just before an edge), and
                       the control outputs read 0 from then on
Any pulse length       a pulse that meets the flip-flops' minimum clear width resets the
                       domain for at least two clk edges
Cleared                packet state, beat buffer, metadata queue, counters, staging valid bit,
                       BIST engine with ``bist_done`` and ``bist_fail``, clk side of the AHB
                       handshake
Kept                   table contents, ``out_data``, ``meta_data``, TAP state, BIST request
Payload ports          ``out_valid``, ``out_sop``, ``out_eop``, ``out_err``, ``out_mty`` and
                       ``meta_valid`` are 0; beats on ``in_*`` are ignored without a count;
                       packets in flight are lost
AHB port               the reset is reported to hclk by a flag; once hclk sees it, an access
                       in flight ends with ERROR and a new access gets one wait state and
                       then ERROR (section 6.2)
Release                the internal reset ends after the third clk edge after ``rst_n`` rises;
                       the first beat that counts is the one sampled at the fourth edge
AHB after release      the flag stays up until hclk has acknowledged it and the clk side is
                       idle with the request line seen low; an access in that window ends
                       with OKAY, performed after the reset, or with ERROR; every access
                       whose address phase starts 16 hclk cycles or more after ``rst_n``
                       rises is served normally
BIST after release     if the BIST request is still 1, BIST runs again from the start
=====================  ========================================================================

A release that falls inside the synchronizer's recovery window may take one
further clk edge. A second ``rst_n`` that comes before hclk has finished
acknowledging the first is reported once that acknowledge has dropped. One
that ends while hclk is stopped may go unreported.

7.2 hresetn
-----------

``hresetn`` resets the AHB slave in the hclk domain. It must be low for at
least three rising hclk edges. Its effects are listed below.

=====================  ========================================================================
Item                   Behaviour
=====================  ========================================================================
Assertion              through a two-flop synchronizer; ``ahb_hreadyout`` and ``ahb_hresp``
                       are forced from the second hclk edge after ``hresetn`` falls, and the
                       slave's registers are cleared at the third
Release                in effect from the first hclk edge at which ``hresetn`` is high
                       (release is synchronous to hclk)
AHB port               ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0, driven directly by the
                       reset and not from a register; ``ahb_hrdata`` is 0 in a data phase
                       that the reset cuts short; transfers are not taken
Request in flight      a request already raised to the clk side stays raised until its
                       acknowledge returns, and the response is then discarded, so such a
                       write takes effect unless a clk reset intervenes; an access not yet
                       passed on is dropped; an access is passed on at the end of its first
                       data-phase cycle, or later while an earlier request returns to idle,
                       unless the reset has cleared the slave first
Request registers      the request address and data registers have no reset and hold
                       across ``hresetn``
Kept                   registers, counters, staging, tables, the payload ports
After release          an access in the first cycle after release is taken; it is passed to
                       the clk side once a request raised before the reset has returned to
                       idle
=====================  ========================================================================

7.3 trst_n
----------

``trst_n`` resets the TAP. It acts without ``tck``: the TAP state goes to
Test-Logic-Reset, the instruction register to IDCODE and the BIST request to
0 while ``trst_n`` is low. A running BIST is aborted, and the macros return to
the datapath once the clk side sees the request low. The tables then hold
partial BIST patterns and must be loaded again. ``tdo`` is 0. The TAP leaves
reset at the second rising ``tck`` edge after ``trst_n`` rises, so ``tms`` is
ignored at those two edges and first sampled at the third. The clk and hclk
domains are not otherwise affected.

8 Test Access Port
==================

The TAP follows the state machine of IEEE Std 1149.1-2001, clause 6. The
instruction register is 4 bits wide, captures 0001 in Capture-IR and holds
IDCODE after reset. Registers shift least significant bit first toward
``tdo``. ``tdo`` changes on the falling edge of ``tck`` and is 0 outside
Shift-IR and Shift-DR (the block has no tri-state output). There is no
boundary-scan register.

The instruction register and the ``BIST_CTRL`` register are updated at the
rising ``tck`` edge that leaves Update-IR or Update-DR, half a ``tck`` period
after the falling edge at which IEEE Std 1149.1-2001 updates them. The TAP
reaches Test-Logic-Reset through ``trst_n`` or through five ``tck`` cycles
with ``tms`` high. In that state the instruction register returns to IDCODE
and the BIST request to 0 (through ``trst_n`` at once, otherwise at the first
rising ``tck`` edge in the state), so either way of resetting the TAP aborts
a running BIST.

The instructions are listed below, and every other code selects BYPASS.

=========  ===============  ======  ==========================================================
Code       Instruction      Length  Data register
=========  ===============  ======  ==========================================================
0001       ``IDCODE``       32      0x1485_3001, captured in Capture-DR
1111       ``BYPASS``       1       captures 0
1000       ``BIST_CTRL``    1       Capture-DR loads the BIST request, Update-DR writes it
1001       ``BIST_STATUS``  11      captured in Capture-DR, Update-DR ignored
=========  ===============  ======  ==========================================================

The identification code has version 1 (bits 31:28), part number 0x4853 (bits
27:12), manufacturer field 0 (bits 11:1) and bit 0 set, which IEEE Std
1149.1-2001, clause 12, requires. The fields of ``BIST_STATUS`` are given below.

=======  ========================================================================
Bits     Meaning
=======  ========================================================================
0        done
1        fail, any mismatch
9:2      map macro m failed, bit 2 + m
10       rule table failed
=======  ========================================================================

The status bits reach the TAP through synchronizers. Done rises two clk
cycles after fail and the per-macro bits are final, so the first capture that
shows done = 1 also shows their final values, and they are stable from then
on.

9 Memory BIST
=============

The BIST tests the nine macros at once with March C- (all-0 and all-1 words,
256 addresses). It is run as follows.

1. Stop traffic, or accept that sops arriving during BIST are dropped and
   counted in ``DROP_BIST``.
2. Load ``BIST_CTRL`` with 1. Within 6 clk cycles of the update,
   ``STATUS.bist_active`` is 1, done, fail and the per-macro bits are
   cleared, new sops are dropped, and every ``RULE`` and ``MAP`` access ends
   with ERROR.
3. The engine waits until no lookup is in flight and no table access is
   requested or granted. It then switches the macro ports to itself, and
   done rises 2,565 clk cycles after the switch.
4. Read ``BIST_STATUS`` (or ``STATUS`` over AHB) until done is 1, then read
   fail and the per-macro bits.
5. Load ``BIST_CTRL`` with 0. The macros return to the datapath, and
   ``STATUS.bist_active`` falls within 6 clk cycles of the update.
6. Load every rule and map word again before traffic. After a completed run
   every word of a fault-free macro reads 0.

Done and fail hold until the next request or ``rst_n``. A TAP reset and
``rst_n`` abort a running BIST (sections 7.1, 7.3 and 8).

10 Ordering
===========

Where two requests meet on one address or resource, the outcome is as listed
below. Where the table says the order is free, either outcome can occur and
both are correct.

==================================================  =================================================================
Requests that meet                                  Outcome
==================================================  =================================================================
lookup and table access on one macro                the lookup goes first; the access takes the next cycle without a
                                                    lookup, a wait of at most one cycle
table write and a packet of that profile            the packet sees each 64-bit map word and the rule word as they
                                                    stood at its lookup edge (edge 2); every packet whose sop arrives
                                                    in or after the write's OKAY cycle sees the new word
table write to a profile with packets in flight     packets already past edge 2 are not affected; a profile changed
                                                    word by word while packets use it gives those packets a mix of
                                                    old and new words, so its traffic must be stopped first
two AHB writes to one map word                      the low write is staged and the high write stores both halves in
                                                    one macro write; until then the macro holds the old word
low writes to two different map words               the second replaces the staged word; a high write to the first
                                                    then ends with ERROR
map read while a low word is staged                 returns the macro's word, not the staged one
counter read and an event in the same clk cycle     the read returns the value before the event
events on different counters in one cycle           each counter takes its own event; the order is free
BIST request and traffic                            packets accepted before ``bist_active`` rises complete normally;
                                                    sops after it are dropped (``DROP_BIST``); whether a sop within
                                                    6 clk cycles of the update is accepted is free
BIST request and a granted table access             the access completes first; the engine waits for it
BIST and AHB table accesses                         every ``RULE`` and ``MAP`` access ends with ERROR from the
                                                    request until the macros return; register reads are served
``rst_n`` and an AHB access in flight               ERROR, or OKAY when performed before the reset acted or after it;
                                                    a read returns the values of the cycle that performed it; a write
                                                    ending with ERROR may or may not have taken effect
``hresetn`` and a clk-side access in flight         an access already raised to the clk side completes there and its
                                                    response is discarded; one not yet raised is dropped
TAP reset and a running BIST                        BIST aborted, macros returned, tables to be loaded again
AHB access and TAP access                           independent; the order is free
==================================================  =================================================================

11 Scan and Test Ports
======================

``scan_en`` and ``test_mode`` must be 0 in operation. In the RTL and the
synthesized netlist ``scan_in`` is unread and ``scan_out`` is tied to 0. The
scan chains are stitched after placement, so the hand-off netlist connects
chain i from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by
``clk`` and chain 15 by ``hclk``. ``scan_en`` opens every clock gate and
selects the scan inputs. ``test_mode`` bypasses the ``rst_n`` and ``trst_n``
synchronizers, so those pins drive their resets directly. The flip-flops
have inverting outputs, so each chain inverts once per stage.
