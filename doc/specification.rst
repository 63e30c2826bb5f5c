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

N is the number of symbol positions per lane, set in ``cpr_pkg``. It is 10,
so the design takes 40 symbols per cycle, which is 47.0 GBd at 1.175 GHz.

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

where R is the rounded 2^16 / M, 1638 at full rate and 3277 at half rate
at N = 10. The top's broadcast registers send the exact product omega R
of the block's rate as ``st_step``, so a lane needs only the small weight
s. The lane forms omega s R as a sum of shifted copies of ``st_step``, one
for each signed digit of s, and has no multiplier on this path. The result
must equal the expression above bit for bit.

The lane decodes ``lane_index`` into registered selects that reload in
every cycle. ``lane_index`` must therefore be stable from at least one clock
edge before the first valid block enters the lane input registers. A
synchronous lane reset held for one edge or more meets this, because the
index is tied.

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

2.5 Ring class
--------------

The phase detector uses only the samples of the inner and outer rings of
16QAM (``|d|^2`` = 2 and 18). Their points lie on the diagonals, so the signs
of a sample's components give its point at any phase error below 45
degrees, while a middle-ring point (``|d|^2`` = 10) is sliced wrongly from
about 10 degrees on. The ring is found from the squared magnitude of the
sample as it arrives, which does not depend on the phase. With the block's
broadcast gain g in Q8.8::

    m      = yI^2 + yQ^2
    inner  = ceil(6 g^2 / 2^16)
    outer  = ceil(14 g^2 / 2^16)
    a      = 1   if m < inner
           = 3   if m >= outer
           = 0   otherwise
    qI     = a if rI >= 0, else -a
    qQ     = a if rQ >= 0, else -a

The limits lie midway between the squared radii 2, 10 and 18 of the rings.
The lane squares the gain at c+3, registers the limits and the magnitudes
at c+4 and the class at c+5, and holds the class beside the decisions at
c+6.

2.6 Innovations and error power
-------------------------------

For each sample, with the ring levels qI and qQ and the decisions dI and
dQ::

    im = rQ * qI - rI * qQ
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
state in cycle c + 15 already contains block k's innovation.

======== ====== ===========================================================
Cycle    Level  Stage
======== ====== ===========================================================
c        top    west input registers; state registers (phase, drift, gain)
c+1      top    symbol fan-out and broadcast registers beside the lanes
c+2      lane   lane input registers (state, symbols, controls)
c+3      lane   phase of each position; squared gain
c+4      lane   sine and cosine; squared magnitudes and ring limits
c+5      lane   derotated samples, written to the delay line; ring class
c+6      lane   16QAM decisions
c+7      lane   innovation and error power per sample
c+8      lane   first adder-tree stage
c+9      lane   lane output registers (``inn_``)
c+10     top    clamp, then combiner input registers
c+11     top    combined sums, count of lanes present, scale and weights
c+12     top    scaled phase innovation, gain measurement, error power
c+13     top    look-ahead innovations and coefficients; noise estimate
c+14     top    lagged prior of the next block, in carry-save form
c+15     top    state registers (broadcast prediction); a posteriori outputs
======== ====== ===========================================================

The loop is 15 cycles against the limit of 16. Two stages were added to the
first plan. The scaling multiply at c+12 does not fit beside the lane sums,
and the broadcast prediction at c+15 needs its own cycle after the look-ahead
update. The testbench measures the loop at the ports.

The update at c+14 ends in carry-save form, so the two-cycle recursion of
each chain holds a single carry chain, at c+13 (section 3.3.1). The scale
and weights of a block are chosen at c+11 beside its sums, so the scaling
stage multiplies two registers.

3.2 Combiner
------------

A lane is present in a block if its ``inn_valid`` arrives through the
clamps while the block's tag is valid. A clamped lane reads as zero with
``inn_valid`` clear, so the combiner counts it as absent. The lane sums of a
present lane are registered at c+10, and those of an absent lane are
registered as zero, so unknown data behind a cleared valid never reaches a
register. At c+11 the combiner adds the present lanes into S_im and S_re
(18 bits, signed) and S_ep (26 bits, unsigned), and counts them as L.

A block is measured if it is valid and L is not zero. A valid block with
L = 0 carries signal time but no measurement. Cycles without a valid block
enter no stage of the filter.

At c+12 the sums of a measured block are scaled with exact integer
arithmetic. ``>>>`` is an arithmetic right shift, and sat18 limits a value
to the 18-bit signed range::

    phase innovation  v  = sat18((S_im * Y[L]) >>> 16)
    gain measurement  zg = (S_re * WG[L]) >>> 16
    error power       e  = min(65535, (S_ep * WE[L]) >> 16)

The phase innovation is in binary-angle units relative to the broadcast
phase, zg is a gain in Q8.8, and e is the error power per sample in Q12.4.
All three are zero for a block that is not measured. With n = 2NL
samples, a residual phase eps and a gain g, S_re is close to 10 g n. Half
of the samples enter S_im on average, at ``|q|^2`` = 2 or 18, so S_im is close
to 5 g n sin(eps) for a phase error up to about 20 degrees, and it keeps
rising to about 35 degrees. Y[L] is
therefore about 2^44 / (20 pi N L G) for the gain G in Q8.8, which the gain
unit computes once per interval (section 3.6), so no divider lies in the
loop. Y[L] is the scale held in cycle c+10, registered with the sums at
the end of that cycle. The other weights are constants, listed below for
N = 10.

======== ============================ ========= ========= ========= =========
Weight   Definition                   L = 1     L = 2     L = 3     L = 4
======== ============================ ========= ========= ========= =========
WG[L]    round(2^24 / (20 N L))       83886     41943     27962     20972
WE[L]    round(2^19 / (N L))          52429     26214     17476     13107
======== ============================ ========= ========= ========= =========

Each round() above is computed in integers as (2a + b) div 2b for a / b.

3.3 Delayed-state EKF
---------------------

The EKF runs in its own time, as a delayed-state (Smith predictor) form,
over x = [phase, drift, gain] with::

    F = [[1, 1, 0],      H = [[1, 0, 0],
         [0, 1, 0],           [0, 0, 1]]
         [0, 0, 1]]

The top keeps the broadcast phase and gain of each block in flight in a
12-stage shift register from the state registers to c+12. The absolute
measurement of block k is::

    z(k)  = (theta_b(k) + v(k)) mod 2^20
    zg(k) = gain measurement of block k

where theta_b(k) is the phase that derotated block k. With the prior
x(k) of block k and the gain K held by the gain unit, the filter is, for
each valid block::

    x(k+1) = F x(k) + F K nu(k)     measured block, nu(k) = z(k) - H x(k)
    x(k+1) = F x(k)                 block without measurement

The filter keeps its state with eight bits below the broadcast formats, as
listed below. Phase and drift wrap modulo 2^28. The gain cannot overflow,
because its measurement is bounded.

=============== ======= ====================================================
Quantity        Bits    Format
=============== ======= ====================================================
prior phase     28      unsigned, 2^28 per turn
prior drift     28      signed, 2^8 per phase unit per block
prior gain      28      signed, Q8.8 gain times 2^8
innovations     18      signed, phase units or Q8.8 gain
coefficients    18      signed Q2.16
=============== ======= ====================================================

3.3.1 Look-ahead form
~~~~~~~~~~~~~~~~~~~~~

The one-block recursion holds a multiply by K, so it is computed two blocks
at a time. For a pair of blocks k - 1 and k::

    nu(k-1) = z(k-1) - H x(k-1)
    a(k-1)  = z(k)   - H F x(k-1)
    x(k+1)  = F^2 x(k-1) + C_a a(k-1) + C_nu nu(k-1)

