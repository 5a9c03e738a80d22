.. ==========================================================================
.. integration.rst : LAJES-PMI datasheet for the modem floorplan
.. ==========================================================================

=============================
LAJES-PMI Integration Notes
=============================

1 Block
=======

LAJES-PMI is delivered as one flat hard macro, lajes_pmi, on ASAP7. It holds
about 135,000 standard cells at synthesis and nine single-port fakeram SRAM
macros, runs on one clock (clk) and is supplied through its M9 straps. Its function,
ports and stream formats are given in the LAJES-PMI Block Specification and
the LAJES-PMI Interface Specification. The block takes channel data from the
estimator, which abuts its west edge, and hands the report to the encoder,
which sits across a channel on its east edge.

The main figures are listed below. Places marked [Fn] are filled from the
final run, run flow-9, as section 12 gives.

=============================  =================================================
Item                           Value
=============================  =================================================
Outline                        321.840 x 201.150 um (64,738 um2), 1.6:1,
                               long side east-west, frozen with the RTL
Clock                          clk, 889 ps (1.125 GHz) in func mode, 10 ns in
                               shift mode
Supplies                       VDD and VSS, M9 straps; 0.63 V at SS, 0.77 V
                               at FF
Signal layers                  M1 to M7; M8 and M9 carry the power grid
Ports                          218 signal bits on the west, east and south
                               edges, none on the north edge
Scan                           8 chains, scan_in[7:0] to scan_out[7:0]
Hand-off views                 GDS, LEF, Liberty at SS and FF (func mode),
                               netlist, SPEF, SDC of each mode
Reports                        timing and IR excerpts of the sign-off run, in
                               the record of run flow-9 (LAJES-PMI Runs)
Sign-off verdict               SIGNOFF FAIL, not signed off (run flow-9)
=============================  =================================================

2 Outline and Placement
=======================

The die is 321.840 um east-west by 201.150 um north-south, with its origin
at the south-west corner. The core, and with it every row, macro and cell,
lies 2.16 um (eight rows) inside the die on every side. The LEF abstract is
a CLASS BLOCK macro of exactly the die size. The block is drawn for
placement as R0, with the channel input on the west edge and the report
output on the east edge.

The rows end in tap cells at the core edge, and the ring between core and
die holds only the pins and the ends of the supply straps.

3 Pins
======

Every signal pin is a 0.240 um deep, 0.032 um wide rectangle on the die
edge, on one of two layers that alternate from pin to pin. The pins of an
edge are centred on one point at a nominal pitch of 0.96 um, each snapped to
its own layer's track, so neighbouring pins lie 0.94 to 0.98 um apart. The
pins by edge are listed below, with the spans of run flow-9's floorplan. The
LEF gives every pin's exact position.

=====  =======================================  =====  ======  =====================
Edge   Ports, in order along the edge           Pins   Layers  Span (um)
=====  =======================================  =====  ======  =====================
west   s_axis_tdata[0] to [127], s_axis_tuser,  132    M4, M6  y = 37.692 to 163.472
       s_axis_tlast, s_axis_tvalid,
       s_axis_tready, south to north
east   m_axis_tdata[0] to [63], m_axis_tlast,   67     M4, M6  y = 68.892 to 132.252
       m_axis_tvalid, m_axis_tready, south
       to north
south  scan_in[0] to [7], rst_n, clk, scan_en,  19     M5, M7  x = 100.908 to 118.188
       scan_out[0] to [7], west to east
north  none                                     0
=====  =======================================  =====  ======  =====================

On the west and east edges the first pin (s_axis_tdata[0], m_axis_tdata[0])
is on M4 and the layers alternate from there. On the south edge the first
pin (scan_in[0]) is on M5. clk is on M7 at x = 109.584 um, between rst_n
(M5, x = 108.588 um) and scan_en (M5, x = 110.508 um).

4 Layers and Keep-outs
======================

Signals route on M1 to M7 over the whole core, and M8 and M9 carry the power
grid. The LEF therefore obstructs every layer from M1 to M9, and the Vt
implant layers, with one rectangle over the whole outline. The use of each
layer over the outline is listed below.

