# LAJES-PMI

LAJES-PMI is the Type I single-panel PMI and rank search engine of a 5G
handset modem: for each CSI report it takes the channel estimates of 32
CSI-RS ports on 4 receive antennas in up to 18 subbands and returns the
wideband i1, the per-subband i2, the rank and a per-layer SINR figure, using
the codebook of 3GPP TS 38.214, section 5.2.2.2.1, with (N1,N2) = (8,2),
(O1,O2) = (4,4) and ranks 1 to 4. It is built as one flat hard macro on ASAP7
at 1.125 GHz (889 ps) with nine single-port SRAM macros.

![Routed layout of run flow-7, coloured by unit, with its wires and the power grid](runs/flow-7.png)

The block is **not signed off**. Run flow-7 took the frozen RTL (commit
2d140cb) at the frozen outline (321.840 x 201.150 um) from an empty build
folder through synthesis, placement, the clock tree, global and detailed
route (no violation left), fill, the final database, the GDS and the
hand-off views, and then through one whole `make signoff`. Its verdict is SIGNOFF FAIL. Most
checks passed on the design, among them DRC, LVS, routing, equivalence, the
bench on both netlists and power, and the project's own checks all passed;
what misses is setup by 7.6 ps on 5 endpoints and hold by 1.5 ps on 4,
static IR drop (5.37% against 3%), slew at the clock gates' scan-enable pins
and clock slew at TT, and the proof of the final netlist against the RTL.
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

The figures below come from the runs named in the last column. Run flow-7
is the full pass of the frozen RTL: its flow stages ran with the scripts of
commits 51cd7f8 (to detailed placement), 09228b4 (global route) and 8e47ca9
(detailed route on), and its `make signoff` ran at commit a454511, which
adds only tests and documents to them. Timing is at SS with 5% OCV and 27 ps
setup uncertainty (hold at FF with 8 ps), on placement parasitics before
global route, on the global-route stage's own routes there, and on
extracted parasitics after routing.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Report latency, 18 subbands, K = 8 | at most 17,000 cycles | 16,123 cycles, identical in every run | flow-7 sign-off run, a454511 |
| Report interval, back to back, 18 subbands | | 16,703 cycles | same run |
| Bench runs | all pass | 15 of 15 pass | same run |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.80% of branches | same run |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93%), 18 of 20 in control (90%) | same run |
| Standard cells, synthesized | 100,000 planned, 150,000 allowed by the size check | 134,818 (size check passes) | flow-7, 2d140cb |
| Die area and aspect | at most 64,740 um2, 1.55 to 1.65 | 64,738 um2, 1.600 | flow-7 |
| Utilization | 46% at the floorplan | 46.04% at the floorplan, 46.78% after routing | flow-7 |
| Setup WNS at detailed placement, func, SS | -45 ps or better | -0.1 ps, 1 endpoint | flow-7 |
| Setup and hold after the clock tree | -45 ps or better, hold met at SS and FF | setup +2.0 ps, hold +6.8 ps | flow-7 |
| Hold buffers, tree and global route | under 3,000 | 2,189 + 81 | flow-7 |
| Global route | no overflow, setup -45 ps or better, hold met | 0 overflow after 8 extra iterations; setup -11.2 ps (33 endpoints), hold +29.8 ps SS, +7.9 ps FF | flow-7 |
| Global route, data pins at the channel mouths | | first pass 881 tracks of overflow against 8,247; setup -3.3 ps (6 endpoints), hold +6.5 ps | flow-8, 86784ad |
| Detailed route | no violation | 0 after 5 iterations, 1.02 m of wire | flow-7 |
| Clock skew, SS and FF (own check, final) | at most 100 and 60 ps | 27.5 and 14.8 ps | flow-7 |
| Clock insertion, SS and FF (own check, final) | latest at most 450 and 250 ps | 244.5 and 152.4 ps | flow-7 |
| Port registers from the mean arrival | at most 30 ps | 23.6 ps at SS, 12.6 ps at FF | flow-7 |
| SLVT share (own check, final) | at most 25% | 2.26% | flow-7 |
| Scan chains and shift simulation (final netlist) | 8 chains within one flip-flop, every chain flushed | 8 chains of 2,173 and 2,174, all flushed, 0 wrong | flow-7 |
| Four-state simulation | no control output unknown after reset | passes, report exact | flow-7 |
| Setup and hold after routing, func, flow's own extraction | met | setup +77.4 ps, hold -23.4 ps on 381 endpoints (SRAM inputs) | flow-7 |
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF FAIL: 9 checks passed outright, 15 more on the design but failed on stale pending rows (since removed), 6 open, goals in error | flow-7, a454511 |
| Setup and hold, sign-off extraction, both modes, SS and FF | met | setup -7.6 ps func SS (5 FFT endpoints); hold -1.5 ps FF (4 u_chbuf0 inputs, func and shift); shift setup +7.6 ns | flow-7 |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | pass, 0 judged DRC violations (deck on 139 of 693 windows; 50,339 markers in 18 rules that stock blocks break too are not judged); LVS pass (metal traced to the pins) | flow-7 |
| Routing, antennas, placement, grid, macros | pass | pass | flow-7 |
| Equivalence, final against synthesized netlist | proved | pass | flow-7 |
| Final netlist against the RTL | proved | open: 2,462 of 17,063 registers' next states differ in the proof; 444 and 372 registers without partner | flow-7 |
| Bench on the synthesized and final netlists | pass from three random starts and all ones | pass | flow-7 |
| Power, sustained workload | | 82.1 mW | flow-7 |
| Static IR drop | at most 3% a rail | 5.37% on VDD and VSS (37.6 mV at u_cand) | flow-7 |
| Slew, capacitance | Liberty's and the SDC's limits | 278 slew pins (worst 524.6 ps at clock-gate SE pins on scan_en), 2 capacitance pins | flow-7 |
| Clock slew at the registers | at most 60 ps | 80.9 ps at TT on 15 pins | flow-7 |
| Outline aspect goal | 1.55 to 1.65 | 1.600, but the locked formula names figures the run does not measure (error) | flow-7 |
| Whole pass from an empty build | within four hours | about 4 h 50 min: detailed route 2 h 21 min, sign-off run 64 min | flow-7 |

