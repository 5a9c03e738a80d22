# LAJES-PMI

LAJES-PMI is the Type I single-panel PMI and rank search engine of a 5G
handset modem: for each CSI report it takes the channel estimates of 32
CSI-RS ports on 4 receive antennas in up to 18 subbands and returns the
wideband i1, the per-subband i2, the rank and a per-layer SINR figure, using
the codebook of 3GPP TS 38.214, section 5.2.2.2.1, with (N1,N2) = (8,2),
(O1,O2) = (4,4) and ranks 1 to 4. It is built as one flat hard macro on ASAP7
at 1.125 GHz (889 ps) with nine single-port SRAM macros.

![Detailed placement of run flow-6, coloured by unit](runs/flow-6.png)

The block is **not signed off**. The units were rebuilt to the size budget
of the specification (section 3.1), which took the block from 226,008 to
136,215 synthesized cells. Run flow-6 of that RTL (commit 553c7b9) met
timing within 10 ps at detailed placement and after the clock tree, and its
tree meets the skew and insertion limits at SS and FF. The capacity unit and
the FFT still miss their budgets, so the RTL is not frozen, and detailed
routing, the GDS and the whole sign-off run have not been reached in any run
(see Status). Figures come from the runs and commits named in the table
below.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | LAJES-PMI Block Specification: function, number formats, units, memories, latency, clocks, floorplan, routing |
| doc/interface.rst | LAJES-PMI Interface Specification: ports, streams, report, malformed reports, reset |
| doc/design_review.rst | LAJES-PMI Design Review: findings R1 to R14, S1 to S20 and C1 to C14 with their cover |
| doc/integration.rst | LAJES-PMI Integration Notes: outline, pins, layers, power and IR feed points, clock, reset, scan, port budgets, views |
| runs/index.rst | LAJES-PMI Runs: table of flow runs, the RTL freeze, and a record of each run |

## Targets and Results

The figures below come from the runs named in the last column. Timing is at
the slow corner with 5% OCV and 27 ps uncertainty, on placement parasitics,
with the clock ideal before the tree and propagated after it. Run flow-6 took
the RTL of commit 553c7b9 through the flow. The RTL of 2d140cb adds later
work on the same units (the 25-bit rounded adjugate of review row C7, the
covariance trees ordered by arrival, the accumulator's twelve-slot hold, the
FFT registers held inverted, the shorter rank-3/4 stages); its bench,
coverage and mutant figures are given, and it has not been through the
flow.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Report latency, 18 subbands, K = 8 | at most 17,000 cycles (21,000 at K = 16) | 16,123 cycles, identical in every run | sign-off function run, 2d140cb |
| Report interval, back to back, 18 subbands | | 16,703 cycles | same run |
| Bench runs | all pass | 12 of 12 pass | same run |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.80% of branches | same run |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 18 of 20 in control (90%) | same run |
| K | 8 to 20, nearest 50,000 cells | 8 | synth-1 |
| Standard cells, synthesized | about 50,000 (limit 100,000) | 136,215; 134,971 for the RTL of 69cae0c (synthesis alone) | flow-6, 553c7b9; make synth, 69cae0c |
| Unit budgets (specification 3.1) | capacity 45,000, FFT 16,000, covariance 12,000, accumulator 8,000, selector 10,000, rest 6,000 | 81,093, 22,236, 10,429, 8,122, 10,068, 4,258 | flow-6, 553c7b9 |
| Setup WNS at detailed placement, func, SS | -45 ps or better at placement, 0 at sign-off | -4.1 ps, TNS -25.2 ps, 15 endpoints | flow-6, 553c7b9 |
| Hold at detailed placement | 0 or better | +25.3 ps | flow-6 |
| Setup and hold after the clock tree, SS and FF | -45 ps or better, hold met | setup -9.3 ps (20 endpoints), hold +6.6 ps | flow-6 |
| Hold buffers after the tree | under 3,000 | 1,942 | flow-6 |
| Clock skew, SS and FF | at most 100 and 60 ps | 38.9 and 25.0 ps | flow-6 (`make check-clock` on the tree) |
| Clock insertion, SS and FF | latest at most 450 and 250 ps | 379.1 and 248.4 ps | flow-6 |
| Port registers from the mean arrival | at most 30 ps | 11.9 ps at SS, 8.9 ps at FF | flow-6 |
| Utilization | 46% at the floorplan | 45.99% at the floorplan, 47.00% after the tree | flow-6 |
| Outline | 1.6:1, long side east-west | 321.840 x 201.150 um (not frozen) | flow-6 |
| SLVT share | at most 25% | 2.61% after the tree | flow-6 |
| Scan chains | 8, balanced within one flip-flop | 8 chains of 2,126 and 2,127 | flow-6 |
| Scan shift simulation | every chain flushed | all 8 chains flushed on run tree-1's netlist (gate copies, chains stitched by cluster); not run on flow-6 | tree-1 |
| Global route overflow | none | 0 on every layer after 10 extra iterations, 20.9% of the tracks (M2 48.4%), 1.25 m of wire | flow-6 |
| Setup and hold on global-route estimates, SS and FF | -45 ps or better, hold met, before detailed route | setup -13.3 ps, hold +7.7 ps at the end of the stage; the stage report, which cannot read global-route parasitics from the guides (GRT-0008), gives hold -24.0 ps on 162 SRAM-input and scan-in endpoints | flow-6 |
| Detailed route, DRC count | routed, DRC clean | not reached: the first starts stopped on two script faults, now fixed | flow-6 |
| Static IR drop | at most 3% a rail | not reached | |
| Setup and hold after routing, both modes, SS and FF | met | not reached | |

