.. ==========================================================================
.. flow-6.rst : first run of the rebuilt units
.. ==========================================================================

============================================
Run flow-6: Rebuilt Units to the Clock Tree
============================================

1 Run
=====

This is the first run of the units rebuilt to the size budget of the Block
Specification, section 3.1. The RTL is that of commit 553c7b9 (the capacity
unit's top and rank-1/2 datapath, its rank-3/4 engine, the FFT, the
accumulator and the covariance unit rebuilt; the whole bench passes with
the latency of 16,123 cycles in every run). Synthesis to detailed placement
ran with the scripts of commit c03b858. The clock-layer setting of load.tcl
then changed (M4 to M7 became M6 and M7, commit 432b5ff); it acts only on
clock nets, which are ideal before the tree, so the placed database was
kept and its stamps rewritten, and the clock gate clusters and the tree ran
with the scripts of 432b5ff. A clean rebuild runs every stage with the later
script. The stages ran at eight threads.

=================  ==========  ==========
Stage              Time (s)    Peak (GB)
=================  ==========  ==========
synthesis          720         0.7
floorplan          18          0.5
scan swap          15          0.6
power grid         253         2.2
global place       693         1.4
scan stitch        35          1.0
detailed place     496         1.4
gate clusters      138         1.7
clock tree         1,034       2.9
=================  ==========  ==========

The stages to the clock tree took 56 minutes, against 2 h 25 min in run
flow-5.

2 Size
======

Synthesis gave 136,215 cells (the nine macros counted as one cell each), 40%
fewer than the 226,008 of run flow-5, and
17,021 flip-flops. The table below gives each unit with its submodules in
the synthesis of the whole block, against the budget.

==================================  ========  ========  ========
Unit                                flow-5    flow-6    Budget
==================================  ========  ========  ========
capacity                            153,733   81,093    45,000
FFT                                 25,982    22,236    16,000
covariance                          16,000    10,429    12,000
accumulator                         15,160    8,122     8,000
selector                            10,067    10,068    10,000
ingress, egress, sequencer, top     5,057     4,258     6,000
total                               226,008   136,215   100,000
==================================  ========  ========  ========

The covariance unit and the group of small units meet their budgets, and the
accumulator and the selector are within 1%. The capacity unit misses by
36,000 cells and the FFT by 6,200 (see section 6). The floorplan sized the
die at 321.840 x 201.150 um (1.6:1, 64,738 um2) for 45.99% utilization.

3 Timing at Placement
=====================

The tool's lines after detailed placement (ideal clock, placement
parasitics, SS, 5% OCV, 27 ps uncertainty):

::

   setup WNS                          -4.1 ps
   setup TNS                         -25.2 ps
   setup failing endpoints              15
   hold worst slack                   25.3 ps
   max slew violations                  31

   unit                          endpoints     worst ps
   u_capacity                           15         -4.1

The worst path runs inside the capacity unit's rank-3 minor unit, from the
copy of M3' through an adder chain of the 2x2 determinant (u_det2/dsum),
837.8 ps. The paths that run flow-5 named are gone: the rank-2 bank select
is registered behind its own bank register, the FFT coefficient write
enable and address come from a register per bank, and the FFT pair inputs
meet with a margin. Detailed placement repaired 281 endpoints in 8 minutes.

The floorplan check passed every item on this database. The SLVT share is
0.65%.

4 Clock Gates and Tree
======================

The 180 clock gates of the RTL were split by the gate-cluster stage into
850 copies, each next to its cluster of 1 to 32 registers (extent at most
45.8 um), with the same enable and test-enable nets as its original. The
chains were stitched again cluster by cluster: 8 chains of 2,126 and 2,127.
The tree was then built to the gate copies with one buffer below each.

Right after the gate clusters the worst setup slack read -294.7 ps, and at
the first repair after the tree -370.4 ps at u_capacity/u_cg/u_icg_2/ENA: a
unit enable that now reaches many gate copies across the die. Repair took
it back, and the stage ended at:

::

   setup WNS                          -9.3 ps
   setup TNS                         -52.9 ps
   setup failing endpoints              20   (u_capacity 14, u_fft 6)
   hold worst slack                    6.6 ps   (SS and FF)
   hold buffers inserted             1,942
   cells                           139,223
   utilization                       47.00 %
   SLVT share                         2.61 %

The project's clock check on this database (placement parasitics, clock
wires on M6):