The coefficients depend on whether each block of the pair was measured, as
the next table shows. The gain unit holds FK, F^2 K and
B = F^2 K - F K H F K.

=========== =========== ============ ============
m(k-1)      m(k)        C_nu         C_a
=========== =========== ============ ============
1           1           B            F K
1           0           F^2 K        0
0           1           0            F K
0           0           0            0
=========== =========== ============ ============

Only innovations are multiplied, never the wrapping phase itself. Because
P02 and P12 stay zero (section 3.6), K has the entries k_p and k_d in the
phase column and k_g in the gain column. The coefficients in use are
therefore::

    F K   phase row  f0 = k_p + k_d      drift row  f1 = k_d    gain  fg = k_g
    F^2 K phase row  e0 = f0 + k_d       drift row  f1          gain  fg
    B     phase row  b0 = e0 - f0^2      drift row  b1 = k_d - k_d f0
          gain       bg = k_g - k_g^2

Every valid block starts one pair when it reaches c+12, as block k of the
pair. It reads the prior x(k-1) from chain (k-1) mod 2, and its result
x(k+1) is written into the same chain at the end of c+13. Each chain is
thus a two-cycle recursion, and the two chains interleave. Block k - 1 is
the previous valid block, however many invalid cycles lie between.
After a core reset both chains hold phase 0, drift 0 and gain 32.0, and
the first pair counts its block k - 1 as unmeasured.

The innovations are computed from the integer parts of the prior, where
[y] is y >>> 8 and wrap20 keeps the low 20 bits as a signed value::

    a_p  = sat18(wrap20(z(k)   - [x_p + x_d]))  a_g  = sat18(zg(k)   - [x_g])
    nu_p = sat18(wrap20(z(k-1) - [x_p]))        nu_g = sat18(zg(k-1) - [x_g])

An innovation of an unmeasured block is zero. The phase innovations are
limited to a quarter turn rather than wrapped at it. A measurement is known
only to a quarter turn, but z already holds the broadcast phase, so in
normal operation the difference is small and the limit does not act. A
wrap at the quarter turn let the two chains settle a quarter turn apart,
which no innovation could see, and the broadcast phase then alternated
between two quadrants from block to block. The update is exact integer
arithmetic on the 28-bit state::

    x_p(k+1) = (x_p + 2 x_d + ((C_a0 a_p + C_nu0 nu_p) >>> 8)) mod 2^28
    x_d(k+1) = (x_d + ((C_a1 a_p + C_nu1 nu_p) >>> 8)) mod 2^28
    x_g(k+1) = (x_g + ((C_ag a_g + C_nug nu_g) >>> 8)) mod 2^28

A block's own innovation enters only the pair in which it is block k - 1,
and a block that arrives with no measurement makes the next pair predict
across it.

F^2 x(k-1) is formed at c+13 from the prior as read in that cycle, and the
update at c+14 adds the two products to it. The products are formed from
radix-4 digits of the coefficients, which are recoded at c+13, and their
rows and the base are reduced by full adders to a sum word and a carry word
without a carry chain. The eight bits below the state LSB are added at
once, which leaves one carry bit, so each prior word is held as a 28-bit
sum, a 28-bit carry and a carry into its LSB. Every reader adds the three
parts modulo 2^28. The integer parts [y] of the innovations are taken as
the sum of the integer parts of the words and the carry out of their
fractions.

3.3.2 Broadcast prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~

In every cycle the state registers load the newest prior x(j) predicted to
the block that will be in the west input registers in the next cycle. D is
the number of valid blocks that have entered the west input registers and
whose pair has not yet been written, counting the block in the west input
registers in the current cycle. It is at most 14::

    next phase = ((x_p + D x_d) mod 2^28) >> 8
    next drift = (x_d >>> 8) mod 2^20
    next gain  = min(16383, max(2048, x_g >>> 8))

The duplicate registers at the west edge load the same next phase and
drift, so ``eq_phase`` in cycle c is the phase of the block in the west
input registers in cycle c. The gain limits keep the slicer thresholds
within the 8-bit input range and bound the lane error sums.

3.3.3 Drift preset
~~~~~~~~~~~~~~~~~~

Software seeds the drift from the equalizer's frequency estimate through
the ring register DRIFT_INIT. Its 16-bit signed value d is loaded with the
other settings (section 5.3), and one LSB is 16 phase units per block, so
the preset covers +-2^19 units (about +-587 MHz at 1.175 GHz) in steps of
about 18 kHz. In any cycle in which the settings copy of d differs from its
value in the cycle before, the edge that ends the cycle loads d x 2^12
into the drift of both chains and of the copy for the broadcast, and into
the F^2 x(k-1) of a pair that starts in that cycle, whose drift correction
is then dropped. The broadcast drift follows in the next cycle. The copy
of d and the drift reset to 0 with the core, so the reload after a core
reset seeds the loop again. Phase and gain are not changed.

The preset must lie within 8 MHz of the true offset at 100 kHz linewidth
and 16 dB, because the loop acquires no larger residual (section 3.8).

3.3.4 A posteriori outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

For every valid block, in order, the outputs below are valid in one cycle,
c + 15 for a block that was in the west input registers in cycle c. The
a posteriori state of block k is F^-1 x(k+1), read from the chain that its
pair wrote.

================ ====== =====================================================
Output           Bits   Value for block k
================ ====== =====================================================
post_valid       1      high for one cycle per valid block
post_lanes       4      lanes present after the rail-fault mask
post_phase       20     ((x_p(k+1) - x_d(k+1)) mod 2^28) >> 8
post_drift       20     (x_d(k+1) >>> 8) mod 2^20
post_gain        16     x_g(k+1) >>> 8, limited as the broadcast gain
post_noise       16     noise estimate after block k
post_inn_phase   18     v(k), zero for a block without measurement
post_inn_gain    16     zg(k) minus the broadcast gain of block k, limited to
                        16 bits signed, zero without measurement
log_gain         16     equal to ``post_gain``
log_noise        16     equal to ``post_noise``
================ ====== =====================================================

``log_gain`` and ``log_noise`` are separate registers loaded with the same
values as ``post_gain`` and ``post_noise``. The history takes them, and the
queue in the east strip takes ``post_gain`` and ``post_noise``, so neither
net serves both sides of the lanes.

``loop_busy`` is a register. It is high while a valid block has left the
west input registers and has not yet left the ``post_`` registers.

3.4 Output lag
--------------

Each lane writes every cycle's derotated block into its delay line and reads
it back L = 9 cycles later. Cycle parity selects the bank, so with L odd one
SRAM is written while the other is read.

3.5 Rail Fault and Update Hold
------------------------------

``rail_fault`` is a level in the ``clk`` domain from the power controller.
It marks lanes 2 and 3 absent in every block in flight in the combiner
stages, so no innovation taken in after the rail falls reaches the state.
In each cycle in which it is high, the following happens:

* lane outputs entering the combiner input registers count lanes 2 and 3
  as absent and are registered as zero;
* the block moving from c+10 to c+11 drops lanes 2 and 3 from its sums;
* the blocks moving from c+11 to c+12 and from c+12 to c+13 lose their
  measurement and drop lanes 2 and 3 from ``post_lanes``.

Such a block stays valid and advances the prediction. The noise estimate
skips it. The fault must reach ``rail_fault`` within three cycles of the
first unknown lane output, because that output is in c+12 three cycles
later.

