# LAJES-PMI

LAJES-PMI is the Type I single-panel PMI and rank search engine of a 5G
handset modem: for each CSI report it takes the channel estimates of 32
CSI-RS ports on 4 receive antennas in up to 18 subbands and returns the
wideband i1, the per-subband i2, the rank and a per-layer SINR figure, using
the codebook of 3GPP TS 38.214, section 5.2.2.2.1, with (N1,N2) = (8,2),
(O1,O2) = (4,4) and ranks 1 to 4. It is built as one flat hard macro on ASAP7
at 1.125 GHz (889 ps) with nine single-port SRAM macros.

![Routed layout of run flow-9, coloured by unit, with its wires and the power grid](runs/flow-9.png)

The block is **not signed off**. Run flow-9 took the frozen RTL (commit
2d140cb) with its ECO patches (eco/rtl.patch) at the frozen outline
(321.840 x 201.150 um) from an empty build folder through synthesis,
placement, the clock tree, global and detailed route (no violation left),
fill, the final database, the GDS and the hand-off views, and then through
one whole `make signoff`. Its verdict is SIGNOFF FAIL. Setup and hold
now pass in both modes at every corner on the sign-off extraction, with
DRC, LVS, routing, equivalence, the bench on the RTL and both netlists,
clocks and power, and the project's own checks all pass. What misses is the
static IR drop (5.22% and 5.27% against 3%), slew on the scan-enable tree
(811 pins at SS), and the proof of the final netlist against the RTL; three
checks failed only on pending rows that the run showed stale (since
removed), and the views check failed because the views in the tree were
still run flow-7's when it ran (section Status).
Every item that failed is in signoff/pending with its figure and cause.
Figures come from the runs and commits named in the tables below.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | LAJES-PMI Block Specification: function, number formats, units, memories, latency, clocks, floorplan, routing |
| doc/interface.rst | LAJES-PMI Interface Specification: ports, streams, report, malformed reports, reset |
| doc/design_review.rst | LAJES-PMI Design Review: findings R1 to R14, S1 to S20 and C1 to C14 with their cover |
| doc/integration.rst | LAJES-PMI Integration Notes: outline, pins, layers, power and IR feed points, clock, reset, scan, port budgets, views |
| runs/index.rst | LAJES-PMI Runs: table of flow runs, the RTL freeze, and a record of each run |

## Targets and Results

The figures below come from the runs named in the last column. Run flow-9
is the full pass of the frozen RTL with its ECO patches: synthesis ran with
the inputs of commit 46edb8f, the flow stages with the scripts of commit
8797269, the final report at 547d3c1 and `make signoff` at 65d1d85, which
adds the committed views and a warning fix in the parasitics check. Each
later commit changes only what the later stages read. Timing is at SS with 5% OCV and 27 ps setup
uncertainty (hold at FF with 8 ps), on placement parasitics before global
route, on the global-route stage's own routes there, and on extracted
parasitics, read back from the SPEF for each corner, after routing.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Report latency, 18 subbands, K = 8 | at most 17,000 cycles | 16,123 cycles, identical in every run | flow-9 sign-off run, 65d1d85 |
| Report interval, back to back, 18 subbands | | 16,703 cycles | same run |
| Bench | every run passes | 15 of 15 items pass (twelve runs) | same run |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.80% of branches | same run |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93%), 18 of 20 in control (90%) | same run |
| Standard cells, synthesized | 100,000 planned, 150,000 allowed by the size check | 135,042 (size check passes) | flow-9 |
| Die area and aspect | at most 64,740 um2, 1.55 to 1.65 | 64,738 um2, 1.600 (goal passes) | flow-9 |
| Utilization | 46% at the floorplan | 46.59% after routing | flow-9 |
| Setup WNS at detailed placement, func, SS | -45 ps or better | -5.1 ps | flow-9 |
| Setup and hold after the clock tree | -45 ps or better, hold met at SS and FF | setup +2.8 ps, hold +6.7 ps | flow-9 |
| Hold buffers, tree and global route | under 3,000 | 1,602 + 182 | flow-9 |
| Global route | no overflow, setup -45 ps or better, hold met | 0 overflow after 5 extra iterations; setup -4.0 ps (12 endpoints), hold +25.5 ps SS, +10.0 ps FF | flow-9 |
| Detailed route | no violation | 0 after 6 iterations (40,303 in the first), 0.93 m of wire | flow-9 |
| Clock skew, SS and FF (own check, extracted, final) | at most 100 and 60 ps | 66.6 and 48.4 ps | flow-9 |
| Clock insertion, SS and FF (own check, extracted, final) | latest at most 450 and 250 ps | 337.6 and 228.9 ps (mean 316.8 and 210.1 ps) | flow-9 |
| Port registers from the mean arrival | at most 30 ps | 17.2 ps at SS, 13.1 ps at FF | flow-9 |
| SLVT share (own check, final) | at most 25% | 2.27% | flow-9 |
| Scan chains and shift simulation (final netlist) | 8 chains within one flip-flop, every chain flushed | 8 chains of 2,173 and 2,174, all flushed, 0 wrong | flow-9 |
| Four-state simulation | no control output unknown after reset | passes, no assertion fired | flow-9 |
| Setup and hold after routing, func, flow's own extraction | met | setup +7.7 ps, hold +2.8 ps, 0 failing; 1,439 pins over the slew limit (1,309 of them SE pins on scan_en) | flow-9 |
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF FAIL: 22 checks passed; slack, clocks and goals failed only on stale pending rows (since removed), rebuilt on the views in the tree; IR, electrical and rtl open | flow-9, 65d1d85 |
| Setup and hold, sign-off extraction, both modes, SS and FF | met | met: setup +7.7 ps func SS, hold +3.3 ps FF in func and shift, shift setup +5.27 ns | flow-9 |
| scan_en around a capture edge (Liberty views) | stated in the integration notes | setup 2,075 / 2,258 ps (rise / fall) and hold 194 / 202 ps at SS; setup 1,645 / 1,870 ps and hold 137 / 142 ps at FF | flow-9 |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass, 0 judged DRC violations (deck on 139 of 693 windows; 49,731 markers in 18 rules that stock blocks break too are not judged); LVS pass (metal traced to the pins) | flow-9 |
| Routing, antennas, placement, grid, macros | pass | pass (antenna N/A: the kit has no antenna rules) | flow-9 |
| Equivalence, final against synthesized netlist | proved | pass (compared with scan_en = 0) | flow-9 |
| Final netlist against the RTL | proved | open: 2,480 of 17,062 registers' next states differ in the proof; 446 and 374 registers without partner | flow-9 |
| Bench on the synthesized and final netlists | pass from three random starts and all ones | pass | flow-9 |
| Power, sustained workload | | 81.2 mW | flow-9 |
| Static IR drop | at most 3% a rail | 5.22% on VDD, 5.27% on VSS (36.6 and 36.9 mV at u_cand) | flow-9 |
| Slew, capacitance | Liberty's and the SDC's limits | 811 slew pins at SS (worst 485.6 ps, at SE pins of the scan-enable tree), no capacitance pin | flow-9 |
| Clock slew at the registers | at most 60 ps | met at SS, TT and FF (clocks check passes) | flow-9 |
| Whole pass from an empty build | within four hours | 3 h 43 min of stages to the GDS and the views (detailed route 2 h 26 min), and 82 minutes of sign-off run: about 5 h 15 min | flow-9 |

