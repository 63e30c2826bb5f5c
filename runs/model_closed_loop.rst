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
sinusoidal gain drift over 10 us, white noise, 8-bit quantization) at
N = 10. Each run takes 100,000 blocks at one block per cycle unless a
shorter run is named. The settings were p_init = 8192, q_drift = 1,
q_gain = 4, r_floor = 16, and q_phase = 14544 at 100 kHz (7272 at 50 kHz).
None of them was changed for the runs below. The commands are listed
below, where S is the seed.

======== ==================================================================
Run      Command
======== ==================================================================
A        ``python3 model/closed_loop.py --seed S``, S = 1 to 18
B        ``python3 model/closed_loop.py --gap 0.05 --seed S``, S = 1 to 10
C        ``python3 model/closed_loop.py --offset 2e6``
D        ``python3 model/closed_loop.py --linewidth 50e3 --snr 20``
E        ``python3 model/closed_loop.py --offset 100e6 --ramp 90000
         --ramp-start 5000``
F        ``python3 model/detector_curve.py``
G        ``python3 model/closed_loop.py --half --seed S``, S = 1 and 2
H        ``python3 model/closed_loop.py --snr 14 --seed S``, S = 1 to 3
I        ``python3 model/closed_loop.py --linewidth 150e3 --seed S``,
         S = 1 to 3
J        ``python3 model/closed_loop.py --blocks 1000000 --seed S``,
         S = 1, 3 and 5, and with ``--gap 0.05``, S = 1, 2 and 4
======== ==================================================================

Runs A and B are the cases of the largest noise settings. Seeds 1 to 5 are
the seeds of the acceptance of the loop at N = 10, and the other seeds
were run afterwards as a check. Run G is at half rate, and runs H, I and J
go beyond the largest noise settings and the run length to show the
margin. The script prints the figures below for run A, seed 1.

::

    channel   linewidth=100000 Hz offset=0 Hz ramp=0 blocks from 10000 snr=16.0 dB gap=0.00 seed=1
    blocks    100000
    acquire   484 blocks
    rms       5.34 degrees after block 10000
    slips     0 after block 10000, 0 from acquisition

2 Results
=========

The rms error is that of the broadcast phase that derotated each block,
taken modulo a quarter turn from block 10,000 on. A slip is a change of
the quarter turn of the 256-block mean error, counted from the
acquisition to the end of the run. The results are listed below.

====== =========== ====== =============== ====== ====== ========= =========== ======
Run    Linewidth   SNR    Offset          Gaps   Seeds  Acquired  Rms (deg)   Slips
====== =========== ====== =============== ====== ====== ========= =========== ======
A      100 kHz     16 dB  0               0      1-5    0-484     5.34-5.42   0
A      100 kHz     16 dB  0               0      6-18   15-91     5.28-5.48   0
B      100 kHz     16 dB  0               5%     1-5    0-484     5.22-5.30   0
B      100 kHz     16 dB  0               5%     6-10   14-81     5.21-5.34   0
C      100 kHz     16 dB  2 MHz           0      1      653       5.36        0
D      50 kHz      20 dB  0               0      1      0         3.72        0
E      100 kHz     16 dB  0 to 100 MHz    0      1      484       5.55        0
G      100 kHz     16 dB  0, half rate    0      1-2    0-39      5.48-5.50   0
H      100 kHz     14 dB  0               0      1-3    0-484     5.46-5.54   0
I      150 kHz     16 dB  0               0      1-3    22-871    6.49-6.57   0
J      100 kHz     16 dB  0               0      1,3,5  25-484    5.35-5.36   0
J      100 kHz     16 dB  0               5%     1,2,4  0-484     5.23-5.24   0
====== =========== ====== =============== ====== ====== ========= =========== ======

Run J takes 1,000,000 blocks, and its rms error is taken from block 10,000
to the end.

On seed 1 the error stays within 20 degrees from the first block, but its
first run of 64 blocks within 10 degrees starts only at block 484.