``update_hold`` also holds the update. A block that moves from c+12 to
c+13 while it is high loses its measurement and is predicted across, and
the noise estimate skips it. Lane presence and the outputs are not changed.

3.6 Gain Unit
-------------

``cpr_ekf_gain`` runs the covariance recursion and the Kalman gain on one
time-shared datapath: a register stage for the operands of each operation,
a 48 x 24 multiplier in three stages of four partial products, a restoring
divider that yields one quotient bit a cycle, and a saturating adder. It
takes one step of the recursion per gain interval of 256 cycles.

The interval counter runs from 0 to 255 while ``accept_enable`` is high.
In cycle 0 the unit takes the broadcast gain G from the state registers,
s2 = max(noise estimate, r_floor), the lane count L of the latest measured
block (4 after reset) and the three q settings. The noise estimate and L
reach the unit through registers one cycle late, so they are taken in
cycle 1, as the accumulator and lane count stood in cycle 0, with r_floor
held from cycle 0. The new coefficients and scales
load together at the end of cycle 255. A pair whose c+12 cycle comes after
that edge uses them, and so does a block summed after it. The sequence ends
in cycle 189.

While ``accept_enable`` is low, the counter is held at 0, the covariance is
held at its initial value and the coefficients at their reset values, so
the loop tracks phase alone from the first block. The transfer that raises
``accept_enable`` loads p_init at the same edge, so the covariance is loaded
once more in the first accepting cycle and starts from the reloaded p_init.
The reset values are listed below.

=============================== =========================================
Register                        Value after reset or while not accepting
=============================== =========================================
P00, P11                        p_init x 2^24, p_init x 2^12
P22                             p_init x 2^12
P01, P02, P12                   0
f0, e0, b0                      0.5, 0.5, 0.25 (k_p = 1/2)
f1, fg, b1, bg                  0
Y[1]                            floor(Y_NUM / 8192) = 3417826
Y[2], Y[3], Y[4]                follow from Y[1] as in steps 1 and 2 of
                                section 3.6.2
Prior gain                      32.0 (8192 in Q8.8) in both chains and
                                the broadcast
=============================== =========================================

3.6.1 Formats
~~~~~~~~~~~~~

Covariance entries are 48-bit unsigned integers with eight bits below the
state LSB squared. Adds saturate at 2^48 - 1 and subtractions stop at 0.
A product is (a x b) >> s, saturated at 2^48 - 1. A quotient
div(a, b, s, w) is floor(a 2^s / b) when that is below 2^w and 2^w - 1
otherwise, so a zero divisor saturates. The settings scale and reset as
follows.

=========== ========================= ====================================== =======
Setting     Added each step           Meaning of one LSB                     Reset
=========== ========================= ====================================== =======
q_phase     q_phase x 2^18            2^10 phase units^2 per block           14544
q_drift     q_drift                   2^-8 (phase units per block)^2         1
q_gain      q_gain x 2^4              2^-4 (Q8.8 gain)^2 per block           4
r_floor     floor of s2               noise variance in Q12.4 (LSB^2)        16
p_init      see the reset table       initial covariance                     8192
=========== ========================= ====================================== =======

For a linewidth dv, q_phase is the variance of the Wiener phase noise over
one block, 2 pi dv T rad^2 with T the 0.851 ns cycle, taken in units of
2^10 phase units^2 and rounded. A block spans one cycle at either rate, so
the value depends on neither N nor the rate.

The reset values are the settings of the closed-loop runs at 100 kHz
linewidth (section 3.8). They are constants of ``cpr_pkg``, which the ring
registers and the core copies of section 5.3 both take. Earlier releases'
reset values are listed in the Embrasure-CPR Integration Notes, section 7.
The ring registers and their reset values in hexadecimal are given in the
Embrasure-CPR Interface, section 6.2.

Because P starts diagonal and neither F nor Q couples the gain to the
phase, P02 and P12 stay zero. S = H P H^T + R is then diagonal, and two
scalar divisions give K.

3.6.2 Sequence
~~~~~~~~~~~~~~

One step runs the operations below in this order, with Y_NUM =
round(2^42 x 113 / (1775 N)), which is 2^44 / (20 pi N) with pi taken as
355 / 113 (27998831310 at N = 10).

=== ========================================================================
No  Operation
=== ========================================================================
1   Y[1] = div(Y_NUM, G, 0, 24), Y[2] = Y[1] >> 1, Y[4] = Y[1] >> 2
2   Y[3] = (Y[1] x 21845) >> 16
3   R_p = (((Y[L] x Y[L]) >> 20) x s2 >> 4) x 10 N L >> 4
4   R_g = ((G x G x A + s2 x B) >> 10) x W[L] >> 16
5   P00 += 2 P01 + P11 + Q_p, P01 += P11, P02 += P12, P11 += Q_d, P22 += Q_g
6   S_p = P00 + R_p, S_g = P22 + R_g
7   k_p = div(P00, S_p, 16, 17), k_d = min(div(P01, S_p, 16, 17), 512),
    k_g = div(P22, S_g, 16, 17)
8   P11 -= (P01 k_d) >> 16, P12 -= (P02 k_d) >> 16, P01 -= (P01 k_p) >> 16,
    P02 -= (P02 k_p) >> 16, P00 -= (P00 k_p) >> 16, P22 -= (P22 k_g) >> 16
9   f0 = k_p + k_d, e0 = f0 + k_d, b0 = e0 - ((f0 x f0) >> 16),
    b1 = k_d - ((k_d x f0) >> 16), bg = k_g - ((k_g x k_g) >> 16)
=== ========================================================================

In step 4, A = round(0.32 x 2^18 / 2N) = 4194, B = round(204.8 x 2^18 / 2N)
= 2684355 at N = 10, and W[L] = 65536, 32768, 21845 and 16384 for L = 1
to 4. Step 8 uses the values from before each subtraction in the order
written. Every coefficient is limited to the 18-bit signed range when it
loads.

R_p is the variance of z in phase units^2, s2 / (5 g^2 n) rad^2. That is
twice what white noise alone gives the ring detector, which leaves room
for the samples that noise moves across a ring limit. The spread of v is
1.9 degrees rms at 16 dB, against 1.4 degrees from R_p (Closed-loop Runs
of the Tracker Model, section 4.2). R_g is the variance of zg in Q8.8
units^2, (0.32 G^2 + 3276.8 s2 / 16) / n, in which the first term comes
from the spread of ``|d|^2`` over the n samples of a block. The drift gain is limited to 1/128, because the broadcast is
predicted up to 14 blocks ahead and a larger drift gain lets the lane
detector's gain error grow around the loop.

3.7 Noise Estimator
-------------------

``cpr_noise_est`` smooths the error power per sample e of each measured
block with a first-order filter of 64 blocks. A 22-bit accumulator is
updated at the end of c+12::

    acc = acc + e - (acc >> 6)
    noise = acc >> 6

The accumulator starts at zero, so the noise floor r_floor sets the first
measurement noise. Blocks without measurement, blocks flushed by the rail
fault and blocks under ``update_hold`` leave it unchanged. The estimate and
the lane count of the latest update leave through output registers, one
cycle after the accumulator. The noise estimate of block k is the value
after its own update, and ``dm_noise_var`` of the block takes it from
``post_noise``.

3.8 Closed-loop Performance
---------------------------