=========  ====================================  ==============================
Layer      Inside the block                      Parent over the outline
=========  ====================================  ==============================
M1 to M7   signals, clock, power straps and      no wire; signals end at the
           rails, pins on M4 to M7               pins on the edge
M8         horizontal power straps               no wire
M9         vertical supply straps (the block's   no wire; supply connection to
           VDD and VSS pins)                     the straps only (section 5)
=========  ====================================  ==============================

A parent signal reaches a west or east pin on M4 or M6, whose tracks run
east-west, and a south pin on M5 or M7, whose tracks run north-south.

5 Power
=======

5.1 Supply Pins
---------------

The block's supply pins are its M9 straps. They run north-south from
y = 2.151 um to y = 198.999 um, 1.6 um wide, 13 for each net at a pitch of
25 um. Each VDD strap stands 3.6 um east of a VSS strap, centre to centre.
The straps are listed below, in block coordinates.

=====  ===========================  ===============================
Net    Straps                       Centre x (um)
=====  ===========================  ===============================
VSS    13, 1.6 um wide              6.16 + 25 k, k = 0 to 12
VDD    13, 1.6 um wide              9.76 + 25 k, k = 0 to 12
=====  ===========================  ===============================

Below M9 the grid has M8 straps of the same width and pitch, lighter straps
on M7 (0.544 um, 21.6 um pitch), M6 (0.288 um, 10.8 um) and M5 (0.12 um,
5.4 um), and the M1 and M2 rails of the rows. The SRAMs connect from their
M4 supply pins to the M5 straps (Block Specification, section 10.4).

5.2 Feed Points and IR Drop
---------------------------

The static IR analysis of the sign-off run feeds each net at points 50 um
apart along each of its M9 straps, as the modem's bumps land on the block.
The points stand at y = 27.151, 77.151, 127.151 and 177.151 um on every
strap, 52 points a net. The drop below holds only where the modem feeds
each strap at least that densely. It is measured from ideal supplies at
those points, so the modem's own drop up to the points adds to it, and the
modem's IR budget must be shared out between the two levels.

=====  =================  ===========================================
Net    Static drop        Worst point
=====  =================  ===========================================
VDD    5.22%, 36.6 mV     u_cand, at 176.8 196.1 um
VSS    5.27%, 36.9 mV     u_cand, at 176.8 195.7 um
=====  =================  ===========================================

The limit is 3% of the supply on each rail (Block Specification, section
10.4). The power behind the drop is that of section 5.3.

5.3 Power
---------

Power is that of the final netlist with extracted parasitics on the bench's
workload run, at the corner that the sign-off run's power check states. The
SRAMs count with fixed figures: 3 mW for each 256x128 and 64x256, 1 mW for
each 256x32 and 0.5 mW for the 64x28, 20.5 mW for the nine. The figures
below are therefore estimates. They are listed by group.

===============  =========
Group            Power
===============  =========
total            81.22 mW
clock            7.03 mW
sequential       9.50 mW
combinational    15.67 mW
macros           49.01 mW
internal         45.66 mW
switching        13.67 mW
leakage          1.39 mW
===============  =========

6 Clock
=======

clk enters on the south edge and drives a clock tree built inside the
block, which reaches every flip-flop, clock gate and SRAM clock pin. The
tree is held to at most 100 ps of skew and 450 ps of latest arrival at SS,
and 60 ps and 250 ps at FF (Block Specification, section 9). The block was
signed off with 27 ps of setup and 8 ps of hold uncertainty on clk, with 5%
derates on cells and nets, early and late.

Every port budget counts from the mean clock arrival at the block's
registers. The parent's tree must therefore reach the clk pin earlier than
the neighbours' registers by the block's mean insertion delay at each
corner. The difference between the block's mean register arrival and the
neighbours' clock, with the jitter of clk, must stay within the 27 ps
(setup) and 8 ps (hold) that the budgets assume. The insertion delays of
run flow-9 are listed below, on wires extracted from the routed block. The
mean arrival is the sign-off run's; the earliest and latest arrival and the
skew are the project's clock check, which reads the same extraction back
from its SPEF. The sign-off mean lies midway between the early and the late
arrival, and the check's figures are late arrivals with the 5% derate (its
own mean is 316.8 ps at SS and 210.1 ps at FF).

