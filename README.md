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

![hds routed, run R21](doc/images/hds_routed.png)

The picture shows the routed block of run R21, the release build, drawn by
`make layout-picture` from its final database without fill, taps and the
supply mesh: the eight map macros as four facing pairs along the north edge
with the rule table at the east end, the four extractor groups under them,
the AHB, register, TAP and BIST logic in the west corner, and the datapath
toward the south edge, where all data pins sit.

## Targets and results

**Release 1.0 is not signed off.** Release 1.0 is run R21: `make signoff
FLOW_THREADS=14 SIGNOFF_RUN_ARGS=--record` on a clean checkout of commit
e63e2c8, synthesis to GDS and `signoff run signoff/hds.toml --record` in
every mode at SS, TT and FF, with the project's own checks beside it. Its
verdict is SIGNOFF FAIL: 21 checks passed, `ir` failed (it had no pending
row, having passed in R17; the row is now written), and routing, DRC, LVS,
slack, clocks and electrical are open. Every own check passed. The RTL is
frozen at commit 6d59a00. The open items, each with its best figure and
cause, are the rows of [signoff/pending](signoff/pending) and the table
below; [the R21 record](runs/r21_release_build.rst) holds the report
excerpts, and [the R20 record](runs/r20_closure_build.rst) the cause of
the worst setup path (a copy of the table clock gate that the tree builder
placed far from its enable logic, clocked 263 ps before the launch
register). The figures below are R21's unless a row names another run.
Timing figures come from sign-off with extracted parasitics and 5% OCV.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup in func at SS | 1.2 GHz (833 ps), 5% OCV, 25 ps uncertainty | WNS -81.8 ps, 235 endpoints, TNS -5.36 ns (`u_strip/rule_busy` to a table clock-gate copy's enable) | R21 | open |
| Setup at TT and FF | 833 ps | passes at TT and FF in every mode (R21, figures not read); R17: TT +111.3 ps, FF +184.3 ps | R21 | met |
| Hold | 8 ps uncertainty | SS -27.3 ps, TT -30.8 ps, FF -32.7 ps (2, 2 and 13 endpoints; a map descriptor register to an extractor's scan input) | R21 | open |
| Shift, capture, mbist modes | 100 MHz shift, 1.2 GHz capture | shift setup passes at every corner; hold as func; capture and mbist setup as func | R21 | open |
| Port registers | within 5% of the period (41.7 ps) of the mean clock arrival | 461 of 1,594 over at SS, 89.1 ps (`u_ingress/s1_valid`); 63 over at TT, 4 at FF | R21 | open |
| Clock tree | built by script, macros on the register tree, clock slew 60 ps | clock slew 70.7 ps on 2 pins at TT; insertion delay 692 ps mean at SS (`make check-clocks`) | R21 | open |
| Slew and capacitance | Liberty's and 320 ps | 459 ps at SS (`g_header[3].copy[194]/D`), 147 pins; no capacitance miss | R21 | open |
| Line rate | 100% of minimum packets | 100% | bench `workload` | met in RTL and gate simulation |
| First beat in to first beat out | at most 12 cycles | 10 cycles | every bench run | met in RTL and gate simulation |
| Cells | about 50,000 | 61,872 at synthesis, 73,778 placed (fill and taps aside); 62,657 at synthesis with AO221x1, OAI22x1 and OA33x2 left out | R15; R19 | 24% (R19 25%) over at synthesis; 16 extractors is the smallest count allowed |
| SLVT share | at most 28% of cells | 0% (LVT only) | R15, `make check-slvt` | met |
| Outline | about 1.6:1 at 47% starting utilization | core 231.120 x 144.720 um, 1.597:1, 46.87%; die 235.440 x 149.040 um, 35,090.0 um2 | R15 | met |
| Signal layers | M1 to M7 (M8, M9 for power) | M2 to M7; router capped at three iterations, 3,431 violations left | R21 | open |
| DRC and LVS | no class of error beyond a stock block's | 6 rules beyond a stock block's, all at router violations (M9.W.5 gone); 124 shorts in the GDS | R21 | open |
| Static IR drop | 3% at 1.25x full load (2.4% at full load) | VDD 2.18%, VSS 3.19% at per-macro clock buffers by the north edge (macro power an estimate) | R21 | open (R17: 1.97%, met) |
| Idle power | at most 15% of full load, at SS 100 C and TT | 7.6% at SS, 4.6% at TT | R21, `make check-power` | met on R21 (not signed off) |
| Quarter-load power | at most 40% of full load, at SS 100 C and TT | 27.4% at SS, 25.5% at TT | R21, `make check-power` | met on R21 (not signed off) |
| Logic checks | equivalence, RTL match, structure, crossings, gate simulation | all pass on the final netlist | R15 | met |
| Scan | 16 chains, shift through every chain | 16 chains, 18,486 bits shifted with no error | R15, `make check-scanshift` | met |
| Four-state reset | no control output unknown after reset | 11 outputs known in 600 samples | `make check-fourstate` | met in RTL simulation |
| Bump array | one 50 um checkerboard | 15 bumps, 8 VDD and 7 VSS | `make check-bumps` | met |
| Bench | every run passes | 16 of 16 items pass | R17 sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (default draw); 28 of 30, 19 of 20 (`--seed 2`); 29 of 30, 19 of 20 (`--seed 3`) | R18, `make mutants` | met |
| Coverage | 90% of lines and of branches | 99.7% of lines, 99.3% of branches | R16, `make coverage` | met |

The run table and the records of each run are in [runs/](runs/runs.rst);
the R15 record holds the report excerpts of the first full pass, and the
R17 record those of the closure build: the tree's latency by segment, the
router's violations by tile, the sign-off slack and the drop map.

Closed: the specification and interface documents, the review table, the
reference model, the frozen RTL and the frozen outline, the bench with its
mutant and coverage scores on three draws, constraints for the four modes,
scan stitching and shift, the clock trees, global routing without
overflow, the hand-off views (`make views` printed VIEWS PASS on R21's
final database) and the power and IR reports (both run on R21). Open, each
with a row in [signoff/pending](signoff/pending): detailed routing to zero
violations (the committed flow caps the router at three iterations so that
a clean build reaches sign-off in a day), and with it DRC and LVS; setup
at SS (a copy of the table clock gate clocked 263 ps before its enable's
launch register) and hold at every corner by about 30 ps on two to
thirteen endpoints (an extractor's scan input, cause not read); slew;
the clock checks, where the ingress port registers sit behind the tree
builder's delay chain; and the static drop on VSS, at the per-macro clock
buffers in the row strip by the north edge. The own power-ratio check
passes on R21's final database, which is not signed off. Every figure that
rests on the fakeram macros' typical-only views is an estimate.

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
4. `make check-fourstate` and `make check-bumps`: the four-state reset
   simulation in Icarus and the bump checkerboard check.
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
sign-off run also renews `runs/signoff.csv`. The flow stops the detailed
router after its third iteration (flow/config.mk gives the reason; what it
leaves is a listed routing miss), and the fill step's hook (`flow/eco.tcl`)
repairs slew, setup and hold on the routed block only when the router has
left no violation, or when `HDS_ECO=force` is given. The project's own
checks are:

| Target | Check | Bad input on which it fails |
|---|---|---|
| `make check-fourstate` | no control output unknown after reset, in Icarus | `tests/cases/four_state_no_out_valid_reset.patch` |
| `make check-bumps` | feed points on one 50 um checkerboard | `tests/cases/bumps_*.toml` |
| `make check-slvt` | share of SLVT cells | `tests/cases/slvt_heavy.v` |
| `make check-scanshift` | gate-level shift through every chain, in Verilator | `tests/cases/scan_shift_swapped_si.tcl` |
| `make check-power` | idle and quarter-load power ratios at SS 100 C and TT | `tests/cases/power_idle_busy.toml` |
| `make check-clocks` | utilization, port-register skew, insertion delay | `tests/cases/clocks_unclocked_port_register.tcl` |

`make flow-detail-place` runs the placement alone, `make flow-grt` the
build up to global route and its repair, and `make layout-picture` draws
the picture above.

The hand-off and report targets work on the final database of a build:

| Target | Output |
|---|---|
| `make views` | GDS, LEF, netlists, SPEF and Liberty at SS, TT and FF, SDC by mode, in `build/views/` (doc/integration.rst, section 9) |
| `make power-report` | idle, quarter-load and full-load power by group at SS 100 C and TT, with the clock gates' duty and the toggle rate |
| `make ir-report` | worst static drop per rail, current per bump and the drop map, from the sign-off run's rail files |
