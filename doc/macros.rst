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
``macros/check_views.py``      compares the views, checks the pin rules
``macros/fakeram7_64x320.v``   behavioural model
``macros/macros.mk``           ``make macros``, which writes the views
``build/macros/*.lef, *.lib``  derived views, never committed
============================== ============================================

The generator takes the word count and the bit count. The word count must
be the kit macro's 64, because the array width and the decoder come from
that macro alone. Any bit count can be derived, and 128 to 320 bits
(N = 4 to 10) were generated and passed the check of section 6. The views
are rebuilt when the generator, the check, the model, the kit views or the
kit's technology LEF or the cell library's site change in content.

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

Every signal pin is an M4 shape on the left edge, 0.036 um long and
0.024 um wide, as in the kit. The technology LEF gives M4 a track pitch of
0.048 um, a minimum width of 0.024 um and a minimum spacing of 0.024 um
between shapes up to 0.024 um wide. Two pins on neighbouring tracks are
therefore legal, with exactly the minimum spacing between them. The
generator reads these rules from the technology LEF and stops if the kit's
pin shape would break them at one pin per track.

The first pin sits one track above the bottom edge and four tracks stay
free above the last pin, as in the kit, which leaves S free tracks. The
pins keep the kit's order from the bottom (``rd_out``, ``wd_in``,
``addr_in``, ``we_in``, ``ce_in`` and ``clk``, each bus from bit 0 up) and
are spread evenly over these tracks. Pin i of P lies on free track::

    t(i) = round(i (S - 1) / (P - 1))

Neighbouring pins are thus one or more whole tracks apart, and the first
and last pins keep the kit's margins. The kit instead packs each group at
one pin per track with wide gaps between the groups. At N = 8 the derived
macro differs from the kit's in its pin positions only, and its size, pin
shapes and supplies are the same.

The pin centres lie 0.012 um above a multiple of 0.048 um from the lower
edge, as in the kit. They fall on the platform's M4 tracks when the macro
is placed in R0 or MY with its lower edge on a multiple of 0.048 um.

The pin groups of ``fakeram7_64x320`` are listed below by the lower edge
of their first and last pins.

====================== ============ ============
Group                  First (um)   Last (um)
====================== ============ ============
``rd_out[0:319]``      0.048        22.992
``wd_in[0:319]``       23.040       45.984
``addr_in[0:5]``       46.032       46.416
``we_in ce_in clk``    46.464       46.608
====================== ============ ============

3.2 Height and width
--------------------

A macro of W bits has P = 2W + 9 signal pins. Its height stays at the
kit's 46.800 um (975 tracks) as long as the pins fit there at one pin per
track with the margins of section 3.1. That leaves S = 971 free tracks and
holds up to 971 pins, which is W = 481. A wider macro grows to the least
whole number of tracks that holds its pins at one per track::

    H = 0.048 um x (P + 4)        for P > 971

The width is the kit's 33.250 um up to 256 bits. A wider word keeps at
least the bit pitch of the kit's 256-bit macros, 33.250 um / 256 =
0.12988 um, since no macro of the kit stores a bit in less width. The width
is that pitch times the bit count, rounded up to whole placement sites of
0.054 um so that both edges of the macro stand on the site grid::

    Wd = 0.054 um x ceil(33.250 um x W / (256 x 0.054 um))     for W > 256

The word count and with it the decoder are the kit's, so the decoder is
counted at the kit's share of the width. The Liberty area is the LEF
footprint. The sizes across the accepted range of N are listed below, with
the step between neighbouring pins and the smallest space between them.

==== ====== ====== ============ ============ ============== ============ ==============
N    Bits   Pins   Width (um)   Height (um)  Step (um)      Space (um)   Area (um2)
==== ====== ====== ============ ============ ============== ============ ==============
4    128    265    33.250       46.800       0.144, 0.192   0.120        1556.1
5    160    329    33.250       46.800       0.096, 0.144   0.072        1556.1
6    192    393    33.250       46.800       0.096, 0.144   0.072        1556.1
7    224    457    33.250       46.800       0.096, 0.144   0.072        1556.1
8    256    521    33.250       46.800       0.048, 0.096   0.024        1556.1
9    288    585    37.422       46.800       0.048, 0.096   0.024        1751.3
10   320    649    41.580       46.800       0.048, 0.096   0.024        1945.9
==== ====== ====== ============ ============ ============== ============ ==============

3.3 Supplies and obstructions
-----------------------------

``VSS`` and ``VDD`` are horizontal M4 stripes, 0.096 um high, every
0.768 um, with ``VDD`` 0.384 um above ``VSS``, inset 0.096 um from both
sides. Every stripe that fits below the top edge is kept, which gives 61 of
each at 46.800 um. Obstructions on M1 to M4 cover the whole macro, as in
the kit.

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

Leakage and the access energy of the word-wide inputs scale with the bit
count, W / 256. The ``wd_in`` energy is per bit, so it is kept, and the bus
total grows with the pin count. The area is the footprint of section 3.2.
The values are compared below.

=============================== ============ ============ ==============
Quantity                        64 x 256     64 x 320     Rule
=============================== ============ ============ ==============
Liberty area (um2)              1517.411     1945.944     LEF footprint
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
The linear scaling of power also ignores periphery that does not grow with
the word. The footprint rests on the bit pitch of the kit's 256-bit macros
and was not drawn, so a real 320-bit array may need more or less width.
The one Liberty view serves every corner, as the kit's does, so the margin on SRAM arcs in the Embrasure-CPR Timing Constraints,
section 3, must cover this macro as well. There is no GDS, so layout checks
see the macro only through its LEF.

6 Checks
========

``check_views.py`` reads the LEF, the Liberty, the model and the kit's
technology LEF and fails on any of the mismatches below. ``make macros``
runs it after every generation and removes views that fail.

* The LEF macro, the Liberty library and cell, the model module and both
  file names differ.
* A signal bit is missing from one view, or its direction differs.
* ``rd_out``, ``wd_in`` or ``addr_in`` is not as wide as the name's words
  and bits, or the Liberty ``memory`` group disagrees with them.
* A pin lies outside the outline or overlaps another pin on its layer.
* ``VDD`` or ``VSS`` is missing from the LEF.
* The Liberty area differs from the LEF footprint by more than
  0.001 um2. A Liberty area of 1896.764 um2 against the 41.580 x 46.800 um
  footprint was seen to fail.

The check also holds every signal pin to the rules of its layer in the
technology LEF and fails on the faults below.

* A pin is narrower than the layer's minimum width.
* A pin centre is not a whole number of track pitches from the first pin
  on the same layer.
* Two pins that face each other are closer than the layer's spacing, which
  is the larger of its plain spacing and the value in its spacing table for
  the wider pin and their parallel run.

Signal pins are not checked against the supply stripes. The stripes are
0.096 um wide and start 0.060 um to the right of the pins, as in the kit.
That is less than the 0.072 um that the M4 spacing table asks next to
shapes wider than 0.024 um, a property of the kit's macro that the derived
views keep.
