# hds: header decapsulation and metadata strip unit

The hds block is one slice of a fabric egress processor, placed eight times
on a line card, once per 400GbE egress pipeline. It takes a packet-aligned
stream of 512-bit beats at one beat per cycle, reads the 16- to 64-byte
system header of each packet, unpacks 32 bit-granular metadata fields into a
512-bit metadata word through eight unpack-map SRAMs and sixteen two-pass
extractors, removes the system header and up to 64 bytes of outer headers
found from a rule-table SRAM, and sends the payload out realigned to byte 0
with the metadata beside its first beat. A 32-bit AHB-Lite port on a 400 MHz
clock loads the tables and reads the counters; memory BIST and an IEEE 1149.1
TAP are part of the block. It is one flat level in ASAP7, clocked at
1.2 GHz, with about 62,000 standard cells at synthesis and nine fakeram
macros.

![hds routed, run R34](doc/images/hds_routed.png)

The picture shows the routed and repaired block of run R34, drawn by
`make layout-picture` from its final database without fill, taps and the
supply mesh: the eight map macros as four facing pairs along the north edge
with the rule table at the east end, the four extractor groups under them,
the AHB, register, TAP and BIST logic in the west corner, and the datapath
toward the south edge, where all data pins sit.

## Targets and results

**The block is not signed off.** Release 1.0 is run R21 (`make signoff
FLOW_THREADS=14 SIGNOFF_RUN_ARGS=--record` on a clean checkout of commit
e63e2c8), whose verdict was SIGNOFF FAIL with routing, DRC, LVS, slack,
clocks, electrical and IR open.

The latest build is run R34 ([record](runs/r34_rtl_mends_build.rst)):
every stage from synthesis to sign-off in one build folder, in a clean
clone of commit c495839 (the RTL mends of 16f1cb2) with the default
flow (`make flow-final FLOW_THREADS=14`: one repair round in the fill
stage, about 4 hours in all), signed off with `--record` in the
clone brought forward to 6f087b9 (runs/signoff.csv holds R34's
figures). Its verdict is SIGNOFF OPEN (25 passed; open: slack, clocks,
electrical; no check failed): setup at SS -91.5 ps on 71 endpoints (an extractor select net behind an 80-load buffer, as in
R33), hold at FF -4.3 ps on 2 endpoints, port skew at SS 50.5 ps on 14
of 1,594 port registers, one clock pin at 65.6 ps at TT, and slew over
320 ps on 60 to 113 pins; routing, DRC, LVS, IR and power pass. The
second and third repair rounds, which brought R31's block to R33, were
not run on R34: each routes the whole block again (60 to 82 minutes),
and the time this build had left no room for them.

Before the RTL mends, R31 ([record](runs/r31_rebuild.rst)) rebuilt
every stage with one repair round (setup at SS -55.1 ps, hold at FF
-19.9 ps, port skew 68.1 ps), and a second round (R32,
[record](runs/r32_resumed_round.rst)) and a third (R33,
[record](runs/r33_split_round.rst)) ran on its block with
`make flow-eco-resume`. R33's verdict was SIGNOFF OPEN (26 passed;
open: slack, electrical): setup at SS -55.3 ps on 26 endpoints and
slew on 48 to 53 pins, with hold, port skew and the clock slew met.

Since R24 the routed-block repair had gained rounds timed on extracted
parasitics, each run as a scratch session on a copy of the previous
round's routed block and then signed off; none of them is a clean-checkout
build, and their stages up to the detailed route are R24's:

- R26 (commit 94f9fa0): the first round, setup at SS -303.6 ps
  ([record](runs/r26_repair_build.rst)).
- R27 (ff76592): the second round, -71.6 ps
  ([record](runs/r27_second_round.rst)).
- R28 (bbc550f): the third round, buffers centred on their loads: setup
  at SS -26.0 ps on 23 extractor endpoints, hold and slew at SS and TT
  met, port skew 95.6 ps on 464 registers, one M4 marker in sign-off's
  routing check ([record](runs/r28_third_round.rst)).
