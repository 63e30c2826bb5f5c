..
   ---------------------------------------------------------------------------
   eco_noise_defaults.rst
   Noise-settings ECO on the routed top, run r66
   ---------------------------------------------------------------------------

====================================
Noise-settings ECO, Run r66
====================================

1 Change
========

Release 1.2 resets the five noise settings to the settings of the 100 kHz
closed-loop runs of specification section 3.8. Each setting has a ring
register (reset by the synchronized ring reset) and a core copy (reset by
the synchronized core reset), so the eleven bits below change twice, 22
flip-flops in all, every one in the always-on top. The RTL patch
(``eco/noise_defaults/rtl.patch``) changes the five constants of the
package and nothing else.

The reset values and the bits that change are listed below.

========= ========= ========= ===================
Setting   1.1       1.2       Bits that change
========= ========= ========= ===================
q_phase   0x0040    0x38D0    4, 7, 11, 12, 13 (0 to 1)
q_drift   0x0001    0x0001    none
q_gain    0x0010    0x0004    2 (0 to 1), 4 (1 to 0)
r_floor   0x0100    0x0010    4 (0 to 1), 8 (1 to 0)
p_init    0x1000    0x2000    13 (0 to 1), 12 (1 to 0)
========= ========= ========= ===================

2 Edit
======

The start is the routed top of release 1.1 (run r65), rebuilt at eight
threads, whose 15 start files agreed with ``eco/noise_defaults/base.manifest``
before the edit. The script ``eco/noise_defaults/eco.tcl`` finds the 22
flip-flops by their names, which carry the reset value that synthesis gave
them, and leaves each flip-flop and its next-state logic as they are. A
bit that now resets to 1 takes an OR2x2 of its old D input and the
active-high reset, and a bit that now resets to 0 an AND2x2 of its old D
input and the active-low reset. The reset is taken from the net of the
reset synchronizer's buffer tree whose driver lies nearest, and one INVx2
for each copy gives the OR gates their active-high reset. Equivalence
proves the result against the patched RTL, synthesized again.

The layout holds no spare cells, and every site of the top holds a cell, a
tap, a filler or a decap, so a metal-only change was not possible. Each new
cell takes the nearest run of fillers and decaps on an always-on row that
fits it, the rest of each run is filled again, and the nets whose pins
changed are routed on all layers with the placement of release 1.1 fixed.
All 24 new cells lie in the west column (x 20.7 to 24.1 um, y 121.2 to
159.3 um), each gate within 6.1 um of its flip-flop.

The counts below are sign-off's frozen check and the script's own report
(``runs/eco_noise_defaults_r66.tsv``, written by the script).

=============================== ======= ==============================================
Item                            Count   Detail
=============================== ======= ==============================================
Cells added                     24      16 OR2x2, 6 AND2x2, 2 INVx2 (RVT)
Cells removed                   0
Cells resized                   0
Cells moved                     0
Flip-flops rewired at D         22      listed as "replaced" in the script's report
Fillers and decaps removed      38      26 decaps, 12 fillers
Fillers and decaps added        30      11 decaps, 19 fillers in the rest of each gap
Nets rerouted (sign-off)        52      50 with changed pins, 2 moved by the router
Router violations, antennas     0, 0
=============================== ======= ==============================================

The frozen check of sign-off counts no filler or decap. A trial with the 38
removed ones named under ``except`` of the frozen table failed with "38
frozen.except names that match no change", so they are named here and in
the script's report and not in the configuration.

3 Timing
========

The new cells lie on reset paths of the 100 MHz ring clock or on the core
copies' load path. Through them the router's timer read at least +109 ps of
setup and +57.7 ps of hold at the slow and fast corners. The worst slack of
every mode and corner in sign-off, before (run r65) and after (run r66), is
listed below in ps. The half-rate mode reads as the full-rate one.

===================== ========= ========= =========================================
Check                 r65       r66       Worst end in r66
===================== ========= ========= =========================================
setup, func, SS       5.755     5.750     ``eq_data[979]`` into the west column
setup, func, TT       89.618    89.577    ``eq_data[1240]``
setup, func, FF       130.33    130.33    ``eq_data[729]``
hold, func, SS        33.242    33.242    output stage queue
hold, func, TT        22.316    22.316    output stage queue
hold, func, FF        10.742    10.614    scan path of the input stage
recovery, func, SS    139.47    139.47    output stage reset register
setup, shift, SS      3773.1    3773.0    ring input into the ring registers
hold, shift, FF       10.742    10.614    scan path of the input stage
===================== ========= ========= =========================================

Output setup and hold moved by under 0.03 ps. The worst hold end at the
fast corner lies in the west column, about 10 um from the nearest new
cell, and lost 0.13 ps. Which of the rerouted wires nearby caused that was
not traced.

4 Sign-off
==========

The configuration ``signoff/cpr_top_noise_defaults.toml`` includes the
top's limits, keeps ports, pins, pin order, outline, clock tree and
placement against the rebuilt top of release 1.1, and sets the goals
cells_moved at most 0, cells_removed at most 0, cells_added exactly 24 and
nets_rerouted at most 56, taken from this run. Its sign-off lines are given
in ``runs/release_1_2.rst``.

5 Not checked here
==================

The core copies' reset values reach no port, since the transfer that raises
``accept_enable`` loads every copy, so equivalence alone covers those 11
bits. The router moved two neighbouring nets, which the timing above
includes.
