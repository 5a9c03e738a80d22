.. ==========================================================================
.. flow-7.rst : full pass of the frozen RTL at the fixed outline
.. ==========================================================================

=====================================================
Run flow-7: Full Pass of the Frozen RTL
=====================================================

1 Run
=====

This is the first run of the frozen RTL (commit 2d140cb, K = 8) at the
frozen outline, a die of 321.840 x 201.150 um. It started from an empty
build folder. Synthesis to detailed placement ran with the scripts of
commit 51cd7f8, global route with those of 09228b4 and detailed route and
the later stages with those of 8e47ca9; each later commit changes only the
scripts of the stages that follow it, so the stamps of the earlier stages
stand, and a clean rebuild at the last commit repeats the run. Every stage
ran at eight threads.

=================  ==========  ==========
Stage              Time (s)    Peak (GB)
=================  ==========  ==========
synthesis          666         0.8
floorplan          11          0.5
scan swap          15          0.6
power grid         232         2.3
global place       640         1.4
scan stitch        31          1.0
detailed place     258         1.5
gate clusters      185         1.8
clock tree         734         2.9
global route       999         4.1
=================  ==========  ==========

Synthesis gave 134,818 standard cells and the nine macros, with 17,385
flip-flops (run flow-6: 136,215 cells). In the frozen outline the netlist
after the scan swap fills 46.04% of the core.

2 Floorplan
===========

The macros follow the data flow of the Block Specification, section 10.2.
Against run flow-6, the coefficient pair moved from 0.45 to 1/4 of the core
width, under the channel buffers, the covariance pair from 5/6 to the
middle of the south edge, and the map pair from 1/2 to 0.45, over it. The
change was judged at global placement against flow-6, whose netlist differs
only by the shortened rank-3/4 stages.

==========================  ===============  ===============
Global placement            flow-6           flow-7
==========================  ===============  ===============
HPWL                        708,269 um       706,864 um
setup WNS (placement)       -157.5 ps        -85.5 ps
setup TNS                   -13.42 ns        -1.49 ns
routing demand, mean        26.4%            26.5%
routing demand, bins >100%  456              392
==========================  ===============  ===============

Routing demand is the placer's RUDY estimate over 0.57 um bins. In flow-6
the capacity unit spread across the centre and the south-west, its input
banks stood in the south-east corner and its output on the east edge, so its
bank reads and report writes crossed the covariance unit. In flow-7 it takes
the east half between the covariance banks and the egress, and setup at
global placement is 72 ps better, so the new floorplan was kept.

.. image:: flow-7-gpl.png

3 Placement and Clock Tree
==========================

The tool's lines after detailed placement (ideal clock, placement
parasitics, SS, 5% OCV, 27 ps uncertainty), and after the clock tree
(propagated clock, hold at SS and FF):

::

   3_3_dpl   setup WNS      -0.1 ps   TNS    -0.1 ps   1 failing (u_capacity)
             hold worst     25.2 ps   max slew violations 31
   4_1_cts   setup WNS       2.0 ps   TNS     0.0 ps   0 failing
             hold worst      6.8 ps (FF), 22.8 ps (SS)
             hold buffers  2,189   cells 135,514   utilization 46.75 %
             SLVT share     1.58 %

The gate-cluster stage split the 179 clock gates into 851 copies of 1 to 33
registers (extent at most 41.0 um; five clusters under four registers, four
wider than 30 um) and stitched 8 chains of 2,173 and 2,174 flip-flops, with
859 shift paths between clock nets. One cluster of 33 registers is one
over the 32 of the specification's clock section. The project's clock check
on the clock-tree database (placement parasitics, clock wires on M6):

==========================  ==============  ==============  ==============
Figure                      SS              FF              Limit SS / FF
==========================  ==============  ==============  ==============
mean insertion delay        342.5 ps        227.1 ps
latest arrival              362.1 ps        241.2 ps        450 / 250 ps
skew                        41.4 ps         27.5 ps         100 / 60 ps
port registers from mean    13.1 ps         4.6 ps          30 ps
==========================  ==============  ==============  ==============