The bit-exact model of this section was run in closed loop on a random
16QAM stream from reset, at N = 10, with p_init = 8192, q_drift = 1,
q_gain = 4, r_floor = 16 and q_phase set for the linewidth as in section
3.6.1 (7272 at 50 kHz, 14544 at 100 kHz and 21816 at 150 kHz). The
settings of the 100 kHz runs are the reset values. A cycle slip
is a change of the quarter turn on which the broadcast phase error sits,
judged on a 256-block mean and counted from the acquisition to the end of
the run. The rms error is measured from block 10,000 to block 100,000 and
is the error of the phase that derotated each block. The acquisition
figure is the first block of a run of 64 blocks within 10 degrees. Each
run takes 100,000 blocks, and the results are listed below, as a range
where several seeds were run.

=========== ====== ============== ======== ====== ============ ============ ======
Linewidth   SNR    Offset         Preset   Seeds  Acquired     Rms (deg)    Slips
=========== ====== ============== ======== ====== ============ ============ ======
100 kHz     16 dB  0              0        1-5    0-484        5.34-5.42    0
100 kHz     16 dB  0, 5% gaps     0        1-5    0-484        5.22-5.30    0
100 kHz     16 dB  0, half rate   0        1-2    0-39         5.48-5.50    0
50 kHz      20 dB  0              0        1      0            3.72         0
100 kHz     16 dB  2 MHz          0        1      653          5.36         0
100 kHz     16 dB  3 MHz          0        1      654          5.34         0
100 kHz     16 dB  8 MHz          0        1      1,223        5.35         0
100 kHz     16 dB  20 MHz         0        1      never        lost         lost
100 kHz     16 dB  3 MHz          3 MHz    1-3    0-74         5.34-5.43    0
100 kHz     16 dB  3 MHz          2.4 MHz  1      15           5.34         0
100 kHz     16 dB  20 MHz         20 MHz   1-3    0-73         5.34-5.43    0
100 kHz     16 dB  20 MHz         16 MHz   1      822          5.34         0
100 kHz     16 dB  100 MHz        100 MHz  1-3    31-314       5.34-5.42    0
100 kHz     16 dB  100 MHz        80 MHz   1-3    never        lost         lost
100 kHz     16 dB  0 to 100 MHz   0        1      484          5.55         0
=========== ====== ============== ======== ====== ============ ============ ======

The ramp runs over 90,000 blocks from block 5,000. The acquisition range
was measured with runs of 20,000 blocks at 100 kHz and 16 dB, as listed
below. The residual is the true offset less the preset.

=============== ============== ====== ========================================
Preset          Residual       Seeds  Result
=============== ============== ====== ========================================
0               +-8 MHz        1-3    acquired within 1,382 blocks, no slip
0               +9 MHz         1      acquired at block 1,020, no slip
0               -9 MHz         1      never acquired
0               +-9 MHz        2-3    never acquired
0               +-10 MHz       1      never acquired
100 MHz         +-6 MHz        1      acquired within 930 blocks, no slip
100 MHz         +-8 MHz        1      acquired within 1,218 blocks, no slip
100 MHz         +-10 MHz       1      never acquired
=============== ============== ====== ========================================

From reset the loop therefore acquires a static offset of up to 8 MHz,
and with the drift preset a residual of up to 8 MHz. It does not acquire
9 MHz on most seeds, nor 10 MHz on any seed run. With the
preset at the true offset, offsets of 3, 20 and 100 MHz track as well as
no offset. A ramp of 100 MHz over 90,000 blocks is tracked without a slip.
Without an offset the loop also held without a slip at 14 dB and at
150 kHz (seeds 1 to 3), and over 1,000,000 blocks on six runs of seeds 1
to 5, three of them with 5% gaps.

4 Lane Ports and Timing
=======================

The lane ports are listed below at N = 10. A port cycle is the cycle in which
a signal is present at the lane's pins.

=================== ===== ===== ==========================================
Port                Dir   Bits  Function
=================== ===== ===== ==========================================
clk                 in    1     core clock (gated in the top for lanes 2, 3)
rst_n               in    1     synchronous reset, active low, from the top
lane_index          in    2     tied lane number
sym_valid           in    1     block valid
sym_rate            in    1     block rate tag, 1 = half rate
sym_data            in    320   the lane's 10 symbols
st_phase            in    20    broadcast phase
st_step             in    33    broadcast drift times R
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
out_data            out   320   delayed symbols from the output FIFO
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

The write of a block reaches its SRAM three cycles after a read given in
the same port cycle, so the write and the read at one clock edge come from
port cycles three apart. With ``ctl_dl_wbank`` alternating every cycle, the
top therefore drives ``ctl_dl_rbank`` equal to ``ctl_dl_wbank`` of the same
port cycle. The read then never falls on the bank being written, and the
read of block P, given in port cycle P + L + 3, finds it in the bank that it
was written to. If a write and a read ever meet on one bank, the write takes
the port and the read returns the old word at the write address.

5 Clocks, Resets and Modes
==========================

The design has two clocks, asynchronous to each other.

============ ============ ===================== =================
Clock        Port         Period (func, half)   Period (shift)
============ ============ ===================== =================
clk          clk          0.851 ns (1.175 GHz)  10 ns
ring_clk     ring_clk     10 ns                 10 ns
============ ============ ===================== =================

The modes are ``func`` (full rate), ``half`` (half rate, lanes 2 and 3
clamped and their clocks stopped) and ``shift`` (scan shift, ``scan_en``
and ``test_mode`` at 1).

5.1 Resets
----------

Each reset is asserted asynchronously and released synchronously by a
``cpr_reset_sync``, and every flip-flop behind a synchronizer uses a
synchronous reset, because the kit's scan flip-flop has none. The one
exception is the output stage's reset register (section 5.1.1). In test
mode each synchronizer passes its input straight through. The three
synchronizers and the logic that each one clears are listed below.

======================== ============== ========= =====================================================
Instance                 Input          Clock     Clears
======================== ============== ========= =====================================================
``u_core_reset_sync``    ``rst_n``      clk       datapath, output flow (through its reset register),
                                                  history pointers, settings copy, lanes 0 and 1,
                                                  and through power control lanes 2 and 3
``u_ring_reset_sync``    ``ring_rst_n`` ring_clk  ring node, ring registers, sequencer, the
                                                  transfer acknowledge's synchronizer
``u_ring_core_sync``     ``ring_rst_n`` clk       core side of the ring handshake, every synchronizer
                                                  into ``clk`` from the ring, clamp, clock and reset
                                                  controls of lanes 2 and 3, rail-fault latch
======================== ============== ========= =====================================================

The core reset never clears the core side of the handshake, the lane power
controls or the rail-fault latch. What each reset alone does at the ports,
and the minimum lengths, are given in the Embrasure-CPR Interface,
section 3.

5.1.1 Output stage reset
~~~~~~~~~~~~~~~~~~~~~~~~

``cpr_out_stage`` lies in the east strip, across the die from
``u_core_reset_sync`` in the west column (section 9). It takes the
synchronized core reset into one register of its own, ``stage_release``,
which loads 1 and whose asynchronous clear is the synchronized core reset.
The stage reset is therefore asserted with the core reset and released
one ``clk`` edge after it, and the stage's registers take their
synchronous reset from this register in the east strip. Its input is
already synchronous to ``clk``, so it is no synchronizer. Like the
synchronizers' stages it is a kit flip-flop with clear, and it stays off
the scan chains. In test mode a kit ``AO22`` select passes ``rst_n`` from
the pin around the register, as the synchronizers pass their inputs. The
select stands behind the wrapper ``cpr_reset_bypass`` (instance
``u_reset_bypass``, cell ``u_cell``), as the kit cells of the clock gates,
clamps and reset synchronizers stand behind theirs, and the layout flow
keeps it by its name, ``u_out_stage.u_reset_bypass.u_cell``. The select
takes the pin rather than the synchronized core reset, which equals it in
test mode, so that no path from ``u_core_reset_sync`` reaches the stage's
registers through the select where the flow times ``test_mode`` free. The
stage then leaves reset with the rest of the core, and the read slot runs
11 behind the write slot, which does no harm because test mode carries no
traffic.
``test_mode`` is static (Interface, section 2): a change of it could pulse
the core reset through the selects and clear the register.