runs/flow-7-large.png is the routed picture at a larger size, and
runs/flow-7-gpl.png and runs/flow-8-gpl.png show the unit placement of the
two floorplans.

## RTL Freeze

The RTL is frozen at commit 2d140cb, at K = 8, with the outline: a die of
321.840 x 201.150 um (64,738 um2, 1.6:1), which run flow-6's floorplan
sized for 46% utilization. The frozen netlist fills 46.04% of the core at
the floorplan (run flow-7). The size is the measured one, about 135,000
synthesized cells; the Block Specification, section 3.1, gives the reasons.
From here on an RTL change needs a reason from a report, a review row or a
failing test. runs/index.rst records the freeze.

## Status

Closed:
- Specification, interface specification, integration notes and design review (R1 to R14, S1 to S20, C1 to C14).
- Bit-exact reference model (model/) with 24 self-tests, and the generated cases (tests/cases/).
- RTL of every unit and the top (rtl/), K = 8, frozen at commit 2d140cb with the outline.
- Self-checking testbench (tb/): fifteen runs, all passing bit-exactly, latency identical in every run; 29 unit cases of the capacity unit (`make capacity-cases`).
- Constraints for func and shift (flow/sdc/), and the flow from ORFS synthesis to the GDS and the hand-off views (flow/, Makefile), run end to end from an empty build (run flow-7).
- Floorplan at the frozen outline along the data flow; run flow-8's floorplan brings the fakeram data pins to the channel mouths and removes 89% of the first-pass route overflow.
- The global-route stage report times the route of its own session (the old report read the guides back, GRT-0008).
- Clock gating and tree: skew, insertion and port-register limits met at SS and FF on the final database (run flow-7).
- The project's own checks on the final database: floorplan and scan (28 of 28), clock, scan shift through all 8 chains, four-state (run flow-7).
- Mutant survivors: the determinant carry mutant is killed by bench case rank4_full; three survivors are argued equivalent and one is caught by the accumulator's unit bench (signoff/pending, own rows).
- CI (.ci/run, `make ci`): passed on clean clones of c156227 (2,369 s) and cac88ef (2,343 s); the later commits change documents and records only.