The table below compares the stages with run flow-6.

==========================  ==============  ==============
Figure                      flow-6          flow-7
==========================  ==============  ==============
dpl setup WNS               -4.1 ps         -0.1 ps
dpl setup TNS               -25.2 ps        -0.1 ps
cts setup WNS               -9.3 ps         +2.0 ps
cts hold (SS and FF)        +6.6 ps         +6.8 ps
hold buffers at cts         1,942           2,189
latest arrival SS / FF      379.1 / 248.4   362.1 / 241.2
skew SS / FF                38.9 / 25.0     41.4 / 27.5
==========================  ==============  ==============

4 Global Route
==============

The stage now writes its report in its own session, on the routes it made,
so its figures are the global-route reading (run flow-6's report had read
the guides back, which gives no estimate, GRT-0008). It left pin access to
the detailed router and took 999 s against flow-6's 3,349 s:

::

   grt: global route                        252.4 s
   grt: design repair                       243.1 s
   grt: setup repair                        208.2 s
   grt: hold repair                         111.0 s
   grt: incremental route                     7.8 s
   grt: report                              105.6 s

Before repair the route read setup WNS -66.6 ps on 465 endpoints (the worst
in u_fft/u_scale_b). Repair inserted 58 buffers for slew, 22 for setup and
81 for hold (87 endpoints). The stage's report:

::

   setup WNS                         -11.2 ps
   setup TNS                        -182.7 ps
   setup failing endpoints              33   (u_capacity 17, u_fft 16)
   hold worst slack, slow             29.8 ps
   hold worst slack, fast              7.9 ps
   hold failing endpoints                0
   max slew violations                 258
   max capacitance violations            1
   cells 135,676, utilization 46.78 %, SLVT share 2.26 %

Hold at global route is met at both corners. The hold figure of run
flow-6's report (-24.0 ps on 162 endpoints) came from the guides that it
read back; the same database read without them gives +31.7 ps at SS and
+8.8 ps at FF. The worst setup path runs inside the capacity unit's forms
(uvw_rank3 to u[25]), whose launch is clocked 41 ps after its capture.
The slew violations are on the scan-enable net of the clock gates (one
BUFx24 driving 116 test-enable pins) and on a u_det2 product inverter with
31 loads; design repair leaves them, since scan_en is a constant in the
functional constraints.

The route needed 8 extra iterations to remove its overflow (usage 21.1%,
wire length 1,257,703 um). A first pass of the same route on the clock-tree
database, with no extra iterations, reads the cause:

::

   Layer   Resource    Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      1107542     495806    44.77%      2 / 0 / 913
   M4      1464880     379246    25.89%      6 / 0 / 4925
   M6      1120321     209411    18.69%      2 / 0 / 2401
   M7      1124218       8150     0.72%      0 / 1 / 8
   Total   8226916    1679925    20.42%      10 / 1 / 8247

Every overflowing cell is horizontal. Most lie over the coefficient banks,
where coef0_rdata and coef1_rdata cross u_coef0 on M6 alone (the fakeram
blocks M1 to M4) toward the covariance MACs west of it: the fakeram read
pins lie at the low end of its pin edge, which on a south pair is the
closed end of the channel. The rest lie over u_cov0, where the covariance
unit's writes to u_cov1 cross it, and over u_chbuf0, where FFT nets cross
it. Run flow-6 showed the same cause over u_coef1 (94% of its 6,869 tracks
of overflow). The fix is in the floorplan, and run flow-8 takes it.

5 Detailed Route
================

Detailed route ran on eight threads and reached no violation after five
iterations, in 8,445 s with a peak of 48.0 GB (the machine's 47 GB and some
swap; a trial on run flow-6's database at six threads had reached 37 GB at
30% of its first pass):

