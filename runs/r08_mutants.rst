======================================
R08: mutants and coverage of the bench
======================================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the bench must catch 85% and 70% of them. The
default draw, run by CI on commit 0bde8af, gives::

    PASS  mutants      2 of 2 items passed, 159 s
    all:     90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Two more draws were run on the same bench while it was written, with
``--seed 2`` (26 of 30, exactly at the bar, and 20 of 20) and ``--seed 3``
(28 of 30, and 19 of 20).

The RTL changed at commit 6d59a00, where the datapath root gate takes its
enable from a register. On that commit the sign-off proof finishes for the
``a_owned`` mutant and reports it equivalent, and the other two survivors
stay. The survivors were then taken one by one, with the RTL left as it is.
The table below gives the answer to each.

=========================================================  =============================================
Survivor                                                    Answer
=========================================================  =============================================
Clock of a pass-1 field gate in extractor 8 inverted        Not answered, because no input sequence shows
                                                            it at the ports. The inverted clock loads
                                                            ``field_p1`` at the falling edge in cycle 5
                                                            instead of at edge 6. The pass 1 window that
                                                            feeds it changes only at rising edges, so the
                                                            value loaded is the same. The metadata queue
                                                            is its only reader and takes it at edge 7,
                                                            and the next packet's fields load at edge 8
                                                            or later. A queue write at edge 6 would need
                                                            a sop one cycle earlier, which the ingress
                                                            drops, or ``rst``, and every entry written in
                                                            reset is written again before it is read.
                                                            The gate's latch holds a low enable whenever
                                                            the unit clock stops, so no extra load
                                                            occurs.
``a_owned`` stuck at 1 in the realigner's ``short_a``       Redundant, and now proved equivalent by the
                                                            sign-off command. When ``a_owned`` is low,
                                                            ``short_0`` or ``short_1`` already sets
                                                            ``drop_short``, and ``issue`` is held low by
                                                            its own ``a_owned`` term.
``lookup`` stuck at 1 in the rule macro's chip enable       Caught by a new check in both macro models,
                                                            which fails a run when one word is read in
                                                            four cycles running. The macros are enabled
                                                            only for lookups, table accesses and BIST
                                                            (hds Specification, section 7.1). Lookups are
                                                            at least two cycles apart, a table access
                                                            takes one cycle and BIST never reads one word
                                                            twice in a row, so a word is read in at most
                                                            three cycles running. With the mutant the
                                                            rule macro reads ``tbl_addr`` in every cycle.
=========================================================  =============================================

The redundancy of the second survivor was also checked on its own module.
Yosys ``equiv_make``, with ``short_a`` left out of the matching, and
``equiv_simple`` on ``hds_realigner`` against its mutated copy, with the
registers as cut points, report::

    Found 15648 $equiv cells in equiv:
      Of those cells 15648 are proven and 0 are unproven.
      Equivalence successfully proven!

The same script reports one unproven cell (``issue``) when ``a_owned`` is
held at 1 in ``issue`` instead, which shows that it can fail.

With the model check, the idle run stops on the third survivor at once::

    [5000] %Error: fakeram7_256x32.v:48: Assertion failed in hds_tb.dut.u_strip.u_sram.u_ram: macro enabled to read word 255 in four cycles running

The check in the map model catches the mutant of the ``--seed 2`` draw that
holds the chip enable of map macro 0 at 1. Every bench run passes with the
check in place, and the eleven runs take 1.4 s together.

The mutant check on the RTL of commit 6d59a00, with the bench before and
after the model check, gives the counts below. Proved equivalents are given
in parentheses.

==============  ===================  ===================  ===================  ===================
Draw            All, before          All, after           Control, before      Control, after
==============  ===================  ===================  ===================  ===================
default         28 of 30 (1)         29 of 30 (1)         20 of 20 (2)         20 of 20 (2)
``--seed 2``    25 of 30 (2), fails  26 of 30 (2)         19 of 20 (1)         19 of 20 (1)
``--seed 3``    28 of 30 (1)         28 of 30 (1)         19 of 20 (0)         19 of 20 (0)
==============  ===================  ===================  ===================  ===================

