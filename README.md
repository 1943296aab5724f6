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

![hds routed, run R36](doc/images/hds_routed.png)

The picture shows the routed and repaired block of run R36, drawn by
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

The latest layout is run R36 ([record](runs/r36_second_round.rst)): the
block of run R35 ([record](runs/r35_flag_loop_build.rst), every stage
from synthesis to the fill stage's first repair round in one build
folder, in a clean clone of commit 1eed23f brought forward to c566094
and f2270e9 during the build) with a second repair round, run on its own
with `make flow-eco-resume ECO_ROUND=2 FLOW_THREADS=14` in the clone
brought forward to 156e0d8, then signed off with `make signoff
FLOW_THREADS=14 SIGNOFF_RUN_ARGS=--record` in the clone at 4a41787
(pending rows only); runs/signoff.csv holds its figures. The RTL as it
stands synthesizes to R35's netlist (R36 record). Its verdict is
SIGNOFF OPEN (27 passed; open: clocks; no check failed): port skew
at SS is 54.0 ps on 12 of 1,593 port registers, against 41.7 ps. Setup
is met at every corner (SS +6.6 ps), hold at every corner (FF +7.9 ps),
slew and the clock slew (58.6 ps at TT) are met, and routing, DRC, LVS,
IR, power and the logic checks pass. Port skew was met in R33 (36.7 ps,
three repair rounds on the RTL before the RTL mends of 16f1cb2 and
1eed23f), whose database is gone with the machine that built it. The
runs before R31 and their records are in the run table.

