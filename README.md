# LAJES-PMI

LAJES-PMI is the Type I single-panel PMI and rank search engine of a 5G
handset modem: for each CSI report it takes the channel estimates of 32
CSI-RS ports on 4 receive antennas in up to 18 subbands and returns the
wideband i1, the per-subband i2, the rank and a per-layer SINR figure, using
the codebook of 3GPP TS 38.214, section 5.2.2.2.1, with (N1,N2) = (8,2),
(O1,O2) = (4,4) and ranks 1 to 4. It is built as one flat hard macro on ASAP7
at 1.125 GHz (889 ps) with nine single-port SRAM macros.

![Detailed placement of run flow-5](runs/flow-5.png)

The block is **not signed off**. Run flow-5 (commit 2527c72) reached global
route with no overflow; detailed routing, the GDS and the whole sign-off run
have not been reached in any run. That RTL is over its size ceiling and
misses timing, so its freeze is withdrawn and the units are being rebuilt
(see RTL Freeze and Status). Figures
come from the runs and commits named in the table below.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | LAJES-PMI Block Specification: function, number formats, units, memories, latency, clocks, floorplan, routing |
| doc/interface.rst | LAJES-PMI Interface Specification: ports, streams, report, malformed reports, reset |
| doc/design_review.rst | LAJES-PMI Design Review: findings R1 to R14 and S1 to S20 with their cover |
| runs/index.rst | LAJES-PMI Runs: table of flow runs, the RTL freeze, and a record of each run |

## Targets and Results

The figures below come from the runs named in the last column. Timing is at
the slow corner with 5% OCV and 27 ps uncertainty, on placement parasitics.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Report latency, 18 subbands, K = 8 | at most 17,000 cycles (21,000 at K = 16) | 16,123 cycles, identical in every run | sign-off function run on a clean clone, 2527c72 |
| Report interval, back to back, 18 subbands | | 16,703 cycles | same run |
| Bench runs | all pass, under 40 s | 12 of 12 pass | same run |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches, 7 reasoned exclusions | same run |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (26 of 30 before the cases of 92bb980) | sign-off function run on the tree of 92bb980 |
| Four-state run (R4) | no unknown control output after reset | pass | `make four-state-sim`, 41593b8 |
| K | 8 to 20, nearest 50,000 cells | 8 | synth-1 |
| Standard cells | about 50,000 (limit 100,000) | 226,008 synthesized, 231,889 placed | flow-5, 2527c72 |
| Setup WNS at detailed placement, func, SS | 0 (met) | -177.7 ps, TNS -142.4 ns, 2,084 endpoints | flow-5, 2527c72 |
| Hold at detailed placement | 0 or better | +25.4 ps | flow-5, 2527c72 |
| Utilization | 46% at the floorplan | 46.00% at the floorplan, 46.77% placed | flow-5, 2527c72 |
| Outline | 1.6:1, long side east-west | 374.976 x 234.360 um | flow-5, 2527c72 |
| SLVT share | at most 25% | 1.50% | flow-5, 2527c72 |
| Scan chains | 8, balanced within one flip-flop | 8 chains of 2,825 | flow-5, 2527c72 |
| Scan shift simulation | every chain flushed | pass on the stitched netlist of flow-4's detailed placement; final netlist not reached | flow-4 |
| Clock skew, SS and FF | at most 100 and 60 ps | 131.4 and 98.2 ps | flow-5, 2527c72 |
| Clock insertion, SS and FF | latest at most 450 and 250 ps | 718.6 and 454.0 ps (mean 628.9 and 387.9 ps) | flow-5, 2527c72 |
| Setup and hold after the clock tree, SS and FF | met | setup WNS -185.2 ps, TNS -154.5 ns; hold -19.0 ps on 5 endpoints | flow-5, 2527c72 |
| Global route overflow | none | 0 on every layer, 25.4% of the tracks used (M2 57.7%) | flow-5, 2527c72 |
| Static IR drop | at most 3% a rail | not reached | |
| Setup and hold after routing, both modes, SS and FF | met | not reached | |

The picture above is the detailed placement of run flow-5: the channel
buffer pair (north-west), the map pair and candidate list (north), the
coefficient pair (south) and the covariance pair (south-east), each pair
facing its channel, with the channel blockages hatched.

## RTL Freeze

A freeze was declared at commit 2527c72 and is withdrawn: run flow-5 showed
that RTL at 226,008 cells, 2.3 times the ceiling, with setup 185 ps short
after the clock tree. The units are being rebuilt to the size budget of the
specification (section 3), and the freeze will be declared again from RTL
that meets it, with the outline fixed from that netlist.

## Status

Closed:
- Specification, interface specification and design review (R1 to R14, S1 to S20).
- Bit-exact reference model (model/) with 22 self-tests, and the generated cases (tests/cases/).
- RTL of every unit and the top (rtl/), with K = 8.
- Self-checking testbench (tb/): twelve runs, all passing, latency identical in every run; coverage and mutants meet their bars.
- Constraints for func and shift (flow/sdc/), and the flow from ORFS synthesis through floorplan, power grid, scan swap, global placement, chain stitching, detailed placement, clock tree, global route, fill and detailed route, the final database and the GDS (flow/, Makefile).
- Hand-off view targets (`make views`: GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC), each checked against the port table; run on a placed database only.
- The project's own checks: floorplan and scan (`scripts/check_floorplan.tcl`, in CI), clock skew and insertion (`make check-clock`), scan shift (`make scan-shift-sim`) and four-state (`make four-state-sim`) simulations.
- CI (.ci/run, `make ci`).

Open:
- The whole sign-off run (`make signoff`) has not been run: run flow-5 of the
  frozen RTL reached global route in this session, and detailed routing of
  this size takes hours. Every sign-off check that needs the final database
  is listed in signoff/pending.
- Cell count: about 4.5 times the planned 50,000, over the 100,000 ceiling.
  The capacity unit takes 160,000 cells; its exact 4x4 adjugates set that.
- Timing at placement misses 889 ps by 177.7 ps (run flow-5). The worst paths
  are the capacity unit's rank-2 bank loading (one select across a 128-bit
  multiplexer), the FFT coefficient write enable to u_coef1 (-68.9 ps) and
  the FFT pair inputs (-54.7 ps); against the frozen RTL they need an ECO.
- The clock tree misses its skew and insertion limits (flow-5: skew 131.4 ps,
  latest 718.6 ps at SS): the unit gates sit near the root, the deepest
  gated subtree sets the latency of all, and the port registers sit up to
  88.6 ps from the mean, which costs hold buffers at the inputs.
- Three mutants survive, within the bars: a clock-gate enable in the FFT,
  one lane output bit and one adjugate rounding bit in the capacity unit;
  two control mutants survive, the accumulator gate's reset term (seen only
  from an unknown start) and the capacity unit's period-0 look-up left
  running (believed unobservable, not proved).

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
final`, `make gds`, `make views`, `make flow-report`, `make layout-picture`,
`make check-clock`, `make scan-shift-sim`, `make four-state-sim`, `make
unit-synth UNIT=pmi_fft` (one unit synthesized out of context), and
`python3 model/gen_cases.py --k 8 --out tests/cases` (regenerate the cases).

## Tools

The project needs the machine's EDA set: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (FLOW_HOME), KLayout, Verilator, Icarus Verilog, Python
3 with pytest (installed by .ci/run), and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS signs the block off.
