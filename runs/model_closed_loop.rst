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

4 Drift Preset at N = 10
========================

N changed to 10, and the loop could not acquire an offset of 3 MHz from
reset. The ring register DRIFT_INIT now seeds the drift of the filter
(Specification, section 3.3.3). The scaling weights follow N, the scale of
a block is taken when it is summed, and the update is held in carry-save
form. None of these changes the filter's arithmetic beyond that timing of
the scale. The runs were repeated at N = 10 with the model before and after
the change, using ``--preset HZ`` for the preset, as in the example below.

::

    python3 model/closed_loop.py --offset 100e6 --preset 80e6

The figures of seed 1 are listed below, with those of seeds 2 and 3 after
them where the run was repeated.

=============== ============ ============== ==================== ================
Offset          Preset       Before         After, rms (deg)     After, slips
=============== ============ ============== ==================== ================
0               0            lost           lost, 5.96, 5.86     lost, 1, 0
0, 5% gaps      0            5.81, 1 slip   5.80                 1
0, 50 kHz 20 dB 0            3.64, 0 slips  3.64                 0
2 MHz           0            lost           lost                 lost
3 MHz           0            lost           lost                 lost
3 MHz           3 MHz        no register    lost, 5.96, 5.65     lost, 680, 0
3 MHz           2.4 MHz      no register    6.32                 10
20 MHz          0            lost           lost                 lost
20 MHz          20 MHz       no register    lost, 5.96, 5.58     lost, 660, 0
20 MHz          16 MHz       no register    lost                 lost
100 MHz         100 MHz      no register    lost, 5.96, 5.61     lost, 1, 0
100 MHz         80 MHz       no register    5.94, lost, 5.62     5947, lost, 5794
0 to 100 MHz    0            lost           10.31                6515
=============== ============ ============== ==================== ================

With the preset at the true offset, 3, 20 and 100 MHz track as well as no
offset, and the first 64-block run within 10 degrees starts at the first
block for seeds 1 and 2. At 80% of the offset, the residual of 0.6 MHz is
acquired within 15 blocks, while the residuals of 4 MHz and 20 MHz are not
acquired, or only after thousands of slips. The preset must therefore come
within about 2 MHz of the true offset, as the acquisition range from reset
predicts.

A faster drift gain early after reset was tried and not kept. Initial drift
variances of p_init x 2^20 and 2^24 in place of 2^12 kept the drift gain at
its limit for several intervals and lost lock even without an offset
(10.6 and 26.1 degrees over 60,000 blocks at N = 8, against 5.78). Reset
coefficients with a drift gain of 1/128 or 1/256 slipped at 3 MHz as
before.

5 Open Points
=============

Seed 1 loses lock near block 8,000 without any offset at N = 10, before
and after the change, where the same seed held at N = 8. Seeds 2 and 3
hold. The margin of the loop at N = 10 is therefore thin, and runs of more
seeds are needed before the settings are fixed.

At N = 8, run E lost lock near 20 MHz. With q_drift = 1 the steady drift
gain is about 0.005, and a ramp of 1.3 MHz per microsecond drags the prediction out
of the detector's linear range of about 15 degrees. Larger q_drift did not
help within the drift gain limit. From reset, a static offset of 2 MHz is
acquired (run C), and 3 MHz is not, at 16 dB nor at 30 dB (26 degrees rms
over 10,000 blocks, 100 kHz linewidth). The drift preset of section 4 is
the aid for larger offsets.

Most figures come from one seed. The slip count rests on a 256-block mean
and misses a slip that returns within that window. Half-rate runs were not
made.
