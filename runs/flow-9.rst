.. ==========================================================================
.. flow-9.rst : full pass with the ECO patches and scan_en timed
.. ==========================================================================

=====================================================
Run flow-9: Full Pass with the ECO Patches
=====================================================

1 Run
=====

This run takes four repairs through one full pass from an empty build
folder, with run flow-8's floorplan, and then through one whole make
signoff. The frozen RTL (commit 2d140cb) is unchanged. Its two fixes are in
eco/rtl.patch, which make applies to a copy in build/eco/rtl that synthesis,
the benches and the sign-off run read.

==========================================  ====================================
Repair                                      Change
==========================================  ====================================
rank-4 rounding at e3 = 0, e4 = 1           the rounders' sticky mask is empty
                                            at a shift of 0 (pmi_capacity, and
                                            the same mask in pmi_capacity_adj)
one-edge reset in pass 1                    beat_due, which only the assertion
                                            a_block_gap_free reads, is cleared
                                            by the unit reset
routed timing without wire parasitics       the stage report and the clock
                                            check write the SPEF and read it
                                            back for each corner, and stop on
                                            a loaded driver without parasitics
scan_en untimed in both modes               the shift SDC no longer holds
                                            scan_en, and the flow reads a flow
                                            SDC with scan_en free
==========================================  ====================================

Synthesis ran with the inputs of commit 46edb8f, the flow stages with the
scripts and constraints of commit 8797269, the final report at 547d3c1 and
make signoff at 65d1d85, which adds the committed views and a warning fix in
the parasitics check. Each later commit changes only what the later stages read, so
the content stamps of the earlier stages stand, and a clean rebuild at the
last commit repeats the run. Every stage ran at eight threads.

=================  ==========  ==========
Stage              Time (s)    Peak (GB)
=================  ==========  ==========
synthesis          741         0.8
floorplan          9           0.5
scan swap          10          0.6
power grid         165         2.3
global place       392         1.4
scan stitch        20          1.0
detailed place     143         1.5
gate clusters      111         1.8
clock tree         599         2.9
global route       720         4.1
detailed route     8,761       48.2
final              37          1.6
GDS                42          1.2
views              1,138       2.3
=================  ==========  ==========

From an empty folder to the GDS the stages took 3 h 16 min, with the
final report (8 min) and the views (19 min) 3 h 43 min. The run itself took
longer, because it was started four times. The stitch stage stopped on the
first two starts and detailed placement was stopped on the third (section
2). The last start redid the stages from the floorplan on.

Synthesis gave 135,042 standard cells and the nine macros, with 17,385
flip-flops (run flow-7: 134,818).

2 Cause and Fix
===============

Rank-4 rounding. The two rounders of the capacity unit take RNE by e3 and,
from the same shifted entry, RNE by e3 + 1. The sticky mask was half - 1
with half = (1 << e) >> 1, which wraps to all ones at e = 0, so the rank-4
increment saw a sticky bit on every odd entry and rounded it up. The unit
case rank4_odd_round and the bench case rank4_round (run test=ranks) fail on
the frozen RTL and pass on the patched copy. The unit bench now compares the
scaled matrices M3' and M4', their shifts and noise terms with the model in
every unit case. The same mask in pmi_capacity_adj changes no result, since
the round bit is 0 at e_adj = 0, so no test can fail on that part of the
patch.

One-edge reset. beat_due is a plain register that held in_valid across the
one cycle that the accumulator's unit reset was low, and the assertion
compared it with the cleared in_valid at the next edge. The reset runs of
the bench now pulse rst_n at one edge at TLAST + 20, at a seeded edge of
pass 1 and at TLAST + 530, each followed at once by a report checked
bit-exactly. Both fail on the frozen RTL and pass on the patched copy.
Sweeps with test=pulse over whole reports of 1, 4 and 18 subbands (7,220
pulses, every edge for the first two) fired no assertion on the patched
RTL, and a reading of the other assertions found no register of that kind.

Routed timing. OpenRCX keeps its result in the database, and OpenSTA timed
the routed block with empty wires until a SPEF was read. The check that
every loaded driver is annotated was tried on a routed ORFS gcd database: it
passed with the SPEF read for both corners and failed with 431 loaded
drivers when the SPEF was not read, and at the fast corner when only the
slow corner had read it.

scan_en. Global placement now buffers scan_en with the other inputs, and
the stitch stage follows those buffers. A first try gave scan_en the whole
functional cycle; repair_timing at detailed placement then met 12,202 SE
endpoints at -856 ps, on a net that sign-off times in shift mode only. The
flow SDC now gives scan_en the 8.0 ns that shift mode leaves it (10 ns less
2.0 ns outside), as an outside delay of -7,111 ps at 889 ps.

3 Placement to Detailed Route
=============================

The stages' own figures (SS, 5% OCV, 27 ps setup uncertainty; hold at SS
and FF after the tree):

==========================  ==============  ==============
Figure                      flow-7          flow-9
==========================  ==============  ==============
dpl setup WNS / TNS         -0.1 / -0.1 ps  -5.1 / -6.3 ps
cts setup WNS               +2.0 ps         +2.8 ps
cts hold                    +6.8 ps         +6.7 ps
hold buffers, cts + grt     2,189 + 81      1,602 + 182
grt extra iterations        8               5
grt wire length             1,257,703 um    1,160,374 um
grt setup WNS               -11.2 ps (33)   -4.0 ps (12)
grt hold, SS / FF           +29.8 / +7.9    +25.5 / +10.0
drt first-pass violations   40,260          40,303
drt iterations to 0         5               6
drt time                    8,445 s         8,761 s
routed wire length          1.024 m         0.930 m
clock gates                 851 (1 to 33)   863 (1 to 32)
==========================  ==============  ==============