As the stage leaves reset a cycle late, each of its registers that counts
cycles starts one step further on. That is the delay-line read slot alone,
which resets to -11 so that it runs 12 behind the write slot from the
first cycle in which both count (section 7.1). The other registers follow
the tags of blocks. In the cycle after the core reset no block is in
flight and every input of the stage holds its reset value, so a register
held in reset for that cycle ends it as it would have been. What the ring
samples stays on the core reset. The registers of the output stage take
the resets listed below.

============================================ ======== ==========================================================
Registers                                    Reset    Reason
============================================ ======== ==========================================================
stage reset register ``stage_release``       core     makes the stage reset; cleared asynchronously, input 1
read slot                                    stage    counts cycles; resets to -11 to run 12 behind the write
                                                      slot, which leaves reset with the core
valid, rate and lanes tags, ``ctl_dl_re``    stage    follow the tags of blocks, and no block is in flight in
                                                      the cycle after the core reset
write pointer, ``ctl_fifo_we``,              stage    follow the valid tag
``ctl_fifo_waddr``, FIFO write tags
``drop_next``                                stage    follows the valid tag. The ring node registers the drop
                                                      again on the core reset, and the ring samples only the
                                                      drop sticky there
queue presence bits                          stage    written only with a block
commit and read pointers, read valid flags,  stage    follow the FIFO, which is empty after the core reset
read entries, ``ctl_fifo_raddr``
``dm_valid``, skid valid, port and skid      stage    follow the reads, and none arrives in the cycle after
presence bits                                         the core reset
``drain_busy``                               core     crosses to ``ring_clk``. On the stage reset it would fall
                                                      an edge later, and the sequencer could leave
                                                      ``down_drain`` a ring cycle later (design review R4-4)
clamps-open and rail-fault copies,           none     load the next value of power control in every cycle,
``data_open``                                         ring reset included (section 6.1)
write entries, queue gain and variance,      none     data, loaded only under a valid tag or flag
port and skid data, ``dm_gain``,
``dm_noise_var``
============================================ ======== ==========================================================

In simulation, assertions in the RTL hold the read slot exactly 12 behind
the write slot in every cycle from the first after the stage reset, and
``drain_busy`` at 0 in the cycle after the first edge at which the core
reset is released.

5.2 Synchronizers
-----------------

Every single-bit crossing passes a two-flop synchronizer, ``cpr_sync`` with
a reset or ``cpr_sync_no_reset`` without. The synchronized signals are
listed below. Multi-bit values cross only as held data of the settings
transfer (section 5.3).

========================== ============ ============ =============== =========
Signal                     From         To           Reset by        Reset to
========================== ============ ============ =============== =========
transfer request           ring_clk     clk          ring            0
clamps open request        ring_clk     clk          ring            0
lane clocks on request     ring_clk     clk          ring            0
lane resets released       ring_clk     clk          ring            0
rail fault seen by ring    ring_clk     clk          ring            0
``pwr_sw_good``            board        clk          ring            0
transfer acknowledge       clk          ring_clk     ring            0
core in reset              clk          ring_clk     none            none
settings loaded            clk          ring_clk     none            none
drop sticky                clk          ring_clk     none            none
rail fault sticky          clk          ring_clk     none            none
rail fault latched         clk          ring_clk     none            none
log frozen                 clk          ring_clk     none            none
drain busy                 clk          ring_clk     none            none
``pwr_sw_good``            board        ring_clk     none            none
========================== ============ ============ =============== =========

The status copies into ``ring_clk`` have no reset, so that they hold the
core's state and ``pwr_sw_good`` through a ring reset. The minimum length
of the ring reset (Embrasure-CPR Interface, section 3.2) flushes them at
power-up, and every ring answer from the first word that the node takes
after the reset shows the core within 3 ``ring_clk`` periods.

5.3 Settings transfer
---------------------

One four-phase handshake carries every transfer between the ring node and
the core. The ring side loads a held payload (command, settings, trace
address, clear mask) and raises the request. The core side acts once the
synchronized request is 1, then raises the acknowledge with its held
result (16 data bits and an error flag). The ring side takes the result
when the synchronized acknowledge is 1, lowers the request and counts the
transfer complete when the acknowledge has fallen. The core clears its
acknowledge and held result when the synchronized request is 0, or on the
ring reset, and never on the core reset.

The commands are listed below.

============ ======================================================================
Command      Core action
============ ======================================================================
settings     loads the settings that the payload marks, and the rate when it marks it
clear        clears the drop sticky and DROPS, or the rail fault sticky, by mask
drops        returns DROPS
log address  returns LOG_ADDR
trace        reads one 16-bit word of the history (section 8.3)
============ ======================================================================

The error flag is set when the core reset was asserted at any ``clk`` edge
from the first cycle of the action up to the acknowledge. A core reset
ends the action at once with the flag set, so a trace read never waits on
a history read that the reset cancelled. The settings copy and the
settings-loaded flag are reset by the core reset, and a settings command
loads them only when the flag stays clear.

The ring side starts a settings transfer when a settings register or
CONTROL has been written, when the sequencer asks for one, or when the
synchronized settings-loaded flag is 0 and the synchronized core reset is
0. That last case is the reload after a core reset. Settings transfers go
ahead of reads and clears. A written value enters its ring register when
the transfer that carries it starts, so the registers are the held payload
and never change under a transfer in flight.

The ring keeps one written flag for each of log_freeze, q_phase, q_drift,
q_gain, r_floor, p_init and drift_init. The ring reset clears the flags,
and a write sets its flag when it enters the register. Each settings
transfer carries the flags, its own write included, as a mask, and the
core loads only the marked settings. The reload marks every setting. A
ring reset alone therefore leaves the core its settings and the tracked
drift, and a later transfer (a log freeze, or the transfer of a power
sequence) loads only what software has written since.

The rate travels only in transfers that the sequencer asks for and in the
reload, and only such a transfer sets the settings-loaded flag. Other
settings transfers leave the core rate alone, which keeps the full rate
after a ring reset alone until software runs a sequence. The synchronized
settings-loaded flag follows the core's flag through a ring reset, so a
ring reset alone never starts a reload.

The core copies of the five noise settings reset with the core to the
same constants as their ring registers, but the reset value of a copy is
never used. The copies feed only the gain unit. It takes q_phase, q_drift,
q_gain and r_floor in cycle 0 of a gain interval, whose counter runs only
while ``accept_enable`` is 1. Its covariance follows p_init while
``accept_enable`` is 0 and is loaded once more in the first accepting
cycle, from the p_init loaded at the edge that raised ``accept_enable``
(section 3.6). The transfer that raises ``accept_enable`` marks every
setting whose ring register differs from its reset value, because such a
register has been written since the last ring reset, so the copies that it
leaves unloaded already hold their registers' values and the unit only uses
loaded values. Ring reads of the
settings return the ring registers. No simulation, gate-level run or
mutant can therefore see the reset value of a copy, and equivalence of
the netlist with the RTL alone covers those bits. The copies take the
same constants of ``cpr_pkg`` as the ring registers, so that each setting
has one reset constant (design review R5-4).

5.4 Datapath controls
---------------------

