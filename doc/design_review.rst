.. ==========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ==========================================================================

======================================
LAJES-PMI Design Review
======================================

1 Scope
=======

The plan of LAJES-PMI was reviewed against the requirements alone by reviewers
who had no part in it, before any design work. Each finding gives a failing
case worked through the plan, its severity, the fix that the plan or the
specification now carries, and the test or run that covers it. A second
reading of the plan added the cases S1 to S4. Later changes of the
architecture get the same review and add rows here.

Bench runs are named by their plusargs (``test=NAME``), as the testbench's run
list gives them.

2 Findings
==========

The table below lists every finding of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Rank 3 read from the rank-4 inverse. A candidate whose rotated rank-4
       Gram over the noise is [[3,0,0,1],[0,3,0,0],[0,0,3,0],[1,0,0,0.5]]
       gives 5.74 bits for rank 3 from the first three diagonals of the
       rank-4 error matrix, while the true rank-3 capacity at its own scale
       is 6.97 bits and rank 4 gives 6.06. Rank 4 is reported where rank 3
       wins.
     - serious
     - A second 4x4 matrix per candidate and subband at the rank-3 noise
       scale (3/4 of the rank-4 term), with each rank-3 layer taken from the
       leading 3x3 block in the rotated basis (Specification, section 6.4).
     - Model self-test of the failing case; bench run ``test=ranks`` with a
       rank-3 winner over rank 4 by a known margin.
   * - R2
     - Sort on the key alone breaks the tie rule. Weak beams all have key 0,
       and a bitonic network is not stable, so with fewer than K beams above
       4,096 the last candidates come out in network order.
     - serious
     - The sorter and the merge compare {selectable, key, inverted beam
       index} on 29 bits, so every key is unique.
     - Bench run ``test=ties`` (weak report and saturated report).
   * - R3
     - A registered m_axis_tready cannot give back-pressure: a master that
       sees ready a cycle late loses or repeats a beat.
     - serious
     - m_axis_tready drives the load enable of the egress output register
       directly.
     - Bench run ``test=stalls`` (random and single-cycle stalls, stability
       of TVALID and TDATA, every beat once).
   * - R4
     - A gated unit never sees the synchronous reset, so a control output
       stays unknown after power-up.
     - serious
     - Reset registers run on the ungated clock, and each unit's reset stage
       is ORed into the enable of its clock gates.
     - Bench run ``test=reset``; the four-state Icarus run
       (``make four-state-sim``), which starts every register unknown and
       fails on an unknown control output after reset or on a clock edge at
       a gate with an unknown enable.
   * - R5
     - The next report was accepted before the current one had left, and a
       long output stall lost one of them.
     - serious
     - The egress holds the whole report until its TLAST handshake, and
       s_axis_tready rises for the next report only after it.
     - Bench run ``test=longstall``.
   * - R6
     - An early TLAST loses the next report's first beat, because
       s_axis_tready is a register and falls one edge late.
     - serious
     - A one-beat skid register in the ingress keeps that beat for the next
       report.
     - Bench run ``test=malformed`` (early TLAST followed at once by a good
       report).
   * - R7
     - Three pipeline stages read the one-port candidate macro in one period.
     - minor
     - After selection the K beam indices and a partner-slot table are copied
       into registers.
     - Bench run ``test=partners`` (rank-2 partners present and absent).
   * - R8
     - The selector and capacity cell estimates were too low.
     - minor
     - The first synthesis counts the cells per unit and K is chosen from it.
     - LAJES-PMI Runs, run synth-1.
   * - R9
     - The outline was sized before the scan swap and the hold buffers.
     - minor
     - Utilization is measured on the scan-swapped netlist at the floorplan.
     - Floorplan check script in CI.
   * - R10
     - The map cannot supply keys four per cycle.
     - minor
     - A block of 16 keys every 32 cycles, one per cycle.
     - Latency count of every run, identical in each.
   * - R11
     - A reset in mid-report leaves the encoder a packet without TLAST.
     - minor
     - The header carries a sync pattern and a sequence number that restarts
       at 0; the Interface Specification, section 5, gives the encoder's
       recovery.
     - Bench run ``test=reset`` (reset during report output).
   * - R12
     - The latency formula was wrong below 18 subbands.
     - minor
     - Every phase of the latency scales with the subband count.
     - Bench run ``test=subbands`` (1 and 18 subbands).
   * - R13
     - The ready and valid outputs cannot be low in the first cycle after the
       reset register asserts.
     - minor
     - They fall within two cycles of rst_n and stay low until every reset
       stage has cleared.
     - Bench run ``test=reset`` (transfer offered in the first cycle after
       reset ends).
   * - R14
     - P = 400 leaves no slack between the covariance writer and the capacity
       reader.
     - minor
     - P = 25K + 40 with a 40-cycle stage margin.
     - Latency count of every run.

