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

![hds routed, run R38](doc/images/hds_routed.png)

The picture shows the routed and repaired block of run R38, the build
from a clean checkout, drawn by `make layout-picture` from its final
database without fill, taps and the supply mesh: the eight map macros as
four facing pairs along the north edge with the rule table at the east
end, the four extractor groups under them, the AHB, register, TAP and
BIST logic in the west corner, and the datapath toward the south edge,
where all data pins sit.

## Targets and results

**The block that this repository builds is not signed off.** No build
of the committed flow has reached sign-off. The last build from a clean
checkout that did is R38 ([record](runs/r38_clean_checkout_build.rst)):
`make signoff SIGNOFF_RUN_ARGS=--record` in a clean clone with the files
of 684f87d, whose flow ran one repair round, printed `SIGNOFF FAIL hds
(not signed off): 25 passed; failed: slack, clocks, electrical; not
applicable: frozen, antenna, rebuilt, levels, faults, record`. It missed
four targets, each listed with its figure as a pending row in
signoff/pending:

- setup at SS: -62.9 ps on 73 endpoints (TNS -2.406 ns), in func,
  capture and mbist;
- slew: 80 pins over 320 ps at SS, 90 at TT and 164 at FF (worst
  422.0 ps at FF, `g_extractor[8].u_extractor/_2343_/A2`);
- port skew of clk at SS: 54.1 ps on 10 of 1,593 port registers
  (`u_ingress/s1_cut`), against 41.7 ps;
- clock slew at TT: 68.1 ps on one pin (`u_ingress/lookup_d1`), against
  60 ps.

