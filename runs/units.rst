.. ==========================================================================
.. units.rst : units synthesized alone and the synthesis settings
.. ==========================================================================

=================================
Unit Synthesis Out of Context
=================================

1 Measurement
=============

Each unit of LAJES-PMI was synthesized alone with the project's ORFS
settings, so that its cells and its slowest register-to-register path can be
read without the rest of the block. The RTL is the frozen RTL of commit
2527c72. The units were synthesized with the flow of commit a4fccf9 on branch
synth, whose settings are those of run flow-5, and reported with the report
script of commit 96bde5a, which adds the block rows used in section 3. A unit
is run with

::

   make unit-synth UNIT=pmi_fft UNIT_BUILD=build/units/pmi_fft-base UNIT_CORES=1

and a changed setting is passed on the same line, for example
``UNIT_SETTINGS='SYNTH_ARGS='``. The stock adder map is the platform's default
for LVT, ``$(FLOW_HOME)/platforms/asap7/yoSys/cells_adders_L.v``.

The delay is the arrival time, clock-to-output included, of the path with
the least setup slack between two registers of the unit. It is timed at SS
(0.63 V, 100 C) with an ideal clock, no wires and 27 ps of setup uncertainty
against the 889 ps period, so a path fails above about 853 ps. Ports carry no
constraint, so paths between units are not timed here. Placement adds wire
and fan-out delay to every figure, and repair takes some of it back.

2 Units with the Present Settings
=================================

The present settings are SYNTH_HIERARCHICAL = 1, SYNTH_MINIMUM_KEEP_SIZE = 0,
an empty ADDER_MAP_FILE and SYNTH_ARGS = -noabc, with ABC_AREA = 0. The table
below gives every unit with them. The After columns come from the rebuilt
RTL of the capacity, FFT, accumulator and covariance units at commit
553c7b9, the RTL of run flow-6, synthesized alone in the same way.

==============  ========  ==========  ==========  ==========  ========  ==========
Unit            Cells     Flip-flops  Area (um2)  Delay (ps)  After     After
                                                              cells     delay (ps)
==============  ========  ==========  ==========  ==========  ========  ==========
pmi_capacity    153,255   13,883      18,933.6    1,204.0     79,884    912.2
pmi_fft         26,092    2,783       3,342.3     684.4       22,320    652.2
pmi_covariance  16,682    1,771       2,082.1     687.4       10,712    585.1
pmi_power       14,891    1,676       1,906.9     545.3       7,984     525.1
pmi_topk        10,081    1,434       1,188.7     518.1       10,081    518.1
pmi_ingress     2,920     831         411.2       375.0       2,920     375.0
pmi_egress      683       178         99.0        243.8       683       243.8
pmi_sequencer   285       43          36.4        331.4       285       331.4
total           224,889   22,599      28,000.2                134,869
==============  ========  ==========  ==========  ==========  ========  ==========

Only pmi_capacity fails at synthesis, with 802 failing endpoints and a TNS of
-93.4 ns before and 912.2 ps of delay after, in its rank-3 minor unit
(u_forms/u_det2). The rebuilt capacity unit has 9,154 flip-flops, against
13,883. The worst path of each unit is listed below.

==============  ==================================  ==================================
Unit            From                                To
==============  ==================================  ==================================
pmi_capacity    bank_sub[0]                         u_rank12/a_bank[1][23]
pmi_fft         second_half                         g_pair[1].u_pair/s[9]
pmi_covariance  g_pair[1].u_pair/rows_re[10]        total_re[20]
pmi_power       i_y[111]                            a_sum[112]7,984     525.1
pmi_topk        u_network/word[1][167]              u_network/word[0][62]
pmi_ingress     skid_valid                          word_base[5]
pmi_egress      sequence_number[1]                  sequence_number[7]
pmi_sequencer   count[2]                            count[10] 285       331.4
==============  ==================================  ==================================

Run flow-5 synthesized the same RTL with the same settings as one design,
226,008 cells. Of these, 9 are the macros and 1,175 sit in the top, where
1,164 OR gates merge the SRAM ports of the two units that share each bank.
Its synthesis report, summed over the modules of each unit, and the timing
script of this record run on its netlist give the in-context figures below.
The counts agree within 4.3% (pmi_covariance). The cause of the difference
was not traced.

==============  ===========  ===========  ==========  ==========
Unit            Cells,       Cells,       Delay (ps)  Delay (ps)
                alone        flow-5       alone       flow-5
==============  ===========  ===========  ==========  ==========
pmi_capacity    153,255      153,733      1,204.0     1,228.2 79,884    912.2
pmi_fft         26,092       25,982       684.4       695.0   22,320    652.2
pmi_covariance  16,682       16,000       687.4       673.8   10,712    585.1
pmi_power       14,891       15,160       545.3       577.0   7,984     525.1
pmi_topk        10,081       10,067       518.1       514.4   10,081    518.1
pmi_ingress     2,920        2,925        375.0       371.5   2,920     375.0
pmi_egress      683          683          243.8       256.1   683       243.8
pmi_sequencer   285          274          331.4       385.5   285       331.4
==============  ===========  ===========  ==========  ==========

