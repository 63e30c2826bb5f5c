..
   ---------------------------------------------------------------------------
   design_review.rst
   Review findings against the plan and their cover
   ---------------------------------------------------------------------------

=====================================
Embrasure-CPR Design Review Findings
=====================================

1 Scope
=======

The plan was reviewed against the requirements alone, by reading that
followed ordinary traffic, limits, errors and mode changes, and by
recomputing its budgets. Each finding gives a failing case that was worked
through the plan. The fix is now part of the specification. A second set of
cases (R2) was found later by reading the plan and the requirements without
running anything, and is entered in the same form.

2 Findings
==========

The table below lists each finding, its severity, the fix and the test or
run that covers it. Bench runs are named by their plusargs in the
testbench's test plan. A run marked as planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - With the innovation applied 13 blocks after the state that made it,
       the phase error loop e(n+1) = e(n) - K e(n-12) goes unstable at
       K = 0.126, while a 100 kHz linewidth at 16 dB over 32-symbol blocks
       gives a Kalman phase gain near 0.68.
     - serious
     - Delayed-state (Smith predictor) EKF in its own time, with a
       two-block look-ahead update (specification 3.3).
     - Closed-loop model runs at the largest noise settings and from reset,
       rms phase error and cycle slips over 100,000 blocks (run record
       model_closed_loop). Bench run ``test=loop`` measures the loop at the
       ports.
   * - DR-2
     - The phase advanced by M times the drift on every cycle, so one idle
       cycle at a 100 MHz offset jumped the phase by 30.6 degrees, past the
       16.9 degree decision margin of a 16QAM corner point.
     - serious
     - Drift is per block and the phase advances only on valid blocks. The
       broadcast prediction counts only valid blocks in flight.
     - Bench run with 5% random gaps in ``eq_valid`` at a large offset,
       checked block by block against the model.
   * - DR-3
     - With drift per symbol, a change to half rate halved the predicted
       advance per block and the loop slipped within three blocks. The rate
       also reached M, lane presence, clamps and output on different
       blocks.
     - serious
     - Drift per block is independent of the rate. The input stage tags
       each block with its rate and every later unit follows the tag.
       Rate changes are made with the input idle.
     - Bench run full to half to full in mid-traffic at a large offset,
       bit-exact against the model.
   * - DR-4
     - After lanes 2 and 3 return from reset, their empty FIFOs join block B
       with block B-5 of lanes 0 and 1 that still hold a backlog.
     - serious
     - The top drives delay-line addresses, banks, FIFO pointers and drops
       for all lanes over ``ctl_``. Lanes hold data only.
     - Bench overflow run with block indices carried in the symbols. All
       four slices of every output block must carry the same index.
   * - DR-5
     - A rail fall without the sequence reached the state through 14 to 27
       cycles of synchronizers, after unknown innovations had entered the
       combiner.
     - serious
     - ``pwr_sw_good`` is also synchronized straight into ``clk``. A fall
       with the clamps open closes them, flushes lanes 2 and 3 from the
       combiner stages, marks them absent in the blocks in flight and sets
       a sticky fault.
     - Four-state bench run with ``pwr_sw_good`` dropped without a ring
       write. State, ``eq_phase``, ``eq_drift`` and ``dm_lanes`` never go
       unknown.
   * - DR-6
     - A core reset during a ring read cleared the held word and shortened
       the acknowledge, so the ring sent zero as a valid word.
     - serious
     - The core side of the handshake is cleared only by the request
       falling or by the ring reset. An access that overlaps a core reset
       is answered with error status.
     - Bench reset run sweeps ``rst_n`` through every ``clk`` cycle of a
       status read and a trace read.
   * - DR-7
     - A trace read of 512 words takes 15 us while the log wraps every
       218 ns, so the trace mixed about 70 windows.
     - minor
     - Logging stops when frozen by the ring, on a drop or on a rail
       fault. Trace reads are served only while frozen, and a read while
       logging runs returns error status.
     - Bench trace run reads the frozen log and checks that entries are
       consecutive in the model's log, and that a read while logging
       returns the error.
   * - DR-8
     - Lane strips of 41 um could not hold the 46.8 um SRAM, and a 305 um
       strip held a lane at 74% before scan and hold repair.
     - serious
     - Each level is placed at about 63% of its own core. Lanes are about
       353 um by 47 um with 4 um channels. The die is about 413 um by
       206 um.
     - The floorplan check reads each level's utilization, pin sides and
       channel widths from its placed DEF. ``signoff run --early`` checks
       placement on it. Both run in CI.
   * - DR-9
     - With interleaved bumps at a 50 um pitch the top's drop scaled to
       2.4% with pad-sized feeds and 5.1% with one point per bump, against
       a 1.8% share.
     - serious
     - The 2.4% at workload power is shared as 2.0% for the top and 0.4%
       for a lane. M8 and M9 straps are sized by a drop analysis before
       placement, and bumps are fed as pad-sized sets of points.
     - Planned: the grid drop analysis at the floorplan, then sign-off's IR
       check at the top with the real bump sites as power sources.
   * - DR-10
     - Fanning ``dm_ready`` out to about 2,100 skid-buffer enables takes
       about 360 ps of the 390 ps left after the 385 ps budget.
     - minor
     - The skid buffer's registers load through clock gates that
       ``dm_ready`` enables.
     - Planned: slow-corner ``dm_ready`` paths in sign-off timing of the
       top. Placed timing of the top reports them now.
   * - R2-1
     - The return to full rate never lowered ``pwr_sw_iso``, so the board
       could cut the rail under live lanes, or both sides waited forever.
     - serious
     - Lowering ``pwr_sw_iso`` is the power-on request. Lane clocks start
       only after ``pwr_sw_good`` has stayed high for longer than the
       board's worst turn-off response (interface, power sequencing).
     - Bench run with a regulator model that turns off slowly, asking for
       full rate before it acts.
   * - R2-2
     - A ring reset in full-rate traffic returned the rate to half, so
       full-rate blocks were processed as half-rate blocks.
     - serious
     - The core keeps its rate copy through a ring reset. Only the clamps
       close, and blocks keep M = 4N with lanes 2 and 3 absent.
     - Bench reset run with a ring reset in full-rate traffic.
   * - R2-3
     - After a core reset, blocks were accepted before the settings had
       been reloaded from the ring.
     - serious
     - The reload is part of the core reset. ``eq_valid`` is ignored until
       the rate and noise settings are loaded, within a stated time.
     - Bench reset run sends blocks from the first cycle after reset ends.
   * - R2-4
     - A short dip of ``pwr_sw_good`` could reopen the clamps on lanes that
       had never been reset.
     - serious
     - The fault is latched. Clamps stay closed and lanes 2 and 3 stay in
       reset until the ring runs the complete return sequence.
     - Bench rail-fault run with a 100 ns dip.