::

   iteration   violations   elapsed
   0           40,260       00:47:24
   1            6,734       00:48:35
   2            4,359       00:20:44
   3              241       00:11:27
   4               11       00:01:39
   5 (guides)       0       00:00:07
   Total wire length = 1024325 um.   Total number of vias = 1501064.

The first iteration's violations were mostly end-of-line keep-out and
spacing on M2 (16,617 and 2,948), the layer that carries the cell pins'
access, and shorts on M2 and M3. Fill (227,721 decap and filler instances)
followed the route. The routed layout, coloured by unit with its wires and
the power grid (`make routed-picture`, scaled to 640 and 1,400 pixels
across for flow-7.png and flow-7-large.png):

.. image:: flow-7.png

6 Final Database and Views
==========================

The final stage (31 s), the GDS (35 s) and the hand-off views (`make
views`: LEF, SPEF, SS and FF Liberty, netlist and both modes' SDC, each
checked against the port table, 12 minutes with four jobs) followed. The
flow's own report on the final database, with parasitics from OpenRCX:

::

   setup WNS                          77.4 ps
   setup failing endpoints               0
   hold worst slack, slow            -23.3 ps
   hold worst slack, fast            -23.4 ps
   hold failing endpoints              381
   max slew / capacitance violations     0 / 0

Its worst hold path ends at an SRAM write-data pin (u_coef0 wd_in[201],
50 ps of library hold time, the SRAM clocked 18 ps after the launching
register). The sign-off run's own extraction reads hold -1.5 ps on 4
endpoints, so the two extractions differ by about 20 ps at the SRAM
inputs; that difference is not yet read.

7 Sign-off
==========

`make signoff` ran the whole `signoff run` (both modes, SS, TT and FF) in
3,857 s at eight jobs, then the project's own checks. Its last line:

::

   SIGNOFF FAIL lajes_pmi (not signed off): 9 passed; failed: gatesim, equiv,
   structure, crossings, placement, macros, grid, routing, antenna, power, drc,
   lvs, corners, parasitics, goals, record; open: rtl, ir, slack, clocks,
   electrical, rebuilt; not applicable: frozen, levels, faults

Fifteen of the failed checks failed only on the pending list: each of their
own items passed, and each had a row from before the run ("nothing fails
under the pending row"). Those rows are removed. The checks and items that
missed on the design:

=============  ====================================================================
Check          Figure (run flow-7)
=============  ====================================================================
slack          setup func SS -7.6 ps on 5 FFT endpoints (u_fft/u_input/view_bank[2]
               to u_fft/g_pair[2].u_pair/r_n[11]); hold FF -1.5 ps on 4 write-data
               inputs of u_chbuf0, func and shift; every other item met
ir             5.37% on VDD and VSS (37.6 mV at u_cand) against 3%, at 82.1 mW
electrical     278 pins over the slew limit, worst 524.6 ps against 320 ps at the
               clock gates' SE pins on scan_en; 2 pins over capacitance (24.9 fF
               against 23.04 fF) in u_fft/u_input
clocks         clock slew at TT 80.9 ps against 60 ps on 15 register clock pins in
               u_fft/u_input
rtl            2,462 of 17,063 registers' next states differ from the RTL in the
               proof; 444 RTL and 372 netlist registers have no partner
rebuilt        the committed views did not exist yet
goals          outline_aspect could not be judged: the locked formula names
               width_um and height_um, which the run does not measure (it reports
               die_width_um and die_height_um); die area 64,738 um2 passed
=============  ====================================================================

