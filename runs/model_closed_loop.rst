..
   ---------------------------------------------------------------------------
   model_closed_loop.rst
   Closed-loop runs of the tracking model
   ---------------------------------------------------------------------------

=====================================
Closed-loop Runs of the Tracker Model
=====================================

1 Runs
======

The bit-exact model was run in closed loop from reset on the channel model
(random dual-polarization 16QAM, Wiener phase noise, frequency offset, 10%
sinusoidal gain drift over 10 us, white noise, 8-bit quantization). Each
run takes 100,000 blocks at one block per cycle. The settings were
p_init = 8192, q_drift = 1, q_gain = 4, r_floor = 16, and q_phase = 14544
at 100 kHz (7272 at 50 kHz). The commands are listed below.

======== ==================================================================
Run      Command
======== ==================================================================
A        ``python3 model/closed_loop.py``
B        ``python3 model/closed_loop.py --gap 0.05 --seed 2``
C        ``python3 model/closed_loop.py --offset 2e6``
D        ``python3 model/closed_loop.py --linewidth 50e3 --snr 20``
E        ``python3 model/closed_loop.py --offset 100e6 --ramp 90000
         --ramp-start 5000``
======== ==================================================================

The script prints the figures below. Run A is the case of the largest
noise settings.

::

    channel   linewidth=100000 Hz offset=0 Hz ramp=0 blocks from 10000 snr=16.0 dB gap=0.00 seed=1
    blocks    100000
    acquire   69 blocks
    rms       5.78 degrees after block 10000
    slips     0

2 Results
=========

The rms error is that of the broadcast phase that derotated each block,
taken modulo a quarter turn from block 10,000 on. A slip is a change of
the quarter turn of the 256-block mean error. The results of the final
settings are listed below.

====== =========== ====== =============== ====== ========= ========= ======
Run    Linewidth   SNR    Offset          Gaps   Acquired  Rms (deg) Slips
====== =========== ====== =============== ====== ========= ========= ======
A      100 kHz     16 dB  0               0      69        5.78      0
B      100 kHz     16 dB  0               5%     23        5.37      0
C      100 kHz     16 dB  2 MHz           0      797       5.87      1
D      50 kHz      20 dB  0               0      55        3.65      0
E      100 kHz     16 dB  0 to 100 MHz    0      69        21.0      lost
====== =========== ====== =============== ====== ========= ========= ======

3 Cause and Fix
===============

The first settings lost lock at once (26 degrees rms, the value of a
uniform error within a quarter turn). The covariance takes one step per
256-block interval, so the second step set the drift gain near 1 and held
it for a whole interval. The lane detector measures the residual phase with
a gain error of several percent, because it assumes ``E|d|^2 = 10`` for
every block. With the broadcast predicted 14 blocks ahead, that error
closed a second loop through the drift estimate, whose gain exceeded one.
Fixed-gain runs showed that a drift gain of 0.01 holds lock at 100 kHz and
16 dB while 0.015 does not.

The fix has four parts. The drift gain is limited to 1/128. The initial
drift variance is p_init x 2^12, so that the Riccati steps approach the
steady drift gain from below. The covariance is predicted before the gain
is computed, so the first interval already has the drift coupling. The
coefficients reset to a phase-only set (k_p = 1/2), so the loop tracks from
the first block instead of waiting for the first gain step. Phase
innovations also wrap at a quarter turn, because a decision-directed
measurement is known only to that. The figures of run A before and after
are listed below.

==================================== ============ ======= ========
Settings                             Rms (deg)    Slips   Blocks
==================================== ============ ======= ========
first, no drift gain limit           25.65        84      5,000
drift gain limit 1/4                 25.98        984     20,000
final                                5.78         0       100,000
==================================== ============ ======= ========

4 Open Points
=============

Run E loses lock near 20 MHz. With q_drift = 1 the steady drift gain is
about 0.005, and a ramp of 1.3 MHz per microsecond drags the prediction out
of the detector's linear range of about 15 degrees. Larger q_drift did not
help within the drift gain limit. From reset, a static offset of 2 MHz is
acquired (run C), and 3 MHz is not, at 16 dB nor at 30 dB (26 degrees rms
over 10,000 blocks, 100 kHz linewidth). A 100 MHz
offset is tracked once the drift is known: fixed gains k_p = 0.7 and
k_d = 0.005 gave 4.9 degrees at 100 kHz and 16 dB with the drift preset.
Acquisition of large offsets needs an aid that this design does not have.

Each figure comes from one seed. The slip count rests on a 256-block mean
and misses a slip that returns within that window. Half-rate runs were not
made.