The extractor clock survivor remains in the default draw. The ``--seed 2``
draw keeps four survivors in all modules and one in control logic, and
stands exactly at the bar. Gate-level simulation was not run with the new
check. Before reset acts, a netlist's random start can drive the enables
for at most three cycles, which the check allows.

Coverage by all bench runs, from ``make coverage`` on commit 0bde8af, is
given below. It was not run again for the model check, which adds no RTL::

    PASS  coverage     3 of 3 items passed, 51 s
    lines_percent 99.7, branches_percent 98.9

R16: reset pulses between rising edges
--------------------------------------

The extractor clock survivor needed a sequence that shows a load at a
falling edge at the ports, since the bench reaches no register inside the
block. In ``test_mode`` the clk domain's reset follows ``rst_n`` directly
and stays synchronous (hds Specification, section 6), and nearly every
clk-domain gate enable includes ``rst``. The ``resets`` run now ends with
60 packets in ``test_mode`` while ``rst_n`` is pulled low from a quarter
period before each falling clk edge to a quarter period after it. Every
output beat, metadata word, counter and AHB response must match the model
as if ``rst_n`` had stayed high. A register that loads at a falling edge
takes the pulse that no rising edge sees.

The bad input ``tests/cases/extractor_field1_falling_edge.patch`` clocks
the pass 1 field gate of extractor 8 on the falling edge. The bench fails
on it in the ``resets`` run only::

    ERROR 1959.632 ns, clk cycle 2352: packet 62 (sop cycle 2342) output beat 0: meta_data field 24 is ff65, expected 2892

The mutant check, before and after the new sequence, on the RTL of
6d59a00 (proved equivalents in parentheses):

==============  ===================  ===================  ===================  ===================
Draw            All, before          All, after           Control, before      Control, after
==============  ===================  ===================  ===================  ===================
default         29 of 30 (1)         30 of 30 (1)         20 of 20 (2)         20 of 20 (2)
``--seed 2``    26 of 30 (2)         26 of 30 (2)         19 of 20 (1)         19 of 20 (1)
==============  ===================  ===================  ===================  ===================

The ``--seed 2`` draw still stands exactly at the bar. Its survivors are
``s5_term1_select[0]`` stuck at 0 in the strip unit, the entry-valid
reduction stuck at 0 in the metadata unit's ``busy``, ``a_visible`` stuck
at 1 and ``stage2_mty[2]`` stuck at 0 in the realigner, and, in control
logic, ``s6_valid`` inverted in the metadata unit. They have not been
answered. With the new sequence ``make bench`` passes (16 of 16 items)
and ``make coverage`` gives 99.7% of lines and 99.3% of branches.
Sign-off's gate-level bench, ``signoff run signoff/hds.toml --only
gatesim`` at commit 752b1f3, ran all 11 bench runs with the new sequence
on the synthesized and final netlists of R15::

    PASS  gatesim      22 of 22 items passed, 190 s

R18: survivors of the other draws
---------------------------------

The ``--seed 2`` and ``--seed 3`` draws on the RTL of commit ef67d89, with
the bench of R16, leave eight survivors between them. Each was traced from
its place in ``mutants/mutants.csv`` to the ports. Three are caught by new
checks, and the other five change no output. The table below gives the
answer to each, by draw and mutant number.

=====  =================================================  ===========  ==================================================
Draw   Survivor                                           Verdict      Answer
=====  =================================================  ===========  ==================================================
2, 8   ``s5_term1_select[0]`` stuck at 0 in bit 8 of      caught       Term 1 on field 0 loses bit 8 of the field, so a
       the strip unit's term 1 select                                  field of 256 adds 0 instead of making an
                                                                       outer-length error. The
                                                                       term sweep of the ``spacing`` run used 7-bit
                                                                       fields. A second profile with 16-bit fields now
                                                                       sends, for every field index in both terms, one
                                                                       packet with each of bits 7 to 15 set alone, each
                                                                       an outer-length error that must be dropped.
