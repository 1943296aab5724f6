=====================================================
hds Header Decapsulation and Metadata Strip Unit
=====================================================

-------------
Design Review
-------------

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Rows 1 to 13 are the findings of the review of the plan, and rows 14 to 19
are cases found in a later review of the plan. Every fix is part of the
specification and the interface. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named as in the specification, section 10.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Per-packet registers were overwritten at two-cycle spacing. With sops
       in cycles 0 and 2, the header copies took the second packet's header
       at edge 4, so the first packet's pass 1 windows, its pass 1 width and
       mode, and its outer length (from a rule reloaded at edge 5) all used
       the second packet's data.
     - serious
     - Header copies load at edge 3 from beat 0's buffer entry. Pass 1
       windows carry their offset, width and mode, a second rule register
       serves edge 6, and the header length is carried to edge 7. A register
       loaded at edge e feeds only edges e+1 and e+2.
     - bench ``spacing``
   * - 2
     - ``line_rate_pct`` could not be reached. A minimum packet is two beats
       in and one beat out, so a figure counted in beats reads 50 on a
       correct design against a bar of 100.
     - serious
     - The figure counts packets delivered intact over packets offered.
     - bench ``workload``
   * - 3
     - ``latency_cycles`` failed on legal gaps. With a strip offset of 100
       and beats in cycles 0, 1 and 6, the plan's own rule sends the first
       output beat in cycle 13, over the bound of 12.
     - serious
     - The figure is taken over packets without gaps up to the completing
       beat. The others are checked against the 7-cycle rule.
     - bench ``spacing`` (strip offset 100, beats in cycles 0, 1 and 6);
       gaps also in ``quarter`` and ``random``
   * - 4
     - A sop one cycle after another was rejected too late. The second
       packet loaded the header copies at edge 3 and corrupted the first
       packet's pass 0. With a sop on every cycle, lookups filled every cycle
       and an AHB table access waited for the whole burst.
     - serious
     - The spacing check is made at edge 1 against the last accepted sop. A
       rejected sop loads nothing and starts no lookup.
     - bench ``errors`` (table reads took 6 wait states with a sop on every
       cycle, against 5 without traffic)
   * - 5
     - A sop without an eop after output had begun. Packet A (strip offset
       80) sent beats in cycles 10 and 11, and B's sop in cycle 12 showed
       that A never ended, which left an open packet on the output. A
       strip-past-end drop decided after edge 7 left a stale metadata word
       in the queue.
     - serious
     - A new sop cuts the open packet, whose last beat carries ``out_eop``
       and ``out_err``. Strip past end is decided at beat q+1 or the eop,
       before any output beat, and cancels the queue entry.
     - bench ``errors``
   * - 6
     - Clock gates blocked the synchronous reset. At power-up ``out_valid``
       could come up 1 with its gate closed, so ``rst_n`` did not clear it.
       A reset in mid-traffic missed every closed gate.
     - serious
     - A domain's reset forces every clock-gate enable in that domain on,
       apart from the gates of registers that have no reset and must hold
       through one (``out_data``, ``meta_data``, the AHB read data and the
       AHB request registers).
     - bench ``resets`` (reset with every gate closed); four-state
       simulation ``make check-fourstate`` (no control output unknown
       after reset); sign-off ``gatesim`` on the synthesized and the
       global-route netlists of run R12, every bench run from three random
       starts and from all ones, and on the synthesized and final
       netlists of run R15, all 11 bench runs on each
   * - 7
     - A reset of one domain alone broke the AHB crossing. A synchronizer on
       the release of ``hresetn`` lost the first transfer after release. A
       one-cycle ``rst_n`` pulse could be missed in hclk, so a served write
       ran twice or ended with ERROR after taking effect.
     - serious
     - The release of ``hresetn`` is taken directly, since it is synchronous.
       A clk reset is reported to hclk by a flag held until hclk has seen
       it. An access in flight then ends with ERROR, and a write that ends
       with ERROR may or may not have taken effect. A request is served only
       after the request line has been seen low once. The flag is raised only
       after the previous acknowledge has dropped, and falls only with the
       clk side idle and the request line seen low.
     - bench ``resets``
   * - 8
     - The bump plan gave each rail twice the bumps that a 50 um pitch
       allows (rails offset by 25 um), so the computed drop would be about
       half of the real one.
     - serious
     - One 50 um array with VDD and VSS alternating as a checkerboard, given
       to sign-off as feed points over each bump's footprint.
     - ``make check-bumps`` (feed points on one 50 um checkerboard);
       sign-off ``ir`` with those feed points on the routed blocks of runs
       R14 and R15: 4.27% on VSS and 2.96% on VDD against 2.4%, still open
   * - 9
     - The strip term's field index depended on the extractor count. Index
       18 is a pass 1 field at 16 extractors and a pass 0 field at 20.
     - minor
     - Term indices are limited to fields 0 to 15, which are pass 0 fields
       at every allowed count.
     - bench ``spacing`` (every field index in both terms, field 15
       included)
   * - 10
     - BIST started with a packet in flight. The lookup at edge 2 read the
       engine's data, and the packet left with bad metadata and no drop.
     - minor
     - A BIST request stops new packets, waits until no lookup is in flight,
       and then switches the macro ports.
     - bench ``bist``
   * - 11
     - The datapath root gate was enabled straight from ``in_valid``. A gate
       near the root is clocked 250 to 330 ps ahead of the leaves, which left
       -70 to +45 ps at SS.
     - minor
     - The input and profile registers have their own gate on ``in_valid``
       off the trunk. The root gate opens from ``dp_open``, one register
       beside it that is loaded a cycle ahead (section 7.1 of the
       specification).
     - gating checks in run R12 at global route, func mode: the root gate
       +99.1 ps setup at SS and +305.1 ps hold at FF, the worst clk gate
       +2.9 ps (a realigner entry); on the routed block of run R15 with
       the flow's extraction of its final database and 5% OCV, each corner
       in a session of its own: the root gate +118.1 ps setup
       at SS and +291.4 ps hold at FF, every gate enable's hold at FF
       +45.6 ps or more, and two gate enables that miss setup at SS, the
       strip unit's gate (-43.5 ps) and one realigner entry's (-7.0 ps),
       open under the setup row of signoff/pending
   * - 12
     - The power ratios were to be measured at TT only, while the targets
       hold at SS 100 C, where SLVT leakage is about six times that at TT.
     - minor
     - Both ratios are reported at SS 100 C, which binds, and at TT.
     - ``make check-power`` on the R12 global-route netlist with estimated
       parasitics: idle 7.4% and quarter 27.6% at SS 100 C, 4.4% and 25.7%
       at TT; on the routed netlist of run R15 with extracted parasitics:
       idle 7.2% and quarter 27.5% at SS 100 C, 4.2% and 25.6% at TT,
       while the check fails on five load pins of one cloned clock gate
       that its parasitics miss
   * - 13
     - The core size did not follow from its own inputs (29,100 um2 against
       29,721 um2).
     - minor
     - One cell count and area: 50,000 cells, 8,280 um2, core about
       30,300 um2, about 220 x 138 um.
     - first synthesis: 63,307 cells and 8,791 um2 of standard cells at 16
       extractors, so the core is (8,791 + 5,969) / 0.47 = 31,405 um2, about
       224 x 140 um; the outline of the flow's floorplan step is in the run
       table
   * - 14
     - ``trst_n`` could not reset the TAP while TCK was stopped. A
       synchronous TAP reset needs tck edges, so a BIST request stayed set
       and the macros stayed with the engine.
     - serious
     - The TAP state, the instruction register and the BIST request use an
       asynchronous reset from the ``trst_n`` synchronizer.
     - bench ``bist`` (``trst_n`` pulsed with ``tck`` stopped)
   * - 15
     - The asynchronous assertion of ``rst_n`` reached synchronous resets and
       clock-gate enables untimed. The synchronizer's output fell in
       mid-cycle, so registers could take the reset at different edges and
       gate enables could change inside the gates' setup window.
       ``hresetn``, taken directly, had the same fault on assertion.
     - serious
     - A timed flip-flop stage follows the ``rst_n`` synchronizer. The
       assertion of ``hresetn`` passes a two-flop synchronizer, and its
       release stays synchronous, so the first transfer after release is
       still served.
     - bench ``resets``; constrained timing of the reset stage in every
       mode
   * - 16
     - A packet cut short before its strip offset. A sop arrives after one
       beat of a packet with a strip offset of 100, so the cut packet has no
       payload byte to carry ``out_eop`` and ``out_err``, and its metadata
       word stays queued.
     - serious
     - The new sop ends the open packet. With no payload byte it is dropped,
       its metadata cancelled and ``DROP_SHORT`` counted. Otherwise it is
       cut, with ``out_err`` on its last beat.
     - bench ``errors``
   * - 17
     - ``hresetn`` cleared the address and data of a pending write while the
       clk side was still reading them, so the write could land on another
       register with other data.
     - serious
     - The request line and the request address and data registers are kept
       through ``hresetn``. The line stays up until its acknowledge returns,
       and a new request starts only after that.
     - bench ``resets`` (``hresetn`` at seven points through a pending rule
       write, neighbouring words read back)
   * - 18
     - Writing only the upper half of a map word stored it beside whatever
       low word was staged, even one of another profile or macro.
     - minor
     - The staging register keeps profile, macro and a valid bit. A high
       write that does not match ends with ERROR and changes nothing.
     - bench ``ahb``
   * - 19
     - An AHB table access during BIST was undefined. A write could break
       the March pattern and report a false failure, or be lost without an
       error.
     - minor
     - Every table access ends with ERROR from the BIST request until the
       macros return. The switch to the engine waits for any granted access.
     - bench ``bist``