- R29 (d451e00): the port-skew step (port registers moved on extracted
  parasitics) and a fourth round: port skew at SS 47.6 ps on 6 registers,
  met at TT and FF, routing check clean; but clock slew 88.7 ps at TT on
  the 11 moved registers' pins, hold -9.9 ps at FF on 5 endpoints and
  setup at SS -69.5 ps on 44 ([record](runs/r29_port_skew_round.rst)).
- R30 (0f9a6d5): a fifth round with the step barring upper tree nets and
  buffering the clock pins left on them: hold, slew, the clock slew,
  routing, DRC and LVS pass; open are setup at SS (-63.8 ps on 46
  extractor endpoints) and port skew at SS (53.2 ps on 12 registers; met
  at TT and FF) ([record](runs/r29_port_skew_round.rst)).

R33 (SIGNOFF OPEN, setup at SS and slew open) and R30 (SIGNOFF FAIL;
setup at SS and port skew open) are the best routed blocks so far, both
of the RTL before the mends. Their databases are gone with the machines
that built them.

The committed flow runs one repair round by default (`HDS_ECO2 = on`
adds the second, `HDS_ECO3 = on` the third; each routes the whole block
again, 60 to 82 minutes). Since R30 it also moves the port registers at
global route (`HDS_GRT_PORT_SKEW`), splits hold buffers whose loads on
setup paths do not need them (`HDS_ECO_SPLIT_HOLD`), and gives late
trunk port registers a tap buffer in the second and third rounds (not
run in any build). The later rounds, run on their own with
`make flow-eco-resume ECO_ROUND=2` or `3` (flow/eco_resume.tcl with
flow/eco_round2.tcl), stay in the tree outside the build and CI: they
made R32 at commit 34af4ec and R33 at commit 37ef40d, and R34's layout
does not use them. The RTL was frozen at commit 6d59a00 and last changed
at commit 16f1cb2 (five mends, each with a test that fails without it:
a BIST run after an aborted run, the BIST status crossing, `hresetn`
asserted again just after a release, `rst_n` inside `hresetn`, and
`meta_data` at a reset; R34 record). The open items,
each with its best figure and cause, are the rows of
[signoff/pending](signoff/pending) and the table below, which names the
run of each figure. Timing figures come from sign-off with extracted
parasitics and 5% OCV.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup in func at SS | 1.2 GHz (833 ps), 5% OCV, 25 ps uncertainty | R34: WNS -91.5 ps, 71 endpoints, TNS -1.70 ns (`u_map/g_macro[6].desc_word[22]` to `g_extractor[13].u_extractor/window[5]`); R33: -55.3 ps, 26 endpoints, TNS -0.76 ns (`g_extractor[6]`); R32: -46.9 ps, 22 endpoints, TNS -0.73 ns (`g_extractor[4]`); R31: -55.1 ps, 85 endpoints, TNS -1.84 ns; R30: -63.8 ps; R28: -26.0 ps, 23 endpoints; R24: -123.2 ps, 367 endpoints | R24, R28 to R34 | open |
| Setup at TT and FF | 833 ps | R34: TT +114.0 ps, FF +182.8 ps; R33: TT +102.2 ps, FF +173.8 ps; R32: TT +126.7 ps, FF +207.0 ps; R31: TT +119.1 ps, FF +183.3 ps | R28 to R34 | met |
| Hold | 8 ps uncertainty | R34: SS +11.7 ps, TT +5.2 ps, FF -4.3 ps on 2 endpoints (`u_realigner/hdr_beat[271]` to `g_header[3].copy[271]`); R33: SS +12.9 ps, TT +10.9 ps, FF +1.6 ps in every mode; R32: FF -2.1 ps on one endpoint; R31: SS -20.8 ps, FF -19.9 ps (10); R30: FF +3.0 ps | R28 to R34 | open in R34, met in R33 |
| Shift, capture, mbist modes | 100 MHz shift, 1.2 GHz capture | setup and hold in capture and mbist as in func; shift has no setup miss and hold as in func (R34) | R30, R34 | open (setup at SS, hold at FF) |
| Port registers | within 5% of the period (41.7 ps) of the mean clock arrival | R34: 14 of 1,594 over at SS, 50.5 ps (`u_realigner/out_sop`, mean 645.7 ps), met at TT and FF; R33: 0 of 1,594 over, SS 36.7 ps (`u_realigner/hdr_beat[353]`), TT 27.2 ps, FF 28.1 ps; R32: SS 36.6, TT 25.7, FF 26.6 ps; R31: 491 over at SS, 68.1 ps; R30: 12 over at SS, 53.2 ps | R28 to R34 | open in R34, met in R32 and R33 |
| Clock tree | built by script, macros on the register tree, clock slew 60 ps | R34: clock slew at TT 65.6 ps on one pin (`u_ingress/ev_drop_spacing`); R33: 50.2 ps; R32: 49.1 ps; R31: 50.7 ps; clk latency 685.9 ps mean at SS (R33) | R28 to R34 | open in R34, met in R28 to R33 |
| Slew and capacitance | Liberty's and 320 ps | R34: 60 pins over at SS, 74 at TT, 113 at FF (worst 431.2 ps at FF, `clone7768/A`); R33: 48 pins over at SS, 51 at TT, 53 at FF (worst 410.2 ps at FF, `g_extractor[6].u_extractor/_1787_/A`); R32: 79, 103, 154; R31: 41, 50, 83; R30: met at every corner; no capacitance miss | R29 to R34 | open in R34, met in R30 |
| Line rate | 100% of minimum packets | 100% | bench `workload` | met in RTL and gate simulation |
| First beat in to first beat out | at most 12 cycles | 10 cycles | every bench run | met in RTL and gate simulation |
| Cells | about 50,000 | R34 (mended RTL): 62,644 at synthesis, 70,328 placed (sign-off's counts); 61,872 at synthesis, 73,778 placed (fill and taps aside); 62,657 at synthesis with AO221x1, OAI22x1 and OA33x2 left out | R15; R19; R34 | 24% (R19 25%) over at synthesis; 16 extractors is the smallest count allowed |
| SLVT share | at most 28% of cells | 1.14% (R34, one round); 1.99% (R33); 1.85% (R32); 0.77% (R31, one round); 3.85% (R30, five rounds) | R30 to R34, `make check-slvt` | met |
| Outline | about 1.6:1 at 47% starting utilization | core 231.120 x 144.720 um, 1.597:1, 46.87%; die 235.440 x 149.040 um, 35,090.0 um2 | R15 | met |
| Signal layers | M1 to M7 (M8, M9 for power) | M2 to M7; every round's whole route ends clean (R34: 64 minutes on 14 threads; R33: nine iterations, 78 minutes on 12 threads; R32: eight, 77 minutes on 14; R31: nine, about 75 minutes) | R24 to R34 | met |
| DRC and LVS | no class of error beyond a stock block's | both pass (R24 to R34); sign-off's routing check passes on R29 to R34 (R28 had one M4 marker between VDD and `g_header[0].copy[468]`) | R28 to R34 | met |
| Static IR drop | 3% at 1.25x full load (2.4% at full load) | R34: VSS 1.74% (12.2 mV), VDD 1.22% (8.6 mV), sign-off's drop items; R33: VSS 1.75% (12.2 mV); R31: VSS 1.75% (12.2 mV), VDD 1.23% (`make ir-report IR_LABEL=R31`, the drop map in doc/images); R30: VSS 1.75% by the north edge (macro power an estimate) | R27, R30, R31, R33, R34 | met (sign-off's drop items pass) |
| Idle power | at most 15% of full load, at SS 100 C and TT | 7.9% at SS, 4.7% at TT (R34); 8.1% and 4.7% (R33); 8.0% and 4.7% (R32); 7.8% and 4.7% (R31) | R30 to R34, `make check-power` | met (not signed off) |
| Quarter-load power | at most 40% of full load, at SS 100 C and TT | 27.5% at SS, 25.5% at TT (R34); 27.6% and 25.5% (R33 and R32); 27.5% and 25.5% (R31) | R30 to R34, `make check-power` | met (not signed off) |
| Logic checks | equivalence, RTL match, structure, crossings, gate simulation | all pass on the final netlist | R15, R34 | met |
| Scan | 16 chains, shift through every chain | 16 chains, 18,483 bits shifted with no error on R34's final database (18,486 before the RTL mends) | R15, R34, `make check-scanshift` | met |
| Four-state reset | no control output unknown after reset | 11 outputs known in 600 samples, the reset flag loop's 7 signals known, and ID and STATUS reads after reset end with OKAY within 16 hclk cycles, with the resets held 100 ns and 13.33 ns (16 clk cycles), RTL of 1eed23f | `make check-fourstate` | met in RTL simulation |
| Bump array | one 50 um checkerboard | 15 bumps, 8 VDD and 7 VSS | `make check-bumps` | met |
| Bench | every run passes | 16 of 16 items pass | R34 sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | RTL of 1eed23f: 30 of 30, 20 of 20 (default draw); 28 of 30, 19 of 20 (`--seed 2`); 30 of 30, 19 of 20 (`--seed 3`); survivors answered in the mutants record | `make mutants` | met |
| Coverage | 90% of lines and of branches | 99.7% of lines, 99.3% of branches (RTL of 1eed23f) | `make coverage` | met |