Passed on the design: lock, size (134,818 synthesized cells), design,
bench (15 of 15), coverage, mutants (28 of 30 and 18 of 20), gatesim (both
netlists from three random starts and from all ones), equivalence of the
final and synthesized netlists, structure, crossings, placement, macros,
grid, routing (no open or short), antennas (the kit states no rules), power
(82.1 mW on the sustained workload), DRC (on 139 of the die's 693 windows;
50,339 markers in 18 rules that stock blocks break too are not judged),
LVS (metal and vias traced to the cells' pins; asap7 has no device deck),
corners, parasitics, sdc, constrained and exceptions. Sign-off wrote 15
figures to runs/signoff.csv (--record).

The project's own checks on the final database all passed: the floorplan
and scan check (28 of 28 items), the clock check, the scan shift simulation
through all 8 chains of the final netlist (288 bits a chain compared, 0
wrong, 0 unknown) and the four-state simulation (report exact, no control
output unknown, no assertion fired).

==========================  ==============  ==============  ==============
Clock, final, extracted     SS              FF              Limit SS / FF
==========================  ==============  ==============  ==============
mean insertion delay        241.4 ps        150.6 ps
latest arrival              244.5 ps        152.4 ps        450 / 250 ps
skew                        27.5 ps         14.8 ps         100 / 60 ps
port registers from mean    23.6 ps         12.6 ps         30 ps
==========================  ==============  ==============  ==============

The excerpts of the sign-off reports (worst paths by mode and corner, port
paths, clock arrivals, power by group, IR drop of each rail) are in
flow-7-signoff.txt, written by `make signoff-excerpts RUN=flow-7`.

8 Runtime
=========

From the empty build folder to the routed database the stages took
12,216 s (3 h 24 min), the final database, GDS and views 12 minutes, the
sign-off run 64 minutes and the own checks about 10, so the whole pass took
about 4 h 50 min, more than the four hours aimed at. Two stages set it:

- Detailed route, 8,445 s (69% of the flow). Its first two iterations took
  48 minutes each on 40,260 and 6,734 violations, most of them end-of-line
  keep-out and spacing on M2, where the cell pins are reached, and shorts on
  M2 and M3. It held 40 to 48 GB, so it ran on eight threads, not twelve.
  Run flow-8's floorplan cuts the global route's first-pass overflow from
  8,247 to 881 tracks and its wire length by 8%, which should shorten the
  first iterations; that is for the next run to measure.
- The sign-off run, 3,857 s, of which its DRC (139 windows) ended at
  3,322 s and its RTL proof at 3,836 s.

9 Open
======

- The sign-off misses above (slack, IR, slew and capacitance, clock slew,
  the RTL proof) are the closure work. The proof's point file lists 473
  points that differ and 1,989 unmatched registers (2,462 in all), 75
  undecided points and 816 present on one side only. Most of the 473 are elements of unpacked arrays (u_topk
  collect[1], word[1] and top[1], the rank-3/4 minors' rows and u_det2's
  x_pair), which suggests a difference in how the RTL reader and the
  netlist name array elements; this is not confirmed. The hold difference between the
  flow's extraction and sign-off's at the SRAM inputs is to be read first.
- The goal outline_aspect cannot be judged as the locked limits state it.
- The clock figures differ between the tools: the sign-off run reads a
  mean register arrival of 306.5 ps at SS (205.1 ps at FF) and a clock skew
  of 68.4 ps, the project's clock check on the flow's own extraction 241.4
  ps and 27.5 ps, and the Liberty views' clock tree arcs 246.4 to 327.0 ps
  at SS. The difference, like the 20 ps of hold at the SRAM inputs, points
  at the two timing set-ups. Both extract with OpenRCX and the platform's
  pattern rules. The sign-off run also sets the cut resistances of the
  platform's setRC.tcl in the database first, but the project's clock check
  with the same cut resistances gave the same figures (mean 241.4 ps at SS),
  so they are not the cause. On the sign-off path the clock reaches a
  register in 337 ps at SS (port clk 19 ps, then about 25 to 48 ps a tree
  buffer), with its late derate and port driver; which of those, or of the
  corner's RC, makes the difference is not yet read.
- Setup and hold figures rest on the typical-only fakeram views (derated
  by 10%), so they are estimates.