2, 9   ``|entry_valid`` stuck at 0 in the metadata        power only   See below.
       unit's ``busy``
2, 21  ``a_visible`` stuck at 1 in the realigner          equivalent   See below.
2, 23  ``stage2_mty[2]`` stuck at 0 in the realigner's    caught       Only the bytes after the payload of a last beat
       ``keep_byte``                                                   change, up to four more of them kept. The
                                                                       interface now gives them as 0, and the bench
                                                                       checks them on every eop beat.
2, 90  ``s6_valid`` inverted as the condition of the      power only   See below.
       metadata queue's valid write (control)
3, 27  ``tables_busy`` stuck at 1 in the register unit    power only   See below.
3, 28  ``STATE_WAIT`` read as ``STATE_IDLE`` in the       caught       See below.
       enable of the BIST engine's clock gate
3, 95  reset lost on ``s3_valid`` of extractor 2          equivalent   See below.
       (control)
=====  =================================================  ===========  ==================================================

The BIST engine clears its address and element registers in every cycle in
which it is not running and its gate is open. A run aborted by a TAP reset
leaves them in mid-sequence. The RTL clears them in the wait state, where
the table clock runs because ``bist_active`` is set. The mutant clears them
only in the idle state, where the table clock runs only for an AHB access,
so a request that follows the abort with no AHB access between resumes at
the aborted address. The ``bist`` run now aborts a run in its first element
with ``trst_n``, requests a new one through the TAP without touching the
AHB port, and fails if done comes less than 2,560 clk cycles after the
update, the number of operations of March C- (hds Specification, section
9.4). The mutant check's run of this mutant reports::

    ERROR 22358.700 ns, clk cycle 26841: BIST after an aborted run was done 2383 clk cycles after its request, a whole run takes 2560

The first sequence tried polled ``STATUS`` between the abort and the new
request. The read opens the table clock through ``tables_busy``, which
clears the registers in the idle state, and the mutant passed.

The two power-only survivors of the metadata unit act on ``busy``, which
is read only by the enable register of the datapath root gate. The unit's
queue valid bits are on ``clk``. Its entries load with ``s6_valid`` and its
output register with ``meta_load``. ``s6_valid`` follows ``s5_valid``, a term
of ``busy`` itself, and ``meta_load`` follows ``stage1_valid``, a term of the
realigner's ``busy``, both a cycle earlier, which is when the enable register
loads. The entry-valid term is therefore never the only one that opens a
needed clock pulse. With the valid term stuck at 0 the gate closes a cycle
early after a packet dropped for no payload. With the valid write inverted
the bits are set in almost every cycle, so the gate stays open. Every
register behind the gate sits behind a unit gate of its own, whose enable
the root enable covers in every cycle but the first of a reset. An extra
pulse in that cycle loads registers without a reset, which are written
again before they are read, and ``out_data`` and ``meta_data`` leave ``rst``
out of their enables.

``tables_busy`` is read only by the enable of the table clock gate. Held at
1, it runs the table clock in every cycle. The staging, access, read data
and engine registers behind that clock have their own gates. The BIST
compare registers load in more cycles, but the engine collects them only
while it runs or drains, when the table clock runs in either case. The
engine registers that an extra pulse may clear in the idle state are
cleared in the wait state anyway before the engine runs, and the engine
drives the macros only while it runs.

