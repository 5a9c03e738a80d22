.. ==========================================================================
.. flow-8.rst : floorplan with the data pins at the channel mouths
.. ==========================================================================

=====================================================
Run flow-8: Data Pins at the Channel Mouths
=====================================================

1 Cause
=======

Run flow-7's global route needed 8 extra iterations to remove its overflow.
A first pass of that route on its clock-tree database, with no extra
iterations, overflowed by 8,247 tracks, every one horizontal, most of them
over the coefficient banks: the fakeram read and write data pins lie at the
low end of the pin edge, which on a pair at the south edge is the closed end
of the channel, and the 512 read buses crossed u_coef0 on M6 alone (the
fakeram blocks M1 to M4) toward the covariance MACs west of it. Smaller
groups crossed u_cov0 (covariance writes to u_cov1) and u_chbuf0 (FFT
nets west of it).

2 Fix
=====

The channel buffers and the coefficient banks stand flush with the west
edge of the core, one pair north and one south, so that no logic lies west
of a bank. The two south pairs are flipped north to south (west bank R180,
east bank MX), so their pin edges still face the channel and the data pins
come to the channel mouth. The map and covariance pairs keep their places
(Block Specification, section 10.2). The floorplan check takes R180 and MX
on the south edge and refuses MY and R0 there: on run flow-7's placed
database it failed the four south macros and the two south pairs, with exit
code 1.

3 Run
=====

Run flow-8 started from an empty build folder with the frozen RTL at the
scripts of commit 86784ad, eight threads, and went to global route. Its
detailed route was held back while run flow-7's used the machine's memory.

=================  ==========  ==========
Stage              Time (s)    Peak (GB)
=================  ==========  ==========
synthesis          639         0.8
floorplan          13          0.5
scan swap          13          0.6
power grid         222         2.3
global place       653         1.4
scan stitch        33          1.0
detailed place     247         1.5
gate clusters      156         1.8
clock tree         739         2.8
global route       880         3.8
=================  ==========  ==========

4 Figures
=========

The table below compares the two floorplans stage by stage. The first-pass
overflow is global_route with no extra iterations on the clock-tree
database, with the stage's layer adjustments.

===================================  ===============  ===============
Figure                               flow-7           flow-8
===================================  ===============  ===============
global place HPWL                    706,864 um       643,814 um
global place setup WNS (ps)          -85.5            -70.9
global place setup TNS (ns)          -1.49            -2.43
detailed place setup WNS / TNS       -0.1 / -0.1 ps   -3.6 / -7.2 ps
clock tree setup WNS                 +2.0 ps          +1.6 ps
clock tree hold (FF)                 +6.8 ps          +6.0 ps
hold buffers, tree and route         2,189 + 81       1,683 + 129
latest clock arrival SS / FF         362.1 / 241.2    357.4 / 234.0
clock skew SS / FF                   41.4 / 27.5      39.2 / 27.3
port registers from mean SS / FF     13.1 / 4.6       20.5 / 12.7
first-pass overflow (tracks)         8,247            881
extra route iterations               8                4
global-route wire length             1,257,703 um     1,156,849 um
global-route usage                   21.14%           19.10%
global route setup WNS               -11.2 ps         -3.3 ps
global route setup TNS               -182.7 ps        -9.4 ps
global route failing endpoints       33               6
global route hold SS / FF            +29.8 / +7.9 ps  +29.7 / +6.5 ps
max slew violations at global route  258              102
global route stage time              999 s            880 s
===================================  ===============  ===============

The tool's first-pass congestion lines:

::

   flow-7   M2 913   M4 4925   M6 2401   M7 8    Total 8247
   flow-8   M2 33    M3 3      M4 439    M5 10   M6 359   M7 37   Total 881

What overflow remains lies over the coefficient pair's channel (x 40 to
60 um, y 20 to 40 um), on top-level nets between the FFT and the banks. The
unit picture of the global placement shows the data flow from west to east:
channel buffers, FFT, coefficient banks, covariance MACs, covariance banks
and the capacity unit in the east half, with the accumulator and the
selector under the map banks.

.. image:: flow-8-gpl.png

5 Open
======

- Detailed route, the GDS and the sign-off run of this floorplan are not
  reached. Run flow-7 carries the full pass.
- The 102 slew violations are on the clock gates' scan-enable net and on a
  few high-fanout nets that design repair leaves, as in run flow-7.