The committed flow runs one repair round in the fill stage, which also
makes the later rounds' port-skew step (with tap buffers for late trunk
port registers and chains for early ones), repeaters on slow nets with
one or two loads and the split of wide nets (`HDS_ECO1_LATER_EDITS =
on`); it routes the whole block again (60 to 100 minutes). `HDS_ECO2 =
on` adds a second round and `HDS_ECO3 = on` a third. The later rounds,
run on their own with `make flow-eco-resume ECO_ROUND=2` or `3`
(flow/eco_resume.tcl with flow/eco_round2.tcl), made R32 at commit
34af4ec, R33 at commit 37ef40d and R36 at commit 156e0d8. A build from a
clean checkout does not give R36 as it stands: the global-route stage
and the first round have changed since R35 was built (R36 record). The
RTL was frozen at commit 6d59a00 and last changed at commit 1eed23f;
e409eba changed one of its comments. The open item, with its best
figure and cause, is the row of [signoff/pending](signoff/pending) and
the table below, which names the run of each figure. Timing figures
come from sign-off with extracted parasitics and 5% OCV.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup in func at SS | 1.2 GHz (833 ps), 5% OCV, 25 ps uncertainty | R36: WNS +6.6 ps, no endpoint misses; R35: -66.0 ps, 70 endpoints, TNS -2.29 ns; R33: -55.3 ps, 26 endpoints | R33 to R36 | met in R36 |
| Setup at TT and FF | 833 ps | R36: TT +136.1 ps, FF +192.7 ps; R35: TT +127.8 ps, FF +188.9 ps; R33: TT +102.2 ps, FF +173.8 ps | R33 to R36 | met |
| Hold | 8 ps uncertainty | R36: SS +16.0 ps, TT +12.9 ps, FF +7.9 ps in every mode; R35: SS +2.9 ps, TT +5.8 ps, FF +3.0 ps; R33: FF +1.6 ps | R33 to R36 | met |
| Shift, capture, mbist modes | 100 MHz shift, 1.2 GHz capture | setup and hold in capture and mbist as in func; shift has no setup miss and hold as in func (R36) | R30, R35, R36 | met in R36 |
| Port registers | within 5% of the period (41.7 ps) of the mean clock arrival | R36: 12 of 1,593 over at SS, 54.0 ps (`u_ingress/s1_valid`, mean 655.6 ps), met at TT (37.9 ps) and FF (33.8 ps); R35: 7 over at SS, 65.4 ps; best R33: 0 of 1,594 over, SS 36.7 ps, TT 27.2 ps, FF 28.1 ps | R33 to R36 | open in R36, met in R32 and R33 |
| Clock tree | built by script, macros on the register tree, clock slew 60 ps | R36: clock slew at TT 58.6 ps, clk latency 655.6 ps mean at SS over the port registers; R35: 72.1 ps on 3 pins; R33: 50.2 ps | R28 to R36 | met in R36 |
| Slew and capacitance | Liberty's and 320 ps | R36: no pin over at any corner (worst 286.6 ps at SS, `g_extractor[7].u_extractor/_2302_/A2`), no capacitance miss; R35: 89 pins over at SS, 98 at TT, 115 at FF; R33: 48, 51 and 53 pins | R30 to R36 | met in R36 |
| Line rate | 100% of minimum packets | 100% | bench `workload` | met in RTL and gate simulation |
| First beat in to first beat out | at most 12 cycles | 10 cycles | every bench run | met in RTL and gate simulation |
| Cells | about 50,000 | R35 and R36: 62,691 at synthesis; R36: 70,583 placed (sign-off's and the SLVT check's counts); R35: 70,507; 61,872 at synthesis, 73,778 placed (fill and taps aside); 62,657 at synthesis with AO221x1, OAI22x1 and OA33x2 left out | R15; R19; R35; R36 | 24% (R19 25%) over at synthesis; 16 extractors is the smallest count allowed |
| SLVT share | at most 28% of cells | 2.17% of 70,583 (R36, two rounds); 1.55% of 70,507 (R35, one round); 1.99% (R33); 3.85% (R30, five rounds) | R30 to R36, `make check-slvt` | met |
| Outline | about 1.6:1 at 47% starting utilization | core 231.120 x 144.720 um, 1.597:1, 46.87%; die 235.440 x 149.040 um, 35,090.0 um2 | R15 | met |
| Signal layers | M1 to M7 (M8, M9 for power) | M2 to M7; every round's whole route ends clean (R36's second round: 14 iterations, 78 minutes on 14 threads; R35: nine iterations, 93 minutes; R33: nine iterations, 78 minutes on 12 threads) | R24 to R36 | met |
| DRC and LVS | no class of error beyond a stock block's | both pass (R24 to R36); sign-off's routing check passes on R29 to R36 | R28 to R36 | met |
| Static IR drop | 3% at 1.25x full load (2.4% at full load) | R36: VSS 1.74% (12.2 mV), VDD 1.25% (8.8 mV), sign-off's drop items; R35: the same; R31: VSS 1.75%, VDD 1.23% (`make ir-report IR_LABEL=R31`, the drop map in doc/images) | R31, R33 to R36 | met (sign-off's drop items pass) |
| Idle power | at most 15% of full load, at SS 100 C and TT | 8.3% at SS, 4.9% at TT (R36); 8.2% and 4.9% (R35); 8.1% and 4.7% (R33) | R30 to R36, `make check-power` | met (not signed off) |
| Quarter-load power | at most 40% of full load, at SS 100 C and TT | 27.7% at SS, 25.7% at TT (R36); 27.7% and 25.6% (R35); 27.6% and 25.5% (R33) | R30 to R36, `make check-power` | met (not signed off) |
| Logic checks | equivalence, RTL match, structure, crossings, gate simulation | all pass on the final netlist | R15, R36 | met |
| Scan | 16 chains, shift through every chain | 16 chains, 18,499 bits shifted with no error on R36's final database | R15, R36, `make check-scanshift` | met |
| Four-state reset | no control output unknown after reset | 11 outputs known in 600 samples, the reset flag loop's 7 signals known, and ID and STATUS reads after reset end with OKAY within 16 hclk cycles, with the resets held 100 ns and 13.33 ns (16 clk cycles), RTL of 1eed23f | `make check-fourstate` | met in RTL simulation |
| Bump array | one 50 um checkerboard | 15 bumps, 8 VDD and 7 VSS | `make check-bumps` | met |
| Bench | every run passes | 16 of 16 items pass | R36 sign-off | met |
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
routing to zero violations, DRC and LVS (R24 to R36), the static drop on
both rails, and in R36 setup and hold at every corner, slew and the
clock slew; the hand-off views (`make views VIEWS_THREADS=4` printed
VIEWS PASS on R30's and on R31's final databases, each corner's Liberty
written in a session of its own; only the list of files and their sizes
was read; not run on R33 to R36) and the power and IR reports. Open, with
a row in [signoff/pending](signoff/pending), on R36: port skew at SS
(54.0 ps on 12 of 1,593 port registers; met in R33). The repair's
port-skew step predicts a moved register's arrival without the wire and
load that the move adds, and R36's moved and tapped registers came out 12
to 24 ps later than predicted. The repair routes the whole block in every
round, since its router on the kept wires stopped with DRT-1231 on an
untouched pin in every trial (R24, R25, R27, and twice in 86 minutes
in a third round on a copy of R36); that route moved setup at
SS from each round's estimate by 14 ps in R36 and by 40 to 90 ps in
R32, R33 and R35. Every figure that rests on the fakeram macros'
typical-only views is an estimate.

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