The gate-cluster stage split the 179 clock gates into 863 copies of 1 to 32
registers, so no cluster now exceeds the 32 of the specification's clock
section. The scan-enable net is a tree of 282 buffers to 18,248 SE pins
(17,385 flip-flops and 863 clock gates). Detailed route reached no
violation (40,303, 6,540, 4,530, 223, 20, 1, 0).

4 Routed Timing
===============

The final stage report now reads the SPEF back for both corners. It times
sign-off's functional SDC:

::

   setup WNS                           7.7 ps
   setup TNS                           0.0 ps
   hold worst slack, slow              8.9 ps
   hold worst slack, fast              2.8 ps
   max slew violations                1439
   parasitics: every loaded driver annotated from
     build/flow/6_final_report.spef at corner fast (115 unloaded drivers left out)

The clock check on the same extraction, against run flow-7's check, which
timed empty wires:

==========================  ==============  ==============  ==============
Figure                      flow-7 (no      flow-9          Limit
                            wires)
==========================  ==============  ==============  ==============
mean arrival SS / FF        241.4 / 150.6   316.8 / 210.1
latest arrival SS / FF      244.5 / 152.4   337.6 / 228.9   450 / 250 ps
skew SS / FF                27.5 / 14.8     66.6 / 48.4     100 / 60 ps
port registers from mean    23.6 / 12.6     17.2 / 13.1     30 ps
==========================  ==============  ==============  ==============

The sign-off run's mean register arrival is 293.7 ps at SS and 195.5 ps at
FF, midway between early and late arrival, where the check takes the late
arrival with the 5% derate. The 65 ps gap of run flow-7 came from the empty
wires.

Of the 1,439 pins over the 320 ps slew limit on extracted wires, 1,309 are
SE pins on the scan-enable tree (worst 526 ps in u_capacity/u_adj). Design
repair now sees scan_en at every stage, but it repaired the tree on
placement and global-route estimates, which the routed wires exceed. The
rest are high-fanout nets in u_covariance and the FFT (worst 483 ps).

scan_en in the Liberty views: setup 2,075 / 2,258 ps (rise / fall) and hold
194 / 202 ps at SS, setup 1,645 / 1,870 ps and hold 137 / 142 ps at FF.

5 Sign-off
==========

make signoff ran the sign-off command on the final database, the GDS and
both netlists, then the project's own checks. Its lines:

::

   PASS  lock         2 of 2 items passed
   FAIL  rebuilt      0 of 3 items passed, 0 s
   PASS  size, structure, design, placement, grid, bench (15 of 15),
         crossings, equiv, coverage, lvs, parasitics, corners, power,
         macros, exceptions, constrained, sdc, gatesim, routing, mutants, drc
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 811 pins over; worst
             u_capacity/u_adj/g_hold[4].value[1]$_DFF_P_/SE 0.4856 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row lajes_pmi:slack
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row lajes_pmi:clocks
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 5.223 % (at most 3), 36.6 mV at u_cand/u_macro
           fail drop/VSS: 5.2656 % (at most 3), 36.9 mV at u_cand/u_macro
   OPEN  rtl          5 of 6 items passed
           fail registers: 2480 of 17062 registers' next states differ from the RTL
   FAIL  goals        5 of 6 items passed
           fail pending/outline_aspect: nothing fails under the pending row
   SIGNOFF FAIL lajes_pmi (not signed off): 22 passed; failed: slack, clocks,
     rebuilt, goals; open: rtl, ir, electrical

Setup and hold now pass in both modes at SS, TT and FF on the sign-off
extraction, and the flow's own extraction gives the same setup slack:

==========================  ==============  ==============
Figure                      flow-7          flow-9
==========================  ==============  ==============
setup, func SS, sign-off    -7.6 ps         +7.7 ps
setup, func SS, own report  +77.4 ps        +7.7 ps
hold, FF, sign-off          -1.5 ps         +3.3 ps
hold, FF, own report        -23.4 ps        +2.8 ps
shift setup, SS             +7.6 ns         +5.27 ns
clock slew at TT            80.9 ps, fails  passes
slew pins over, SS          278             811
IR drop VDD / VSS           5.37 / 5.37%    5.22 / 5.27%
==========================  ==============  ==============

The slack and clocks checks failed only on their pending rows, which are
now removed. The shift-mode setup slack is lower because scan_en is now
timed there. The rebuilt check read the views in the tree before they were
replaced: they were run flow-7's, and make handoff-views copied run flow-9's
seven seconds after the sign-off command started. Run again on its own
(signoff run --only rebuilt, with its own output folder) on the copied views,
it passed 3 of 3. The committed views are run flow-9's, so the next whole
run compares them with a fresh build.

The project's own checks on the final database, run with make signoff's
commands in output folders of their own while the sign-off command ran: the
floorplan and scan check passed 28 of 28 (utilization 46.59%, SLVT 2.27%), the clock check
passed at both corners (section 4), the scan shift simulation flushed all 8
chains with 0 wrong bits, and the four-state simulation passed.

6 Open
======

* Slew: 811 pins at SS, most on the scan-enable tree, which design repair
  built on placement and global-route estimates. The next fix is a repair on
  the extracted routed database, as an ECO stage.
* IR drop: 5.22% and 5.27% against 3%, at u_cand at the north edge. The fix
  is in the grid.
* The RTL proof: 2,480 of 17,062 registers differ, with 446 and 374
  registers without partner; the final netlist equals the synthesized one
  and passes the bench from every start, and the cause is not read.
* The goal outline_aspect is now judged on die_width_um / die_height_um and
  passes at 1.600; its pending row is removed.
* The whole pass from an empty folder took about 5 h 15 min against four
  hours.

runs/flow-9-signoff.txt holds the excerpts of the sign-off reports.