The signals below pass between the control units and the datapath units of
section 3. All are in the ``clk`` domain.

================== ===== ===== ======================================================
Signal             Dir   Bits  Function
================== ===== ===== ======================================================
rate_half          out   1     core rate, tags blocks at the west input registers
accept_enable      out   1     settings loaded, ``eq_valid`` is ignored while 0
q_phase            out   16    settings copy
q_drift            out   16    settings copy
q_gain             out   16    settings copy
r_floor            out   16    settings copy
p_init             out   16    settings copy
rail_fault         out   1     rail fault latched (section 6.3)
update_hold        out   1     rail fall seen, one cycle ahead of ``rail_fault``
tag_valid          in    1     block valid in the west input registers, cycle c
tag_rate           in    1     block rate tag, cycle c
post_valid         in    1     a posteriori values of a valid block, cycle c + 15
post_lanes         in    4     lanes present in the block
post_phase         in    20    a posteriori phase
post_drift         in    20    a posteriori drift
post_gain          in    16    a posteriori gain
post_noise         in    16    noise variance
post_inn_phase     in    18    phase innovation, signed
post_inn_gain      in    16    gain innovation, signed
loop_busy          in    1     a valid block is past the input registers, up to ``post_``
================== ===== ===== ======================================================

A block is accepted when ``accept_enable`` is 1 in the cycle in which the
block is at the port, and it is tagged with ``rate_half`` of that same
cycle. The west input registers take both beside ``eq_valid``, and
``tag_valid`` is the AND of the registered ``eq_valid`` and
``accept_enable``. A settings transfer that raises ``accept_enable`` or
changes ``rate_half`` at a clock edge therefore acts first on the block at
the port in the cycle after that edge. The block registered at that edge
is ignored, or keeps the previous rate. A core reset clears
``accept_enable`` and the west input registers at the first edge at which
it is asserted, so the block registered at that edge is lost with the
blocks in flight.

The settings copy does not change while ``accept_enable`` is 1, except by
a settings transfer.

6 Power Intent
==============

``VDD`` is always on and feeds ``cpr_top``, ``u_lane0`` and ``u_lane1``.
``VDD_SW`` feeds ``u_lane2`` and ``u_lane3`` and is turned off by the board
regulator in the 400G modes. ``VSS`` is common. Every output of ``u_lane2``
and ``u_lane3`` passes through a clamp (``cpr_iso_and``) in the always-on
top, which forces it to 0 while the lane's isolation enable is set.
``test_mode`` holds the clamps open.

6.1 Lane controls
-----------------

Lanes 2 and 3 share three controls, each driven from a ``clk`` register in
``cpr_pwr_ctrl``. The table below gives their sources.

============== ============================================================
Control        Value
============== ============================================================
clamps open    clamps-open request, ``pwr_sw_good`` at 1, no rail fault
clock enable   clocks-on request, and no rail fault
lane reset     core reset, or resets not released, or rail fault
============== ============================================================

The clamps-open and rail-fault registers have copies on both sides of the
lanes, so that no net from them crosses the lanes. Every copy loads the
same next value, which includes the ring reset, and therefore holds the
same value in every cycle. The copies and their loads are listed below.

==================== ================= ================================================
Register             Unit              Loads
==================== ================= ================================================
rail fault           ``cpr_pwr_ctrl``  combiner, noise estimator, EKF, lane controls
rail fault           ``cpr_out_stage`` presence bits of the port buffer
clamps open          ``cpr_pwr_ctrl``  ``update_hold``
clamps open          ``cpr_pwr_ctrl``  clamps of the innovations and scan outputs
clamps open          ``cpr_out_stage`` presence bits of the tags, queue and reads
clamps open          ``cpr_out_stage`` clamps of ``out_data``
==================== ================= ================================================

The isolation enable of every clamp is the inverse of its clamps-open
register, forced open by ``test_mode``. Each lane clock passes its own
``cpr_clock_gate`` on ``clk`` with its test enable tied to ``test_mode``.
The ring requests change one ``ring_clk`` cycle apart, which is more than
the two ``clk`` cycles of spread that their synchronizers add, so the core
sees them in the order that the sequencer set them.

6.2 Sequencer
-------------

The sequencer in ``cpr_pwr_ctrl`` runs on ``ring_clk``. It is started by
a write of CONTROL, runs the steps of the Embrasure-CPR Interface,
section 7, and holds the states below.

=============== ======================================================================
State           Action
=============== ======================================================================
full            idle, lanes 2 and 3 on
half            idle, lanes 2 and 3 off, ``pwr_sw_iso`` at 1 (ring reset state)
fault           idle, lanes 2 and 3 off after a rail fault, ``pwr_sw_iso`` at 0
down_transfer   asks for a settings transfer with the half rate and waits for it
down_settle     waits 3 cycles, so that the drain status has crossed
down_drain      waits until the drain status is 0
down_clamp      closes the clamps
down_clock      stops the clocks
down_reset      holds the resets
down_iso        raises ``pwr_sw_iso``
up_iso          lowers ``pwr_sw_iso``
up_wait         counts cycles with ``pwr_sw_good`` at 1, restarting at every 0
up_clock        starts the clocks
up_reset        releases the resets
up_clamp        opens the clamps, or returns to ``up_wait`` if ``pwr_sw_good`` is 0
up_transfer     asks for a settings transfer with the full rate and waits for it
=============== ======================================================================

The drain status is 1 while a valid block is in the west input registers,
while ``loop_busy`` is 1, while a full-rate valid block is in the lane
pipeline tags (section 7.2), or while the output FIFO holds a block.

The synchronized rail-fault latch moves the sequencer to the fault state
from full and from every state from down_transfer to down_iso and from
up_transfer, because the clamps are open or asked to open there, or a
fault latched as the clamps-open request falls reaches the sequencer in
the steps after down_clamp. The clamp, clock and reset requests fall at
that edge and ``pwr_sw_iso`` stays at 0. The settings transfer that the sequencer asked
for before the fault still completes. The fault state starts no sequence
while that transfer is outstanding or while the synchronized latch is 1,
so a new sequence never takes the old transfer's completion as its own.

6.3 Rail fault
--------------

``pwr_sw_good`` reaches the core through its own synchronizer. When the
synchronized value is 0 while the clamps are open, ``update_hold`` is 1 in
that cycle, and at its end the rail-fault latch sets, the clamps close,
the lane clock enable falls and the lane reset is asserted. The latch also
sets when the value is 0 while the clamps-open request is 1 but the clamps
have not yet opened. ``rail_fault``
is the latch. It clears only when the synchronized clamps-open request is
0 and the ring's copy of the latch has come back into ``clk`` through its
synchronizer (section 5.2). Every fault that the latch takes therefore
reaches the sequencer, which lowers the request in its fault state, so the
lanes return only through the full return sequence.

Innovations of lanes 2 and 3 that enter the combiner input registers
(c + 10) from the fall up to and including the edge at which
``rail_fault`` rises may be unknown. The oldest of them would update the
state at the edge that ends the ``update_hold`` cycle at the earliest. The combiner and the
EKF must keep all of them from the state, and must count lanes 2 and 3
absent while ``rail_fault`` is 1.

The output flow clears the lane 2 and 3 presence bits of every block in
flight while the clamps are closed, and of the two port buffer entries
while ``rail_fault`` is 1 (section 7).

6.4 Supply grid and bumps
-------------------------

