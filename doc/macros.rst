..
   ---------------------------------------------------------------------------
   macros.rst
   Derived delay-line SRAM views and their limits
   ---------------------------------------------------------------------------

==================================
Embrasure-CPR Delay-Line SRAM
==================================

1 Design
========

Each lane's delay line holds two single-port SRAMs of 64 words by 32N bits
(Embrasure-CPR Specification, section 3.4). The kit offers the 64 x 256
macro ``fakeram7_64x256`` for N = 8 and nothing wider, so at N = 10 the lane
uses ``fakeram7_64x320``. Its LEF and Liberty views are derived from the
kit's 64 x 256 views each time the project is built, and no kit file or
text is kept in the repository. The wrapper ``cpr_sram_64xw`` selects the
macro by its ``WIDTH`` parameter.

The files of the macro are listed below.

============================== ============================================
File                           Content
============================== ============================================
``macros/gen_fakeram.py``      derives the LEF and Liberty of 64 x W
``macros/check_views.py``      compares the LEF, the Liberty and the model
``macros/fakeram7_64x320.v``   behavioural model
``macros/macros.mk``           ``make macros``, which writes the views
``build/macros/*.lef, *.lib``  derived views, never committed
============================== ============================================

The generator takes the word count and the bit count. The word count must
be the kit macro's 64, because the array width and the decoder come from
that macro alone. Any bit count can be derived, and 128 to 320 bits
(N = 4 to 10) were generated and passed the check of section 6. The views
are rebuilt when the generator, the check, the model or the kit views
change in content.

2 Ports and Operation
=====================

The ports keep the kit macro's names, as listed below.

=========== ===== ===== ==============================================
Port        Dir   Bits  Function
=========== ===== ===== ==============================================
clk         in    1     clock, rising edge
ce_in       in    1     access enable
we_in       in    1     write enable, acts only with ``ce_in``
addr_in     in    6     word address
wd_in       in    320   write data
rd_out      out   320   read data, registered
=========== ===== ===== ==============================================

At a rising edge of ``clk`` with ``ce_in`` high, ``rd_out`` loads the word
at ``addr_in``. If ``we_in`` is also high, the word is replaced by
``wd_in``, and ``rd_out`` returns the word as it was before the write.
While ``ce_in`` is low, ``rd_out`` and the array hold.

3 Size and Pins
===============

3.1 Pins
--------

The kit places every signal pin on the left edge, on M4, as a shape
0.036 um long and 0.024 um wide, at a pitch of one M4 track (0.048 um). The
pins form four groups from the bottom: ``rd_out``, ``wd_in``, ``addr_in``,
and ``we_in``, ``ce_in`` and ``clk``. The derived macro keeps the layer,
the shape, the pitch and the order. Its first pin sits one track above the
bottom edge and four tracks stay free above the last pin, as in the kit.
The spare tracks are shared equally between the three gaps, and a
remainder goes to the top.

The pin groups of ``fakeram7_64x320`` are listed below by the lower edge
of their first and last pins.

====================== ============ ============
Group                  First (um)   Last (um)
====================== ============ ============
``rd_out[0:319]``      0.048        15.360
``wd_in[0:319]``       24.384       39.696
``addr_in[0:5]``       48.720       48.960
``we_in ce_in clk``    57.984       58.080
====================== ============ ============

3.2 Height and width
--------------------

The kit macro is 46.800 um high, which is 975 tracks for its 521 signal
pins (2 x 256 + 6 + 3). A macro of W bits has P = 2W + 9 signal pins, and
its height keeps the kit's ratio of tracks to pins, rounded up to a whole
track::

    H = 0.048 um x ceil(975 P / 521)

For W = 320, P is 649 and the height is 1215 tracks, or 58.320 um.

The width stays at the kit's 33.250 um. The word count is unchanged, and
the bits are stacked along the pin edge, so the height carries the wider
word. The footprint grows by 24.6% for 25% more bits. The sizes across the
accepted range of N are listed below.

==== ====== ====== ============== ============== ================
N    Bits   Pins   Height (um)    LEF (um2)      Liberty (um2)
==== ====== ====== ============== ============== ================
4    128    265    23.808         791.6          758.7
5    160    329    29.568         983.1          948.4
6    192    393    35.328         1174.7         1138.1
7    224    457    41.088         1366.2         1327.7
8    256    521    46.800         1556.1         1517.4
9    288    585    52.560         1747.6         1707.1
10   320    649    58.320         1939.1         1896.8
==== ====== ====== ============== ============== ================

At N = 8 the generator reproduces the kit's own LEF pin for pin, which
checks the rules of this section against their source.

3.3 Supplies and obstructions
-----------------------------

``VSS`` and ``VDD`` are horizontal M4 stripes, 0.096 um high, every
0.768 um, with ``VDD`` 0.384 um above ``VSS``, inset 0.096 um from both
sides. Every stripe that fits below the top edge is kept, which gives 76 of
each at 58.320 um. Obstructions on M1 to M4 cover the whole macro, as in the
kit.

4 Timing and Power
==================

4.1 Timing
----------

Every timing arc and value is the kit's, per pin class, as listed below.
The delay and constraint tables are flat, so their values hold at every
slew and load.

=================================== ============================
Arc or limit                        Value
=================================== ============================
``clk`` to ``rd_out``, rise, fall   0.218 ns
``rd_out`` transition               0.009 ns at 0.005 pF to
                                    0.227 ns at 0.500 pF
``rd_out`` maximum load             0.500 pF
setup and hold, ``addr_in``,        0.050 ns
``wd_in``, ``we_in``, ``ce_in``
``clk`` minimum period              0.157 ns
``clk`` capacitance                 0.025 pF
other input capacitance             0.005 pF
=================================== ============================

4.2 Area and power
------------------

Area, leakage and the access energy of the word-wide inputs scale with the
bit count, W / 256. The ``wd_in`` energy is per bit, so it is kept, and the
bus total grows with the pin count. The values are compared below.

=============================== ============ ============ ==============
Quantity                        64 x 256     64 x 320     Rule
=============================== ============ ============ ==============
Liberty area (um2)              1517.411     1896.76375   x W / 256
Leakage (uW)                    128.900      161.125      x W / 256
``clk`` energy per edge (pJ)    1.345        1.68125      x W / 256
``addr_in``, ``we_in``,         0.013        0.01625      x W / 256
``ce_in`` energy per edge (pJ)
``wd_in`` energy per edge (pJ)  0.013        0.013        kept
=============================== ============ ============ ==============

5 Accuracy
==========

The figures of ``fakeram7_64x320`` are estimates. They rest on the kit's
64 x 256 model, which is a black box with one typical view (TT, 0.7 V,
25 C)
and flat tables, and no array behind either view was drawn or
characterized. A real 320-bit word has longer word lines, so its read delay
and clock energy would exceed the kit's values, which are kept unchanged.
The linear scaling of area and power also ignores periphery that does not
grow with the word. The one Liberty view serves every corner, as the kit's
does, so the margin on SRAM arcs in the Embrasure-CPR Timing Constraints,
section 3, must cover this macro as well. There is no GDS, so layout checks
see the macro only through its LEF.

6 Checks
========

``check_views.py`` reads the LEF, the Liberty and the model and fails on
any of the mismatches below. ``make macros`` runs it after every
generation and removes views that fail.

* The LEF macro, the Liberty library and cell, the model module and both
  file names differ.
* A signal bit is missing from one view, or its direction differs.
* ``rd_out``, ``wd_in`` or ``addr_in`` is not as wide as the name's words
  and bits, or the Liberty ``memory`` group disagrees with them.
* A pin lies outside the outline or overlaps another pin on its layer.
* ``VDD`` or ``VSS`` is missing from the LEF.