==========================  ==============  ==============  ==============
Figure                      SS              FF              Limit SS / FF
==========================  ==============  ==============  ==============
mean insertion delay        357.3 ps        235.0 ps
latest arrival              379.1 ps        248.4 ps        450 / 250 ps
skew                        38.9 ps         25.0 ps         100 / 60 ps
port registers from mean    11.9 ps         8.9 ps          30 ps
==========================  ==============  ==============  ==============

The table below compares the clock tree with run flow-5.

==========================  ==============  ==============
Clock tree                  flow-5          flow-6
==========================  ==============  ==============
setup WNS                   -185.2 ps       -9.3 ps
hold worst slack            -19.0 ps        +6.6 ps
hold buffers                13,838          1,942
latest arrival SS           718.6 ps        379.1 ps
skew SS                     131.4 ps        38.9 ps
port registers SS           88.6 ps         11.9 ps
==========================  ==============  ==============

5 Global Route
==============

Global route ran on the clock-tree database with the scripts of commit
432b5ff in 3,349 s at eight threads (peak 5.0 GB). The first pass left
overflow, and the router removed it in ten of its extra iterations:

::

   Layer   Resource    Demand    Usage (%)   Overflow
   M2      1111771     538089    48.40%      0
   M3      1903899     567751    29.82%      0
   M4      1467325     374311    25.51%      0
   M5      1508363      66220     4.39%      0
   M6      1120321     162106    14.47%      0
   M7      1124218      13419     1.19%      0
   Total   8235897    1721896    20.91%      0
   Total wirelength: 1252791 um

The horizontal layers carry most of the demand, and M5 and M7 are nearly
empty, so the next floorplan can move demand to the vertical layers. On
global-route estimates before repair the stage read setup WNS -74.3 ps and
hold +0.65 ps. Repair fixed 36 slew violations with 66 buffers, brought
setup to -13.3 ps (24 of 497 failing endpoints were repaired, the 5% bound
of the script) and hold to +7.7 ps with 76 hold buffers; the antenna check
found no violation (the kit states no antenna rules).

The stage report, which reloads the database with the guides, reads
differently:

::

   setup WNS                          -5.4 ps
   setup TNS                         -11.9 ps
   setup failing endpoints               3   (u_capacity)
   hold worst slack                  -24.0 ps
   hold failing endpoints              162
   max slew violations                   0
   SLVT share                         3.72 %

The worst hold path runs from the port scan_in[3] to the SI pin of the first
register of chain 3, in func mode at SS: the input delay counts from a mean
clock arrival of 231.3 ps while that register is clocked at 269.6 ps. The
report does not time global-route parasitics at all: read_guides warns that
it gives no parasitics estimate from a guide file (GRT-0008), so the
report's label is wrong and its figures rest on another estimate. A session
that read the SDC after that estimate gave the same figures (hold -23.7 ps
at u_coef1 wd_in[142] and -23.3 ps at the scan-in path), so the order of
the SDC is not the cause. The stage's own figures, taken on the live global
route, stand as the global-route reading, and the report script is to be
changed to keep the route in its session.

Detailed route was then started. It stopped twice at once, each time on a
fault of the script that no earlier run had reached: the fill step found no
SLVT filler (DPL-0050), because the list held LVT cells only, and the router
refused its layer options (DRT-0509), which this version takes from
set_routing_layers alone. Both are fixed (commit dcc78f8). A third start of
detailed route was stopped in its pin access, because it could not end
within the working session; it has no result. The Makefile also handed the router's thread count down to the stamps
of every earlier stage, so make route began to redo the whole flow; the
stamp settings are now private to their stages (commit a105469). The
databases from floorplan to gate clusters were rebuilt once by that fault
before it was found, and the gate-cluster database came out byte-identical,
which the unchanged stamp of the clock tree shows.

6 Open
======

- The capacity unit (81,093 cells) and the FFT (22,236) miss their budgets,
  so the block misses the 100,000-cell ceiling by 36%. The capacity unit's
  rank-3/4 engine holds about 62,000 of its cells (adjugate engine 33,500,
  forms and rank-3 minors 28,000, out of context).
- The stage report of global route does not time global-route parasitics
  (GRT-0008) and reads hold -24.0 ps on 162 endpoints (SRAM write data and
  scan-in paths), against +7.7 ps on the live route at the end of the stage.
- Detailed routing, the GDS and the sign-off run were not reached.
- The FF latest arrival (248.4 ps) is 1.6 ps inside its limit.
- The setup and hold figures rest on placement parasitics and on the
  typical-only views of the fakeram macros, so they are estimates.