``a_visible`` is read only by ``issue``, where it is ANDed with ``a_closed |
b_visible``. Closed entries are a subset of visible ones under the same
select, so ``a_closed`` implies ``a_visible``. Beats are written in arrival
order into consecutive entries. They are released from the head only,
because an issue or a drop for no payload frees the entries from the head
up to A or B, and a drop at edge 7 frees the head packet's entries, which
lead the held ones. The held entries are therefore one run from
``head_ptr``, and since an entry turns visible two cycles after its write,
the visible entries lead that run. Entry B follows entry A, and
both lie within the four entries from the head, so B visible implies A
visible. The run stays whole as long as no write meets a held entry, which
the realigner's own assertion checks in every bench run. A bounded model
check of the ingress and realigner RTL, with the strip unit as any drop
decision and any offset from 16 to 128 at edge 7, found no counterexample
to ``issue`` with ``a_visible`` low and the other terms high, nor to the
realigner's assertions, in its first 40 steps (20 clk cycles, reset
included). A PDR proof of the same model was stopped after seven minutes
without a result.

The extractor's ``s3_valid`` takes ``start``, which the ingress clears at
the first reset edge, so the lost reset leaves it set for at most the cycle
after that edge. A reset through the synchronizer lasts at least two edges
(hds Interface, section 7.1), and ``rst`` itself opens every gate that
``s3_valid`` opens in that cycle. In ``test_mode`` a ``rst_n`` pulse across
one edge leaves a pass in extractor 2 as if a packet had been accepted two
cycles before the first that can follow the reset. It loads only the
extractor's window and field registers, which the next packet loads again
before the strip unit and the metadata queue read them, as for any two
packets two cycles apart.

The bytes after the payload of a last beat were unspecified. The output
register masks them with ``keep_bit``, from ``stage2_mty``, so they leave as
0. The hds Interface, section 4.3, now gives them as 0, and the bench
compares them with 0 on every eop beat. The bad input
``tests/cases/realigner_bytes_past_payload.patch`` takes the mask out, and
all eleven runs fail on it, for example::

    ERROR 666.816 ns, clk cycle 800: packet 0 (sop cycle 786) output beat 4: out_data byte 33 past the payload is 93, expected 00
    ERROR 1897.157 ns, clk cycle 2277: packet 400 (sop cycle 2262) output beat 5: out_data byte 24 past the payload is 7e, expected 00

The mutant check before and after the new checks, on the RTL of ef67d89,
gives the counts below. Proved equivalents are given in parentheses.

==============  ===================  ===================  ===================  ===================
Draw            All, before          All, after           Control, before      Control, after
==============  ===================  ===================  ===================  ===================
default         30 of 30 (1)         30 of 30 (1)         20 of 20 (2)         20 of 20 (2)
``--seed 2``    26 of 30 (2)         28 of 30 (2)         19 of 20 (1)         19 of 20 (1)
``--seed 3``    28 of 30 (1)         29 of 30 (1)         19 of 20 (0)         19 of 20 (0)
==============  ===================  ===================  ===================  ===================

The ``--seed 2`` draw after the change reports::

    PASS  mutants      2 of 2 items passed, 404 s
            note: survivor 9 (all): rtl/hds_metadata.sv:93: '|entry_valid' stuck at 0 in 's3_valid | s4_valid | s5_valid | s6_valid | (|entry_valid)', in the logic of u_metadata.busy
            note: survivor 21 (all): rtl/hds_realigner.sv:329: u_realigner.a_visible stuck at 1
            note: survivor 90 (control): rtl/hds_metadata.sv:66: u_metadata.s6_valid inverted as the condition of 'entry_valid_next[write_pointer] = 1'b1;', in the logic of u_metadata.entry_valid_next

With the new checks the checks of ``make bench`` pass (lock, design and 16 of 16 bench
items, the eleven runs taking 1.7 s of simulation together) and ``make
coverage`` gives 99.7% of lines and 99.3% of branches. Gate-level
simulation was not run with the new checks. The hds Specification, section
10, still says that the bench leaves the bytes after the payload out, and
needs the same change as the interface.

Survivors after the RTL mends
-----------------------------