3 Drift Gain and Reset Coefficients
===================================

The first settings, at N = 8, lost lock at once (26 degrees rms, the value
of a uniform error within a quarter turn). The covariance takes one step
per 256-block interval, so the second step set the drift gain near 1 and
held it for a whole interval. The drift gain is now limited to 1/128, the
initial drift variance is p_init x 2^12, the covariance is predicted before
the gain is computed, and the coefficients reset to a phase-only set
(k_p = 1/2). The figures of run A, seed 1, at N = 8 before and after are
listed below.

==================================== ============ ======= ========
Settings                             Rms (deg)    Slips   Blocks
==================================== ============ ======= ========
first, no drift gain limit           25.65        84      5,000
drift gain limit 1/4                 25.98        984     20,000
final                                5.78         0       100,000
==================================== ============ ======= ========

4 Loss of Lock at N = 10
========================

4.1 Cause
---------

At N = 10, run A lost lock on seeds 1, 4 and 5, near blocks 8,000, 16,300
and 10,800, and seed 2 slipped once. From reset, 2 MHz was not acquired.
The loss does not come from the gain error of the detector. The decision
energy of a block varies by 6.4% rms around 10 per sample, and the
broadcast gain was 1% to 3.5% below the channel's. Two trial copies of the
model, one that divided the phase sum by the block's own decision energy
and one that took atan(S_im / S_re), still lost lock on seeds 1 and 4
(seed 1 at blocks 8,101 and 8,108), and neither was kept.

The cause is the response of the decision-directed detector to the phase
error, which run F measures with the phase held fixed. The 16QAM decisions
of the middle ring (``|d|^2`` = 10) fail from about 10 degrees on, and each
wrong decision adds a term of the wrong sign. The detector's output peaks
at 7.4 degrees for an error of 11 degrees and falls to zero near 25
degrees. The broadcast phase is predicted 15 blocks ahead, and over that
time 100 kHz of linewidth alone gives 5.2 degrees rms. On seed 1 the loop
ran at 5.2 to 6.0 degrees rms before the loss, against a detector that
holds only to about 11 degrees. The drift estimate had wandered to 418
units per block (0.14 degrees per block) at block 8,000. The error then
passed 20 degrees, where the detector returned only -2.6 degrees on
average, and the loop did not recover.

A second fault appeared once the detector was changed. From reset at
-3 MHz the loop settled with its two look-ahead chains a quarter turn
apart, so the broadcast phase alternated between two quadrants from block
to block (errors of -1.3, 90.0, -3.0 and 87.8 degrees at block 5,000 of
seed 1). The phase innovations wrapped at a quarter turn, so neither chain
could see the other's quadrant.

4.2 Fix
-------

The lane's phase detector now uses only the samples of the inner and
outer rings (Specification, section 2.5). The ring is chosen from the
squared magnitude of the sample before derotation, against limits midway
between the rings, and the point is given by the signs of the derotated
components. These points lie on the diagonals, so the detector needs no
16QAM decision, and its output keeps rising with the error to about 35
degrees. Half of the samples enter the sum on average, with ``|q|^2`` = 2
or 18, so Y_NUM doubles to 2^44 / (20 pi N). The measurement noise R_p keeps its formula and is
thus four times the earlier value, twice what white noise alone gives the
new detector. The rest of the lane and the combiner are unchanged, and the
loop stays at 15 cycles. Run F before and after the change gives the lines
below.

::

    error (deg)   before: mean v (deg)  spread (deg)   after: mean v (deg)  spread (deg)
              0                   0.01          0.68                 -0.03          1.89
              8                   6.50          0.95                  8.16          2.36
             11                   7.44          1.15                 11.08          2.68
             20                   2.27          1.38                 17.53          3.91
             25                  -0.35          1.14                 21.45          4.63
             35                   1.38          1.14                 27.40          6.16