3 Second Reading
================

The four cases S1 to S4 came from a second reading of the plan, and S5 to S15
from the review of the specification that replaced it, by a reviewer who saw
only the requirements and the specification. Every case held for the text it
was found in, and the specification now settles each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Capacity summed over layers in Q4.12 saturates near 16 bits, so at
       good SNR ranks 3 and 4 both read the ceiling and the tie rule picks
       rank 3 where rank 4 should win.
     - serious
     - Q4.12 is the format of one layer's log2(1+SINR), clamped to 0 to
       65,535. Sums over layers and subbands are unsaturated with 12
       fraction bits (Specification, section 6.5).
     - Model self-test test_layer_sums_do_not_saturate (four layers at SINR
       63); bench run ``test=ranks``.
   * - S2
     - Rounded covariance can make I + G indefinite, so a determinant turns
       negative and the logarithm gets a negative argument.
     - serious
     - The noise term added to the diagonal is floored at three covariance
       steps, and the logarithm of a value below 1 is defined as 0.
     - Model self-test test_rounded_covariance_stays_definite (the entries
       156, 159 and 158); bench run ``test=ties`` (saturated report).
   * - S3
     - With only ranks 3 and 4 permitted and columns 5 and 9 restricted, all
       K candidates map to restricted half-aperture vectors and no PMI is
       found although legal ones exist.
     - serious
     - A beam is selectable if its own bit allows rank 1 or 2, or if the
       three bits of its half-aperture vector allow rank 3 or 4.
     - Model self-test test_ranks_3_and_4_only; bench run ``test=partners``
       (ranks 3 and 4 only).
   * - S4
     - The per-layer SINR of the report had no defined reduction over
       subbands.
     - minor
     - The report carries each layer's mean of log2(1+SINR) over the
       subbands in Q4.12, with the rounding given in the Interface
       Specification, section 4.
     - Every bench case compares the SINR beat bit-exactly.

   * - S5
     - Stage A at 16 cycles a candidate needs 256 complex products, but the
       text gave the FFT eight multipliers, which take 32 cycles; the period
       would grow to 552 and the latency to 22,619 cycles.
     - serious
     - Stage A has 16 complex multipliers; pass 1 uses eight of them for its
       four beams a cycle (Block Specification, section 5.2).
     - Latency count of every bench run.
   * - S6
     - After a reset cut a report after its header, an encoder that hunts
       for the sync pattern with sequence number 0 misses the next header
       and can lock onto a SINR beat that holds 16'hC5A1.
     - serious
     - A report is exactly three beats, so the encoder takes the three beats
       up to each TLAST and drops any beats before them (Interface
       Specification, section 5.3).
     - Bench run ``test=reset`` (reset during report output).
   * - S7
     - Per-rank noise floors of 3 broke the 1 : 2 : 3/4 : 1 ratios at high
       SNR (sigma^2 = 2,048, s_c = 4 gave n = 3, 3, 3, 3), biasing the
       decision towards rank 2 by up to 5 bits a subband.
     - serious
     - The base term is floored once at 4, and the rank terms are derived
       from it (Block Specification, section 4.6).
     - Model self-tests against floating-point MMSE.
   * - S8
     - Beam power saturated from a per-port amplitude of 683 at 18
       subbands, so the strongest beam could be left out of the candidates.
     - serious
     - Each power term drops three bits before the saturating sum, so only
       beams within about 0.5 dB of full scale saturate.
     - Bench run ``test=ties`` (saturated report).
   * - S9
     - s_axis_tready cleared by the ingress reset stage could accept a beat
       at the edge where the ingress is already in reset.
     - serious
     - s_axis_tready and m_axis_tvalid are cleared from the south-edge reset
       register, one edge before any unit's reset stage acts.
     - Bench run ``test=reset``.
   * - S10
     - A half-aperture coefficient can exceed the largest full beam by about
       1.48 times, and clipped at 10 bits (661 against 511).
     - serious
     - The coefficient shift keeps one guard bit,
       s_c = max(0, bitlen(maxabs) - 8).
     - Model self-tests; every bench case compares bit-exactly.
   * - S11
     - A missing TLAST discarded the next report up to its own TLAST, and an
       error report waited for a TLAST that might never come.
     - minor
     - A report closes at the beat where the error is found, and a
       configuration beat after channel beats always begins a new report.
     - Bench run ``test=malformed``.
   * - S12
     - The one-subband latency was given as 2,259 cycles; the formula then
       gave 2,355.
     - minor
     - Figures corrected.
     - Bench run ``test=subbands``.
   * - S13
     - Which of OK_FEW and NO_PMI wins was not stated.
     - minor
     - NO_PMI takes precedence.
     - Bench run ``test=malformed`` (rank mask 0).
   * - S14
     - The first subband of pass 1 and of the pipeline could read stale
       map contents.
     - minor
     - Subband 0 writes without reading, in pass 1 and in stage C.
     - Every bench run after a first report.
   * - S15
     - The specification had no floorplan, outline, pin plan or power grid.
     - minor
     - Section 10 of the Block Specification gives them from the first
       placement.
     - Floorplan check script in CI.