The default draw on the RTL of commit 16f1cb2, which mends the BIST abort
and status crossing, ``hresetn`` reassertion, ``rst_n`` during ``hresetn``
and ``meta_data`` at reset, was run with the bench of e54520c. It caught
29 of 30 in all modules and 18 of 20 in control logic, with two more
proved equivalent. Each survivor was traced from ``mutants/mutants.csv``
and the mutated netlist to the ports. Two are caught by new checks in the
bench of commit 87ef3ae, and one is redundant.

======  =================================================  ===========  ==================================================
Number  Survivor                                           Verdict      Answer
======  =================================================  ===========  ==================================================
18      ``a_owned`` stuck at 1 in the realigner's          redundant    The argument of R08 still holds, since the
        ``short_a``                                                     realigner has not changed. ``short_a`` and its
                                                                        mutant differ only when ``a_owned`` is low.
                                                                        ``short_0`` or ``short_1`` then already sets
                                                                        ``drop_short``, and ``issue`` is held low by its
                                                                        own ``a_owned`` term, so the mutant changes no
                                                                        signal of the module in any state.
91      ``!table_start`` stuck at 1 in the register        caught       See below.
        unit's ``serve_now`` (control)
95      the clear of ``settle_q`` lost in the BIST         caught       See below.
        engine (control)
======  =================================================  ===========  ==================================================

With ``serve_now`` set for a table access, the register unit raises its
acknowledge in the cycle the access starts, with the register that shares
the access's low address bits as read data. The table's own read data
replaces it three or four clk cycles later, before the acknowledge has
crossed the two hclk flip-flops, so normal reads pass. An ``rst_n`` that
acts in between clears the table access before it is done, but hclk may
already have taken the early acknowledge, and the read ends with OKAY and
the wrong word. The ``resets`` run now reads ``RULE[40]`` and
``MAP[8D][8]`` in turn 16 times, with a one-period ``rst_n`` pulse that
starts 0 to 15 clk cycles into the data phase. Each read must end with
ERROR, or with OKAY and the table word (hds Interface, section 10). The
unchanged RTL gives OKAY in 9 of the 16. The mutant fails::

    ERROR 5576.200 ns, clk cycle 6694: AHB read 2100 with rst_n from 4 clk cycles into its data phase: OKAY with 48445301, expected 6c94c86e

Without its clear, ``settle_q`` keeps shifting through a reset. The
engine's last drain edge loads a 1 into it, and ``done_q`` takes it two
edges later. The clear of ``done_q`` still acts at every reset edge, and
``rst_n`` resets the clk domain for at least two edges (hds Interface,
section 7.1), so the bit survives only a reset of exactly two edges that
starts at the last drain edge. A new request would also clear ``done_q``
at the first edge after the reset, so the request must be gone by then.
Only ``trst_n``, which acts without ``tck``, can drop it in a chosen clk
cycle. The ``bist`` run now ends with five runs on an idle block, each
cut by ``rst_n`` and ``trst_n`` together in the clk cycle 2,563 to 2,567
cycles after the update. ``STATUS`` must then read 0 (hds Interface,
sections 5.2 and 7.1). The mutant leaves ``bist_done`` set after the
pulse at cycle 2,565::

    ERROR 52848.700 ns, clk cycle 63444: STATUS after rst_n and trst_n at cycle 2565 of a BIST run: 00000002, expected 00000000

Both mutants were first applied by hand to a copy of the RTL and failed
there with the same lines as in the mutant check. The sign-off proof of
survivor 18 gave no verdict again. Its log is empty after the 20 s limit,
and its PDR run stopped in frame 2. The module check of R08 was repeated
on ``hds_realigner`` against a copy with ``a_owned`` held at 1 in
``short_a``. It finished in 125 s and reports::

    Found 15648 $equiv cells in equiv:
      Of those cells 15648 are proven and 0 are unproven.
      Equivalence successfully proven!

Holding ``a_owned`` at 1 in ``issue`` instead leaves ``issue`` unproven,
as before.