The package sets the supply bumps on a 50 um grid, with 16 um pads on M9.
One column of sites stands over the east strip and the columns step west
from it, and five rows are centred on the die. Power and ground sites
alternate along every row and column. A power site whose pad lies wholly
over lanes 2 and 3 feeds ``VDD_SW``, and every other power site feeds
``VDD``, so the west column and the east strip take ``VDD`` over their
whole height. The middle row stands over the gap between the rails, and its
power sites over the lanes stay empty.

The top's share of the static drop is 2.1% of the supply (14.7 mV) at the
workload power, with each lane counted at its own sign-off power. The
drop is analysed with a lane's current taken in at the middle and the west
end of each of its M6 supply pins, so the lane grid's M7 straps stand on
those points, and the M8 and M9 mesh spreads the current to the bumps,
which lie up to 50 um apart along a rail. The straps of each rail are
given below.

========= =========== ========= ======================================================
Layer     Width (um)  Pitch     Placement
========= =========== ========= ======================================================
M7, lane  0.64        5.5043    on the lanes' M6 pins, first ``VDD`` strap 0.45 um into
                                the lane, ``VSS`` 0.896 um east of each ``VDD`` strap
M7, top   0.64        10.8      on the top's own M6 straps, over the whole core
M8        1.8         5.6       one strap of each rail per pitch, 1.0 um apart
M9        1.8         5.6       one strap of each rail per pitch, 1.0 um apart
========= =========== ========= ======================================================

The ``VDD_SW`` metal on M7 to M9 covers lanes 2 and 3 and the channel
between them. A gap of 2.0 um separates it from the ``VDD`` metal, and no
strap or via pad of either rail stands in the gap.

7 Output Flow
=============

7.1 Delay line control
----------------------

One set of registers drives the ``ctl_`` ports of all four lanes, so lanes
that leave reset are in step with the others. The write slot, whose ports
lie on the lanes' west edge, is a register of the top in the west column.
``cpr_out_stage`` drives the ports on the east edge. A 7-bit write slot
counts every cycle from the core reset. Its bit 0 is the bank and bits 6:1 the
word, and it is given with the block in port cycle P = c + 1. A read slot
counts in the same way from the output stage's reset, a cycle later, from
-11 (section 5.1.1). It runs 12 behind, and is given in port cycle R = c + 13
with ``ctl_dl_re`` set when the block is valid. The delay line then returns
the block written at the edge that ends P + 4 at the edge that ends
P + 13, which is L = 9 cycles later, on the bank opposite to the write at
that edge.

7.2 Block tags
--------------

The tags of each block travel in the top beside its data. The table below
gives the source of each tag and the cycle in which it joins.

============ ========== =================================================================
Tag          Cycle      Source
============ ========== =================================================================
valid        c          ``tag_valid``
rate         c          ``tag_rate``
lanes        c + 10     ``inn_valid`` of each lane after its clamp
gain         c + 15     ``post_gain``
noise        c + 15     ``post_noise``
============ ========== =================================================================

While the clamps of lanes 2 and 3 are closed, their presence bits are
cleared in every tag stage, in the gain and variance queue and in the reads
in flight, because their data can no longer pass the clamps.

7.3 FIFO and queue
------------------

The output FIFO of each lane and the 8-entry gain and variance queue in
the top share one write pointer and one commit pointer, each 4 bits with a
wrap bit. In cycle c + 13 a valid block takes the queue entry at the
write pointer, writes its presence bits there and is given
``ctl_fifo_we`` and ``ctl_fifo_waddr`` for port cycle c + 14. The lanes
write their FIFO entries at the edge that ends c + 15, and the gain and
variance from ``post_`` enter the queue entry at the same edge. The first
read of the entry returns in c + 17.

The block is dropped when the write pointer is 8 ahead of the commit
pointer, unless the oldest entry moves into the port buffer in the same
cycle. A drop suppresses the write in every lane. The drop count and the
drop sticky change two cycles later, in step with the block's ``post_``
values. The output stage registers the drop once, and the core side of
the ring node, which holds the count and the sticky bit beside the
history, registers it again.

7.4 Reads and port buffer
-------------------------

FIFO reads do not remove an entry, so the top reads ahead and commits an
entry only when it enters the port buffer. A read pointer walks from the
commit pointer to the write pointer and issues one read per cycle while
the port buffer's second entry is empty. The read is given as
``ctl_fifo_raddr`` in port cycle Q, and its data arrives through the
clamps in Q + 2, together with the queue entry that the read carries.

The port buffer has two entries, the port registers and a skid entry. An
arriving block is taken when the skid entry is empty. It goes to the port
registers if they are empty or being transferred, and to the skid entry
otherwise. When it arrives with the skid entry full it is refused. The
read pointer then returns to the commit pointer and the reads in flight
are cancelled, and the refused entry is read again later. No block is lost
and the order is kept.

The port registers load through ``cpr_clock_gate`` instances enabled by
``dm_ready`` or an empty port register, and the skid entry through gates
enabled by its own empty flag. The data selects depend only on registered
state, so ``dm_ready`` reaches only the gate enables and the valid flags,
and never the lanes. The data of an absent lane is forced to 0 between the
port registers and ``dm_data``.

8 History and Trace
===================

8.1 Log entries
---------------

``cpr_history`` writes one entry to each of two 256 x 64 SRAMs for every
``post_valid``, at the same address in both. The fields of each entry are
listed below.

============= ======= ========================================
SRAM          Bits    Field
============= ======= ========================================
state         19:0    ``post_phase``
state         39:20   ``post_drift``
state         55:40   ``post_gain``
state         59:56   ``post_lanes``
state         60      rate tag, 1 is half rate
state         63:61   0
innovation    17:0    ``post_inn_phase``
innovation    33:18   ``post_inn_gain``
innovation    49:34   ``post_noise``
innovation    63:50   0
============= ======= ========================================

8.2 Writing and freezing
------------------------

The SRAM inputs are registered from ``post_`` in cycle c + 15, and the
entry is written at the edge that ends c + 16. The address counts up from
0 after the core reset and wraps after 255. Logging is frozen while the
core copy of CONTROL.log_freeze, the drop sticky or the rail fault sticky
is 1. The freeze is sampled with the entry, so the dropped block is the
last entry written before a freeze by a drop.

8.3 Trace reads
---------------

A trace command is served only while logging is frozen, so a read never
meets a write. Otherwise it returns the error flag in the next cycle. A
served read registers the entry address into both SRAMs, reads them at
the following edge, and registers the selected word one cycle later, which
ends the action.

9 Floorplan
===========

The die is about 2:1, long east to west, and is sized at about 63% of the
routed cells and SRAMs of every level. The four lanes lie as horizontal
strips, ``u_lane0`` in the north and ``u_lane3`` in the south, so that the
switched rail covers one region. The main sizes are listed below, at N = 10
and from run r72 (release 1.3).

====================== ===================== ===============================
Item                   Size                  Origin
====================== ===================== ===============================
die                    454.36 x 220.32 um    100,104 um2, 2.06:1
lane strip             378.16 x 51.84 um     192 rows, 62% after synthesis
delay-line SRAM        41.58 x 46.80 um      64 x 320, written rule
SRAM channel           60 um                 FIFO and delay-line logic
channel between lanes  4.32 um               limit 12 um, track grid
west column            56.16 um              cells at 58%, least 40 um
east strip             20.03 um              its wires, least 20 um
====================== ===================== ===============================