======  =====================  =====================  ===========  ===========
Corner  Mean register arrival  Earliest to latest     Skew         clk pin
                               arrival                             capacitance
======  =====================  =====================  ===========  ===========
SS      293.7 ps               271.1 to 337.6 ps      66.6 ps      2.55 fF
FF      195.5 ps               180.5 to 228.9 ps      48.4 ps      3.04 fF
======  =====================  =====================  ===========  ===========

The Liberty views time every arc from the clk pin, so their setup, hold and
clock-to-output arcs already contain the insertion delay. Their
min_clock_tree_path and max_clock_tree_path arcs on clk (219.9 and 293.5 ps
rising at SS, 152.5 and 205.0 ps at FF) must agree with
the arrivals above before the parent's tree builder uses them.

7 Reset
=======

rst_n is synchronous and active low. It is registered at the south edge and
passes one more register stage in each unit. Because it is synchronous, the
parent drives it from a flip-flop on clk, and both its edges must meet the
budget of the south inputs in section 9. The minimum reset width, the ready
and valid outputs around a reset and the report that it drops are given in
the Interface Specification, section 5.3.

8 Scan
======

Every flip-flop is a scan flip-flop in one of eight chains. Chain i runs
from scan_in[i] to scan_out[i], and all scan ports are on the south edge.
scan_en is not registered. It drives the scan enable of every flip-flop and
the test enable of every clock gate, so scan shift opens every gate. The
chains are listed below.

=====  ==============  ============  ===========================================
Chain  Ports           Flip-flops    Note
=====  ==============  ============  ===========================================
0      scan_in[0],     2,174         one stage more than the others
       scan_out[0]
1..7   scan_in[i],     2,173      
       scan_out[i]
=====  ==============  ============  ===========================================

The lengths are those of run flow-9's chain report, written when the chains
were stitched by clock-gate cluster, and the shift simulation of the final
netlist confirms them (288 bits a chain compared, 0 wrong). Each stage takes the previous stage's
QN on its SI, so every stage inverts. A bit shifted through a chain of even
length leaves it as it entered, and through a chain of odd length inverted.
The chain report lists the flip-flops of each chain in shift order.

Capture runs in func mode with scan_en held at 0. Shift runs at 100 MHz
(10 ns), and scan_en is timed there like every other input: each port has
2.0 ns of outside delay, is driven by a BUFx2_ASAP7_75t_L and carries 4 fF.
scan_en reaches the 17,385 scan enables and the 863 test enables through
a buffer tree of 282 buffers. It must be stable before a rising edge of clk
at the clk pin, and after it, for the times below, which are the setup and
hold arcs of scan_en in the Liberty views of run flow-9. The parent changes
scan_en only with that margin around a capture edge.

======  ============================  ============================
Corner  Setup before clk (rise/fall)  Hold after clk (rise/fall)
======  ============================  ============================
SS      2,075 / 2,258 ps              194 / 202 ps
FF      1,645 / 1,870 ps              137 / 142 ps
======  ============================  ============================

The Liberty views are of func mode, with scan_en freed from its case
analysis so that they carry these arcs.

9 Port Budgets
==============

Every input except m_axis_tready and scan_en goes straight into a
flip-flop, and every output comes straight from one. m_axis_tready drives
the load enable of the egress output register directly and has about 418 ps
inside the block (Interface Specification, section 1). The block is signed
off against the budgets below in func mode. scan_en is held at 0 there and
has no budget. It needs 2,258 ps before a capture edge at the clk pin at SS
and 1,870 ps at FF, the larger of its rise and fall setup arcs in the
Liberty views of run flow-9 (section 8).
The outside delay counts from the mean clock
arrival at the block's registers, so a budget of 356 ps leaves the
neighbour 356 ps from that edge to the pin for an input, and 356 ps from the
pin to its own register, setup included, for an output. The minimum of 0
means that the neighbour's path may be as short as nothing, and that the
neighbour needs no hold time beyond its own clock edge.

