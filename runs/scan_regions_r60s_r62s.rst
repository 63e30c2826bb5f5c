..
   ---------------------------------------------------------------------------
   scan_regions_r60s_r62s.rst
   Top scan chains bound to one region, runs r60s to r62s
   ---------------------------------------------------------------------------

====================================================
Top Scan Chains Within One Region, Runs r60s to r62s
====================================================

1 Cause
=======

The top's eight ``clk`` chains were cut from one path of stripes across
the west column and the east strip, and every scan pin stood on the south
edge of the west column. Chains 5 to 7 therefore ended on registers of the
output stage in the east strip and drove ``scan_out`` across the die. In
run r58 these were the worst setup paths of the top (-127.0 ps at 566
ends). Run r60s repeats the old stitching on the lane of run r60l (core at
62%, strip 378.162 um long) up to global routing::

   scan_out[7] (output)                 1183.2 1119.5   63.7 (MET)
   scan_out[6] (output)                 1183.2 1118.7   64.5 (MET)
   scan_out[5] (output)                 1183.2 1112.3   70.9 (MET)

The path from ``u_out_stage.main_data[416]`` launches 487 ps into the
tree, against about 431 ps at the capture reference, and spends 545 ps in
eleven buffers and repeaters before the 85 ps port budget.

2 Fix
=====

The stitcher splits each clock's chains over the placement regions
(``SCAN_REGION_CHAINS``). The east strip holds 3,015 of the 9,802 ``clk``
registers, so it takes three chains and the west column five, which keeps
the longest chain at 1,358 flops where two east chains would give 1,508.
The ``ring_clk`` chain stays in the west column. The floorplan places
``scan_in`` and ``scan_out`` bits 5 to 7 at the east end of the south edge,
and the stitcher stops if a chain's ports lie outside its region. The
floorplan check and the scan-shift trace both fail a chain that leaves its
region. Run r61s laid out the top from the floorplan on, and run r62s
again from the committed settings, with the same figures.

3 Result
========

The table below gives the flow's timing at the slow corner.

===================================== ============ ============ ============
Figure                                r60s, grt    r61s, grt    r62s, final
===================================== ============ ============ ============
Worst ``scan_out`` of chains 5 to 7   +63.7 ps     +379.0 ps    +365.1 ps
Worst ``scan_out`` of any chain       +63.7 ps     +69.9 ps     +70.3 ps
Setup, func                           -27.2 ps     -36.1 ps     -2.9 ps
Failing ends, func                    115          35           2
Setup, shift                          +3,697.8 ps  +3,782.6 ps  +3,779.8 ps
Hold                                  +7.4 ps      +9.3 ps      +8.6 ps
Longest top chain                     1,226        1,358        1,358
===================================== ============ ============ ============

The worst ``scan_out`` is now that of lane 0's chain 14, whose lane pin
lies about 200 um north of its port. The chains and their pins are given
below.

======== ============= ========= ============ ==============================
Chains   Region        Clock     Flip-flops   Pins on the south edge
======== ============= ========= ============ ==============================
0 to 4   west column   clk       1,357, 1,358 x = 0.35 to 3.23 and 27.71 to
                                              30.59 um
5 to 7   east strip    clk       1,005        x = 436.00 to 452.70 um
8        west column   ring_clk  293          beside chains 0 to 4
======== ============= ========= ============ ==============================

The floorplan check passes the routed top (12 of 12), the scan-shift runs
flush 8 lane chains and 41 top chains, and ``scan-regions-check-bad``
fails the hand-made top as it must. A copy of the routed DEF with one
register of chain 5 moved into the west column failed the trace with
``chain from scan_in[5] moves from east strip to west column``.

4 Open
======

The func and half modes miss setup by 2.9 ps at two ends, both inputs
from ``eq_data`` into ``u_in_stage.west_data`` through three hold buffers.
That class stood at +2.0 ps in the flow's report of the release layout and
is not on a scan path, so it was left to the placement work. Sign-off,
the flat timing and equivalence of the new top were not run.