In flow-5 the worst paths into pmi_egress and pmi_sequencer start in
pmi_capacity and pmi_ingress, which the unit runs do not time.

3 Settings
==========

Each setting was changed alone on pmi_capacity, pmi_fft, pmi_covariance and
pmi_power, and the keep size also on the whole block. In pmi_capacity the
worst path is either the rank-2 bank select (bank_sub[0] into u_rank12),
which drives a 128-bit multiplexer, or a path between the unit's own
registers, and either can hide the arithmetic. The report therefore also
gives the least-slack path into each first-level block of a unit, and the
capacity unit is judged on those rows as well.

3.1 Keep Size
-------------

At the platform's SYNTH_MINIMUM_KEEP_SIZE of 1,000, modules below about
1,000 NAND2 equivalents are flattened into their parent. In the whole block
that removes u_egress and u_sequencer, whose cells then sit in the top under
names such as u_sequencer.period_index and can no longer be counted or placed
by unit. Within the units it flattens the FFT's walkers and scalers and the
covariance pairs.

==============  ==========  ==========  ==========  ==========
Unit            Cells,      Cells,      Delay (ps)  Delay (ps)
                keep 0      keep 1,000  keep 0      keep 1,000
==============  ==========  ==========  ==========  ==========
pmi_capacity    153,255     152,039     1,204.0     1,246.9   79,884    912.2
pmi_fft         26,092      25,813      684.4       720.6     22,320    652.2
pmi_covariance  16,682      16,261      687.4       710.1     10,712    585.1
pmi_power       14,891      14,891      545.3       545.3     7,984     525.1
lajes_pmi       225,999     224,024     1,228.2     1,287.0
==============  ==========  ==========  ==========  ==========

The lajes_pmi row at keep 0 is run flow-5's netlist. At keep 1,000 the
whole block had 1,119 failing endpoints and -145.2 ns of TNS, against 781
and -95.7 ns.

3.2 Adder Map
-------------

The stock adder map extracts full and half adders and maps them to FAx1 and
HAxp5 before ABC, which then cannot restructure them.

==============  ==========  ==========  ==========  ==========
Unit            Cells,      Cells,      Delay (ps)  Delay (ps)
                empty       stock       empty       stock
==============  ==========  ==========  ==========  ==========
pmi_capacity    153,255     149,164     1,204.0     1,575.9   79,884    912.2
pmi_fft         26,092      24,635      684.4       872.9     22,320    652.2
pmi_covariance  16,682      15,030      687.4       540.0     10,712    585.1
pmi_power       14,891      11,006      545.3       726.4     7,984     525.1
==============  ==========  ==========  ==========  ==========

The map saves 26% of pmi_power's cells and 10% of pmi_covariance's, but it
turns carry chains into rows of FAx1. pmi_fft then fails by 19.5 ps in
u_coef (27 endpoints), and pmi_capacity's own registers reach 1,575.9 ps
(e_v[0][5] to m_diag[1][55]), with 1,097 failing endpoints and -195.5 ns of
TNS.

3.3 Generic ABC Pass
--------------------

With SYNTH_ARGS empty, Yosys runs a generic ``abc -fast`` before the flip-flops
are mapped, and the mapping ABC pass then starts from its structure.

==============  ==========  ==========  ==========  ==========
Unit            Cells,      Cells,      Delay (ps)  Delay (ps)
                -noabc      generic     -noabc      generic
==============  ==========  ==========  ==========  ==========
pmi_capacity    153,255     150,493     1,204.0     1,234.3   79,884    912.2
pmi_fft         26,092      24,189      684.4       757.1     22,320    652.2
pmi_covariance  16,682      16,411      687.4       646.6     10,712    585.1
pmi_power       14,891      15,100      545.3       562.0     7,984     525.1
==============  ==========  ==========  ==========  ==========

In pmi_capacity the generic pass slows u_forms from 975.8 to 1,094.9 ps
and raises the failing endpoints from 802 to 914 and the TNS from -93.4 to
-126.5 ns. In pmi_fft it slows u_beam from 674.6 to 757.1 ps.

3.4 Area Script
---------------

ABC_AREA = 1 selects the flow's area script, whose ``map`` step maps for
delay, in place of the speed script.

==============  ==========  ==========  ==========  ==========
Unit            Cells,      Cells,      Delay (ps)  Delay (ps)
                speed       area        speed       area
