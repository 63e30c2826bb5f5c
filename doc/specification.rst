..
   ---------------------------------------------------------------------------
   specification.rst
   Embrasure-CPR specification
   ---------------------------------------------------------------------------

=============================
Embrasure-CPR Specification
=============================

1 Design
========

Embrasure-CPR tracks the carrier phase and gain of one digital subcarrier of
a coherent optical receiver. It takes 4N dual-polarization symbols per cycle
from the equalizer, derotates and slices them in four lanes, and runs a
fixed-point extended Kalman filter (EKF) over phase, drift and gain with a
3x3 covariance. It returns the derotated symbols, with each block's a
posteriori gain and noise variance, to the demapper. The chip carries four
trackers, one per digital subcarrier.

N is the number of symbol positions per lane, set in ``cpr_pkg``. It is 8,
so the design takes 32 symbols per cycle, which is 37.6 GBd at 1.175 GHz.

1.1 Blocks and symbols
----------------------

A block is one cycle in which ``eq_valid`` is high. It holds M symbols,
M = 4N at full rate and M = 2N at half rate, and at both rates it spans the
same signal time. Symbol s of a block lies in lane s / N at position
s mod N, and the symbols of a block are consecutive in time. At half rate
only lanes 0 and 1 carry symbols, and the bits of lanes 2 and 3 on
``eq_data`` are ignored.

Each symbol is 32 bits of ``eq_data``, at bits 32s + 31 down to 32s. The
components are signed two's complement, as listed below.

======== ============ ==========================
Bits     Component    Format
======== ============ ==========================
7:0      XI           signed 8 bits
15:8     XQ           signed 8 bits
23:16    YI           signed 8 bits
31:24    YQ           signed 8 bits
======== ============ ==========================

A sample is one polarization of one symbol (I and Q). A lane block holds
2N samples.

1.2 State formats
-----------------

Both polarizations share one phase and one gain. The state of the tracker
uses the formats below.

============ ======= ======================================================
State        Bits    Format
============ ======= ======================================================
phase        20      unsigned binary angle, 2 pi = 2^20, wraps
drift        20      signed, phase units per block
gain         16      unsigned Q8.8, input LSBs per constellation unit
noise        16      unsigned, noise variance per sample in input LSB^2,
                     Q12.4
============ ======= ======================================================

Drift is the phase advance per block, so it does not change when the rate
changes. The phase advances only on valid blocks, because a cycle without a
block carries no signal time. The 16QAM constellation points have the
levels -3, -1, +1 and +3 on each axis, multiplied by the gain.

2 Lane Arithmetic
=================

The lane partition ``cpr_lane`` is placed four times (``u_lane0`` to
``u_lane3``). Lane l learns its index l from the tied input ``lane_index``.
All arithmetic below is exact integer arithmetic. ``>>>`` is an arithmetic
right shift (floor division by a power of two).

2.1 Phase of each position
--------------------------

For symbol s = l N + p of a block with broadcast phase theta and drift
omega, the phase is::

    phi_s = (theta + ((omega * s * R) >>> 16)) mod 2^20

where R is 2048 at full rate and 4096 at half rate, the rounded 2^16 / M.

2.2 Sine and cosine
-------------------

The angle index is a = phi_s[19:10] (1,024 steps a turn). A quarter-wave
table holds T[i] = round(255 sin(2 pi i / 1024)) for i = 0 to 256. With the
quadrant q = a[9:8] and i = a[7:0]::

    sin(a) =  T[i]        q = 0
           =  T[256 - i]  q = 1
           = -T[i]        q = 2
           = -T[256 - i]  q = 3
    cos(a) =  sin((a + 256) mod 1024)

Both are 9-bit signed values.

2.3 Derotation
--------------

Each sample (yI, yQ) is rotated by -phi_s::

    rI = (yI * cos + yQ * sin + 128) >>> 8
    rQ = (yQ * cos - yI * sin + 128) >>> 8

rI and rQ are 10-bit signed values. The delay line stores each component
saturated to 8 bits (-128 to 127), in the symbol layout of section 1.1. The
slicer uses the unsaturated values.

2.4 Slicer
----------

Each component x of a derotated sample is sliced against the gain-scaled
thresholds 0 and +-2g, with the gain g in Q8.8::

    d = +3   if 256 x >=  2 g
    d = +1   if 0 <= 256 x < 2 g
    d = -1   if -2 g <= 256 x < 0
    d = -3   if 256 x < -2 g

2.5 Innovations and error power
-------------------------------

For each sample, with the decisions dI and dQ::

    im = rQ * dI - rI * dQ
    re = rI * dI + rQ * dQ
    gI = (g * dI + 128) >>> 8
    gQ = (g * dQ + 128) >>> 8
    ep = (rI - gI)^2 + (rQ - gQ)^2

A lane sums them over its 2N samples. ``inn_phase`` is the sum of im and
``inn_amp`` the sum of re, each 16 bits signed, and ``inn_err`` is the sum
of ep, 24 bits unsigned. A lane's sums are valid (``inn_valid``) when its
block is valid and the lane carries symbols at the block's rate.

3 Tracking Loop
===============

3.1 Pipeline
------------

Each row below is one register stage. Block k is in the west input
registers in cycle c and is derotated with the state held in cycle c. The
state in cycle c + 13 already contains block k's innovation.

======== ====== ===========================================================
Cycle    Level  Stage
======== ====== ===========================================================
c        top    west input registers; state registers (phase, drift, gain)
c+1      top    symbol fan-out and broadcast registers beside the lanes
c+2      lane   lane input registers (state, symbols, controls)
c+3      lane   phase of each position
c+4      lane   sine and cosine
c+5      lane   derotated samples, written to the delay line
c+6      lane   16QAM decisions
c+7      lane   innovation and error power per sample
c+8      lane   first adder-tree stage
c+9      lane   lane output registers (``inn_``)
c+10     top    clamp, then combiner input registers
c+11     top    combined innovation, scaled by the samples present
c+12     top    correction K times innovation
c+13     top    state registers updated
======== ====== ===========================================================