The run table and the records of each run are in [runs/](runs/runs.rst);
the R15 record holds the report excerpts of the first full pass, and the
R17 record those of the closure build: the tree's latency by segment, the
router's violations by tile, the sign-off slack and the drop map.

Closed: the specification and interface documents, the review table, the
reference model, the RTL and the frozen outline, the bench with its
mutant and coverage scores on three draws, constraints for the four modes,
scan stitching and shift, global routing without overflow, detailed
routing to zero violations, DRC and LVS (R24 to R34), the static drop on
both rails, setup at TT and FF; the hand-off views (`make views
VIEWS_THREADS=4` printed VIEWS PASS on R30's and on R31's final
databases, each corner's Liberty written in a session of its own; only
the list of files and their sizes was read; not run on R33 or R34) and
the power and IR reports. Open, each with a row in
[signoff/pending](signoff/pending), on R34: setup at SS (extractor window
paths behind a wide select net and its 80-load buffer: R34 -91.5 ps;
R33, after three rounds on the RTL before the mends, -55.3 ps), hold at
FF (-4.3 ps on 2 endpoints), port skew at SS (50.5 ps on 14 registers),
the clock slew at TT on one pin (65.6 ps), and slew (60 to 113 pins).
Hold, port skew and the clock slew were met in R33 after the second and
third rounds, which R34 did not run. The repair routes the whole block
in every round, since its router on the kept wires stopped with
DRT-1231 on an untouched pin in every trial (R24, R25, R27); that route
moved setup at SS by 40 to 90 ps from each round's estimate in R32 and
R33. Every figure that rests on the fakeram macros' typical-only views
is an estimate.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `hds` |
| `model/` | reference model (SystemVerilog package) |
| `tb/` | top-level testbench and SRAM simulation models |
| `constraints/` | SDC by mode (func, shift, capture, mbist) |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `scripts/` | CI and floorplan checks, picture and install scripts |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and run records |
| `tests/cases/` | inputs the project writes for its own checks |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check), OpenROAD with OpenROAD-flow-scripts and its asap7
platform (`FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog and
KLayout. `scripts/install_tools.sh` installs the Debian packages that the
scripts use and fails when any of the tools above is missing.

## Tests

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

1. `make bench`: `signoff run signoff/hds.toml --only lock,design,bench`,
   every bench run on the RTL.
2. `make coverage`: `signoff run signoff/hds.toml --only coverage`, line and
   branch coverage of the RTL by all bench runs.
3. `make mutants`: `signoff run signoff/hds.toml --only mutants`.
4. `make check-fourstate`, `make check-bist-status` and `make check-bumps`:
   the four-state reset simulation and the BIST status crossing check in
   Icarus, and the bump checkerboard check.
   In one CI run of an earlier state of the repository (with a flow change
   that was later dropped), this step stopped with `prlimit: failed to execute
   .../bench0/test=random,seed=2.sh: Text file busy` before any mutant
   ran: the sign-off command writes each run's wrapper script and starts
   it from several threads at once, and a process started in between can
   still hold the script open for writing. The next CI run passed. It is a
   weakness of the command, not of the bench, and it can recur.
5. `make flow-ci`: the flow through global placement in a variant of its own
   (placer timing and routability loops off, to stay near 20 minutes), which
   stops on a supply net that is not in one piece; then `signoff run --early`
   on the placed database, which fails on an unconstrained endpoint or a
   constraint that matches nothing; then `scripts/check_floorplan.tcl`,
   which holds the placed design and the flow settings to the floorplan and
   scan targets.

`make signoff` rebuilds the block from a clean checkout to GDS, runs
`signoff run signoff/hds.toml` (every check, all four modes at SS, TT and
FF), and then the project's own checks, and prints their verdicts. With `SIGNOFF_RUN_ARGS=--record` the
sign-off run also renews `runs/signoff.csv`. The detailed router
runs up to 40 iterations (flow/config.mk), and the fill step's hook
(`flow/eco.tcl`) repairs slew, setup (first by swapping LVT cells for their
SLVT twins, which keeps their wires) and hold on the routed block only
when the router has left no violation, or when `HDS_ECO=force` is given
(`HDS_ECO=off` leaves it out); with `HDS_ECO_ROUTE=full`, the default, its
router then routes every signal net again from the guides. The project's own
checks are:

| Target | Check | Bad input on which it fails |
|---|---|---|
| `make check-fourstate` | no control output unknown after reset, the reset flag loop known and two AHB reads ending with OKAY within 16 hclk cycles, in Icarus, with the resets held 100 ns and 13.33 ns | `tests/cases/four_state_no_out_valid_reset.patch`, `tests/cases/four_state_flag_loop_no_rst_long.patch` |
| `make check-bist-status` | a BIST_STATUS capture that shows done also shows the final fail and per-macro bits, with each status bit skewed by up to a clk period plus 0.15 ns of launch skew, 400 trials of hds_mbist and hds_tap in Icarus (skew only, no metastability) | `tests/cases/bist_status_done_with_fail.patch` (17 of 400 trials fail) |
| `make check-bumps` | feed points on one 50 um checkerboard | `tests/cases/bumps_*.toml` |
| `make check-slvt` | share of SLVT cells | `tests/cases/slvt_heavy.v` |
| `make check-scanshift` | gate-level shift through every chain, in Verilator | `tests/cases/scan_shift_swapped_si.tcl` |
| `make check-power` | idle and quarter-load power ratios at SS 100 C and TT | `tests/cases/power_idle_busy.toml` |
| `make check-clocks` | utilization, port-register skew, insertion delay | `tests/cases/clocks_unclocked_port_register.tcl` |

`make flow-detail-place` runs the placement alone, `make flow-grt` the
build up to global route and its repair, and `make layout-picture` draws
the picture above. The fill stage runs the repair's first round, and the
later ones with `HDS_ECO2=on` (and `HDS_ECO3=on`); `make flow-eco-resume
ECO_ROUND=2` (or 3) runs one later round in a session of its own on the
block that the stage wrote (`flow/eco_resume.tcl`, which keeps that block
as `6_1_fill_before2.odb` and starts from it again on a rerun), and
`make signoff` then takes the new block on from the final stage.

The hand-off and report targets work on the final database of a build:

| Target | Output |
|---|---|
| `make views` | GDS, LEF, netlists, SPEF and Liberty at SS, TT and FF, SDC by mode, in `build/views/` (doc/integration.rst, section 9) |
| `make power-report` | idle, quarter-load and full-load power by group at SS 100 C and TT, with the clock gates' duty and the toggle rate |
| `make ir-report` | worst static drop per rail, current per bump and the drop map, from the sign-off run's rail files |
