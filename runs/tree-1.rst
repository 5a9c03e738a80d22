.. ==========================================================================
.. tree-1.rst : clock gates per register cluster on run flow-5
.. ==========================================================================

==========================================================
Run tree-1: Clock Gates per Register Cluster on Run flow-5
==========================================================

1 Run
=====

This run rebuilt the clock tree of run flow-5 on its detailed placement
(the frozen RTL, commit 2527c72), with the gate-cluster stage and the
clock-tree script of commits 5e791d4 and 61c5a6f. Every stage used four
threads. Three trials led to the script; their figures are given below
with the final run's.

The cause of run flow-5's tree was its clock gates. The RTL has 56 gates,
all on clk, and the unit gate of the capacity unit alone clocks 13,882
registers spread over the whole die. The tree builder makes a tree below
each gate, so the deepest gated subtree (the capacity unit's, 1,757 leaf
buffers) set the latency, and the builder then padded every other branch
with delay buffers to match it:

::

   [INFO CTS-0098] Clock net "u_capacity\/gclk"
   [INFO CTS-0099]  Sinks 15394
   [INFO CTS-0100]  Leaf buffers 1757
   [INFO CTS-0036]  inserted 91 delay buffers

2 Fix
=====

The gate-cluster stage (3_4_gate_clusters, after detailed placement) splits
the registers of each gate at the median of their longer side until each
part holds at most 32 registers within 30 um, and places one copy of the
gate, on the same clock, enable and test-enable nets, at the centre of each
part. Parts under four registers join their nearest neighbour when it lies
within 30 um. The 56 gates became 1,025 (1 to 35 registers each). The
stage then repairs the enable and scan_en nets, legalizes, and checks that
every copy is fed from its original's nets through buffers alone.