Open:
- Sign-off (run flow-7): setup -7.6 ps on 5 FFT endpoints and hold -1.5 ps on 4 SRAM inputs; static IR drop 5.37% against 3%; 278 slew and 2 capacitance violations (the scan-enable net of the clock gates, which the flow's functional constraints hold constant, so design repair leaves it); clock slew 80.9 ps at TT on 15 pins; the RTL proof of the final netlist (2,462 registers differ, cause not read). Each is in signoff/pending with its figure.
- The clock figures differ between the tools: the sign-off run's mean register arrival is 306.5 ps at SS and its clock skew 68.4 ps, the project's clock check (on the flow's own extraction) 241.4 ps and 27.5 ps; with the 20 ps hold difference at the SRAM inputs this points at the two timing set-ups. Setting the sign-off run's cut resistances in the project's clock check changed nothing, so the cause (derates, port driver or RC corner) is not yet read (run flow-7).
- The locked goal outline_aspect names figures (width_um, height_um) that the sign-off run does not measure, so it cannot be judged as written; the die is 1.600:1 (pending row).
- The whole pass took about 4 h 50 min against four hours; detailed route (2 h 21 min on 40,260 first-pass violations) and the sign-off run (64 minutes) set it.
- Review row C10: the adjugate rounding shift from the diagonal is proved except for a scaling shift of 1 or 2 at the smallest scaled noise term; the simulation assertion and the unit case noise_floor stand (Block Specification, section 6.4.1).
- Run flow-8's floorplan has not been taken through detailed route. It is the floorplan of main from commit 6fc226c on, so a rebuild of main gives flow-8's floorplan, not flow-7's; flow-7 is rebuilt from commit a454511. The committed views are flow-7's, so the next run's rebuilt check compares them with views of the new floorplan until they are committed again.
- Hand-off: the LEF and the SS and FF Liberty views of run flow-7 are committed under views/; the integration notes carry run flow-7's figures; release 1.0 is not made.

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

Other targets: `make place`, `make cts`, `make grt`, `make route`, `make
final`, `make gds`, `make views`, `make handoff-views RUN=flow-7` (copies the
LEF and Liberty views into views/), `make routed-picture` (the final database with its wires), `make signoff-excerpts RUN=flow-7` (the
run record's excerpts of the sign-off reports), `make flow-report`, `make layout-picture`,
`make check-clock`, `make scan-shift-sim`, `make four-state-sim`, `make
unit-synth UNIT=pmi_fft` (one unit synthesized out of context), and
`python3 model/gen_cases.py --k 8 --out tests/cases` (regenerate the cases).

## CI Time

The last two CI runs took 48 and 44 minutes (commits 0c4f73f and dcc78f8)
against an aim of 20. Nearly all of it goes to three steps that CI must run.
The flow through global placement and chain stitching took 29 to 36 minutes:
12 to 17 for the synthesis of 136,000 cells, 11 to 12 for timing-driven
global placement, about 4 for the power grid and its grid checks, and about
1 for the stage report and the floorplan check. The function step took 9 to
11 minutes, almost all of it in the 50 mutant runs, with the bench and
coverage beside them. The early sign-off took 3 to 3.5 minutes. At 136,000
cells, synthesis and global placement alone take longer than 20 minutes, and
no part of these steps can go without dropping a check that CI must make or
changing the flow that it checks, so no cut is proposed. Two changes would
save time without cutting anything. The function step needs no database and
can run beside the flow, at 6 and 8 threads on the 15 cores, which would
bring a run to about 33 to 39 minutes if neither slows the other. Synthesis
could be taken from a cache kept between CI runs under the hash of its stamp
(RTL, settings and constraints) and the tool versions, which would save its
12 to 17 minutes on every landing that leaves the RTL unchanged.

## Tools

The project needs the machine's EDA set: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (FLOW_HOME), KLayout, Verilator, Icarus Verilog, Python
3 with pytest (installed by .ci/run), and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS signs the block off.