The picture above is the detailed placement of run flow-6 with each unit in
its own colour: the channel buffer pair north-west beside the ingress and the
FFT, the map pair and candidate list north beside the accumulator and the
selector, the coefficient pair south beside the covariance unit, and the
covariance pair south-east. The capacity unit fills the centre and the
south-west. runs/flow-6-large.png is the same picture at a larger size.

## RTL Freeze

The RTL is not frozen. A freeze declared at commit 2527c72 was withdrawn,
because run flow-5 showed that RTL at 226,008 cells with setup 185 ps short
after the clock tree. The rebuilt RTL (commit 553c7b9) meets timing within
10 ps through the clock tree, but the capacity unit (81,093 cells against
45,000) and the FFT (22,236 against 16,000) miss their budgets and the block
misses the 100,000-cell ceiling. The freeze, and the outline fixed from its
netlist, come when the budgets are met or each miss is recorded after a
further attempt.

## Status

Closed:
- Specification, interface specification and design review (R1 to R14, S1 to S20, and C1 to C14 for the rebuilt capacity unit).
- Bit-exact reference model (model/) with 22 self-tests, and the generated cases (tests/cases/).
- RTL of every unit and the top (rtl/), with K = 8, rebuilt to the size budget: the capacity unit on one rank-1/2 multiplier and one rank-3/4 engine on a 24-cycle candidate interval, the FFT, accumulator and covariance trees reduced column by column. Function, number formats, model, cases and testbench are unchanged.
- Self-checking testbench (tb/): twelve runs, all passing bit-exactly, latency identical in every run.
- Per-unit synthesis out of context (`make unit-synth`) with the measured synthesis settings (runs/units.rst).
- Constraints for func and shift (flow/sdc/), and the flow from ORFS synthesis through floorplan, power grid, scan swap, global placement, chain stitching, detailed placement, clock gate clusters, clock tree, global route, fill and detailed route, the final database and the GDS (flow/, Makefile).
- Clock gating and tree: one gate copy per placed cluster of its registers, the tree built to the copies; skew, insertion and port-register limits met at SS and FF after the tree (run flow-6).
- Hand-off view targets (`make views`: GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC), each checked against the port table; run on a placed database only.
- The project's own checks: floorplan and scan (`scripts/check_floorplan.tcl`, in CI), clock skew and insertion (`make check-clock`), scan shift (`make scan-shift-sim`) and four-state (`make four-state-sim`) simulations.
- CI (.ci/run, `make ci`).

Open:
- Size: 136,215 synthesized cells against the 100,000 ceiling (run flow-6). The capacity unit takes 81,093 against 45,000, most of it in its rank-3/4 engine, and the FFT 22,236 against 16,000; the FFT's 16 general products a cycle set its floor near 20,000 at the present period.
- RTL freeze and the fixed outline: not declared, because of the size misses.
- The whole sign-off run (`make signoff`) has not been run; detailed routing, the GDS and the final database have not been reached with the rebuilt RTL. Every sign-off check that needs them is listed in signoff/pending.
- Design review row C10: the rank-3/4 engine takes its adjugate rounding shift from the four diagonal components, which is right only while the scaled matrix is positive definite; that is not proved for a scaling shift of 1 or more. A simulation assertion checks the condition in every run (it held in all 27 unit cases and 12 bench runs, and fired on an indefinite probe).
- Setup at placement and after the tree is 4 to 10 ps short on 15 to 20 endpoints in the capacity unit's rank-3 minor unit and the FFT (run flow-6); the RTL of 2d140cb shortens those stages and has not been placed.
- Hold at global route: the stage ended at +7.7 ps on the live route, but its report script cannot time the route from the guides (GRT-0008) and reads -24.0 ps on 162 SRAM-input and scan-in endpoints on another estimate; the report script must keep the route in its session before that reading can be settled.
- The floorplan still follows the synthesized area; a floorplan with the outline as numbers and the macros moved along the data flow was tried on run flow-5's netlist and is not taken yet.
- Mutant survivors within the bars are listed by the sign-off mutant run; the control survivors of earlier runs (the accumulator gate's reset term, the capacity unit's period-0 look-up) are not re-examined on the rebuilt RTL.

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
LEF and Liberty views into views/), `make signoff-excerpts RUN=flow-7` (the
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
