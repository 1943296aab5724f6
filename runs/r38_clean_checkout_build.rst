======================================================================
R38: the block built from a clean checkout
======================================================================

R38 is what ``make signoff`` gives from a clean checkout: every stage
from synthesis to sign-off in one command, ``make signoff
SIGNOFF_RUN_ARGS=--record``, in a clean clone with an empty build folder
and the files of commit 684f87d (the clone's own commit carried the same
files under an earlier message). The flow runs one repair round in the
fill stage (``HDS_ECO2`` and ``HDS_ECO3`` are off, the trial and the swap
stage are not part of it) at the pinned 14 threads. runs/signoff.csv
holds this run's figures.

R38 is not signed off: setup at SS, slew, port skew at SS and the clock
slew at TT are missed, and the pending rows list each miss with its
figure. R37 (R37 record), which met them all, is R35's build with a
second and a third repair round, each run on its own, and the swap
stage, at the commits that the R37 record names; those steps are not
part of ``make signoff``, so a clean checkout does not give R37.

=======================  =======  ==========================================
Stage                    Threads  Time
=======================  =======  ==========================================
synthesis, floorplan     14       about 3 minutes (06:41 to 06:44)
placement                14       about 9 minutes (06:44 to 06:53), no stop
tree                     14       49 minutes (06:53 to 07:43)
global route             14       27 minutes (07:43 to 08:11)
detailed route           14       64:36, peak 36.7 GB, 0 violations
fill, one repair round   14       84:20 (09:16 to 10:41), of which the
                                  whole route 71:25, peak 38.2 GB, 0
                                  violations after nine iterations
finish                   14       about 5 minutes
sign-off                 --       ``--record`` with no pending row (10:47
                                  to 11:03), then ``make signoff`` again
                                  with the pending rows (below)
=======================  =======  ==========================================

The repair round
----------------

From the fill stage's log (the flow's own readings, SS, functional
mode)::

    eco before: 167 slew and 0 capacitance violations, test controls free
    eco before: setup at SS -103.1 ps (TNS -5.375 ns), functional mode
    eco round 1 before: port skew, trunk, 23 registers, -55.3 to 71.5 ps from the mean 697.9 ps
    eco round 1: port skew, 1 input gates and 5 trunk port registers moved, 2 tapped, 3 early ones chained
    eco: 1091 cells on setup paths swapped for their SLVT twins
    eco split: setup at SS 14.8 ps (TNS 0.000 ns), functional mode
    eco after: 164 slew and 0 capacitance violations, test controls free
    eco after: setup at SS -62.9 ps (TNS -2.406 ns), functional mode

The round's reading before its whole route was +14.8 ps; after the route
it was -62.9 ps, the figure that sign-off gives. The round moved
``u_ingress/s1_cut`` from +44.3 ps to another leaf, predicting +29.3 ps;
sign-off reads it at 54.1 ps after its mean. Why the route moves setup
this far was not looked into in this run; the R35 record gives the same
pattern for R35's round.

Sign-off
--------

The first run (``--record``, pending list empty) printed::

    SIGNOFF FAIL hds (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its misses, as it printed them (func; capture and mbist are the same,
and shift too for slew)::

    fail setup/func/SS: -0.062949 ns (at least 0), u_map/g_macro[7].desc_word[54]$_DFF_P_/QN to g_extractor[15].u_extractor/window[1]$_DFF_P_/D; 73 of 26591 endpoints miss, by 2.406 ns in all
    fail slew/func/SS: 80 pins over; worst g_extractor[8].u_extractor/_2343_/A2 0.3797 ns (at most 0.32), ...
    fail slew/func/TT: 90 pins over; worst g_extractor[8].u_extractor/_2343_/A2 0.393 ns (at most 0.32), ...
    fail slew/func/FF: 164 pins over; worst g_extractor[8].u_extractor/_2343_/A2 0.422 ns (at most 0.32), ...
    fail port_skew/func/SS/clk: 0.054094 ns (at most 0.04165), u_ingress/s1_cut$_SDFF_PP0_/CLK at 0.7077, mean 0.6536; 10 of 1593 port registers over
    fail slew/func/TT: 68.135 ps (at most 60), u_ingress/lookup_d1$_SDFF_PP0_/CLK; 1 of 12962 pins over

Met in the same run, from its report: setup at TT +127.4 ps and at FF
+184.2 ps; hold at SS +5.0 ps, TT +7.7 ps and FF +1.5 ps
(``u_realigner/hdr_beat[61]`` to ``g_header[0].copy[61]``); port skew of
clk at TT 36.0 ps and FF 26.1 ps, of hclk 17.6 ps and of tck 14.5 ps at
SS; no capacitance miss; IR drop VSS 1.74% (12.2 mV), VDD 1.25%
(8.8 mV); cell area 11,104.6 um2; routing, DRC, LVS, power and the logic
checks. The project's own checks after it printed FOUR-STATE PASS,
BIST-STATUS PASS, BUMPS PASS, SLVT PASS (1.55% of 70,514 standard
cells), SCAN SHIFT PASS (16 chains, 18,499 bits), POWER RATIOS PASS
(idle 8.2% of the workload's standard-cell power at SS and 4.9% at TT,
quarter load 27.7% and 25.7%, against 15% and 40%) and CLOCKS PASS
(port-register spread 66.4 ps in the check's own reading at the slow
corner without derates; the check fails when it cannot measure, and
holds the spread to no limit, which sign-off's port-skew item does).

The second run
--------------

With the three pending rows in place, ``make signoff`` ran again on the
same build folder (11:11 to 11:29). Of the flow, only the GDS merge
(11 s) ran again, since make found its target out of date; why was not
looked into. Sign-off printed::

    SIGNOFF OPEN hds (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as the first run, and the record check passed
(19 of 19 figures within their tolerance of runs/signoff.csv). The
project's own checks printed the same verdicts as after the first run.