The first tree on the copies (trial 1, run flow-5's script) still padded
the free-clock registers with ten delay buffers, and its hold repair was
stopped. Trial 2 built the tree to the gates alone, each gate with one
buffer below it, and gave 10,874 hold buffers. Of those, 8,392 sat on shift
paths between registers of different clusters, whose clocks part high in
the tree, so the stage now also stitches the chains again in cluster
order; a chain then changes clock net 1,034 times in all. Trial 3 added
SLVT tree buffers, wires on M6 and M7, a fanout limit of 8 while the tree
is built and gate buffers sized to their clusters. The final script uses a
limit of 11, which gave 6 ps less latency at SS in a tree-only trial.

3 Clock Tree
============

The clock check of the specification (scripts/check_clock.tcl), each
corner in a session of its own, on placement estimates with the clock on
M6. The trials were measured before setup and hold repair, run flow-5 and
the final run on the stage's database.

======================  =========  =========  =========  =========  =========
SS                      flow-5     trial 1    trial 2    trial 3    final
======================  =========  =========  =========  =========  =========
mean arrival (ps)       628.9      524.0      459.0      386.1      375.4
latest arrival (ps)     718.6      570.5      503.8      405.1      392.7
skew (ps)               131.4      81.0       85.1       41.5       40.8
port registers (ps)     88.6       46.5       32.3       18.3       13.0
======================  =========  =========  =========  =========  =========

======================  =========  =========  =========  =========
FF                      flow-5     trial 2    trial 3    final
======================  =========  =========  =========  =========
mean arrival (ps)       387.9      302.4      256.3      248.5
latest arrival (ps)     454.0      343.8      270.7      263.7
skew (ps)               98.2       74.7       28.9       31.4
port registers (ps)     66.0       34.1       9.4        7.0
======================  =========  =========  =========  =========

The limits are 450 and 250 ps of latest arrival, 100 and 60 ps of skew and
30 ps for the port registers. Run flow-5 and trials 1 and 2 estimated the
clock wires on M5, as their scripts planned them.

Every SS figure and the FF skew and port offsets meet their limits. The
latest arrival at FF misses 250 ps by 13.7 ps. Of its 263.7 ps, 83 ps are
spent between the clk pin and the root of the tree at the centre of the
core: run flow-5's floorplan put the pin 62 um east of the centre and the
tree must cross that first. The tool's own lines of the final run:

::

   insertion delay mean   375.4 ps
   latest                 392.7 ps at u_capacity/u_rank12/c_re[5][1]$_DFFE_PP_/CLK
   PASS skew                 40.8 ps (at most 100)
   PASS insertion delay      392.7 ps latest (at most 450)
   PASS port registers       13.0 ps from the mean (at most 30)
   CLOCK PASS 4_1_cts slow

   insertion delay mean   248.5 ps
   latest                 263.7 ps at u_capacity/u_forms/cap3[12]$_SDFFCE_PP0P_/CLK
   PASS skew                 31.4 ps (at most 60)
   FAIL insertion delay      263.7 ps latest (at most 250)
   PASS port registers       7.0 ps from the mean (at most 30)
   CLOCK FAIL 4_1_cts fast

Moving only the clk pin of run flow-5's database to the middle of the
south edge, where the floorplan of commit 65034b4 puts it, and building
the tree again (before repair) gave 385.2 ps latest at SS and 257.0 ps at
FF, with a skew of 40.2 and 29.9 ps: 7 ps closer, still over the FF limit.
Larger gate clusters (64 registers) and smaller ones (24), a BUFx24 tree,
upsized gates driving their clusters directly and other fanout limits
(4 to 15) each gave the same or a later arrival in tree-only trials. The
FF limit therefore stays open on this die, whose tree spans 370 um from a
pin on its edge.

After setup repair (254 of 2,540 failing endpoints) and hold repair the
stage ended at a setup WNS of -181.6 ps and TNS of -129.2 ns, against
-185.2 ps and -154.5 ns in run flow-5, and a hold worst slack of +4.9 ps
against -19.0 ps.

4 Hold Buffers
==============

Hold repair at both corners with 10 ps of margin added the buffers below.

==============================  =========  =========  =========  =========
Stage                           flow-5     trial 2    trial 3    final
==============================  =========  =========  =========  =========
hold buffers                    13,838     10,874     1,687      1,395
endpoints under 10 ps of slack  6,937      7,021      818        684
==============================  =========  =========  =========  =========

The final run's 1,395 hold buffers are grouped below by the pin that each
chain of buffers serves, followed forward through logic to the first
register or SRAM pin, and by where the chain starts.

==================================================  =========
Group                                               Buffers
==================================================  =========
SRAM inputs (write data, address, enables)          548
input port to its register (s_axis, scan_in)        342
register to register D, across clusters or gates    345
shift path between clusters                         160
==================================================  =========

The largest group is the SRAM inputs: the fakeram views ask for 50 ps of
hold at every corner, while their write data and addresses come from
registers clocked at the same mean arrival. The input ports are next:
their minimum input delay is 0 from the mean arrival, so a port register
clocked at the mean, with 5% derating on its own branch of the tree, needs
a buffer or two. The register-to-register paths are those between
registers whose clocks part high in the tree, where the clock skew and
the derating on the two branches exceed the short path. The shift paths,
8,392 of trial 2's 10,874 buffers, now cross between clusters only where a
chain changes clock net.

Trial 3 gave the same picture before repair: of its 818 endpoints with
less than 10 ps of hold slack at FF, 479 were SRAM inputs, 132 input-port
registers, 141 shift paths between clusters and 66 register D pins across
clusters or gates.

5 Runtime
=========

==============================  ==========  ==========
Stage (four threads)            Time (s)    Peak (GB)
==============================  ==========  ==========
gate clusters                   232         2.7
clock tree, trial 3 (no setup   1,088       4.2
repair)
clock tree, final               3,259  4.2
==============================  ==========  ==========

Run flow-5's clock-tree stage took 3,822 s on eight threads, of which 35
minutes of setup repair.

6 Checks
========

The scan shift simulation (make scan-shift-sim) flushed all eight chains
of the final run's netlist, written from its database, with the chain list
of the gate-cluster stage: 288 bits compared on each chain, none wrong or
unknown, through the gate copies with scan_en high. The floorplan check
passed its chain, pin, macro and layer items on the gate-cluster database.

7 Not Checked
=============

The tree was not routed: global route with the clock on M6 and M7, and
timing on routed parasitics, were not run, so the gain of the upper layers
rests on the estimate. Equivalence and the sign-off timing were not run on
the netlist with the gate copies.
