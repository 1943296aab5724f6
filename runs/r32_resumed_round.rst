======================================================================
R32: a second repair round on R31's block, run on its own, with the
port-skew chains centred on the mean
======================================================================

R32 is R31's build folder (runs/r31_rebuild.rst) with one more repair
round on the block that R31's fill stage wrote. The round ran as
``make flow-eco-resume ECO_ROUND=2 FLOW_THREADS=14`` in R31's clone,
brought forward to commit 34af4ec with ``git pull`` and its files dated
back, so that make redid no finished stage; then ``make signoff
FLOW_THREADS=8 SIGNOFF_RUN_ARGS=--record`` ran the final stage and the
sign-off. Every stage before the round is R31's. A first start of the
round at be13bc5 was stopped in its extraction, before any edit, when
the chain's cells were widened (34af4ec); the rerun started again from
the kept block (6_1_fill_before2.odb), as eco_resume.tcl does.

The round took about 90 minutes, of which the whole route 76.6 minutes
on 14 threads (peak 39.9 GB; 34,684, 5,648, 4,518, 268, 115, 114, 74,
0 violations); the sign-off about 26 minutes, then the own checks.

Changes against R31's flow
--------------------------

- ``make flow-eco-resume ECO_ROUND=N`` runs a later round in a session
  of its own on the fill stage's block (flow/eco_resume.tcl, commit
  be13bc5); the repair's procedures moved to flow/eco_procs.tcl.
- The later rounds' port-skew step judges every clock gate of port
  registers, those of gates other than the data inputs' against 40 ps
  (``HDS_ECO_PORT_SKEW_GATE_AIM``): on R31's block the aim of 30 ps
  had moved ``g_extractor[5]``'s window gate 35.6 ps earlier for one
  register 38.7 ps late, on the extractor window paths that miss setup.
- A gate's group is centred on the mean by a chain at its clock pin: a
  BUFx2 at the pin behind up to three cells (HB1xp67 to HB4xp67, BUFx2,
  BUFx3, BUFx4), chosen by their delays as read at the pin, whose sum
  comes nearest the shift that puts the group's middle on the mean
  (``hds_eco_centre_gate``, commits be13bc5 and 34af4ec).

The round
---------

Extracted figures of its log (SS with the late derate, so about 7%
over sign-off's; port skew in ps from the mean clock arrival)::

    eco round2-before: 83 slew and 0 capacitance violations, test controls free
    eco round2-before: hold at FF -19.9 ps (TNS -0.056 ns), test controls free
    eco round2-before: setup at SS -55.1 ps (TNS -1.848 ns), functional mode
    port skew, u_ingress/u_gate_input/u_icg, 534 registers, -74.5 to -31.1 ps from the mean
    delays read at u_ingress/u_gate_input/u_icg/CLK (ps): HB1xp67 34.5, HB2xp67 46.3, HB3xp67 59.4, HB4xp67 73.6, BUFx2 24.0, BUFx3 21.2, BUFx4 28.1
    u_ingress/u_gate_input/u_icg/CLK behind BUFx4 and BUFx2 (49.3 ps, aimed 52.8), predicted -25.2 to 18.2 ps
    port skew, u_regs/u_gate_rdata/u_icg, 1 registers, -72.1 to -72.1 ps from the mean
    u_regs/u_gate_rdata/u_icg/CLK behind BUFx3, BUFx3 and BUFx2 (61.1 ps, aimed 72.1), predicted -11.0 ps
    eco: 691 cells on setup paths swapped for their SLVT twins
    eco round2-swapped: setup at SS -10.6 ps (TNS -0.019 ns), functional mode
    hold leftovers: 37 delay cells inserted, 1 endpoints left for their setup slack
    eco round2-estimate: hold at FF 4.1 ps, setup at SS -10.6 ps, 0 slew violations
    eco round 2: 89 cells new, resized or moved, wires of 74 nets removed for routing
    eco round2-after: 157 slew and 0 capacitance violations, test controls free
    eco round2-after: hold at FF -2.1 ps (TNS -0.002 ns), test controls free
    eco round2-after: setup at SS -53.5 ps (TNS -1.112 ns), functional mode
    port skew after: input gate -30.5 to 10.9, u_regs/u_gate_rdata -6.5, trunk -17.1 to 28.0 ps
    eco: 83 cells on setup paths swapped for their SLVT twins
    eco round2-final: 154 slew, hold at FF -2.1 ps, setup at SS -46.9 ps (TNS -0.726 ns)

The round's whole route took the estimate of -10.6 ps to -53.5 ps and
its 0 slew misses to 157, on nets that no edit touched. Read on the
round's block with its extracted parasitics (a scratch session): the
worst path runs from ``g_extractor[4].u_extractor/s4_valid`` through
``wire13979``, a BUFx24 that drives 92 loads (83.8 fF) across the unit,
to an OA21x2 that then takes 197.2 ps for 6.6 fF of load; the far loads
of that net read up to 389 ps of slew at FF. 149 of the 154 slew
misses at FF lie in five extractors (41 in ``g_extractor[4]``, 38 in
``[13]``, 35 in ``[10]``, 27 in ``[6]``, 8 in ``[12]``), on such wide
select nets. The estimate before the route had every one of them under
the limit: the route moved their wires. The split of wide nets in the
later rounds (commit 37ef40d, R33) follows from this.

Sign-off
--------

``SIGNOFF FAIL hds (not signed off): 25 passed; failed: clocks; open:
slack, electrical``. ``clocks`` failed only on its pending row: every
item under it passed, and sign-off asks for the row to go. runs/
signoff.csv was renewed with R32's figures (--record).

==================  ==============  ==============
Figure              R31             R32
==================  ==============  ==============
setup SS            -55.1 (85)      -46.9 (22)
TNS SS              -1.84 ns        -0.73 ns
setup TT            +119.1          +126.7
setup FF            +183.3          +207.0
hold SS             -20.8 (2)       +10.7
hold TT             -17.3 (2)       +9.3
hold FF             -19.9 (10)      -2.1 (1)
slew SS / TT / FF   41 / 50 / 83    79 / 103 / 154 pins
clock slew TT       50.7            49.1
port skew SS        68.1 (491)      36.6 (0), met
port skew TT        61.2 (386)      25.7 (0), met
port skew FF        58.8 (212)      26.6 (0), met
routing check       pass            pass
DRC, LVS            pass            pass
IR VSS              1.75%           1.75% (12.2 mV)
cell area           11,270 um2      11,283 um2
SLVT share          0.77%           1.85%
==================  ==============  ==============

- Port skew is met at every corner (R30 met it at TT and FF, and
  missed it at SS by 11.5 ps): the worst at SS is
  ``u_realigner/hdr_beat[353]``, 36.6 ps ahead of the mean of 685.2 ps.
- Setup at SS: ``g_extractor[4].u_extractor/s4_valid`` to
  ``window[1]``, 22 endpoints, through the wide select net above.
- Hold at FF: one endpoint, ``u_realigner/hdr_beat[220]`` to
  ``g_header[1].copy[220]``, -2.1 ps.
- Slew: worst ``clone7676/A2`` and ``g_extractor[4].u_extractor/_1678_/A1``,
  426.5 and 424.8 ps at FF.

Own checks on R32's final database (``make signoff``): four-state,
bumps, SLVT (1.85% of 72,115 cells), scan shift (16 chains, 18,486
bits) and the own clock check (port-register spread 84.3 ps in its
reading, func.sdc, slow corner, no derates) pass; power ratios pass:
idle 8.0% at SS 100 C and 4.7% at TT, quarter load 27.6% and 25.5%,
against 15% and 40%.