4 Review of the Folded Selector and the Gating
==============================================

Two changes came after the review of the specification: the selector's
network folded onto one column of compare-exchange elements (Block
Specification, section 5.1) and single-level clock gating (section 9). A
reviewer who saw only the requirements and the two specifications worked
them through: the folded network's 23 and 28 cycles against the 32-cycle
block interval and the 64-cycle pass-1 margin at K = 8, 16 and 20, the
29-bit compare word, the latency formula at K = 8, 16 and 20, the equality of
an AND of two enables with two cascaded gates, scan shift, power-up from an
unknown state and reset in every phase. Those held. The cases below held for
the text; the RTL already did what each fix states, and the specification now
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S16
     - Keys arrive one a cycle over 16 cycles and the network needs 23, so
       without a holding register the first 7 keys of each block (12 at
       K = 20) would arrive while the network still works.
     - minor
     - Section 5.1 states the 16-key collection register and the move of
       the whole block in one cycle.
     - Bench runs ``test=ties`` and ``test=workload`` (every block's keys
       checked through the candidate list, bit-exact); no case puts the
       strongest beams first in every block on purpose.
   * - S17
     - The list is data and not reset, so a strong beam of one report could
       stay in the next report's list.
     - minor
     - Section 5.1 states that the list is cleared when pass 1 starts.
     - Bench runs ``test=workload`` (reports back to back) and
       ``test=reset``.
   * - S18
     - Only the unit reset stages were stated in the gate enables, so a
       valid held under back-pressure would clear one edge late.
     - minor
     - Section 9 states that s_axis_tready runs on clk and that the egress
       gate also holds the south-edge reset register.
     - Bench runs ``test=reset`` (ready and valid low within two cycles of
       rst_n).
   * - S19
     - The gating rule named six of the eight units.
     - minor
     - Section 9 states that the capacity unit and the sequencer have a
       unit gate alone.
     - Sign-off equivalence and the clock tree report (every gate on the
       clk tree).
   * - S20
     - The 418 ps budget of m_axis_tready would shrink if the path ended at
       a clock gate's enable.
     - minor
     - None needed: m_axis_tready is a load condition of the output
       register, not a gate enable (interface specification).
     - Port budget in the sign-off timing check.

