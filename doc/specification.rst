.. ==========================================================================
.. specification.rst : LAJES-PMI block specification
.. ==========================================================================

==============================
LAJES-PMI Block Specification
==============================

1 Description
=============

LAJES-PMI is the Type I single-panel PMI and rank search engine of the modem.
One engine serves every carrier. For each CSI report it takes the channel
estimates of 32 CSI-RS ports on 4 receive antennas in up to 18 subbands and
returns the wideband i1, the per-subband i2, the rank and a per-layer SINR
figure. The codebook is that of 3GPP TS 38.214, section 5.2.2.2.1, with
(N1,N2) = (8,2), (O1,O2) = (4,4), codebookMode 1 and ranks 1 to 4.

The block is one flat hard macro on ASAP7 with nine single-port SRAM macros,
clocked at 1.125 GHz (889 ps) at the slow corner. Channel data enters on a
128-bit AXI4-Stream on the west edge and the report leaves on a 64-bit
AXI4-Stream on the east edge. The ports and the stream formats are given in
the LAJES-PMI Interface Specification.

The main characteristics are listed below.

=============================  ===========================================
Item                           Value
=============================  ===========================================
Clock                          889 ps at SS, 0.63 V, 100 C
Candidate beams K              parameter, 8 to 20; set to 8 (section 11)
Subbands                       1 to 18
Report latency, 18 subbands    512N + (N+2)(25K+136) + 12K + 91 cycles
                               (16,123 at K = 8, 20,219 at K = 16)
SRAM macros                    9, single port
Modes                          func (889 ps), shift (10 ns)
Scan                           8 chains, full scan
=============================  ===========================================

2 Function
==========

2.1 Codebook
------------

A beam of the 32x8 oversampled grid is v(l,m), l = 0 to 31 and m = 0 to 7,
with beam index b = 8l + m. Port p of a polarization (p = 0 to 15) is
antenna element n1 = p/2 and n2 = p mod 2, and ports 0 to 15 form the first
polarization. The precoders used are those of the codebook for 32 ports.

=====  ===========================================  =========  ===========
Rank   Precoder columns                             i1,3       i2
=====  ===========================================  =========  ===========
1      [v; phi_n v]                                 none       0 to 3
2      [v; phi_n v], [v'; -phi_n v']                0 to 3     0 to 1
3      ṽ blocks with theta_p, three columns         0 to 3     0 to 1
4      ṽ blocks with theta_p, four columns          0 to 3     0 to 1
=====  ===========================================  =========  ===========

Here phi_n = e^(j pi n/2) and theta_p = e^(j pi p/4). At rank 2 the second
beam v' is v(l + k1, m + k2) wrapped on the grid, with (k1,k2) = (0,0),
(4,0), (0,4) and (8,0) for i1,3 = 0 to 3. At ranks 3 and 4 the precoder is
built from the half-aperture vector ṽ(l,m), l = 0 to 15, over the first four
elements of n1, repeated on the second half with theta_p and on the second
polarization with phi_n. The rank-3 columns carry the sign patterns (+,+,+),
(-,+,-) and (+,-,-) on the three blocks after the first, and the fourth
rank-4 column carries (-,-,+).

2.2 Search Method
-----------------

The search has two steps. The wideband power of every beam is measured first
(pass 1), and the K strongest selectable beams become the candidates. Every
codebook entry that can be built from a candidate is then evaluated in every
subband. The wideband hypotheses of one candidate b = (l1, m) are listed
below.

=====  =====================================  ==============  ============
Rank   Wideband hypothesis                    Count           i2 values
=====  =====================================  ==============  ============
1      beam b                                 1               4
2      b with partner b' for i1,3 = 0 to 3    4               2
3      ṽ at l = floor(l1/2), m, theta_p       4               2
4      as rank 3                              4               2
=====  =====================================  ==============  ============

Each candidate thus gives 13 wideband hypotheses and 28 evaluations per
subband. The capacity of an evaluation is the sum over its layers of
log2(1 + SINR) with the linear MMSE SINR of each layer. For each wideband
hypothesis the best i2 is kept in each subband, and these maxima are summed
over the subbands. The wideband hypothesis with the largest sum is reported.
The winner is then evaluated again over all subbands (the re-evaluation),
which gives its per-subband i2 and its per-layer figures.

Two candidates with the same half-aperture vector give equal rank-3 and
rank-4 hypotheses. The tie rule then reports the one with the lower beam
index.

2.3 Restriction
---------------

Bit b of the 256-bit subset restriction belongs to beam b, as the bit
b(N2O2 l + m) of TS 38.214. The rank restriction is a 4-bit mask in which
bit v-1 permits rank v. A rank-1 or rank-2 hypothesis needs the bit of each
of its beams. A rank-3 or rank-4 hypothesis on ṽ(l,m) needs the three bits
of the beams (2l-1, m), (2l, m) and (2l+1, m), with 2l-1 taken modulo 32, as
TS 38.214 defines for 16 ports and more. A beam is selectable as a candidate
if its own bit is set and rank 1 or 2 is permitted, or if the three bits of
ṽ(floor(l/2), m) are set and rank 3 or 4 is permitted. A rank-2 hypothesis
whose partner beam is not a candidate is masked. Masked hypotheses never
win.

2.4 Tie Rules
-------------

Between wideband hypotheses with equal sums, the lower rank wins, then the
lower beam index, then the lower i1,3. Within a subband the lower i2 wins.
Between beams of equal key in the selection, the lower beam index ranks
higher (section 4.3).

3 Units
=======

The block is built from the units below. Each is one module, and each
instantiates its SRAMs and clock gates only through the wrappers
pmi_sram_* and pmi_clock_gate.

=================  ===============  =================================================
Unit               Module           Function
=================  ===============  =================================================
ingress            pmi_ingress      AXI4-Stream slave, configuration decoder,
                                    4:3 packer into the channel buffer
FFT                pmi_fft          pruned 2D FFT, pass 1 at four beams a cycle,
                                    candidate coefficients in pass 2
accumulator        pmi_power        beam power over antennas, polarizations and
                                    subbands, map in ping-pong
selector           pmi_topk         16-input bitonic sorter and merge of the
                                    running top-K list, partner table
covariance         pmi_covariance   four complex MACs, per-candidate covariance
capacity           pmi_capacity     adjugates, hypotheses, logarithms, sums,
                                    decision and re-evaluation
egress             pmi_egress       report formatter, AXI4-Stream master
sequencer          pmi_sequencer    phase schedule with fixed counts
=================  ===============  =================================================

No unit skips work on data. A masked hypothesis or an absent partner takes
its slot, so every count depends only on K and the subband count.

