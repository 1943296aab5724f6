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

![hds routed, run R17](doc/images/hds_routed.png)

The picture shows the routed block of run R17, drawn by `make
layout-picture` from its final database without fill, taps and the supply
mesh: the eight map macros as four facing pairs along the north edge with
the rule table at the east end, the four extractor groups under them, the
AHB, register, TAP and BIST logic in the west corner, and the datapath
toward the south edge, where all data pins sit.

## Targets and results

The block is not signed off, and release 1.0 has not been built. The RTL
is frozen at commit 6d59a00. The latest build that reached sign-off is
run R17, the first closure build, and every measured figure below is
R17's or older. The build after it, R19, took the flow changes that R17's
reports called for (the M9 straps at the layer's width limit, a clock
branch of its own for each macro, three cells left out for their pin
access, setup repair to 25 ps of slack, and a placer that ends at 20%
overflow instead of diverging after a region finishes). It placed at
-14.8 ps (R17 -24.0 ps) and reached -26.4 ps at global route (R17
-56.9 ps), but its global route was stopped by the flow's incremental
route after the hold repair (GRT-0116), so it has no routed block; see
[the R19 record](runs/r19_closure_build.rst). R17 was: a clean build folder on
a clone of commit ef67d89, with the hooks of c290a53 taken in before its
clock tree, judged by `signoff run signoff/hds.toml --record` in every mode
at SS, TT and FF, with the project's own checks beside it. It was not a
`make signoff` from a clean checkout, and its router was capped at three
iterations on the command line to fit the working session, so routing,
DRC and LVS stay open. Against R15 (the first full pass, `make signoff`
on a clean checkout of 2d60971) it replaced the hold buffers after the tree by delay cells (1,864 HB4xp67 in
R17's tree database; R15's held 5,268 more BUFx2 than its placed one), setup at SS from -221.0 to -113.1 ps and at TT from
-11.5 to +111.3 ps, the router's violations from 4,223 to 3,458, and the
static IR drop from 4.27% to 1.97%, which now passes. The table gives
each target of the specification against the latest measured figure and
the run that gave it. Timing figures come from sign-off with extracted
parasitics and 5% OCV.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup in func at SS | 1.2 GHz (833 ps), 5% OCV, 25 ps uncertainty | WNS -113.1 ps (map macro read data to `u_map/map_rdata`) | R17 | open |
| Setup at TT and FF | 833 ps | TT +111.3 ps, FF +184.3 ps | R17 | met |
| Hold | 8 ps uncertainty | SS -2.9 ps (`scan_in[9]` to a realigner entry), TT +4.0 ps, FF -0.1 ps | R17 | open at SS and FF |
| Shift, capture, mbist modes | 100 MHz shift, 1.2 GHz capture | shift setup +4,612.6 ps; hold as func; capture and mbist as func | R17 | open (hold) |
| Port registers | within 5% of the period (41.7 ps) of the mean clock arrival | 16 of 1,596 over at SS, 73.5 ps (`u_ingress/s1_cut`); 4 over at TT and FF | R17 | open |
| Clock tree | built by script, macros on the register tree, clock slew 60 ps | clock slew 97.9 ps on 25 pins at TT; insertion delay 681 ps mean at SS | R17 | open |
| Slew and capacitance | Liberty's and 320 ps | 445 ps at SS (`g_header[3].copy[279]/D`), 100 pins in the report; no capacitance miss | R17 | open |
| Line rate | 100% of minimum packets | 100% | bench `workload` | met in RTL and gate simulation |
| First beat in to first beat out | at most 12 cycles | 10 cycles | every bench run | met in RTL and gate simulation |
| Cells | about 50,000 | 61,872 at synthesis, 73,778 placed (fill and taps aside); 62,657 at synthesis with AO221x1, OAI22x1 and OA33x2 left out | R15; R19 | 24% (R19 25%) over at synthesis; 16 extractors is the smallest count allowed |
| SLVT share | at most 28% of cells | 0% (LVT only) | R15, `make check-slvt` | met |
| Outline | about 1.6:1 at 47% starting utilization | core 231.120 x 144.720 um, 1.597:1, 46.87%; die 235.440 x 149.040 um, 35,090.0 um2 | R15 | met |
| Signal layers | M1 to M7 (M8, M9 for power) | M2 to M7; router capped at three iterations, 3,458 violations left; sign-off's checker 2,915 | R17 | open |
| DRC and LVS | no class of error beyond a stock block's | 8 rules beyond a stock block's (7 at router violations, M9.W.5 on the 5.0 um M9 straps); 121 shorts in the GDS | R17 | open |
| Static IR drop | 3% at 1.25x full load (2.4% at full load) | VDD 1.63%, VSS 1.97% (macro power an estimate) | R17 | met |
| Idle power | at most 15% of full load, at SS 100 C and TT | 7.3% at SS, 4.3% at TT | R17, `make check-power` at cdc279a | met on R17 (not signed off) |
| Quarter-load power | at most 40% of full load, at SS 100 C and TT | 27.2% at SS, 25.3% at TT | R17, `make check-power` at cdc279a | met on R17 (not signed off) |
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
scan stitching and shift, the clock trees, global routing, a power grid
sized from the full-load current that passes the IR check, the hand-off
views (`make views`) and the power and IR reports. Open: detailed routing
to zero violations, and with it DRC and LVS; setup at SS (the map macros'
read path and the extractors' window loads) and hold at SS and FF by a
few picoseconds; slew; and the clock checks, where the trunk port
registers stay late (R19's tree: up to 60 ps after the mean at SS, with
no nearby net of the tree early enough to move them to). In the flow, the
placer's divergence once a region has finished is avoided by its 20%
overflow target but not understood, and R19's global route stopped in
the incremental route after the hold repair. The own power-ratio check
passes on R17's final database, which is not signed off. Every open
item has a row in [signoff/pending](signoff/pending), and the R17 record
gives the cause found for each and the changes that the next build needs.
Every figure that rests on the fakeram macros' typical-only views is an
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