The mutant check on the RTL of 16f1cb2, before and after the new checks,
gives the counts below. Proved equivalents are given in parentheses.

==============  ===================  ===================  ===================  ===================
Draw            All, before          All, after           Control, before      Control, after
==============  ===================  ===================  ===================  ===================
default         29 of 30 (0)         29 of 30 (0)         18 of 20 (2)         20 of 20 (2)
==============  ===================  ===================  ===================  ===================

The check after the change reports::

    PASS  mutants      2 of 2 items passed, 314 s
            note: survivor 18 (all): rtl/hds_realigner.sv:373: u_realigner.a_owned stuck at 1 in 'first_now & a_owned', in the logic of u_realigner.short_a

The checks of ``signoff run --only lock,design,bench`` pass (16 of 16
bench items). The eleven runs take 2.2 s of simulation together. The
``bist`` run goes from 45 to 58 us simulated (1.0 s) and its watchdog
from 70 to 90 us, and ``resets`` from 6 to 7 us (0.12 s). The
``--seed 2`` and ``--seed 3`` draws, coverage and gate-level simulation
were not run with the new checks.

The ``--seed 2`` and ``--seed 3`` draws were then run on the RTL of 16f1cb2.
With the bench of a5af780 the ``--seed 2`` draw keeps survivors 9, 21 and
90, answered in R18, and one more. The ``--seed 3`` draw, run with the new
check below, keeps one survivor, which R18 answered under another number.
The table below gives the answer to both.

=====  =================================================  ===========  ==================================================
Draw   Survivor                                           Verdict      Answer
=====  =================================================  ===========  ==================================================
2, 27  ``hresetn`` stuck at 1 in the AHB slave's          caught       See below.
       ``released_q``
3, 96  reset lost on ``s3_valid`` of extractor 2          equivalent   The mutant 95 of R18, drawn again under a new
       (control)                                                       number. In the mutated netlist ``s3_valid``
                                                                       loads ``start`` at every edge, as there. The
                                                                       extractor, the ingress and the reset
                                                                       synchronizer have not changed since ef67d89,
                                                                       and ``dp_open`` still takes ``rst``, so the
                                                                       argument of R18 holds.
=====  =================================================  ===========  ==================================================

With survivor 27, ``released_q`` loads ``!hresetn_sync`` alone. It rises
at the edge after the synchronizer shows the reset, and ``slave_rst`` falls
again, so the slave is cleared once and then takes transfers while
``hresetn`` is still low. The hds Interface, section 7.2, holds
``ahb_hreadyout`` at 1 and ``ahb_hresp`` at 0 during the reset and takes no
transfer. The ``resets`` run now ends with ``hresetn`` low for four hclk
edges, then a write of a new word to ``RULE[5]``, a read of it and an ID
read, back to back, with the release four edges after the last. Both
outputs are checked at every falling hclk edge until the release. Each
transfer must end in its first data-phase cycle with OKAY, and ``RULE[5]``
must read its old word after the release. The mutant was first applied by
hand to a copy of the RTL, where the ``resets`` run fails with the same
line as in the mutant check::

    ERROR 7004.850 ns, clk cycle 8409: AHB 6 hclk edges into hresetn, transfers presented: hreadyout 0 hresp 0, expected 1 0

The mutant check on the RTL of 16f1cb2, before and after the new check,
gives the counts below. Proved equivalents are given in parentheses. The
``--seed 3`` draw was not run before the change.

==============  ===================  ===================  ===================  ===================
Draw            All, before          All, after           Control, before      Control, after
==============  ===================  ===================  ===================  ===================
``--seed 2``    27 of 30 (3)         28 of 30 (3)         19 of 20 (1)         19 of 20 (1)
``--seed 3``    not run              30 of 30 (2)         not run              19 of 20 (0)
==============  ===================  ===================  ===================  ===================