3.1 Size Budget
---------------

The per-cycle rates of the covariance and capacity units do not depend on
K, so K cannot bring the cell count down, and the datapaths must. The
capacity unit retires two 4x4 Hermitian adjugates and 28 evaluations per
candidate in one candidate interval. The products of one candidate are
listed below.

============================  ===========  ======================
Work                          Products     Size (bits)
============================  ===========  ======================
2x2 minors of M4' and M3'     124          14 x 14
cofactors of M4' and M3'      160          14 x 26
det(M4')                      7            14 x 38
rank-3 minors det2_k          72           22 x 22
rank-2 determinants           24           26 x 26
rotations by theta_p          24           constant 46,341
============================  ===========  ======================

The size of each unit was first budgeted from these counts, and then
measured after the units were rebuilt on shared multipliers, radix-4 and
radix-8 partial products and measured synthesis settings (LAJES-PMI Runs,
run flow-6). The table below gives the measured size at K = 8, counted with
each unit's submodules in the synthesis of the whole block. It is the size
at which the RTL is frozen.

===================================  ===========  ===============
Unit                                 Budget       Measured
===================================  ===========  ===============
capacity                             45,000       81,093
FFT                                  16,000       22,236
covariance                           12,000       10,429
accumulator                          8,000        8,122
selector                             10,000       10,068
ingress, egress, sequencer and top   6,000        4,258
total                                100,000      136,215
===================================  ===========  ===============

The capacity unit and the FFT are over their budgets because of the work
that the schedule demands of them, not the cost of their datapaths. The
rank-3/4 engine forms about 110,000 bit products a candidate in a 24-cycle
candidate interval, and the latency bound leaves no room to stretch it: 48
cycles a candidate would add about 3,800 cycles to the latency of 16,123,
against the bound of 17,000 at K = 8. The FFT needs 16 general 13 x 10
products a cycle to form four beams a cycle, which sets its floor near
20,000 cells. K is already at the bottom of its range. The planned size is
therefore the measured one, about 136,000 cells, and no function is added or
removed to move it. The specification's cell limit stays at 100,000, and the
sign-off size check allows 1.5 times that.

4 Number Formats
================

4.1 Rounding
------------

RNE(x, k) divides the integer x by 2^k and rounds half to even. It is
symmetric, so RNE(-x, k) = -RNE(x, k). Complex values are pairs of integers,
and complex products are exact. sat_n(x) clamps x to the n-bit signed range.

4.2 FFT
-------

The twiddle table holds T32[k] = round(256 e^(j 2 pi k/32)) for k = 0 to 31,
and T8[m] = T32[4m]. For one 16-port vector h[n1][n2] of 12-bit values and a
beam (l, m) the FFT computes two stages, each 16 bits wide at its output.

===========  ==================================================================
Stage        Value
===========  ==================================================================
along n1     z[n2] = RNE(sum over n1 = 0..7 of h[n1][n2] T32[l n1 mod 32], 8)
along n2     y = RNE(256 z[0] + T8[m] z[1], 9)
===========  ==================================================================

The beam coefficient y is half the dot product of the port vector with the
beam, so it fits 16 bits for any 12-bit input.

4.3 Beam Power and Selection Key
--------------------------------

In each subband the power y.re^2 + y.im^2 of a beam is summed exactly over
the eight vectors (four antennas, two polarizations). The beam power P[b] is
the sum over the subbands of that block sum shifted right by 3, 32 bits wide
and saturating at 2^32 - 1. The three dropped bits place saturation within
about 0.5 dB of full scale: 144 terms of a full-scale beam would otherwise
reach 2^36, and realistic inputs from -10 dBFS would saturate and hide the
strongest beam. The key of a beam is
P[b][31:12]. The selector compares 29-bit sort keys
{selectable, key, inverted beam index}, so restricted beams sort below every
selectable one and equal keys keep the lower beam index first. The K largest
sort keys are the candidates, slot 0 being the largest.

4.4 Candidate Coefficients
--------------------------

Pass 1 also records maxabs, the largest magnitude of y.re or y.im seen. The
coefficient shift is s_c = max(0, bitlen(maxabs) - 8), from 0 to 7. It keeps
one guard bit, because a half-aperture coefficient can exceed the largest
full beam by about 1.5 times. For each
candidate (l1, m) and each antenna and polarization, pass 2 computes three
coefficients at 10-bit I/Q, sat_10(RNE(value, s_c)).

=======  =============================================================
Kind     Value
=======  =============================================================
full     y(l1, m) as in section 4.2
half0    as section 4.2 with lh = 2 floor(l1/2) and n1 = 0 to 3
half1    as half0 over n1 = 4 to 7, the twiddle index restarting at 0
=======  =============================================================

4.5 Covariance Entries
----------------------

A covariance entry of two coefficient vectors a and b over the four antennas
is sat_16(RNE(sum over r of conj(a_r) b_r, 6)) for each of re and im. Ten-bit
operands give 22-bit sums, so the 16-bit entry has a step of 64. Each
candidate has 44 entry fields.

=========================  ====================================================
Group                      Entries
=========================  ====================================================
own block                  E00, E11 (real), E01, of the full coefficients g0, g1
(half, pol) block Q        Q00 to Q33 (real), Q01, Q02, Q03, Q12, Q13, Q23
partner slot i1,3 = 1..3   X00, X01, X10, X11 between g of b and g' of b'
=========================  ====================================================

The (half, pol) order is 0 = (pol 0, half 0), 1 = (pol 0, half 1),
2 = (pol 1, half 0) and 3 = (pol 1, half 1). A partner slot whose partner is
not a candidate is still computed, from the candidate itself, and masked
later.

4.6 Noise Terms
---------------

The configured noise variance sigma^2 is per receive antenna in channel
LSB^2. In covariance units it becomes RNE(sigma^2, 2 s_c + 3), because the Gram
matrix of a rank-1 precoder over the noise is the covariance sum times
2^(2 s_c + 3) / sigma^2. The base term nb is that value limited to 4 to
2^23 - 1. The floor keeps every rank's term at three covariance steps or
more, so rounding of the entries cannot make I + G indefinite, and one floor
for all ranks keeps their ratios exact. Each rank's term follows from nb.

=====  ====================================  ===================================
Rank   Term                                  Reason
=====  ====================================  ===================================
1, 4   n1 = n4 = nb                          same per-layer scale
2      n2 = 2 nb                             1/sqrt(2P) normalization
3      n3 = RNE(3 nb, 2)                     4/3 of the rank-4 scale
=====  ====================================  ===================================

5 Search Pipeline
=================

5.1 Pass 1
----------

The FFT walks the beams in 16 blocks of 16 (block k holds beams 16k to
16k + 15, that is l = 2k and 2k+1 for all m). For each block it takes the
eight vectors of the subband in turn, four cycles each, and computes the four
sums z(l, n2), one a cycle over the eight ports of its n2, so four beams a
cycle on average. The accumulator sums the 16 beam powers over the eight vectors in
registers, then reads the 16 old sums from map bank s mod 2 and writes the
new sums to the other bank, one per cycle. In subband 0 it writes without
reading. The banks swap every subband. In
the last subband the final sums go to the selector instead, one per cycle.

The selector collects the 16 keys of a block, one a cycle, in a register of
its own, and the whole block moves into the network in one cycle once the
last key is in, so the next block can arrive while the network works. The
list is cleared to zero words when pass 1 starts, so no entry of an earlier
report can remain. The selector sorts each block of 16 and merges it into the
running sorted list of K. Its bitonic network is folded onto one column of compare-exchange
elements behind a perfect shuffle and runs one level a cycle, because a
pipelined network of two levels a stage missed 889 ps and took 24,000 cells
at K = 8. One block occupies it for 23 cycles (28 at K = 20) of the 32-cycle
block interval. Its merge of the last block ends 54 cycles after the last block's
vectors, so pass 1 is given 512N + 64 cycles. When pass 1 ends the list is written to the candidate macro, read
back into registers, and the table of each candidate's three rank-2 partner
slots is built, so the later stages never read the one-port candidate macro.

5.2 Subband Pipeline
--------------------

Three stages run on successive subbands with a ping-pong bank behind each, at
one subband per period P = 25K + 40. In period j, stage A works on subband j,
stage B on j-1 and stage C on j-2, for N + 2 periods.

=====  ===============  ======================================================
Stage  Unit             Work per subband
=====  ===============  ======================================================
A      pmi_fft          three coefficients per antenna and polarization for
                        each candidate (256 complex products), 24 cycles a
                        candidate (three a vector), to coef bank
B      pmi_covariance   44 entries per candidate, 25 cycles a candidate, to
                        cov bank
C      pmi_capacity     28 evaluations per candidate, best i2 per wideband
                        hypothesis, read-add-write of the 13K sums (write
                        only in subband 0)
=====  ===============  ======================================================

The covariance stage sets the period, since its four MACs are busy 25 cycles
a candidate. The 40 extra cycles cover the pipeline latency of the slowest
stage, so a bank is never written and read in the same period.

The four MACs are two antenna pairs, each with the operand registers of its
coefficient word. A pair registers the two operands of an entry, the right
one as radix-4 Booth digits, and in the next cycle reduces the Booth rows of
its eight real products to two rows in one Dadda tree for each of re and im.
Pair 1 runs one cycle behind pair 0 and takes pair 0's two rows into its own
trees, so a single carry-propagate add and the rounding of section 4.5 end
each entry, and the entry reaches its word register three cycles after pair 1
takes it.

Stage C has no work in periods 0 and 1. In period 0 it reads the seven
restriction bits of each candidate from the bitmap (its own beam, the
partners of i1,3 = 1 to 3 and the three beams of ṽ), one bit a cycle over 7K
cycles, and holds them in registers until the next report, so the masks of
section 2.3 never index the bitmap while hypotheses are evaluated. In the
same period it forms the noise terms of section 4.6 with a shift of one bit
a cycle, and the logarithms L(n1) and L(n2).

Stage C takes one candidate every 24 cycles, slot c starting at cycle 24c
of the period. The work of a candidate has fixed places, counted in cycles
from its start as listed below. A covariance word is in the unit's word
register four cycles after its request, and the unit reads 15 words a
candidate, some of them twice, so that each reaches the word register in
the cycle that uses it.

=========  ====================================================================
Cycles     Work
=========  ====================================================================
0 to 19    requests of covariance words, listed in the next table
3 to 5     largest diagonal of word 0, then the shifts e3 and e4
6 to 16    scaled entries of M3 and M4, two a cycle, and the noise terms,
           taken by the adjugate engine and the rank-3 and rank-4 forms at
           cycle 16
6 to 29    rank-2 products, three an evaluation
7 to 38    rank-1 and rank-2 logarithms, capacities and best i2
31 to 41   read-add-write of the sums of hypotheses 0 to 4
68 to 78   read-add-write of the sums of hypotheses 5 to 12
=========  ====================================================================

The covariance requests of a candidate are listed below. Words 0 to 5 are
those of the candidate's own record, at address 6c + w of slot c, and P1 to
P3 are word 0 of the partner slots of i1,3 = 1 to 3. No request is made in
cycles 1 and 14 to 17.

=========  ==========================  =========  ==========================
Cycle      Word                        Cycle      Word
=========  ==========================  =========  ==========================
0          0 (ranks 1, 2, shifts)      8          1 (scaling)
2          1 (scaling)                 9          2 (scaling)
3          2 (ranks 1 and 2)           10         0 (scaling)
4          1 (scaling)                 11         0 (scaling)
5          1 (scaling)                 12         4 (ranks 1 and 2)
6          3 (ranks 1 and 2)           13         P2
7          P1                          18         5 (ranks 1 and 2)
                                       19         P3
=========  ==========================  =========  ==========================

Two sums of consecutive g (one in each map bank) share a read and a write,
and each sum is written three cycles after its read. The map accesses of a
candidate are listed below, in the cycles in which the banks are enabled.

==================  ===========  ===========
Hypotheses          Read         Write
==================  ===========  ===========
0 and 1             31           34
2 and 3             33           36
4                   38           41
9 and 10            68           71
11 and 12           70           73
5 and 6             74           77
7 and 8             75           78
==================  ===========  ===========

Modulo 24 the first window takes cycles 7, 9, 10, 12, 14 and 17, and the
second 20, 22, 23, 1, 2, 3, 5 and 6, so consecutive candidates never meet on
the map pins. The sums of hypotheses 5 to 12 follow the engine start rather
than the period, so those of the last slot are written at cycle 24K + 54,
which is 14 - K cycles into the next period (6 at K = 8) and well before
that period's first sum access at its cycle 31. In the last subband they
fall into DECIDE. All reads and the sums of hypotheses 0 to 4 end within
the period.

5.3 Decision and Re-evaluation
------------------------------

The winner is taken while the sums of the last subband are written. Each
written pair belongs to one slot and is reduced first, hypothesis h winning
a tie over h + 1, and then merged into the best so far with the tie rules
of section 2.4. The order of the merges does not matter, because the key
(sum, rank, beam, i1,3) orders every pair of hypotheses. The last pairs
merge in the first cycles of DECIDE, and the result is held from the end of
DECIDE.

The winner is then run again through stages A to C for all subbands, with
a period of 96 cycles. Stage A computes the candidate and, at rank 2, its
partner, and stage B computes the records of both, since a rank-2 winner
needs its partner's own block. Stage B writes them at the addresses they
have in the pipeline (6c + w for the winner's slot c, 6c' for word 0 of a
partner slot c'). Stage C runs the schedule of section 5.2 for the winner's
slot alone, starting at cycle 0 of every 96-cycle period, and keeps the best
i2 of the winner's hypothesis in each subband. Its per-layer figures are added into four per-layer sums,
which lie in the map banks, free by then, at g = 0 to 3. After the last
subband the four sums are read back and the means of section 6.5 are formed
on the rank-2 multiplier, one a cycle, by cycle 95 of the last period.

6 Capacity Evaluation
=====================

6.1 Logarithm
-------------

The capacity unit needs logarithms but no divider. For an integer x >= 1
with e = floor(log2 x), the logarithm is L(x) = 4096 e + LT[i], where
i = floor(256 x / 2^e) - 256 and LT[i] = round(4096 log2(1 + (i + 0.5)/256)).
For x < 1, L(x) = 0. One layer's log2(1 + SINR) is clampQ(v) = min(max(v, 0),
65535), in Q4.12. A logarithm unit takes three cycles. Its table holds
LT[i] - 16 i, from 10 to 361, and adds 16 i back.

6.2 Rank 1
----------

For i2 = n, the Gram term is A = E00 + E11 + 2 Re(phi_n E01), and the
capacity is clampQ(L(n1 + A) - L(n1)).

Ranks 1 and 2 share one logarithm unit, which takes one value a cycle and
gives its logarithm three cycles later. A candidate needs 22 of them in its
24 cycles: the four rank-1 values n1 + A, the terms a of i2 = 0 and 1, and
b and det of each of the eight rank-2 evaluations. The four sums
E00 + E11 + 2 Re(phi_n E01) are formed once from word 0, and the noise term
is added on the way into the logarithm unit.

6.3 Rank 2
----------

For i1,3 and i2 = n (phi = 1 or j), with the candidate's own block E, the
partner's own block E' and the cross block X (at i1,3 = 0 the candidate's own
block), the 2x2 matrix X2 = n2 I + G has the entries below.

===========  ==========================================================
Entry        Value
===========  ==========================================================
a            n2 + E00 + E11 + 2 Re(phi E01)
b            n2 + E'00 + E'11 - 2 Re(phi E'01)
c            X00 - phi X01 + conj(phi) X10 - X11
det          a b - (c.re^2 + c.im^2)
===========  ==========================================================

The two layers give clampQ(L(det) - L(b) - L(n2)) and
clampQ(L(det) - L(a) - L(n2)).

The eight determinants of a candidate are formed exactly on one signed
26 x 26 multiplier, three products each in the order -c.re^2, -c.im^2 and
a b, so the multiplier is busy in every cycle of the candidate interval.
The multiplier recodes its second operand in radix-8 Booth digits, whose
multiples 0, a, 2a, 3a and 4a need 3a, formed in the operand stage. It
reduces the 9 partial products to two carry-save rows and registers them,
and an accumulator of 51 bits adds the rows, since det < 2^50. A negative
product is taken by inverting the sign of every digit. The top digit is
never negative for the operands used (b below 2^25, c below 2^18 in
magnitude), so its correction bit is left out, and the operand register
checks this in simulation. The operands are formed from the record words as
they arrive, and each is held only until its last product.

=============  ========================================================  ===========
Operand        Source                                                    Width
=============  ========================================================  ===========
a, i2 = 0, 1   n2 + E00 + E11 + 2 E01.re, n2 + E00 + E11 - 2 E01.im      26 bits
b, i2 = 0, 1   n2 + E'00 + E'11 - 2 E'01.re, n2 + E'00 + E'11            26 bits
               + 2 E'01.im, from the partner's word 0
c              c.re and c.im of section 6.3, from the two words that     18 bits
               hold X of the partner slot; E00 - E11 and 2 E01 at
               i1,3 = 0, where the signs do not matter
=============  ========================================================  ===========

6.4 Ranks 3 and 4
-----------------

At rank 4 the four precoder columns are twice a unitary transform U of the
(half, pol) space, so the diagonal of (I + G)^-1 follows from one matrix
per candidate and subband. With M = n I + Q, the layer k term is
1 + SINR_k = 4 det(M) / (n a_k^H adj(M) a_k), where a_k is column k of the
unnormalized transform. No division is needed, because only logarithms of
these integers are taken.

Rank 3 is normalized by 1/sqrt(3P), so it uses its own matrix M3 at the
rank-3 noise term. With B the leading 3x3 block of U^H M3 U, the layer k
term is 1 + SINR_k = det(B) / (n3 det(B without k)). The numerator is the
quadratic form a_3^H adj(M3) a_3 / 4 and the denominator follows from the
2x2 minors of the rotated matrix.

Each M is first scaled so that n + max Q_ii fits 12 bits before rounding,
e = max(0, bitlen(n + max Q_ii) - 12) with n the rank's noise term. Every
entry of Q is rounded by RNE(., e), the noise term becomes
n' = max(RNE(n, e), 3), and the scaled diagonal is RNE(Q_ii, e) + n', at
most 4,099. The adjugate and the determinant of the scaled matrix M' are
exact integers, which makes them independent of the order of computation.
The adjugate is then rounded with one shift e_adj per matrix,
e_adj = max(0, bitlen(largest component) - 23), before any quadratic form.
A rounded component can reach 2^23 (for M4' = diag(2176, 2176, 3856, 4095)
the exact D00 is 2^35 - 2048, e_adj is 12 and the tie rounds up), so it
needs 25 signed bits. The engine takes e_adj from the four diagonal
components alone. Its shift equals the model's when every diagonal
component is non-negative and every component lies below 2^(23 + e_adj) in
magnitude, which section 6.4.1 proves for all but a small region of strong,
low-noise channels, and which the engine asserts in simulation. The largest
adjugate entry exceeds a form by at most the condition number of M over 4,
so the forms keep 11 or more significant bits and lose under 0.002 bit,
while their adders shrink from 57 to 28 bits. The rank-3 minors are formed
from 16 M3', four guard bits that keep the theta_p rounding below the table
error at the noise floor. The rotations by theta_p for odd p use the
constant 46,341 (2^16 / sqrt 2) and RNE by 16.

The scaling takes cycles 3 to 16 of the schedule in section 5.2. The
largest diagonal is found in two compare steps, the first from the read
registers a cycle before word 0 reaches the word register, and e3 and e4
follow from n3 + max Q_ii and n4 + max Q_ii. Because n3 <= n4 <= 4 n3 / 3 + 1,
e4 is e3 or e3 + 1, so one arithmetic shift by e3 that keeps its round and
sticky bits gives both roundings of an entry. At e3 = 0 no bit is dropped,
so both are 0 and RNE by e4 = 1 sees the entry's own low bit alone. Two such
rounders, each a
shift stage and an add stage, take the twelve off-diagonal components and
the four diagonals two a cycle, the diagonals last. The noise terms take
the rounders in a free cycle. Once a report, n3 and n4 are kept as their
bits from the leading one down (12 at most), with the round and sticky
bits of the rest and the shift e_min that dropped them. RNE(n, e) is then
RNE({n', r, s}, e - e_min + 2), because e >= e_min. The entries rounded
first are held in a shift register, and the two matrices are loaded for
the adjugate engine in one cycle, because the engine reads them for the
whole candidate interval.

The forms and capacities are listed below, with the sign pattern sigma_k of
column k and the rotated off-diagonal terms P_rc of section 2.1.

=====  =====================================================================
Rank   Layer k capacity
=====  =====================================================================
4      clampQ(L(det M4') - L(q_k) + 4096 (2 - e_adj4) - L(n4')),
       q_k = a_k^H D4 a_k
3      clampQ(L(q_3) - L(det2_k) + 4096 (10 + e_adj3) - L(n3')),
       q_3 = a_3^H D3 a_3, det2_k the 2x2 minor of the rotated 16 M3'
       without rows k and 3
=====  =====================================================================

The exact forms, the rotation rounding and the sign patterns are those of the
reference model, which is the normative statement of
this section. The datapath that computes them is described in section 6.6.

6.4.1 Rounding Shift from the Diagonal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's e_adj is max(0, bitlen(D) - 23) for the largest diagonal
component D of adj(M'), read from the OR of the four diagonal components.
The model takes the shift over all 16 components. The two agree exactly when
every diagonal component D_ii is non-negative and no real or imaginary part
of a component reaches 2^(23 + e_adj). The argument below shows this for
every matrix that the covariance unit can deliver, except where e is 1 or 2
and n' = 3.

Let S be the exact covariance sum of the four (half, pol) coefficient
vectors over the antennas, so that Q = sat_16(RNE(S, 6)), and let
A = S / 2^(6 + e), which is positive semidefinite. Then M' = A + n' I + E,
and the steps are as follows.

1. Every diagonal entry of E and every real and imaginary part of its other
   entries is at most delta_e in magnitude (table below). RNE by 6 errs by
   at most 1/2, which the scaling divides by 2^e, and RNE by e errs by at
   most 1/2. At e = 1 a tie of the second rounding needs an odd Q, and the
   first rounding then errs by at most 31/64. An entry saturates only at
   S = 2^21, which needs -512 - 512j on all four antennas of both its
   vectors. Their diagonal entries then saturate as well, so e >= 4, and
   the extra step adds at most 1/16.
2. The largest eigenvalue of -E is a convex function of E, so over the box
   of step 1 it is largest at a corner. Over the corners it is c4 delta_e
   for the 4 x 4 matrix and c3 delta_e for a 3 x 3 principal submatrix,
   with c4 = 5.028 and c3 = 2 + sqrt(3) = 3.732, found by enumerating the
   4^6 and 4^3 sign patterns of the off-diagonal parts with the diagonal
   at its bound. Because A is
   positive semidefinite, the smallest eigenvalue of M' is at least
   n' - c4 delta_e, and that of each 3 x 3 principal submatrix at least
   n' - c3 delta_e.
3. Since n' >= 3 and c3 delta_e <= 2.77 for every e, each 3 x 3 principal
   submatrix is positive definite. Each D_ii is the determinant of one of
   them and is positive, and M' has at most one negative eigenvalue.
4. For i /= j, with k and l the other two indices, Jacobi's identity on
   complementary minors gives the squared magnitude of D_ij as
   D_ii D_jj - det(M') det(M'_kl), where M'_kl is the 2 x 2 principal
   submatrix on k and l and has a positive determinant by step 3. When
   det(M') >= 0, the magnitude of D_ij is at most the larger of D_ii and
   D_jj, so no part of D_ij reaches 2^(23 + e_adj).
5. det(M') > 0 whenever n' > c4 delta_e, because M' is then positive
   definite. The table gives the cases.

The table below lists delta_e and the cases in which step 5 applies.

=========  ================  ==========  ================================
e          delta_e           c4 delta_e  M' positive definite
=========  ================  ==========  ================================
0          1/2               2.514       always (n' >= 3)
1          95/128            3.732       when n' >= 4
2          5/8               3.143       when n' >= 4
3          9/16              2.828       always
4 to 12    1/2 + 2^-(e+1),   2.828       always
           9/16 at most
           with saturation
=========  ================  ==========  ================================

The region left open is n' = 3 with e = 1 (a noise term n of at most 6 and
n + max Q_ii from 4,096 to 8,191) or e = 2 (n at most 13, n + max Q_ii
from 8,192 to 16,383). At rank 4 that is nb up to 6 or 13, at rank 3 nb up
to 8 or 17, so a strong channel at a low noise variance reaches it. There
M' need not be positive definite: the coefficients (-228 + 72j, -56 + 356j,
-87 + 93j, -279 - 483j) of the four (half, pol) vectors on one antenna,
zero on the others, with nb = 4 give e = 1, n' = 3, a smallest eigenvalue
of -0.36 and det(M') = -14,196. A negative det(M') lets the magnitude of
D_ij exceed both D_ii and D_jj in step 4, and a shift that differs from the
model's needs that excess to carry a real or imaginary part of D_ij past
the power of two just above the largest D_ii. The searches of review row
C10 found no such matrix, so the engine keeps its assertion of the
condition.

6.5 Reductions
--------------

Sums over layers and over subbands are not saturated. One evaluation totals
at most 18 bits and a wideband sum at most 23, which fits the 32-bit map
words with 12 fraction bits. Per wideband hypothesis, the maximum over i2 in
each subband is added to its sum. The sums lie in the map banks, which are
free after pass 1, at bank g mod 2 and address g/2 for g = 13c + h, where h
is 0 for rank 1, 1 to 4 for rank 2, 5 to 8 for rank 3 and 9 to 12 for
rank 4. Bit 31 of a sum holds its mask of section 2.3, and bits 30 to 23 stay
zero, so the sums are added in 23 bits.

The reported figure of layer k is the mean of its per-subband capacities in
Q4.12, min(65535, (S_k R + 32768) >> 16) with R = round(65536 / N). The
products S_k R are taken on the rank-2 multiplier after the last subband of
the re-evaluation, when it has no other work.

6.6 Rank-3 and Rank-4 Datapath
------------------------------

One engine evaluates ranks 3 and 4. It takes a candidate every 24 cycles,
which is the candidate interval of the capacity unit, and forms both
adjugates, the determinant, the 40 forms, the 24 rank-3 minors and their
67 logarithms within that interval, so its rate does not depend on K. Cycle
t below counts from the first cycle in which the capacity unit holds the
candidate's scaled matrices M4' and M3', which it does for t = 0 to 23.
Every unit has a fixed use at each t modulo 24, so consecutive candidates
never meet on a unit.

The formats are listed below. The bounds follow from section 6.4: a 2x2
minor of M' is at most the product of two diagonal entries, a 3x3 minor the
product of three and the determinant the product of four. A sum whose
result is kept whole is formed modulo 2^w of its width w, which is exact
because the final value fits. A sum that is shifted right afterwards must
hold its whole value before the shift, so those widths are listed too.

=============================  ===========  ==========================
Quantity                       Bits         Bound of the magnitude
=============================  ===========  ==========================
scaled entry, re or im         14 signed    4,099
2x2 minor, re or im            26 signed    4,099^2 < 2^24.01
adjugate component, exact      38 signed    4,099^3 < 2^36.01
det(M4')                       50 signed    4,099^4 < 2^48.01
adjugate component, rounded    25 signed    2^23
rotation input re +- im        26 signed    2^24
rotation product, before >>16  42 signed    2^39.5
rotated term of the adjugate   25 signed    2^23.5
trace of an adjugate           27 signed    2^25
U, V or W                      26 signed    2^24.5
form q                         30 signed    2^27.6
rank-3 minor entry x           22 signed    2^20.1
det2_k                         44 signed    2^40.2
=============================  ===========  ==========================

The units are listed below. Every product is formed from radix-4 Booth
digit rows, and the rows of all products of one sum are reduced together
in one carry-save tree, so a sum has a single carry-propagate adder.

=====================  =================  ====================================
Unit                   Products           Work per candidate
=====================  =================  ====================================
minor unit             six 14 x 14        one 2x2 minor a cycle, real and
                                          imaginary parts from two sums of
                                          three products; the real pair S01,
                                          T23 in one cycle; S23 in two passes;
                                          11 cycles per matrix
cofactor unit          five 14 x 26       one adjugate component a cycle, the
                                          sum of its five products; 12 of the
                                          16 components of each matrix
two lanes              one 14 x 26 each   the other 4 components, five cycles
                                          each, accumulated in carry-save form
determinant lane       one 14 x 38        det(M4') along row 1, seven products,
                                          each issued as its component ends
two rounding units                        one component a cycle each
rotation unit          constant 46,341    one rotated term a cycle: 8 of each
                                          adjugate and 8 of 16 M3'
trace sum              one 4-input sum    the trace T of each adjugate in one
                                          carry-save sum, at t = 26 (M4') and
                                          38 (M3')
pair stage             five 2-input sums  U, V_0, V_1, W_0 and W_1 of one p
                                          in a cycle, from two components or
                                          two rotated terms each; eight p
                                          steps a candidate
form stage             two 4-input sums   two forms q = T + 2 (sU U + sV V_n
                                          + sW W_n) a cycle, reduced to
                                          carry-save form in one cycle and
                                          added in the next
rank-3 minor unit      three 22 x 22      one det2_k a cycle as
                                          x_ii x_jj - x_ij.re^2 - x_ij.im^2,
                                          its x values summed in carry-save
                                          form a cycle ahead
log units                                 three: forms, det(M4') and noise
                                          terms on two; det2_k on the third
rank-4 capacities                         two layers a cycle from the two
                                          form logs, then the total and best
                                          i2 of each p, t = 32 to 51
rank-3 capacities                         the three layers of one p and n a
                                          cycle from the det2_k logs, then
                                          the total and best i2 of each p,
                                          t = 45 to 59
=====================  =================  ====================================

The schedule of one candidate is given below.

=============  ==============================================================
Cycles t       Work
=============  ==============================================================
0 to 10        minors of M4', each in one register per component
12 to 22       minors of M3', each replacing the M4' minor 12 cycles after it
7 to 18        cofactor unit on M4', the four diagonal components first
19 to 30       cofactor unit on M3' (copy of M3' taken at t = 23 from t = 24)
10 to 20       lanes on M4'; 22 to 32 on M3'
11 to 23       determinant lane; det(M4') ready at t = 26
16 to 25       rounding of the M4' adjugate; 28 to 37 of the M3' adjugate
20 to 43       rotations: M4' terms at 20 to 27, 16 M3' at 28 to 35, M3'
               terms at 36 to 43
23 to 50       logarithms of the noise terms (23), det(M4') (27), the 32
               rank-4 forms (29 to 40, 43 to 46) and the 8 rank-3 forms (41,
               42, 49, 50)
26 to 47       entries of 16 M3' read from the copy: diagonal sums at 26,
               the six rotated entries of item j (p, n) at 26 + 3j into item
               registers, j = 0 to 7
27 to 51       x values of the 24 rank-3 minors from the item registers and
               diagonal sums, in carry-save form at 27 + i and added at
               28 + i; det2_k logarithms at 34 to 57, each held up to 11
               cycles until L(q_3) is known
32 to 51       rank-4 capacities and best i2
45 to 59       rank-3 capacities and best i2; the capacity unit takes the
               totals at t = 53, 55 (rank 4) and 59, 60 (rank 3)
=============  ==============================================================

Four hazards of the schedule are closed as follows.

* A minor of M3' overwrites the register of the same minor of M4'. Every
  read of an M4' minor falls within the 12 cycles between the two writes,
  so one register set serves both matrices.
* The rounding shift needs the four diagonal components. The cofactor
  unit forms them first, with D01, at t = 10 to 15, and six exact
  registers of 38 bits hold them until the second rounding unit takes them
  at t = 16 to 25. The same six registers take the M3' components at t = 22
  to 27, each after its M4' component has been rounded. The other ten
  components are rounded in the cycle they end, from the cofactor unit's
  result register or the lane result register.
* The capacity unit holds M4' and M3' for t = 0 to 23 only. The
  determinant lane reads its last entry of M4' (m12.re) at t = 23, and its
  digits are registered in the lane at the end of that cycle.
* The engine copies M3' at t = 23, into a register that holds it for
  t = 24 to 47. The cofactor unit and the lanes read M3' from the capacity
  unit until t = 23 and from the copy after it. The rank-3 minors take the
  diagonal sums at t = 26 and the rotated entries of item j at t = 26 + 3j
  into their own registers, the last at t = 47, so no read of the copy
  falls after the next candidate replaces it. The rotated terms of 16 M3'
  that odd p needs are written at t = 30 to 37 and read by t = 47, before
  the next candidate rewrites them at t = 54.

A candidate's hypothesis totals are held until the capacity unit has read
them, so the schedule of stage C and the latency of section 8 are
unchanged.

7 Memories
==========

All nine macros are the kit's single-port fakeram parts. No macro is read and
written in the same cycle, and every read output goes straight into a
flip-flop. The views have a typical corner only, so sign-off derates them by
10%, and every figure that rests on them is an estimate.

===================  ================  ===============  ====================================
Instances            Kit macro         Size (um)        Contents
===================  ================  ===============  ====================================
u_chbuf0, u_chbuf1   fakeram_256x128   16.72 x 84.0     channel data of one report
u_map0, u_map1       fakeram7_256x32   8.36 x 42.0      beam-power map, then capacity sums
u_cand               fakeram7_64x28    14.63 x 6.0      candidate list
u_coef0, u_coef1     fakeram7_64x256   33.25 x 46.8     candidate coefficients, one subband
u_cov0, u_cov1       fakeram_256x128   16.72 x 84.0     covariance entries, one subband
===================  ================  ===============  ====================================

The word maps are given below.

=========  ======================================================================
Bank       Word map
=========  ======================================================================
chbuf      vector v (v = 8s + 2r + pol) in bank v mod 2, words 3 floor(v/2) + 0..2;
           port k of the vector at bits 24k to 24k+23 of the 384-bit vector
           (re low, im high); 216 words a bank at 18 subbands
map        pass 1: beam b at address b; then sum g at bank g mod 2, address g/2;
           in the re-evaluation the layer sums at g = 0 to 3
cand       slot c: {beam index[7:0], key[19:0]}
coef       candidate c at 2c + w, w = 0 for antennas 0 and 1, w = 1 for 2 and 3;
           field i = 3(2 ra + pol) + kind at bits 20i to 20i+19 (re low)
cov        candidate c at 6c + w, eight 16-bit fields a word, in the order
           E00, E11, E01, Q00 to Q33, Q01 to Q23, X of slots 1 to 3
=========  ======================================================================

Bank ownership follows the phases, which never overlap on one bank.

=========  ================  =============================  ===================
Bank       Ingress           Pass 1 and drain               Pipeline and after
=========  ================  =============================  ===================
chbuf      ingress writes    FFT reads                      FFT reads
map        idle              accumulator                    capacity
cand       idle              selector writes, then reads    idle
coef       idle              idle                           A writes, B reads
cov        idle              idle                           B writes, C reads
=========  ================  =============================  ===================

At K = 20 the coefficient bank holds 40 of its 64 words, the covariance bank
120 of its 256 and the map banks 130 sums each, so every K from 8 to 20 fits.

8 Latency and Throughput
========================

The latency runs from the clock edge of the TLAST handshake of a gap-free
report to the clock edge of the last report beat's handshake with
m_axis_tready high. It depends only on K and the subband count N. Gaps in
the input before the TLAST handshake do not change it.

The phases are listed below, at the chosen K = 8 and at the planned K = 16.

==============  ====================  ==============  ==============
Phase           Cycles                K = 8, N = 18   K = 16, N = 18
==============  ====================  ==============  ==============
pass 1          512 N + 64            9,280           9,280
drain           4K                    32              64
pipeline        (N + 2)(25K + 40)     4,800           8,800
decision        8K + 16               80              144
re-evaluation   96 (N + 2)            1,920           1,920
start and end   11                    11              11
total           LAT(N, K)             16,123          20,219
==============  ====================  ==============  ==============

LAT(N, K) = 512N + (N+2)(25K + 136) + 12K + 91. The bound follows K as
21,000 + 500(K - 16), so at K = 8 the report leaves 16,123 cycles after the
last channel beat against a bound of 17,000 (5.2% margin), and at K = 16 it
would leave at 20,219 against 21,000. One subband takes 1,707 cycles at
K = 8. Back to back, a report of N subbands takes LAT(N, K) + 32N + 4
cycles, 16,703 at K = 8 and N = 18, as the bench's workload run measures.

An error report leaves 8 cycles after the handshake of the beat that closed
its report. When that beat was taken into the input or skid register while
the previous report was still searching or held at the output, it is
processed two cycles after that report's last beat, or three when the skid
register holds a beat ahead of it, and the error report leaves 8 cycles
later.

9 Clocks, Reset, Modes and Test
===============================

There is one clock, clk. The sign-off modes are func (889 ps, scan_en held at
0) and shift (10 ns), in which scan_en is timed from its port with 2.0 ns
outside the block. Capture runs in func. Uncertainty is
27 ps for setup and 8 ps for hold, with 5% OCV, at SS 0.63 V 100 C for setup
and FF for hold.

The reset is synchronous and active low. rst_n is registered at the south
edge and fanned out through one more register stage per unit, so the reset
net never spans the die in one cycle. The reset registers run on the ungated
clock, and each unit's reset stage is ORed into the enable of every clock
gate of that unit. The reset at the ports (its minimum width, the ready and
valid outputs, and the report dropped) is given in the Interface
Specification, section 5.3. Only control state is reset.

Every flip-flop is a scan flip-flop in one of 8 chains, balanced within one
flip-flop and stitched by placement.

Clock gating is used throughout. Every gate is a pmi_clock_gate, which
instantiates the kit's ICG cell with scan_en on its test enable, so scan
shift opens every gate. Each unit has a unit gate whose enable holds the
phases in which the unit works, and the registers without a gate of their own
run on its clock. Register groups with a common load condition have their own
gates. Every gate, unit or group, is clocked by clk, so the clock tree has a
single level of gates.

In the FFT, the accumulator and the selector, a register group works only
while its unit gate is open. The enable of its gate is then its own condition
ANDed with the enable of the unit gate, and both terms include the unit's
reset stage. The group sees exactly the edges that a gate on the unit's gated
clock would give it, because the latches of both gates are transparent while
clk is low. The FFT's input and coefficient blocks and the selector's sort
network take clk and the unit's enable for this, and so do the capacity
unit's groups (the scaled matrices and their stage, the rank-1 and rank-2
operands, logarithms and totals, the winner and the report fields, and each
register group of the rank-3 and rank-4 engine that has a load condition).
The engine's other registers run on the unit gate. The group gates of the
ingress, the covariance unit and the egress have enables that do not depend
on the unit gate. The sequencer has a unit gate alone.
s_axis_tready runs on clk itself, and the egress gate's enable also holds the
south-edge reset register, so both ready and valid clear from that register,
before the unit reset stages act.

After detailed placement every gate is copied once for each placed cluster
of its registers, at most 32 registers within 30 um, and each copy stands at
the centre of its cluster on the nets of the gate's clock, enable and test
enable, so no gated branch spans the die. Each copy drives one buffer, sized
to its cluster, and that buffer drives the cluster, so every gated branch
has the same depth. The scan chains are stitched again in cluster order at
the same time, so that a shift path crosses between clusters only where a
chain leaves one.

The clock tree is built from the clk pin on the south edge to the gates
alone, with SLVT buffers (BUFx8 to BUFx24) on M6 and M7, where its wires are
also planned. A BUFx24 stands at the pin. The builder's leaf nets are kept
to eleven loads. The nine SRAM clock pins and the few registers on clk
itself are taken off the net while the tree is built and then given a
buffer each, fed from the tree net that brings them nearest the registers'
mean arrival. After the tree the SDC is read again with the clock
propagated, and the port delays count from the mean arrival at the
registers. Hold is repaired at both corners with 10 ps of margin above the
8 ps of uncertainty. The tree is held to the limits below, over every
flip-flop and SRAM clock pin at the rising edge, each corner in a session of
its own. The port registers are those that take a channel or report input,
or drive s_axis_tready or a report output.

==========  ===========  ====================  ==============================
Corner      Skew (ps)    Latest arrival (ps)   Port registers from mean (ps)
==========  ===========  ====================  ==============================
SS          at most 100  at most 450           at most 30
FF          at most 60   at most 250           at most 30
==========  ===========  ====================  ==============================

10 Floorplan and Power
======================

10.1 Outline
------------

The outline was fixed with the RTL at freeze: a die of 321.840 x 201.150 um
(64,738 um2, 1.6:1, long side east-west) and a core eight rows (2.16 um)
inside it, 317.520 x 196.830 um (62,497.5 um2). Run flow-6 sized it so that
standard cells and macros fill 46% of the core, measured on the netlist
after the scan flip-flop swap. The floorplan script states the outline as
numbers and reports the utilization that each netlist gives in it. The
specification's limits hold the die area (at most 64,740 um2) and the
aspect ratio (1.55 to 1.65).

10.2 Macros
-----------

Data flows west to east, and the macros follow it. Each ping-pong pair stands
on one edge with its pin edges facing a shared channel. The fakeram data pins
lie at the low end of the pin edge, so a pair on the north edge stands as
drawn (R0, east bank) and mirrored (MY, west bank), and a pair on the south
edge is flipped north to south (MX and R180), which brings its data pins to
the channel mouth. A channel is sized for five hold buffers per macro input
at half density, and is never narrower than 12 um. The placement is listed
below.

=============  ======  =================  ====================================
Pair           Edge    Centre (x)         Neighbours
=============  ======  =================  ====================================
u_chbuf0/1     north   flush with the     ingress, FFT input
                       west edge
u_coef0/1      south   flush with the     FFT output, covariance MACs
                       west edge
u_map0/1       north   0.45 of core       accumulator, selector, capacity
                                          sums; u_cand east
u_cov0/1       south   1/2 of core        covariance MACs, capacity unit
=============  ======  =================  ====================================

The FFT reads the channel buffers and writes the coefficient banks, which
stand one over the other at the west edge, so that no logic lies west of a
bank and the FFT between them reaches both through their channel mouths.
The covariance MACs sit east of the coefficient banks, the covariance banks
south of the middle under the map banks, and the capacity unit, the largest,
takes the east half between the banks that it reads and writes and the
egress on the east edge.
The two 256x128 pairs, 84 um tall, keep apart in x. Every macro has a 2 um
halo, and each pair channel carries a soft placement blockage over its length
and 6 um beyond its mouth, so that global placement leaves the channel to the
macros' wires and hold buffers.

10.3 Pins
---------

The s_axis ports are on the west edge and the m_axis ports on the east edge,
alternating between M4 and M6. clk, rst_n and the scan ports are on the south
edge, alternating between M5 and M7. Signals route on M1 to M7.

10.4 Power Grid
---------------

The grid has M1 and M2 followpin rails, straps on M5 (5.4 um pitch), M6
(10.8 um), M7 (21.6 um), and a mesh of 1.6 um straps on M8 and M9 at a 25 um
pitch. The block's supply pins are its M9 straps. The macros connect from
their M4 supply pins to M5 in a macro grid. The M6 to M7 and M8 to M9 vias
use cut pitches of 0.08 and 0.114 um, which keep the deck's via spacing. For
static IR analysis each rail is fed at points 50 um apart on its M9 straps,
and the SRAMs draw 3 mW per 256x128 and per 64x256, 1 mW per 256x32 and
0.5 mW per 64x28, 20.5 mW for the nine.

10.5 Routing and Fill
---------------------

Global routing holds back 40% of the M2 tracks and 25% of those on M3 to M7
for the detailed router, because the cell pins on M1 reach their wires
through M2. Repair on global-route parasitics follows in the same session,
and the stage's timing report is written there, on the routes that the
session made. Pin access is left to the detailed router. Detailed routing
uses M2 to M7 with a fixed thread count of 8, so that a run repeats and the
router stays within the machine's memory. Decap cells, largest first, and
then filler cells take every free site after detailed routing, as in the
kit's own flow. The kit's technology LEF states no antenna rules, so the
antenna check runs after detailed routing but has nothing to repair. The
GDS is streamed by KLayout from the final DEF with the kit's cell layouts.
The fakeram parts ship no layout and stay empty cells, so DRC and LVS treat
them as black boxes.

11 Sizes and Margins
====================

K = 8. The first synthesis counted 265,349 cells at K = 16, against a plan of
50,000, and K only scales the selector's merge network and the candidate
tables, so the smallest permitted K comes nearest the plan (LAJES-PMI Runs,
run synth-1).
At K = 8 the latency margin is 877 cycles (5.2%) of the 17,000-cycle bound.
The exact adjugates and the determinant take 291 of the capacity unit's
products a candidate (section 3.1) and set its size. The block measures
about 136,000 synthesized cells, within the 150,000 that the sign-off size
check allows at the cell limit of 100,000 (section 3.1).