======  ==============================  =========  =======  =================  =====
Edge    Ports                           Outside    Minimum  Driver             Load
                                        (max, ps)  (ps)                        (fF)
======  ==============================  =========  =======  =================  =====
west    s_axis_tdata, tuser, tlast,     356        0        BUFx2_ASAP7_75t_L  4
        tvalid (in), s_axis_tready
        (out)
east    m_axis_tdata, tlast, tvalid     444        0        BUFx2_ASAP7_75t_L  10
        (out), m_axis_tready (in)
south   rst_n, scan_in (in), scan_out   444        0        BUFx2_ASAP7_75t_L  4
        (out)
======  ==============================  =========  =======  =================  =====

The budgets assume the following of the neighbours. The estimator abuts the
west edge, so its outputs reach the pins through short wires, each driven at
least as strongly as a BUFx2_ASAP7_75t_L, and each block output there sees
at most 4 fF of wire and input pin. The encoder sits across a channel, so
the east outputs may see up to 10 fF. The parent's reset and scan drivers
meet the south budget in the same way. The worst port paths of the sign-off
run are given below.

========================  ====================  ====================
Ports                     Setup slack at SS     Hold slack at FF
========================  ====================  ====================
west inputs               284.2 ps              3.6 ps
west outputs              345.8 ps              66.1 ps
east inputs               40.5 ps               22.4 ps
east outputs              163.2 ps              56.2 ps
south inputs              191.5 ps              6.4 ps
south outputs             128.7 ps              59.8 ps
========================  ====================  ====================

10 Timing Views
===============

The Liberty views are timing models of the routed block, written from its
final database with the extracted SPEF and the propagated clock, one session
a corner: SS (0.63 V, 100 C) and FF (0.77 V, 0 C). They are made from the
func mode constraints without the input driving cells, because the parent
adds its own drivers and would otherwise count the clock pin's driver twice.
VDD and VSS are given as supply pins with their voltages, as in the LEF and
the netlist.

The fakeram SRAMs have a typical view only, which the sign-off run derates
by 10% at the slow and fast corners. Every figure that rests on those views
is therefore an estimate: the block's internal paths through an SRAM, the
power, and the IR drop. The port arcs end at flip-flops and do not pass
through an SRAM. The block's slack is listed below.

======  ==========  =====================  =====================
Mode    Corner      Setup slack            Hold slack
======  ==========  =====================  =====================
func    SS          +7.7 ps                +11.4 ps
func    FF          +180.7 ps              +3.3 ps
shift   SS          +5,267.9 ps            +11.4 ps
shift   FF          +5,785.2 ps            +3.3 ps
======  ==========  =====================  =====================

Views written before routing (make views with VIEW_PARASITICS set to
placement) have an ideal clock and placement parasitics, and only serve to
try the scripts.

11 Rebuilding the Views
=======================

Every view is rebuilt from the final database by make and checked as it is
written, the LEF, Liberty, netlist and SDC against the port table of the
Interface Specification. The targets are listed below. make views builds
them all, and make final builds the database they start from.

==================  ===============================  =======================================
Target              View                             Checked for
==================  ===============================  =======================================
make view-gds       GDS                              one top cell, lajes_pmi, with its extent
make view-lef       LEF abstract                     outline, every port bit with its
                                                     direction, edge and layer, supply pins
                                                     on M9, obstructions on M1 to M7
make view-lib-ss    Liberty, SS                      read back by OpenSTA, corner, every
                                                     port bit with its direction, supply
                                                     pins, arcs on every port
make view-lib-ff    Liberty, FF                      as SS, and each clock-to-output arc
                                                     faster than at SS
make view-netlist   Verilog netlist                  ports, no physical-only cell, cell
                                                     count of the database, links against
                                                     the kit alone