The sizes follow from the area goal of at most 100,650 um2, which is 63%
of the 63,408 um2 of routed cells and SRAMs of every level at release 1.0
(four lanes of 9,172 um2 of cells and two 64 x 320 SRAMs each, and the
top's 9,748 um2 of cells and two 256 x 64 SRAMs). The lane keeps 192 rows,
which leave 18 rows over its 46.8 um SRAMs, so the die is
4 x 51.84 + 3 x 4.32 = 220.32 um high and the goal leaves 456.8 um of
width. The west column is sized from the top's west cells and the east
strip from its wires, which take the 335 east pins of each lane and the
1,280 bits of ``dm_data`` (at 12 um the router left shorts, run r41). The
lane takes the rest of the width. Synthesized at 62% of its core it is
378.16 um long, and it holds its routed cells and SRAMs at 67.2%, inside
the band of 58 to 68% in which a level closes. The die holds 63.5% of its
area in routed cells and SRAMs of every level. The top's own core is about
half full (50.9%), because the west column and the east strip are sized by
their wires and pins rather than by their cells.

Lanes and SRAMs stand on multiples of 0.432 um in x and 2.16 um in y, the
least common multiples of the site and the M5 pitch and of the row and the
M4 pitch, so that their M4 pins lie on the top's tracks. A net between the
west column and the east strip runs about 400 um, so every such signal
leaves a register and reaches one, and a register with loads on both sides
has a copy on each side. The channels between lanes 0 and 1 and between
lanes 1 and 2 hold rows for repeaters on ``VDD``, clear of the lanes'
halos and of the gap around the ``VDD_SW`` metal. Each net that crosses the
lanes has two repeaters there, and the clock tree reaches the east strip
through buffers there, so that the strip is clocked with the west column.
The channel between lanes 2 and 3 lies under ``VDD_SW`` and holds no rows.
The output stage in the east strip takes its reset from a register of its
own there (section 5.1.1), so that no reset net crosses the die to its
registers.

The west column holds the input registers along the west edge, the
feedback registers at its middle, the EKF in its centre with the two
history SRAMs, the ring node and power control at its north end, and the
scan pins of its chains and of the lanes at its south end. The east strip
holds the clamps of the lane data, the output stage with its skid buffer
and the demapper port registers, and the scan pins of its own chains at
the east end of the south edge. The ``eq_data`` bits of
lane l lie on the west edge across lane l's rows, and the ``dm_data`` bits
on the east edge in the same way. Lanes route on M1 to M6 with their supply
pins on M6. The top routes on M1 to M7, and M8 and M9 carry a mesh of each
rail, fed by bumps at a 50 um pitch interleaved per rail (section 6.4).

9.1 Spare cells
---------------

Both levels carry clusters of spare cells, so that a later change of a
few gates can be made in the metal layers alone. Every cluster holds the
same mix of RVT cells side by side in one row, as listed below. Each input
is tied low and each output is left open. The kit has no multiplexer, so
a select is made from the ``AO22`` and an inverter.

============ ====== ============ ==============================================
Cell         Count  Width (um)   Use
============ ====== ============ ==============================================
DFFHQNx1     2      1.080        flip-flop without scan pins
NAND2x1      3      0.324        two-input gate
NOR2x1       3      0.324        two-input gate
AND2x2       1      0.324        two-input gate
OR2x2        1      0.324        two-input gate
AO22x1       1      0.486        select, with an inverter
OA22x2       1      0.540        complex gate
XOR2x1       1      0.648        two-input gate
INVx1        2      0.162        inverter
BUFx2        1      0.270        buffer
TIELOx1      2      0.162        ties, each holding at most 16 of the 31 inputs
============ ====== ============ ==============================================

A cluster takes 7.344 um of a 0.27 um row, 1.983 um2. The clusters of
each region are listed below. Their area is 0.52% of the lane's
standard-cell area and 0.85% of the top's own in the layouts of release
1.3.

========== ============= ========= ============ ============ ================
Level      Region        Clusters  Least        Area (um2)   Rail
========== ============= ========= ============ ============ ================
cpr_lane   lane          24        16           47.59        the lane's
cpr_top    west column   32        24           63.45        ``VDD``
cpr_top    east strip    10        8            19.83        ``VDD``
========== ============= ========= ============ ============ ================

A lane's clusters take the lane's rail, which is ``VDD_SW`` in lanes 2
and 3, and the top's clusters are always on. The least counts are those
that the floorplan check accepts. No cluster stands in the places below.

* Over an SRAM or within 2 um of one. In the lane the keep-out runs over
  the whole core height, because the rows over its SRAMs hold no cells.
* In the 10 um band along the top's west edge, which holds the
  ``eq_data`` input registers. The top's worst setup paths run from those
  pins.
* In a channel between lanes, or in the east strip within 5 um of a
  channel's mouth. The channels hold only repeater rows (none between
  lanes 2 and 3), and the rows of the narrow east strip beside their
  mouths take the registers and repeaters of the nets that cross the
  lanes.

The clusters are made in the placement step, after the first global
placement and the stitching of the scan chains and before the timed
placement. Their places are found by k-means over the places of the
region's registers, so they lie closer together where the registers are
denser. Each cluster stands in the nearest row with room for all of it and
is fixed there. Each register of the region belongs to its nearest
cluster, and the cluster's flip-flops take the clock of which it holds the
largest share of the region's registers. The top's 295 ``ring_clk``
registers are a minority wherever they lie, and a vote by count put every
cluster of the top on ``clk`` (design review R6-7). The flip-flops are
made after the stitching and have no scan pins, so no chain reaches them
(section 10).

The spare gates and tie cells are kept from repair (dont_touch) from the
start. The flip-flops are kept only after the clock tree is built and
before the repair that follows it, because the tree builder moves each
sink onto a new leaf and stops on a sink that it may not touch. The
clock-tree step then stops the flow unless every spare flip-flop hangs on
a leaf of its own clock's tree.

The synthesized netlist holds no spare cell, and the placed and routed
design holds them all. No spare output drives a load, so equivalence of a
routed netlist with the RTL sees nothing observable in them. Their names
and the way a later change connects them are given in the Embrasure-CPR
Integration Notes, section 13.

The floorplan check holds the rules below on the layout of each level.

* The clusters of each region number at least the least count above and
  exactly the count that the layout settings give.
* Every cluster holds the mix above in one row, fixed, with every input on
  one of its own ties, no tie holding more than 16 inputs, every output
  open, and no flip-flop with scan pins or on a chain.
* No register lies more than 30 um from its nearest cluster. For a
  register in the band along the top's west edge, where no cluster may
  stand, its distance to the band's edge is not counted.
* Every cluster is on the rail of its region, and none stands in a
  keep-out.
* Every spare flip-flop hangs on a leaf of its clock's tree, and every
  clock of the level clocks at least one cluster.
* Within 20 um of the ring's 80 noise-setting registers stand at least 22
  spare two-input gates and 2 spare inverters, enough for a change the
  size of the ECO of release 1.2.
* The spare cells take at most 1% of the level's standard-cell area.

10 Test
=======

Scan chains are stitched by location after the first placement, each
within one rail, one clock and one region. A lane has 8 chains, the ``clk``
domain of the top 8 and the ``ring_clk`` domain 1. Of the top's ``clk``
chains, 5 lie in the west column and 3 in the east strip, which holds
3,015 of its 9,802 ``clk`` registers, and the east strip's chains take
``scan_in`` and ``scan_out`` bits 5 to 7 at the east end of the south edge,
so that no chain crosses the die. Shift runs at 100 MHz on both
clocks with ``scan_en`` and ``test_mode`` at 1. No chain ends on a
synchronizer's first stage, and ``test_mode`` holds the clamps open so that
the chains of lanes 2 and 3 can be shifted. The spare flip-flops of section
9.1 have no scan pins and lie on no chain.