5 Review of the Rebuilt Capacity Unit
=====================================

The capacity unit was rebuilt to its size budget in two parts: the unit top
with ranks 1 and 2 (one radix-8 Booth multiplier, one logarithm unit, the
schedule of section 5.2) and the rank-3 and rank-4 engine around exact
adjugates of the scaled matrices (sections 6.4 and 6.6). Each part was
reviewed by a reviewer who saw only the requirements, the two specifications
and the change, worked its schedule through at K = 8, 16 and 20, recomputed
every count, width and bound, and checked the identities on random and
extreme integer cases with scripts of their own. The findings below were then
checked against the RTL. Unit cases are those of the capacity unit's
testbench, each compared bit-exact with the reference model over the scaled
matrices M3' and M4' of every slot, every sum, the winner and the report.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With nb = 4 and Q = diag(32767, 0, 0, 0), forms that subtract L(n) of
       the unscaled noise term and add 4096 e give rank 4 15.96 bits on
       three empty layers (1.66 exact), above rank 1 at 13.00.
     - serious
     - None needed: the model and the RTL subtract L(n') of the scaled
       noise term and add no 4096 e (section 6.4). For this case the model
       gives 1.65 bits at rank 4 and 1.74 at rank 3.
     - Unit case ``empty_layers``.
   * - C2
     - The scaled diagonal reaches 4,098 (Q00 = 16379, e = 2), which is 13
       bits, not 12.
     - minor
     - Section 6.4 gives the bound 4,099 and section 6.6 the 14-bit entries
       that the RTL holds.
     - Unit cases ``limits1`` to ``limits6``.
   * - C3
     - The read-add-write windows of the sums, given only as ranges, overlap
       modulo 24, so consecutive candidates could meet on the map pins.
     - minor
     - Section 5.2 lists the read and write cycle of every pair of sums and
       their places modulo 24, which never meet. They are the cycles of the
       RTL, seen at the bank pins.
     - Every unit case (sums bit-exact after each subband), bench run
       ``test=workload``.
   * - C4
     - The order of the requests in cycles 6 to 19 was not given. Spread as
       6, 8, 10, 13, 16 and 19, the word of partner 1 arrives at 17 and is
       needed at 14.
     - minor
     - Section 5.2 lists every request by cycle (P1 at 7, P2 at 13, P3 at
       19), as the RTL issues them.
     - Unit cases ``partner_present`` and ``partner_absent``, bench run
       ``test=partners``.
   * - C5
     - The rank-2 products were given as three a hypothesis, but eight
       evaluations take 24.
     - minor
     - Section 5.2 gives three an evaluation.
     - Text only.
   * - C6
     - If the winner's work kept its slot's place in the re-evaluation,
       slot 7 would run in cycles 168 to 238 of a 96-cycle period.
     - minor
     - Section 5.3 states that stage C starts the winner at cycle 0 of every
       period and where its record and partner words lie.
     - Every unit case (report i2 and layer figures), bench run
       ``test=ranks``.
   * - C7
     - M4' = diag(2176, 2176, 3856, 4095): the exact D00 is 2^35 - 2048,
       e_adj is 12 and the tie rounds to 2^23, which wraps in a 24-bit bus.
       Every rank-4 form of the candidate turns negative and each layer
       clamps to 65,535 instead of 38,710.
     - serious
     - The rounded components are carried in 25 signed bits, the rotation
       input in 26 and the trace in 27 (section 6.6).
     - Unit case ``adjugate_tie``, which failed before the fix (16 rank-4
       sums a subband wrong) and passes after it. All 12 bench runs pass.
   * - C8
     - The rank-3 minors would read the single copy of M3' up to t = 56,
       after the next candidate reloads it at t = 47.
     - serious if true
     - None needed: the RTL reads the copy only up to t = 47. The diagonal
       sums are registered at t = 26 and the six rotated entries of item j
       at t = 26 + 3j, and the minors use only those registers after that.
       Section 6.6 now states it.
     - Every unit case, with candidates back to back on different matrices
       (``adjugate_tie`` alternates fixed and random ones).
   * - C9
     - The determinant lane would read row 1 of M4' in a pass at t = 24,
       after the unit releases the matrix.
     - serious if true
     - None needed: the lane takes one product a cycle at t = 11, 12, 13,
       17, 19, 21 and 23. Its last entry (m12.re) is read at t = 23 and
       held in the lane's digit register from the end of that cycle.
       Section 6.6 now states it.
     - As C8.
   * - C10
     - The rounding shift taken from the four diagonal components equals
       the model's only while M' is positive semidefinite, which is not
       proved for e of 1 or more.
     - minor
     - Open, narrowed. Section 6.4.1 proves every diagonal component
       positive for every e, and the shift equal to the model's for e = 0,
       for e of 3 or more, and for e of 1 or 2 with n' of 4 or more. It is
       not proved for e of 1 or 2 with n' = 3 (nb up to 6 or 13 at rank 4,
       8 or 17 at rank 3), where M' can be indefinite. Searches at nb = 4
       over covariance blocks of 10-bit coefficient vectors found no breach:
       2,000,000 random one-antenna blocks at e = 1 (smallest eigenvalue
       +0.50), descent over the whole 10-bit range of each coefficient and
       local descent on the smallest eigenvalue (e = 1: -0.36 with one
       antenna, -0.23 with two; e = 2: +0.38 with two antennas and +0.62
       with four, none indefinite), and about 9,900 local searches on the
       adjugate at e = 1 with two antennas. Those found 429 indefinite
       blocks with components of 2^22 or more, in 9 of which a real or
       imaginary part of an off-diagonal component exceeded the largest
       diagonal component, by 4.9% at most. No part came nearer than 0.94
       of the power of two that would change the shift. With an excess of
       that size a breach would lower the shift by one, the components would
       still fit their 25 bits, and results would differ from the model's
       only through the rounding of the components. The RTL still takes the
       shift from the diagonal, because the shift over all 16 components
       would need every exact component before the first rounding, which
       moves the rounding, the forms and the totals later than the capacity
       unit reads them.
     - The assertion, in every unit case and bench run. Unit case
       ``noise_floor`` (noise variance 0, so nb = 4): shift 4, the largest at
       that noise, with a saturated (half, pol) vector, the indefinite
       one-antenna block of section 6.4.1, two two-antenna blocks with an
       excess (4.9% at adjugate shift 2, 2.0% at shift 0), and the e = 2
       block with the smallest eigenvalue found. It fails with the shift
       taken from three diagonal components or one bit late (the assertion
       fires) and with the noise floor at 2 (sums differ).
   * - C11
     - Sums formed modulo their width are wrong before a right shift:
       D01 = (2^22, -2^22) gives a rotation sum 46,341 x 2^23, which modulo
       2^26 rounds to -384 instead of 5,931,648.
     - minor
     - Section 6.6 lists the widths before the shifts (the 42-bit rotation
       product and the 38-bit exact component), which the RTL uses.
     - Unit cases ``limits1`` to ``limits6`` and ``adjugate_tie``.
   * - C12
     - The count of exact registers was given as six, without the
       components and cycles they cover.
     - minor
     - Section 6.6 states the six 38-bit registers, the components they
       hold (the diagonal and D01, t = 10 to 25) and their reuse for M3',
       and that the other ten components and the determinant lane's inputs
       are taken as they end.
     - Every unit case.
   * - C13
     - The unit table left out the trace and pair sums of the forms, and
       one capacity and best-i2 stage would span 27 cycles.
     - minor
     - Section 6.6 lists the trace sum, the pair stage and the form stage,
       and the rank-4 (t = 32 to 51) and rank-3 (t = 45 to 59) capacity
       stages, each shorter than 24 cycles.
     - Every unit case.
   * - C14
     - Sections 3.1 and 11 still gave about 500 products of 14 x 14 bits
       and an open cheaper formulation.
     - minor
     - Section 3.1 lists the products of a candidate by size, and section
       11 the 291 that the adjugates and the determinant take.
     - Text only.