==============  ==========  ==========  ==========  ==========
pmi_capacity    153,255     198,114     1,204.0     940.4     79,884    912.2
pmi_fft         26,092      33,410      684.4       594.4     22,320    652.2
pmi_covariance  16,682      18,808      687.4       445.8     10,712    585.1
pmi_power       14,891      14,664      545.3       582.1     7,984     525.1
==============  ==========  ==========  ==========  ==========

It is the only setting that shortens pmi_capacity's paths. That unit falls
to 331 failing endpoints and -11.9 ns of TNS, and u_forms passes with
149.4 ps of slack. The price is 44,859 more cells in that unit alone.

3.5 Combinations
----------------

Two combinations were measured. The first is the platform's defaults for
all three settings together (stock adder map, generic pass, keep size
1,000). The second pairs the two settings that looked best on their own,
the stock adder map for cells and the area script for delay.

==============  ====================  ========  ==========
Unit            Settings              Cells     Delay (ps)
==============  ====================  ========  ==========
pmi_capacity    present               153,255   1,204.0       79,884    912.2
pmi_capacity    platform's defaults   140,605   1,757.6       79,884    912.2
pmi_capacity    adder map and area    160,265   1,638.4       79,884    912.2
pmi_fft         present               26,092    684.4         22,320    652.2
pmi_fft         platform's defaults   22,486    1,045.3       22,320    652.2
pmi_fft         adder map and area    26,153    794.4         22,320    652.2
pmi_covariance  present               16,682    687.4         10,712    585.1
pmi_covariance  platform's defaults   12,425    841.7         10,712    585.1
pmi_covariance  adder map and area    19,111    597.5         10,712    585.1
pmi_power       present               14,891    545.3         7,984     525.1
pmi_power       platform's defaults   9,777     778.8         7,984     525.1
pmi_power       adder map and area    11,148    726.4         7,984     525.1
==============  ====================  ========  ==========

The platform's defaults save 12% of the four units' cells (185,293 against
210,920) and leave pmi_capacity with 2,492 failing endpoints and -549.4 ns
of TNS, and pmi_fft failing by 206.1 ps. With the adder map, the area
script cannot reach the FAx1 rows, so pmi_capacity's own registers stay at
1,638.4 ps, and the covariance unit ends up larger than at present.

4 Decision
==========

Each present setting is kept, because a measured path needs it:

- SYNTH_MINIMUM_KEEP_SIZE = 0 keeps u_egress and u_sequencer as modules,
  and the platform's 1,000 saved under 1% of the whole block's cells while
  its worst path grew from 1,228.2 to 1,287.0 ps.
- The empty ADDER_MAP_FILE keeps pmi_fft's u_coef at 471.4 ps, where the
  stock map fails at 872.9 ps, and pmi_capacity's own registers at 953.7 ps
  against 1,575.9 ps.
- SYNTH_ARGS = -noabc keeps pmi_capacity's u_forms at 975.8 ps against
  1,094.9 ps, and pmi_fft at 684.4 ps against 757.1 ps.

SYNTH_HIERARCHICAL = 1 stays without a measurement against flat synthesis,
because the floorplan and the cell counts need each unit's name. ABC_AREA
stays 0. Only pmi_capacity needs its speed, and that unit's RTL is
being rebuilt against a budget of 45,000 cells, so the script is to be
measured again on the rebuilt unit. The settings stand in the project's
synthesis configuration with these figures beside them (commit ef24abc).
With that configuration pmi_capacity, pmi_fft, pmi_covariance and pmi_power
were synthesized again, and each gave a netlist identical to its run in
section 2.

5 Run Times
===========

Each figure is the wall time of one Yosys run on one thread, with three or
four runs at once on the shared machine. The timing report adds 9 s
(pmi_sequencer) to 50 s (pmi_capacity).

==============  ==========  ==================
Unit            Present     Other settings
                (s)         (s)
==============  ==========  ==================
pmi_capacity    783         325 to 771                        79,884    912.2
pmi_fft         149         80 to 150                         22,320    652.2
pmi_covariance  97          51 to 95                          10,712    585.1
pmi_power       89          46 to 94                          7,984     525.1
pmi_topk        56                                            10,081    518.1
pmi_ingress     29                                            2,920     375.0
pmi_egress      23                                            683       243.8
pmi_sequencer   26                                            285       331.4
lajes_pmi                   1,048 (keep 1,000)
==============  ==========  ==================

Run flow-5 synthesized the whole block in 1,063 s.

6 Not Measured
==============

No unit was placed, so every delay here lacks wires, and the ranking of
settings after placement is not checked. Each point is one synthesis.
Synthesis repeats exactly, but the spread that a small change of structure
brings is judged only from the comparison with flow-5 in section 2. Flat
synthesis (SYNTH_HIERARCHICAL = 0), the wrapped-operator options
(SYNTH_WRAPPED_OPERATORS) and the settings on pmi_topk, pmi_ingress,
pmi_egress and pmi_sequencer were not run.