runs/flow-9-large.png is the routed picture at a larger size. Run flow-7's
records (runs/flow-7.rst) hold the figures of the frozen RTL without the
patches.

## RTL Freeze

The RTL is frozen at commit 2d140cb, at K = 8, with the outline: a die of
321.840 x 201.150 um (64,738 um2, 1.6:1), which run flow-6's floorplan
sized for 46% utilization. The frozen netlist fills 46.04% of the core at
the floorplan (run flow-7). The size is the measured one, about 135,000
synthesized cells; the Block Specification, section 3.1, gives the reasons.
From here on an RTL change needs a reason from a report, a review row or a
failing test. runs/index.rst records the freeze.

## ECO Patches

The frozen RTL in rtl/ stays as it is. Its fixes are patches in eco/, which
`make eco-rtl` applies to a copy in build/eco/rtl; synthesis, the benches,
design.json and the sign-off run read that copy, so every stage after it
builds the patched design. eco/rtl.patch holds two fixes, each with a test
that fails on the frozen RTL and passes on the copy:

| Fix | Test |
|---|---|
| the capacity unit's rounders keep no sticky bit at a shift of 0, so rank 4 rounds half to even at e3 = 0, e4 = 1 (Block Specification, section 6.4) | unit case rank4_odd_round (`make capacity-cases`), bench case rank4_round in run test=ranks |
| the accumulator's assertion a_block_gap_free no longer fires after a reset of one clock edge in pass 1 | runs test=reset, which pulse rst_n at one edge three times in pass 1 |

The same mask is built in pmi_capacity_adj, where it changes no result, so
no test can fail on that part of the patch. The repairs were taken through
a new full pass (run flow-9) rather than a layout ECO.

## Status