The phase innovations of the filter are now taken over the whole turn and
limited to a quarter turn (sat18 of wrap20). The runs of seeds 1 to 5,
with and without gaps, gave the same figures with either form. The bench runs ``test=half`` and ``test=rate`` fail
against the new cases when the RTL wraps at the quarter turn.

The figures of runs A and B before and after the change are listed below.
Before is the model at the start of this change, run by the same script.

====== ====== ====================== ====================== ================
Run    Seed   Before, rms (deg)      After, rms (deg)       Slips, before
                                                            and after
====== ====== ====================== ====================== ================
A      1      26.10                  5.34                   22,355 and 0
A      2      5.96                   5.42                   1 and 0
A      3      5.86                   5.40                   0 and 0
A      4      24.91                  5.40                   30,298 and 0
A      5      25.93                  5.41                   66,073 and 0
B      1      26.19                  5.22                   87,584 and 0
B      2      5.80                   5.30                   1 and 0
B      3      5.52                   5.28                   0 and 0
B      4      9.81                   5.26                   3,404 and 0
B      5      25.72                  5.28                   17,113 and 0
====== ====== ====================== ====================== ================

5 Drift Preset and Acquisition
==============================

The ring register DRIFT_INIT seeds the drift of the filter (Specification,
section 3.3.3), given with ``--preset HZ`` as in the example below. The
runs of the preset were repeated with the new detector, for seed 1 and
for seeds 2 and 3 where the earlier record had them. Before is the figure
of the earlier record.

::

    python3 model/closed_loop.py --offset 100e6 --preset 80e6

=============== ============ ================== ==================== ========
Offset          Preset       Before, slips      After, rms (deg)     Slips
=============== ============ ================== ==================== ========
0, 50 kHz 20 dB 0            0                  3.72                 0
2 MHz           0            lost               5.36                 0
3 MHz           0            lost               5.34                 0
3 MHz           3 MHz        lost, 680, 0       5.34, 5.43, 5.37     0, 0, 0
3 MHz           2.4 MHz      10                 5.34                 0
20 MHz          0            lost               lost                 lost
20 MHz          20 MHz       lost, 660, 0       5.34, 5.43, 5.38     0, 0, 0
20 MHz          16 MHz       lost               5.34                 0
100 MHz         100 MHz      lost, 1, 0         5.34, 5.42, 5.36     0, 0, 0
100 MHz         80 MHz       5947, lost, 5794   lost, lost, lost     lost
0 to 100 MHz    0            6515               5.55                 0
=============== ============ ================== ==================== ========

The acquisition range was measured with runs of 20,000 blocks (``--blocks
20000``) at 100 kHz and 16 dB. From reset, static offsets of +-8 MHz were
acquired on seeds 1 to 3 within 1,382 blocks and +9 MHz on seed 1 at
block 1,020. Neither -9 MHz on seed 1, +-9 MHz on seeds 2 and 3, nor
+-10 MHz on seed 1 was acquired. With the preset at 100 MHz less the
residual, residuals of +-6 and +-8 MHz were acquired within 930 and 1,218
blocks, and +-10 MHz was not. The preset must therefore come within
8 MHz of the true offset, as the acquisition range from reset predicts.

6 Open Points
=============

The residual of 20 MHz at a preset of 80% of 100 MHz, which seed 1
acquired after 5,947 slips before the change, is now not acquired on any
of seeds 1 to 3 within 100,000 blocks. It lies outside the range of
section 5 in both cases.

The new detector spreads its output more than the decision-directed one
(1.89 against 0.68 degrees rms at no error and 16 dB, run F), so run D at
50 kHz and 20 dB reads 3.72 degrees against 3.64 before. The ring limits
were not varied, and SNR below 14 dB was not run.

Most rows of section 5 rest on one seed, and the acquisition range on
runs of 20,000 blocks. The slip count rests on a 256-block mean and misses
a slip that returns within that window. Half rate was run only without an
offset.