The loop is 13 cycles against the limit of 16. A stage added later goes
into this table, and the testbench measures the loop at the ports.

3.2 Combiner
------------

A lane is present in a block if its ``inn_valid`` arrives through the
clamps. A clamped lane reads as zero with ``inn_valid`` clear, so the
combiner counts it as absent. The combiner sums the innovations of the
present lanes. A valid block with no lane present carries signal time but
no measurement.

3.3 Delayed-state EKF
---------------------

The EKF runs in its own time, as a delayed-state (Smith predictor) form.
The top keeps the phase that it broadcast with each block still in the
loop. A lane's innovation plus the broadcast value that derotated the block
forms an absolute measurement of that block. The EKF updates a lagged state
with it, and the broadcast state is that lagged state predicted forward
over the valid blocks in flight. The one-block recursion is computed in a
two-block look-ahead form, so that the gain multiply has two cycles.

The covariance recursion and the Kalman gain run in ``cpr_ekf_gain`` on a
time-shared multiply-add datapath once per gain interval, and the gain is
held in registers between intervals.

3.4 Output lag
--------------

Each lane writes every cycle's derotated block into its delay line and reads
it back L = 9 cycles later. Cycle parity selects the bank, so with L odd one
SRAM is written while the other is read.

4 Lane Ports and Timing
=======================

The lane ports are listed below at N = 8. A port cycle is the cycle in which
a signal is present at the lane's pins.

=================== ===== ===== ==========================================
Port                Dir   Bits  Function
=================== ===== ===== ==========================================
clk                 in    1     core clock (gated in the top for lanes 2, 3)
rst_n               in    1     synchronous reset, active low, from the top
lane_index          in    2     tied lane number
sym_valid           in    1     block valid
sym_rate            in    1     block rate tag, 1 = half rate
sym_data            in    256   the lane's 8 symbols
st_phase            in    20    broadcast phase
st_drift            in    20    broadcast drift
st_gain             in    16    broadcast gain
ctl_dl_wbank        in    1     delay-line bank written for this block
ctl_dl_waddr        in    6     delay-line word written for this block
ctl_dl_rbank        in    1     delay-line bank read
ctl_dl_raddr        in    6     delay-line word read
ctl_dl_re           in    1     delay-line read enable
ctl_fifo_we         in    1     output FIFO write enable
ctl_fifo_waddr      in    3     output FIFO entry written
ctl_fifo_raddr      in    3     output FIFO entry read
inn_valid           out   1     innovation sums valid
inn_phase           out   16    sum of im
inn_amp             out   16    sum of re
inn_err             out   24    sum of ep
out_data            out   256   delayed symbols from the output FIFO
scan_en             in    1     scan shift enable
scan_in             in    8     scan chain inputs
scan_out            out   8     scan chain outputs
=================== ===== ===== ==========================================

The lane's timing at its pins is fixed as follows.

* ``sym_``, ``st_`` and ``ctl_dl_wbank``, ``ctl_dl_waddr`` of a block are
  present in the same port cycle P (cycle c + 1 of the loop table). The
  lane registers them at the end of P. The block's derotated samples are
  written into the delay line at the clock edge that ends cycle P + 4, at
  the bank and word given with the block.
* ``inn_`` of that block leaves the lane's output registers in cycle P + 8.
* ``ctl_dl_re``, ``ctl_dl_rbank`` and ``ctl_dl_raddr`` given in port cycle
  R are registered at the end of R and read the SRAM at the edge that ends
  R + 1. The word is present at the SRAM output in cycle R + 2.
* ``ctl_fifo_we`` and ``ctl_fifo_waddr`` given in port cycle R + 1 are
  registered at the end of R + 1, and the FIFO entry is written with the
  SRAM output at the edge that ends R + 2.
* ``ctl_fifo_raddr`` given in port cycle Q is registered at the end of Q.
  ``out_data`` is registered from that FIFO entry at the end of Q + 1 and is
  present in cycle Q + 2.

A block written at the edge ending cycle w and read at the edge ending
cycle w + L therefore keeps its bank parity rule when the top drives
``ctl_dl_rbank`` as the opposite of ``ctl_dl_wbank`` of the same port cycle.

5 Clocks, Resets and Modes
==========================

The design has two clocks, asynchronous to each other.

============ ============ ===================== =================
Clock        Port         Period (func, half)   Period (shift)
============ ============ ===================== =================
clk          clk          0.851 ns (1.175 GHz)  10 ns
ring_clk     ring_clk     10 ns                 10 ns
============ ============ ===================== =================

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain, each through a reset synchronizer. Reset is asserted
asynchronously and released synchronously, and every flip-flop behind a
synchronizer uses a synchronous reset, because the kit's scan flip-flop has
none.

The modes are ``func`` (full rate), ``half`` (half rate, lanes 2 and 3
clamped and their clocks stopped) and ``shift`` (scan shift, ``scan_en``
and ``test_mode`` at 1).

6 Power Intent
==============

``VDD`` is always on and feeds ``cpr_top``, ``u_lane0`` and ``u_lane1``.
``VDD_SW`` feeds ``u_lane2`` and ``u_lane3`` and is turned off by the board
regulator in the 400G modes. ``VSS`` is common. Every output of ``u_lane2``
and ``u_lane3`` passes through a clamp (``cpr_iso_and``) in the always-on
top, which forces it to 0 while the lane's isolation enable is set.
``test_mode`` holds the clamps open.