Closed:
- Specification, interface specification, integration notes and design review (R1 to R14, S1 to S20, C1 to C14).
- Bit-exact reference model (model/) with 24 self-tests, and the generated cases (tests/cases/).
- RTL of every unit and the top (rtl/), K = 8, frozen at commit 2d140cb with the outline; its fixes as ECO patches in eco/.
- Self-checking testbench (tb/): twelve runs, all passing bit-exactly on the patched RTL, latency identical in every run, with one-edge resets in pass 1 in the reset runs; 29 unit cases of the capacity unit, which check the scaled matrices against the model (`make capacity-cases`).
- Constraints for func and shift (flow/sdc/), with scan_en timed in shift mode, and a flow SDC that leaves scan_en free for repair; the flow from ORFS synthesis to the GDS and the hand-off views (flow/, Makefile), run end to end from an empty build (run flow-9).
- Floorplan at the frozen outline along the data flow, with the fakeram data pins at the channel mouths (runs flow-8 and flow-9).
- Routed timing on extracted wires: the stage report and the clock check read the SPEF back for each corner and stop on a loaded driver without parasitics. The clock figures of the flow and of sign-off now agree (run flow-9).
- Clock gating and tree: skew, insertion and port-register limits met at SS and FF on the final database, on extracted wires (run flow-9); every clock gate drives at most 32 registers.
- Mutant survivors: the determinant carry mutant is killed by bench case rank4_full; three survivors are argued equivalent and one is caught by the accumulator's unit bench (signoff/pending, own rows).
- The locked limits file is copied unchanged, and the goal outline_aspect is judged on die_width_um / die_height_um.
- CI (.ci/run, `make ci`): passed on a clean clone of 547d3c1 (2,459 s); the later commits change views, records and documents, and the parasitics check's handling of a pin without a net.

Open:
- Sign-off (run flow-9): static IR drop 5.22% on VDD and 5.27% on VSS against 3%, worst at u_cand at the north edge; 811 pins over the slew limit at SS, most of them SE pins of the scan-enable tree, which design repair built on placement and global-route estimates that the routed wires exceed; the RTL proof of the final netlist (2,480 registers differ, cause not read). Each is in signoff/pending with its figure.
- The rebuilt check of run flow-9's sign-off run compared run flow-7's views, which were still in the tree when it ran; run on its own on the committed views of run flow-9 it passes 3 of 3, and the next whole run compares them with a fresh build.
- The whole pass took about 5 h 15 min against four hours; detailed route (2 h 26 min on 40,303 first-pass violations) and the sign-off run (82 minutes) set it.
- The Liberty views' clock tree arcs on clk (219.9 to 293.5 ps at SS) lie below the clock check's arrivals (271.1 to 337.6 ps); the views carry no derate and no clk driver, which accounts for most of it, but that reading has not been checked by a run.
- Review row C10: the adjugate rounding shift from the diagonal is proved except for a scaling shift of 1 or 2 at the smallest scaled noise term; the simulation assertion and the unit case noise_floor stand (Block Specification, section 6.4.1).
- The pmi_capacity_adj part of eco/rtl.patch changes no result (the round bit is 0 where the mask differs), so no test can fail on it.
- Hand-off: the LEF and the SS and FF Liberty views of run flow-9 are committed under views/; release 1.0 is not made.

## Running

The test command that CI calls is

    make ci

It checks that the generated files match their generators, runs the model's
self-tests, runs `signoff run signoff/lajes_pmi.toml --only
lock,design,bench,coverage,mutants`, runs the flow through global placement
and scan chain stitching with the floorplan check, and runs `signoff run
--early` on that database. Its last line counts the passed and failed steps.

`make signoff` builds every stage to the GDS and the hand-off views, then
runs the whole sign-off command and the project's own checks (floorplan,
clock, scan shift, four-state) and lists each result. It takes hours.

`make eco-rtl` applies the patches in eco/ to the copy of the RTL in
build/eco/rtl; every target that reads the RTL makes it first.

Other targets: `make place`, `make cts`, `make grt`, `make route`, `make
final`, `make gds`, `make views`, `make handoff-views RUN=flow-9` (copies the
LEF and Liberty views into views/), `make routed-picture` (the final database with its wires), `make signoff-excerpts RUN=flow-9` (the
run record's excerpts of the sign-off reports), `make flow-report`, `make layout-picture`,
`make check-clock`, `make scan-shift-sim`, `make four-state-sim`, `make
unit-synth UNIT=pmi_fft` (one unit synthesized out of context), and
`python3 model/gen_cases.py --k 8 --out tests/cases` (regenerate the cases).

## CI Time

The last CI run on a clean clone took 41 minutes (commit 547d3c1, 2,459 s)
against an aim of 20. Nearly all of it goes to two steps that CI must run.
The flow through global placement and chain stitching took 29 minutes
(1,757 s): 11 for the synthesis of 135,000 cells, 11.5 for timing-driven
global placement, 4 for the power grid and its grid checks, and the rest
for the chain stitching, the stage report and the floorplan check. The
function step took 7.5 minutes (450 s), almost all of it in the 50 mutant
runs, with the bench and coverage beside them. The early sign-off took 4
minutes. At 135,000 cells, synthesis and global placement alone take
longer than 20 minutes, and no part of these steps can go without dropping
a check that CI must make or changing the flow that it checks, so no cut is
proposed. Two changes would save time without cutting anything. The
function step needs no database and can run beside the flow, at 6 and 8
threads on the 15 cores, which would bring a run to about 33 minutes if
neither slows the other. Synthesis could be taken from a cache kept between
CI runs under the hash of its stamp (RTL, settings and constraints) and the
tool versions, which would save its 11 minutes on every landing that leaves
the RTL unchanged.

## Tools

The project needs the machine's EDA set: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (FLOW_HOME), KLayout, Verilator, Icarus Verilog, Python
3 with pytest (installed by .ci/run), and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS signs the block off.
