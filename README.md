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

![hds after the clock tree and global routing (run R12)](doc/images/hds_placed.png)

The picture shows the cells of run R12 after the clock tree and global
routing, drawn by `make layout-picture PICTURE_ROUTING=0` from its global-route
database: the eight map macros as four facing pairs along the north edge
with the rule table at the east end, the four extractor groups under them,
the AHB, register, TAP and BIST logic in the west corner, and the datapath
toward the south edge, where all data pins sit.

## Targets and results

The block is not signed off. The RTL is frozen at commit 6d59a00, and the
sign-off build of that RTL (run R12, `make signoff` on a clean clone, flow
inputs of commit 447ced2) has passed synthesis, placement, clock trees and
global routing. Its detailed routing was stopped in its fourth iteration,
after three hours, with 7,855 violations left, so no GDS, extracted timing,
IR drop, DRC or whole sign-off run exists yet. The
block is one flat level, so flat timing is the sign-off timing. The table
gives each target of the specification against the latest measured figure
and the run that gave it. Timing figures of R12 are read in func mode with
global-route parasitics, outside the flow.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup in func at SS | 1.2 GHz (833 ps), 5% OCV, 25 ps uncertainty | WNS -21.4 ps, TNS -0.28 ns at global route | R12 | open; detailed routing and extraction not finished |
| Setup in func at FF | 833 ps | WNS +200.5 ps at global route | R12 | met at global route |
| Hold in func | 8 ps uncertainty | SS +12.1 ps; FF -5.3 ps (TNS -0.007 ns) at global route | R12 | open at FF |
| Shift, capture, mbist modes | 100 MHz shift, 1.2 GHz capture | constrained (`signoff --early` in CI); not timed on the routed block | | open |
| Port registers | within 5% of the period (41.7 ps) of the mean clock arrival | -21.2 to +11.1 ps at SS, -13.8 to +10.3 ps at FF | R12 | met at global route |
| Clock tree | built by script, macros on the register tree | clk insertion 648 ps, spread 157 ps at SS | R12 | built; spread costs the worst path 158 ps |
| Line rate | 100% of minimum packets | 100% | bench `workload` | met in RTL and gate simulation |
| First beat in to first beat out | at most 12 cycles | 10 cycles | every bench run | met in RTL and gate simulation |
| Cells | about 50,000 | 61,872 at synthesis, 76,768 instances at global route | R12 | 24% over at synthesis; 16 extractors is the smallest count allowed |
| SLVT share | at most 28% of cells | 0% of 71,426 cells at global route (LVT only) | R12, `make check-slvt` | met |
| Outline | about 1.6:1 at 47% starting utilization | core 231.120 x 144.720 um, 1.597:1, 46.87%; die 235.440 x 149.040 um | R12 | met |
| Signal layers | M1 to M7 (M8, M9 for power) | M2 to M7; global route without overflow; 7,855 router violations after three iterations | R12 | open |
| Static IR drop | 3% at 1.25x full load (2.4% at full load) | not run | | open |
| Idle power | at most 15% of full load, at SS 100 C and TT | 7.4% at SS, 4.4% at TT, with global-route parasitics | R12, `make check-power` | met before routing; open on the routed block |
| Quarter-load power | at most 40% of full load, at SS 100 C and TT | 27.6% at SS, 25.7% at TT, with global-route parasitics | R12, `make check-power` | met before routing; open on the routed block |
| Logic checks | equivalence, RTL match, structure, crossings, gate simulation | 6 of 6 checks pass on the R12 global-route netlist | R12 | met before routing |
| Scan | 16 chains, shift through every chain | 16 chains, 18,486 bits shifted with no error | R12, `make check-scanshift` | met at global route |
| Four-state reset | no control output unknown after reset | 11 outputs known in 600 samples | `make check-fourstate` | met in RTL simulation |
| Bump array | one 50 um checkerboard | 15 bumps, 8 VDD and 7 VSS | `make check-bumps` | met |
| Bench | every run passes | 11 of 11 runs pass | `make bench` | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (default draw) | `make mutants` | met |
| Coverage | 90% of lines and of branches | 99.7% of lines, 98.9% of branches | `make coverage` | met |

The run table and the records of each run are in [runs/](runs/runs.rst).

Closed: the specification and interface documents, the review table, the
reference model, the frozen RTL, the bench with its mutant and coverage
scores, constraints for the four modes, scan stitching and shift, the clock
trees with the port registers at the mean arrival, and global routing.
Open: detailed routing, antenna repair and fill, GDS, the full sign-off run
in every mode and corner, IR drop, and the power ratios on the routed block
with extracted parasitics. Every open item has a row in
[signoff/pending](signoff/pending), and the R12 record lists the changes
that the next build needs. The remaining setup miss at SS comes from the
clock tree's spread between gate levels, and max slew is missed on the scan
enable's last stage to 168 SE pins. Every figure that rests on the fakeram
macros' typical-only views is an estimate.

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
FF), and then the project's own checks, and prints their verdicts. The
project's own checks are:

| Target | Check | Bad input on which it fails |
|---|---|---|
| `make check-fourstate` | no control output unknown after reset, in Icarus | `tests/cases/four_state_no_out_valid_reset.patch` |
| `make check-bumps` | feed points on one 50 um checkerboard | `tests/cases/bumps_*.toml` |
| `make check-slvt` | share of SLVT cells | `tests/cases/slvt_heavy.v` |
| `make check-scanshift` | gate-level shift through every chain, in Verilator | `tests/cases/scan_shift_swapped_si.tcl` |
| `make check-power` | idle and quarter-load power ratios at SS 100 C and TT | `tests/cases/power_idle_busy.toml` |
| `make check-clocks` | utilization, port-register skew, insertion delay | `tests/cases/clocks_unclocked_port_register.tcl` |

`make flow-detail-place` runs the placement alone, and `make layout-picture`
draws the picture above from it.
