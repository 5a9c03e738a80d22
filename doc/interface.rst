.. ==========================================================================
.. interface.rst : LAJES-PMI ports, streams and report format
.. ==========================================================================

=================================
LAJES-PMI Interface Specification
=================================

1 Ports
=======

LAJES-PMI has one clock, one synchronous reset, two AXI4-Stream interfaces
and the scan ports. Every input except m_axis_tready and scan_en goes
straight into a flip-flop, and every output comes straight from one. The
ports are listed below.

================  =====  =====  =====  ====================================================
Port              Dir    Width  Edge   Function
================  =====  =====  =====  ====================================================
clk               in     1      south  core clock, 889 ps
rst_n             in     1      south  reset, synchronous, active low
scan_en           in     1      south  scan shift enable, also opens every clock gate
scan_in           in     8      south  scan chain inputs
scan_out          out    8      south  scan chain outputs
s_axis_tdata      in     128    west   configuration or channel beat
s_axis_tuser      in     1      west   high on configuration beats
s_axis_tlast      in     1      west   last channel beat of a report
s_axis_tvalid     in     1      west   beat valid
s_axis_tready     out    1      west   beat accepted when high with s_axis_tvalid
m_axis_tdata      out    64     east   report beat
m_axis_tlast      out    1      east   last beat of a report
m_axis_tvalid     out    1      east   report beat valid
m_axis_tready     in     1      east   report beat accepted when high with m_axis_tvalid
================  =====  =====  =====  ====================================================

The input budgets are 356 ps on the s_axis side and 444 ps on the m_axis
side, both counted from the mean clock arrival at the registers.
m_axis_tready drives the load enable of the egress output register
directly, so it has about 418 ps inside the block.

2 Input Stream
==============

2.1 Report Framing
------------------

A report on s_axis is three configuration beats (s_axis_tuser high)
followed by 32N channel beats (s_axis_tuser low), where N is the configured
subband count. s_axis_tlast is high on the last channel beat and low on
every other beat.

2.2 Configuration Beats
-----------------------

The three configuration beats come in a fixed order. The fields of the first
are listed below, and its other bits are ignored.

==========  ============  ==================================================
Bits        Field         Meaning
==========  ============  ==================================================
[31:0]      noise_var     noise variance per receive antenna, channel LSB^2
[36:32]     n_sb          subband count N, 1 to 18
[43:40]     rank_mask     bit v-1 permits rank v
==========  ============  ==================================================

The second beat carries bits 127 to 0 of the subset restriction and the
third its bits 255 to 128. Bit 8l + m belongs to beam (l, m).

2.3 Channel Beats
-----------------

Channel beats run subband-major, then receive antenna, then port, four ports
a beat. Beat j after the configuration carries subband j/32, antenna
(j/8) mod 4 and ports 4(j mod 8) to 4(j mod 8) + 3. The lanes of a beat are
listed below.

=================  ===================================================
Bits               Content
=================  ===================================================
[32k+11:32k]       I of port 4(j mod 8) + k, 12-bit two's complement
[32k+27:32k+16]    Q of the same port
[32k+15:32k+12]    sign extension of I, ignored
[32k+31:32k+28]    sign extension of Q, ignored
=================  ===================================================

Ports 0 to 15 form the first polarization. Within a polarization, port q is
element n1 = q/2, n2 = q mod 2.

3 Malformed Reports
===================

The engine never hangs. As long as every report reaches a channel beat or
ends with TLAST, it returns one report, with a status field, for every report
it receives. The codes are listed below.

=====  ============  ===========================================================
Code   Name          Cause, found at
=====  ============  ===========================================================
0      OK            search result
1      OK_FEW        fewer selectable beams than K; search result among them
2      NO_PMI        every hypothesis masked (rank mask 0, empty subset
                     restriction, or no valid hypothesis); rank 0, after the
                     full search latency; it takes precedence over OK_FEW
8      ERR_SHORT     s_axis_tlast before channel beat 32N - 1 or on a
                     configuration beat, found at that beat; or a
                     configuration beat after channel beats, found at it
9      ERR_LONG      no s_axis_tlast on channel beat 32N - 1, found there
10     ERR_CONFIG    a channel beat before the third configuration beat, or a
                     fourth configuration beat before any channel beat, found
                     at that beat
11     ERR_RANGE     n_sb of 0 or above 18, found at the first configuration
                     beat
=====  ============  ===========================================================