runs/signoff.csv holds R38's figures. With the pending rows, `make
signoff` on R38's build printed `SIGNOFF OPEN hds (not signed off): 26
passed; open: slack, clocks, electrical` (R38 record).

Since R38 the flow has changed in three ways. `make signoff` runs the
whole repair chain after the detailed route (4a2c4b8): the fill stage's
first round, a second round, a third round whose port-skew edits are
chosen by trial, and the leaf-buffer swap (section Tests). The rounds'
list of slew pins takes every corner, where it took SS alone and so
missed pins over the limit at FF only, which sign-off counts (5dcafab;
R39 record). A step stopped part-way starts again from the block it
started from (670bea6). R39 ran the chain on a copy of R38's build and
was ended by a machine restart in its third round, after its second
round's route read setup at SS -6.2 ps, 14 slew pins (all at FF, on one
net) and hold at FF +2.8 ps (R39 record). R40, `make signoff
SIGNOFF_RUN_ARGS=--record` in a clean clone of 670bea6 with an empty
build folder, gave R38's figures through the detailed route, and its
first round split the net of R39's FF-only slew pins; it was stopped
at the start of that round's whole route
([record](runs/r40_clean_checkout_chain.rst)).
The whole command takes about eight hours on 14 threads at the stage
times of R37 to R39, and about fifteen at R40's (R40 record).

The block met every sign-off check once, in run R37
([record](runs/r37_trial_round.rst)): R35's build with a second and a
third repair round, each run on its own (`make flow-eco-resume
ECO_ROUND=2` at 156e0d8, then `ECO_ROUND=3 FLOW_THREADS=14
HDS_ECO_PORT_SKEW_TRIAL=on` at b6d44bd), the swap stage (`make
flow-eco-swap` at 8c80225) and `make flow-final`. The chain that `make
signoff` now runs makes the same kinds of step, but on a block whose
global-route stage and first round have changed since R35 was built
(R36 record), so a clean checkout does not give R37. R37's figures
stand in the table below beside R38's, each with its run. Timing
figures come from sign-off with extracted parasitics and 5% OCV.

The first round also makes the later rounds' port-skew step (with tap
buffers for late trunk port registers and chains for early ones),
repeaters on slow nets with one or two loads and the split of wide nets
(`HDS_ECO1_LATER_EDITS = on`); each round routes the whole block again
(70 to 100 minutes on the machine of R38). The RTL was frozen at commit
6d59a00 and last changed at commit 1eed23f; e409eba changed one of its
comments.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup in func at SS | 1.2 GHz (833 ps), 5% OCV, 25 ps uncertainty | R38: WNS -62.9 ps, 73 endpoints, TNS -2.41 ns (capture and mbist the same); R37: +15.2 ps; R36: +6.6 ps; R35: -66.0 ps, 70 endpoints | R35 to R38 | missed in R38 (pending row); met in R36 and R37 |
| Setup at TT and FF | 833 ps | R38: TT +127.4 ps, FF +184.2 ps; R37: TT +125.0 ps, FF +182.1 ps | R33 to R38 | met |
| Hold | 8 ps uncertainty | R38: SS +5.0 ps, TT +7.7 ps, FF +1.5 ps in every mode; R37: SS +16.0 ps, TT +15.1 ps, FF +5.8 ps | R33 to R38 | met |
| Shift, capture, mbist modes | 100 MHz shift, 1.2 GHz capture | R38: capture and mbist as func (setup missed at SS), shift has no setup miss; hold met in every mode | R30, R35 to R38 | setup at SS missed in R38 (as in func) |
| Port registers | within 5% of the period (41.7 ps) of the mean clock arrival | R38: SS 54.1 ps on 10 of 1,593 (`u_ingress/s1_cut`, mean 653.6 ps), TT 36.0 ps, FF 26.1 ps; R37: 0 over, SS 36.5 ps; R36: 12 over at SS, 54.0 ps | R33 to R38 | missed in R38 at SS (pending row); met in R37 |
| Clock tree | built by script, macros on the register tree, clock slew 60 ps | R38: clock slew at TT 68.1 ps on 1 of 12,962 pins (`u_ingress/lookup_d1`); R37: 58.5 ps; R36: 58.6 ps; R35: 72.1 ps on 3 pins | R28 to R38 | missed in R38 (pending row); met in R36 and R37 |
| Slew and capacitance | Liberty's and 320 ps | R38: 80 pins over at SS, 90 at TT, 164 at FF (worst 422.0 ps at FF, `g_extractor[8].u_extractor/_2343_/A2`), no capacitance miss; R37: none over (worst 310.9 ps at FF); R35: 89, 98 and 115 pins | R30 to R38 | slew missed in R38 (pending row); met in R36 and R37 |
| Line rate | 100% of minimum packets | 100% | bench `workload` | met in RTL and gate simulation |
| First beat in to first beat out | at most 12 cycles | 10 cycles | every bench run | met in RTL and gate simulation |
| Cells | about 50,000 | 62,691 at synthesis (R35 to R38); R38: 70,514 placed (the SLVT check's count); R37: 70,644; 61,872 at synthesis, 73,778 placed (fill and taps aside); 62,657 at synthesis with AO221x1, OAI22x1 and OA33x2 left out | R15; R19; R35 to R38 | 24% (R19 25%) over at synthesis; 16 extractors is the smallest count allowed |
| SLVT share | at most 28% of cells | 1.55% of 70,514 (R38, one round); 2.34% of 70,644 (R37, three rounds); 3.85% (R30, five rounds) | R30 to R38, `make check-slvt` | met |
| Outline | about 1.6:1 at 47% starting utilization | core 231.120 x 144.720 um, 1.597:1, 46.87%; die 235.440 x 149.040 um, 35,090.0 um2 | R15 | met |
| Signal layers | M1 to M7 (M8, M9 for power) | M2 to M7; every whole route ends clean (R38: the first route 65 minutes, the round's 71 minutes and nine iterations, on 14 threads) | R24 to R38 | met |
| DRC and LVS | no class of error beyond a stock block's | both pass (R24 to R38); sign-off's routing check passes on R29 to R38 | R28 to R38 | met |
| Static IR drop | 3% at 1.25x full load (2.4% at full load) | R38: VSS 1.74% (12.2 mV), VDD 1.25% (8.8 mV), sign-off's drop items; R35 to R37: the same; R31: VSS 1.75%, VDD 1.23% (`make ir-report IR_LABEL=R31`, the drop map in doc/images) | R31, R33 to R38 | met |
| Idle power | at most 15% of full load, at SS 100 C and TT | 8.2% at SS, 4.9% at TT (R38); 8.4% at SS, 5.1% at TT (R37) | R30 to R38, `make check-power` | met (sign-off's power check reads no ratio, so the own check stands in) |
| Quarter-load power | at most 40% of full load, at SS 100 C and TT | 27.7% at SS, 25.7% at TT (R38); 27.8% at SS, 25.8% at TT (R37) | R30 to R38, `make check-power` | met (as for idle power) |
| Logic checks | equivalence, RTL match, structure, crossings, gate simulation | all pass on the final netlist | R15, R36 to R38 | met |
| Scan | 16 chains, shift through every chain | 16 chains, 18,499 bits shifted with no error on R38's final database | R15, R36 to R38, `make check-scanshift` | met |
| Four-state reset | no control output unknown after reset | 11 outputs known in 600 samples, the reset flag loop's 7 signals known, and ID and STATUS reads after reset end with OKAY within 16 hclk cycles, with the resets held 100 ns and 13.33 ns (16 clk cycles), RTL of 1eed23f | `make check-fourstate` | met in RTL simulation |
| Bump array | one 50 um checkerboard | 15 bumps, 8 VDD and 7 VSS | `make check-bumps` | met |
| Bench | every run passes | 16 of 16 items pass | R38 sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | RTL of 1eed23f: 30 of 30, 20 of 20 (default draw); 28 of 30, 19 of 20 (`--seed 2`); 30 of 30, 19 of 20 (`--seed 3`); survivors answered in the mutants record | `make mutants` | met |
| Coverage | 90% of lines and of branches | 99.7% of lines, 99.3% of branches (RTL of 1eed23f) | `make coverage` | met |

The run table and the records of each run are in [runs/](runs/runs.rst);
the R15 record holds the report excerpts of the first full pass, and the
R17 record those of the closure build: the tree's latency by segment, the
router's violations by tile, the sign-off slack and the drop map.

Open: setup at SS, slew, port skew at SS and the clock slew at TT in a
build from a clean checkout (R38; pending rows), and a build of the
committed flow through sign-off (R40 stopped in its first round). Closed: the
specification and interface documents, the review table, the reference
model, the RTL and the frozen outline, the bench with its mutant and
coverage scores on three draws, constraints for the four modes, scan
stitching and shift, global routing without overflow, detailed routing
to zero violations, DRC and LVS (R24 to R38), the static drop on both
rails, hold at every corner, and in R37 (not rebuilt by this repository)
every sign-off check; the hand-off views (`make views VIEWS_THREADS=4`
printed VIEWS PASS on R30's and on R31's final databases, each corner's
Liberty written in a session of its own; only the list of files and
their sizes was read; not run on R33 to R38) and the power and IR
reports (the drop map not made for R37 or R38). Known weaknesses, each
with its record:

- No build of the committed flow has reached sign-off (above). Its
  whole run takes about eight hours on 14 threads at the stage times of
  R37 to R39, and about fifteen at R40's, whose machine took 1.15 to 2.3
  times as long for each stage so far (R40 record). R39 was ended by a
  machine restart and R40 was stopped in its first round, each before its
  end; `make signoff` run again in the same build folder goes on from
  the step that was stopped, but a new machine starts from nothing.
- The flow's search for port registers from the ports finds a different
  set in different sessions: on R36's block it missed `u_ingress/ev_stray`
  and `ev_drop_bist`, and in R37's trial session `dp_open`, all of which
  sign-off counts; they are named in `HDS_ECO_PORT_SKEW_EXTRA`, and the
  cause was not found (R37 record).
- The trial step's predictions came within -10.2 to +7.6 ps of the routed
  arrivals in R37, on one round only; `dp_open` is 5.1 ps inside the
  window at SS in R37.
- The repair routes the whole block in every round, since its router on
  the kept wires stopped with DRT-1231 on an untouched pin in every
  trial (R24, R25, R27, and twice in 86 minutes in a third round on a
  copy of R36); that route moved setup at SS from each round's estimate
  by 77.7 ps in R38 (+14.8 to -62.9 ps), 26.7 ps in R39's second round
  (+20.5 to -6.2 ps), 5.2 ps in R37, 14 ps in R36 and 40 to 90 ps in
  R32, R33 and R35. The cause was not found; each later round mends
  what the route before it moved.
- Hold at FF is 1.5 ps in R38.
- Every figure that rests on the fakeram macros' typical-only views is an
  estimate.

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
the picture above. After the detailed route, `make flow-final` (and so
`make signoff`) runs four repair steps and then the final stage on the
block they leave:

1. the fill stage with the repair's first round (`flow/eco.tcl`);
2. a second round in a session of its own, `make flow-eco-resume
   ECO_ROUND=2` (`flow/eco_resume.tcl`);
3. a third round the same way, `ECO_ROUND=3 HDS_ECO_PORT_SKEW_TRIAL=on`,
   whose port-skew step for the trunk port registers chooses each move
   or tap by trying it on the block in a session of its own, with the
   touched nets' wires estimated and every other net extracted
   (`flow/port_skew_trial.tcl`, about 7 s a trial and 25 to 35 minutes
   for the 16 registers of R36's block), and writes its plan beside the
   block (`6_1_port_skew_plan3.txt`);
4. the swap stage, `make flow-eco-swap` (`flow/eco_swap.tcl`), which
   swaps the leaf clock buffer of each trunk port register over 30 ps
   behind the mean for its SLVT twin on the routed block, with no route.

Each round routes the whole block again from its guides. Steps 2 to 4
keep the block that they start from (`6_1_fill_before2.odb`,
`6_1_fill_before3.odb`, `6_1_fill_beforeswap.odb`), write
`6_1_fill.odb` over it and leave a stamp in the results when they end
(`6_1_fill_round2.done` and so on); make runs a step again when the
step before it is newer than its stamp, and a step stopped part-way
starts again from its kept block. `HDS_ECO2=on` and `HDS_ECO3=on` run
the later rounds inside the fill stage instead, which no build on
record since R31 has done.

The hand-off and report targets work on the final database of a build:

| Target | Output |
|---|---|
| `make views` | GDS, LEF, netlists, SPEF and Liberty at SS, TT and FF, SDC by mode, in `build/views/` (doc/integration.rst, section 9) |
| `make power-report` | idle, quarter-load and full-load power by group at SS 100 C and TT, with the clock gates' duty and the toggle rate |
| `make ir-report` | worst static drop per rail, current per bump and the drop map, from the sign-off run's rail files |