make view-spef      SPEF                             every loaded driver annotated
make view-sdc       SDC of func and shift mode       period, propagated clock, scan_en held
                                                     at 0 in func and free in shift, both
                                                     delays on every port, read back on the
                                                     netlist with nothing unconstrained
make handoff-views  copies of the LEF and both       as the LEF and Liberty above
                    Liberty views in views/
==================  ===============================  =======================================

The sign-off run compares the LEF and Liberty copies in views/ with the
views that make views rebuilds. The LEF must be equal, and the Liberty
figures must agree within 1% or 0.5 ps.

12 Sources of the Figures
=========================

The figures of sections 1, 5, 6, 8, 9 and 10 come from the final run (run
flow-9), marked F1 to F13 below. The table names the make target that writes
each one, the report and the figure or line in it.
make signoff-excerpts collects them from the sign-off run's reports.

=====  ===============================  =====================  ==============================================
Mark   Figure                           Target                 Report and name
=====  ===============================  =====================  ==============================================
F1     mean register arrival, SS        make signoff           build/signoff/full/report.json, figure
                                                               clock_arrival_clk_func_SS_ns
F2     mean register arrival, FF        make signoff           same, figure clock_arrival_clk_func_FF_ns
F3     earliest and latest arrival, SS  make check-clock       build/signoff/checks/clock.log, lines
                                        (in make signoff)      earliest and latest of the slow corner
F4     earliest and latest arrival, FF  make check-clock       same, of the fast corner
F5     skew, SS and FF                  make check-clock       same, lines PASS skew or FAIL skew
F6     clock tree path arcs of clk      make views             build/views/lajes_pmi_ss.lib and
                                                               lajes_pmi_ff.lib, pin clk, arcs
                                                               min_clock_tree_path and max_clock_tree_path
F7     clk pin capacitance              make views             same, pin clk, capacitance
F8     setup and hold slack by mode     make signoff           report.json, figures
       and corner                                              setup_slack_func_SS_ns, hold_slack_func_FF_ns
                                                               and so on for each mode and corner; worst
                                                               paths in build/signoff/full/timing, in
                                                               MODE/CORNER/setup.rpt and hold.rpt
F9     worst port path slack            make signoff           build/signoff/full/timing/func/SS/sta.tsv
                                                               and FF/sta.tsv, section Port paths of make
                                                               signoff-excerpts
F10    power, total and by group        make signoff           report.json, figures power_mw,
                                                               clock_power_mw, sequential_power_mw,
                                                               combinational_power_mw, macro_power_mw,
                                                               internal_power_mw, switching_power_mw and
                                                               leakage_power_mw; item total of the power
                                                               check, which names corner and workload
F11    IR drop and worst point          make signoff           report.json, items drop/VDD and drop/VSS of
                                                               the ir check, figures ir_drop_pct and
                                                               ir_drop_mv
F12    scan chain lengths               make scan-shift-sim    build/signoff/checks/scan.log, line
                                        (in make signoff)      scan-shift-sim with +length0 to +length7
F13    sign-off verdict                 make signoff           build/signoff/checks/signoff.log, last
                                                               line; report.json, verdict
=====  ===============================  =====================  ==============================================

13 Open Items
=============

* The figures of this datasheet come from run flow-9, whose sign-off run
  gave SIGNOFF FAIL, with the IR drop, slew and the RTL proof open (LAJES-PMI Runs, run flow-9). The block is not signed off.
* The SRAM views are typical only, so every figure that rests on them is an
  estimate (section 10).
* The Liberty views' clock tree arcs on clk (219.9 to 293.5 ps rising at SS)
  lie below the clock check's arrivals (271.1 to 337.6 ps). The views are
  written without the 5% derate and without the input driver of the clk pin,
  which accounts for most of the difference (337.6 / 1.05 is 321.5 ps), but
  that reading has not been checked by a run. The parent must not balance
  its tree to the arcs until it is.
* Power is given at one corner only (section 5.3). Power at SS and FF is not
  measured.
* The IR drop assumes that the modem feeds every M9 strap at the points of
  section 5.2. How the modem's grid or bumps join the straps, and its share
  of the IR budget, is for the modem floorplan to confirm.