A report closes at its TLAST beat or at the beat where an error is found,
whichever comes first, so at most one error applies. Of two causes on one
beat, the higher code is reported. TLAST on a first configuration beat with
n_sb out of range therefore gives ERR_RANGE, and TLAST on a channel beat
before the third configuration beat or on a fourth configuration beat gives
ERR_CONFIG. Error and NO_PMI reports have rank 0 and zero i1, i2 and SINR
fields. The last beat of an error report leaves 8 cycles after the handshake
of the beat that closed the report, when m_axis_tready is high. The n_sb
field of an error report is the one received, or 0 if the first
configuration beat never arrived.

The rest of a report closed by an error is discarded, up to and including
its TLAST beat, or up to a configuration beat that follows a channel beat.
A configuration beat that follows channel beats always begins a new report,
so a missing or early TLAST in a report that has reached a channel beat
never costs the next report. A report that ends without TLAST before its
first channel beat cannot be told apart from the configuration beats of the
next report, so the two give one error report (ERR_RANGE if its n_sb is out
of range, otherwise ERR_CONFIG at the beat that becomes a fourth
configuration beat) and the rest of the next report is discarded.

4 Report
========

A report is three 64-bit beats, with m_axis_tlast on the third. The header
is listed below.

========  =================================================================
Bits      Field
========  =================================================================
[63:48]   sync pattern 16'hC5A1
[47:40]   sequence number, +1 for every report sent, 0 after reset
[39:36]   status (section 3)
[35:33]   rank, 0 when there is no result
[32:28]   i1,1 (rank 1 and 2: l1 from 0 to 31; rank 3 and 4: floor(l1/2))
[27:25]   i1,2 (m)
[24:23]   i1,3 (rank 2 and above; 0 at rank 1)
[22:18]   n_sb as configured
[17:0]    zero
========  =================================================================

The second beat carries the i2 of subband j at bits [2j+1:2j], for j below
N, and zero elsewhere. The third beat carries the figure of layer k at bits
[16k+15:16k], the mean over the subbands of that layer's log2(1 + SINR) in
Q4.12, and zero for layers at and above the rank. The figure is
logarithmic. A modem that wants the linear SINR takes 2^(x/4096) - 1.

The mean is min(65535, (S R + 32768) >> 16), where S is the sum of the
layer's per-subband values and R = round(65536/N).

5 Back-pressure and Reset
=========================

5.1 Output Stream
-----------------

m_axis_tvalid stays high from a report's first beat to the handshake of its
last, so the three beats follow back to back whenever m_axis_tready is high.
While m_axis_tvalid is high and m_axis_tready low, m_axis_tdata and
m_axis_tlast hold. The egress keeps the whole report until the handshake of
its last beat.

5.2 Input Stream
----------------

s_axis_tready is a register. It falls one cycle after the ingress takes a
beat that closes a report, at TLAST or at an error, or processes such a beat
that had to wait, so one more beat can be accepted. That beat belongs to the
discarded rest of the report or to the next report. No other beat is
accepted before the handshake of the closed report's last beat on m_axis, so
a report can never overwrite one that is still searching or waiting under
back-pressure. The extra beat waits in the input register, however long
m_axis_tready stays low, and is processed after that handshake.

A configuration beat that follows channel beats closes the report before it
without being part of it. It moves to the skid register and is processed as
the first beat of the next report, ahead of the extra beat.

5.3 Reset
---------

rst_n is synchronous and active low, and rst_n low at a single rising edge
of clk is a full reset. s_axis_tready and m_axis_tvalid are cleared by the
south-edge reset register, so they are low from the second clock edge after
rst_n falls, one edge before any unit's own reset stage acts. They stay low
until every reset stage in the block has cleared. s_axis_tready goes high at
the third rising edge after the first edge that samples rst_n high, so a
beat waiting on s_axis is taken at the fourth. No port therefore accepts a
transfer while the logic behind it is in reset. A reset drops the report in
flight, at the input or the output, and the next report header carries
sequence number 0.

A report is always exactly three beats with m_axis_tlast on the third. An
encoder therefore takes the three beats up to each m_axis_tlast as a report
and drops any beats before them since the previous m_axis_tlast, which are
the remains of a report cut short by a reset. The header of the report it
keeps carries the sync pattern and sequence number 0.

6 Shared Resources
==================

The table below gives the outcome wherever two requests can meet on one
resource.

=========================  =======================================================
Resource                   Order or outcome
=========================  =======================================================
each single-port SRAM      one owner per phase (Block Specification, section 7);
                           a read and a write never meet in one cycle
skid register              holds at most one beat; it is drained before any new
                           beat is accepted
report hold                no beat of a new report is processed before the
                           TLAST handshake of the report held (section 5.2)
configuration registers    loaded from a report's configuration beats only while
                           no search is running
=========================  =======================================================