The two draws after the change report::

    PASS  mutants      2 of 2 items passed, 272 s
            note: survivor 9 (all): rtl/hds_metadata.sv:93: '|entry_valid' stuck at 0 in 's3_valid | s4_valid | s5_valid | s6_valid | (|entry_valid)', in the logic of u_metadata.busy
            note: survivor 21 (all): rtl/hds_realigner.sv:329: u_realigner.a_visible stuck at 1
            note: survivor 90 (control): rtl/hds_metadata.sv:66: u_metadata.s6_valid inverted as the condition of 'entry_valid_next[write_pointer] = 1'b1;', in the logic of u_metadata.entry_valid_next

    PASS  mutants      2 of 2 items passed, 230 s
            note: survivor 96 (control): rtl/hds_extractor.sv:67: u_rst_sync.rst_out_n stuck at 1 in 'if (rst) begin', in the logic of g_extractor[2].u_extractor.s3_valid

The proof of survivor 96 gave no verdict within its 20 s limit, and its log
is empty. The ``tables_busy`` mutant of R18, number 27 of this draw, is now
proved equivalent. With the new check the checks of ``signoff run --only
lock,design,bench`` pass (16 of 16 bench items). The eleven runs take 1.9 s
of simulation together, and ``resets`` still ends near 7 us (0.11 s).
Coverage and gate-level simulation were not run with the new check.

The reset flag loop's ``rst_long`` (RTL of 1eed23f)
----------------------------------------------------

The default draw on the RTL of 1eed23f, with the bench before the check
below, kept one survivor in the control draw::

    PASS  mutants      2 of 2 items passed, 97 s
            note: survivor 91 (control): rtl/hds_regs.sv:328: bit 12 of a constant inverted in 'rst ? {rst_age_q[RST_LONG-2:0], 1'b1} : '0', in the logic of u_regs.rst_age_q (Yosys's $mux, pin B, bit 12 of 16)

Its report was overwritten by the next run, so the counts of that run
are not given. With the mutant, ``rst_age_q`` keeps bit 12 set outside
the reset, so ``rst_long`` acts after three edges of any later reset. A
short ``rst_n`` that comes while the acknowledge of the previous reset
is still high in clk then raises the flag at once, and the flag falls
again as soon as the reset ends, on the stale acknowledge, before hclk
has seen it. The hds Interface, section 6.2, lets the acknowledge of an
earlier reset hold a reset back, not hide it. The ``resets`` run now
has a long ``rst_n`` (20 clk cycles) followed, 4 to 19 clk cycles after
its release, by one of 2 or 3 clk cycles, 32 placements in all; ID reads
run back to back from 4 clk cycles after the second release for 40 hclk
cycles, and at least one must end with ERROR. Applied by hand to a copy
of the RTL, the mutant fails the run at the first placement::

    ERROR 6996.200 ns, clk cycle 8399: rst_n of 2 clk cycles, 4 clk cycles after the release of a long one: no ERROR in 40 hclk cycles of reads, the AHB slave never saw it

On the RTL of 1eed23f the run passes (``second rst_n while the
acknowledge is high: 0 of 32 placements unseen by the AHB slave``), and
placements with the second ``rst_n`` 0 to 3 clk cycles after the release
are left out: the internal reset ends 3 clk edges after a release, so
there the two resets are one. With the new check, ``make bench`` passes
(16 of 16 items) and ``make coverage`` gives 675 of 677 lines and 276 of
278 branches. The mutant check gives:

==============  =====================  =====================
Draw            All                    Control
==============  =====================  =====================
default         30 of 30 (1)           20 of 20 (2)
``--seed 2``    28 of 30 (3)           19 of 20 (1)
``--seed 3``    30 of 30 (2)           19 of 20 (0)
==============  =====================  =====================

The survivors of ``--seed 2`` (9, 21 and 90) and ``--seed 3`` (96) are
the ones that the same draws kept on the RTL of 16f1cb2 (above). Gate-level simulation was
not run with the new check before the layout of this RTL.
