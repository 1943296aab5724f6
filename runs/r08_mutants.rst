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
