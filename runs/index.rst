.. ==========================================================================
.. index.rst : table of the flow runs
.. ==========================================================================

=================
LAJES-PMI Runs
=================

Each run that decided something has a record in this folder. The table
gives the stage each run reached and its figures at that stage. Timing is at
the slow corner (SS, 0.63 V, 100 C) in func mode with 5% OCV and 27 ps setup
uncertainty, on placement parasitics, with ideal clocks before the clock
tree and propagated clocks after it; hold after the clock tree is the worse
of SS and FF. Global route is timed on its own routes, and the final stage
on parasitics extracted from the routed database. The DRC count is the
detailed router's; figures not measured are n/m.

=========  ========================  =============  ========  ========  =========  ========  =====  ========  ==========
Run        RTL and K                 Stage          WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Cells     Area (um2)
=========  ========================  =============  ========  ========  =========  ========  =====  ========  ==========
synth-1    first full RTL, K = 16    synthesis      n/m       n/m       n/m        n/m       n/m    265,349   31,938
flow-1     as synth-1                detailed       -451.8    -673.9    +23.5      n/m       n/m    295,037   36,383
                                     placement
flow-2     K = 8, 12-bit capacity    global         -457.7    -566.5    +24.9      n/m       n/m    267,923   32,643
                                     placement
flow-3     commit 506824b, K = 8     global         -442.2    -547.6    +25.1      n/m       n/m    263,142   32,113
                                     placement
flow-4     RTL of 71a7119            clock tree     -455.4    -634.1    +3.9       n/m       n/m    284,634   34,321
flow-5     frozen RTL, 2527c72       detailed       -177.7    -142.4    +25.4      n/m       n/m    231,889   30,361
                                     placement
                                     clock tree     -185.2    -154.5    -19.0      n/m       n/m    251,889   32,356
                                     global route   -349.7    n/m       -75.2      0         n/m    251,889   32,356
                                     (before
                                     repair)
tree-1     frozen RTL, flow-5's      clock tree     -181.6    -129.2    +4.9       n/m       n/m    235,936   31,058
           placement, gate copies
flow-6     rebuilt units, 553c7b9    detailed       -4.1      -0.03     +25.3      n/m       n/m    135,435   19,301
                                     placement
                                     clock tree     -9.3      -0.05     +6.6       n/m       n/m    139,223   19,854
flow-7     frozen RTL, 2d140cb,      detailed       -0.1      -0.0001   +25.2      n/m       n/m    131,538   19,137
           frozen outline            placement
                                     clock tree     +2.0      0         +6.8       n/m       n/m    135,514   19,699
                                     global route   -11.2     -0.18     +7.9       0         n/m    135,676   19,719
                                     final          +77.4     0         -23.4      0         0      135,676   19,719
                                     (extracted)
                                     sign-off run   -7.6      -0.016    -1.5       0         0      135,676   19,719
flow-8     frozen RTL, data pins at  clock tree     +1.6      0         +6.0       n/m       n/m    n/m       n/m
           the channel mouths        global route   -3.3      -0.01     +6.5       0         n/m    134,570   19,613
flow-9     frozen RTL with the ECO   detailed       -5.1      -0.006    +24.5      n/m       n/m    n/m       n/m
           patches, flow-8's         placement
           floorplan                 clock tree     +2.8      0         +6.7       n/m       n/m    n/m       n/m
                                     global route   -4.0      -0.025    +10.0      0         n/m    134,574   19,597
                                     final          +7.7      0         +2.8       0         0      134,574   19,597
                                     (extracted)
                                     sign-off run   +7.7      0         +3.3       0         0      134,574   19,597
=========  ========================  =============  ========  ========  =========  ========  =====  ========  ==========

The cell counts exclude the nine macros (9,520 um2). Area is standard-cell
area.

RTL freeze
==========

The RTL is frozen at commit 2d140cb: the rebuilt units with the C7 fix and
the shortened rank-3/4 stages, at K = 8. From here on an RTL change needs a
reason from a report, a review row or a failing test, which its commit
message and the run record name. The outline is frozen with it.

==========================  ==========================================
Item                        Frozen value
==========================  ==========================================
RTL                         commit 2d140cb, K = 8
Die                         321.840 x 201.150 um (64,738 um2), 1.600:1
Core                        317.520 x 196.830 um (62,497.5 um2), eight
                            rows (2.16 um) inside the die
Sized by                    run flow-6's floorplan, 46% utilization
Utilization of the frozen   46.04% (run flow-7, 134,827 instances after
netlist                     synthesis, 17,385 flip-flops)
==========================  ==========================================

The size is the measured one, about 136,000 synthesized cells (the
specification's size section gives the reasons). An earlier freeze at commit
2527c72 was withdrawn, because that RTL (226,008 cells) could not close, and
its outline (die 374.976 x 234.360 um) stands only as the record of run
flow-5.

Own checks seen to fail
=======================

The project's own checks were each run once on a deliberately bad input and
failed as they should. The floorplan check, on a copy of a placed database
with u_cov1 turned R180 and the Vt-mix section of the report removed, gave
six failures and exit code 1, and its outline item failed on run flow-5's
placed database (374.976 x 234.360 um against the frozen outline). With the
south pairs flipped (run flow-8), the check refused run flow-7's placement,
whose south macros stand MY and R0, on six items with exit code 1. The view
check (scripts/check_views.py) failed with exit code 1 on a LEF without one
pin, a LEF with clk moved to M4, a LEF of the old outline, and Liberty views
with one pin missing or one direction changed. The four-state simulation
failed at cycle 17 on a copy of the RTL whose m_axis_tlast is not reset. The flow's constraint checks stopped a stage on
an unmatched port name (STA-0366) and on a missing m_axis_tready input delay
(check_setup), and the power-grid check stopped on a macro supply left
unconnected (PSM-0039). The model's self-tests were each run against a copy
of the model with one fault planted (14 faults, every one caught). The
bench failed on a stand-in design with a corrupted report bit, a TVALID drop
under stall, a late last beat, a report accepted while one was held, a
sequence number not cleared by reset, a ready output high in reset, TLAST on
beat 1, a beat delivered twice and a lost skid beat. The parasitics check
of the routed stage report and the clock check, on a routed ORFS gcd
database, stopped with 431 loaded drivers unannotated when the SPEF was not
read, and at the fast corner when it was read for the slow corner alone
(run flow-9). The view check's scan_enable item failed on run flow-9's shift
SDC with a set_case_analysis 1 on scan_en added. The new unit case
rank4_odd_round, bench case rank4_round and the one-edge resets of the reset
runs fail on the frozen RTL and pass on the patched copy (run flow-9).
