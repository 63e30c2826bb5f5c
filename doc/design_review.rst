..
   ---------------------------------------------------------------------------
   design_review.rst
   Review findings against the architecture and their cover
   ---------------------------------------------------------------------------

=====================================
Embrasure-CPR Design Review Findings
=====================================

1 Scope
=======

The architecture was reviewed against the requirements alone, by reading
that followed ordinary traffic, limits, errors and mode changes, and by
recomputing its budgets. Each finding gives a failing case that was worked
through the architecture. The fix is now part of the specification. A
second set of cases (R2) was found later by reading the architecture and
the requirements without running anything, and is entered in the same
form. A third set (R3) was
found by reading the design at RTL freeze, with its layouts and sign-off
reports, and each of its fixes names the finding in its commit. A fourth
set (R4) was found by reading the layouts and hand-off of release 1.0
against the specification. Its fixes belong to release 1.1, come after the
freeze, and are entered in the same way. A fifth set (R5) was found by
reading the ECO of release 1.2, which changed the reset values of the
five noise settings on the routed top of release 1.1, with the testbench
of release 1.1 and the rebuild of its base. The base RTL stayed frozen in
release 1.2, so some fixes waited for a later base. The results of their
tests are given in the ECO's run record eco_noise_defaults and in the
record of release 1.2, release_1_2. Release 1.3 is that later base, built
from its RTL, and closes R5-7 and R5-8. A sixth set (R6) was found by
reading the changes of release 1.3 (the ECO folded into the base and
removed, the wrapped reset select and the spare cells) against the flow,
the kit and the checks. R6-7 to R6-11 were found on the first layouts
with spare cells and their trial sign-off, and R6-12 on that trial's
mutants. Their tests are run in the release run of release 1.3. A seventh
set (R7) was found by reading the targets of release 1.4, which recovers
the power and area of the hold buffers, against the breakdown of release
1.3 at the workload. Release 1.4 is a new base built from the RTL, and
its release run covers R7. An eighth set (R8) was found by driving the
ports of release 1.4 against the specification and the interface: a drift
preset in traffic, rail faults during power sequences, and ring resets
alone in traffic and at power-up. Release 1.5 is a new base built from
the mended RTL, and each finding has a run of the testbench and a patch
in ``tests/faults/`` that puts the fault back, on which that run fails.
A ninth set (R9) was found the same way on release 1.5: a rail fault just
before the clamps close on entry to half rate. Release 1.6 is a new base
of the top built from the mended RTL, and the checks of R8 and R9 stand
as phases of the twelve runs of the main testbench.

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
   * - R3-1
     - At N = 10, 100 kHz and 16 dB with no offset, the model lost lock on
       seeds 1, 4 and 5 and slipped once on seed 2, and from reset it did
       not acquire 2 MHz, so DR-1 was not closed. The 16QAM
       decision-directed detector's output peaks at 11 degrees of error
       and falls to zero near 25 degrees, while the 15-block prediction
       leaves about 5.4 degrees rms. Normalizing by the block's decision
       energy did not help. Innovations that wrapped at a quarter turn also
       let the two look-ahead chains settle a quarter turn apart.
     - serious
     - The lane's phase sum takes only inner-ring and outer-ring samples,
       classed from the input magnitude (Specification, section 2.5), and
       phase innovations are limited after a 20-bit wrap (section 3.3.1).
       The loop stays at 15 cycles.
     - Closed-loop runs of the tracker model, sections 2, 4 and 5: seeds 1
       to 5 with and without 5% gaps over 100,000 blocks with no slip, and
       the acquisition ranges. Bench runs ``test=half`` and ``test=rate``
       fail with the quarter-turn wrap, ``test=workload`` with a shifted
       ring limit. Model tests of the ring class and phase term.
   * - R3-2
     - The generated 64 x 320 delay-line SRAM kept the 33.25 x 46.80 um
       footprint of the kit's 64 x 256 macro, while its Liberty gave
       1,896.8 um2. Eight of the ten SRAMs were understated in the lane,
       the die and every utilization figure.
     - serious
     - A word wider than 256 bits keeps the 0.12988 um bit pitch of the
       kit's 256-bit macros, rounded up to whole sites: 41.580 x 46.800 um
       at N = 10. The Liberty area is the footprint (SRAM document,
       section 3.2).
     - The view check fails on a Liberty area that differs from the
       footprint, seen with the old area. The lane's floorplan reads the
       new footprint.
   * - R3-3
     - The die was 467.3 x 202.5 um (2.3:1), and the SRAMs of R3-2 would
       have made it about 484 um long. The top's own core was 48.9% full,
       because its sides had been widened to keep its logic off the lanes.
     - serious
     - Lanes of 192 rows (51.84 um) by 355.27 um, the top's column and
       strip sized from their cells at 58%, the strip at least 20 um for
       its wires. Die 431.46 x 220.32 um (1.96:1), 95,059 um2, 66.6% full
       with every level's routed cells and SRAMs.
     - The floorplan check holds the die's utilization (58 to 68%) and
       aspect ratio (1.8 to 2.2) and reports the top's own core. Sign-off
       holds the die area to its goal.
   * - R3-4
     - Sign-off counts a hardened block at its own run's power, and the
       lane's run had none, so the top's 34.3 mW and its 1.06% drop left
       out the four lanes. The top's power report lists u_lane0 to u_lane3
       at 0 W.
     - serious
     - With each lane at its sign-off power of 34.7 mW, sign-off read
       2.4%, 2.6% and 2.8% on VDD, VDD_SW and VSS against 2.0% (run r46).
       The floorplan estimate now takes the lanes' power and sign-off's
       resistance of M8 and M9. Bumps stand on a 30 um pitch, M7 is at
       its widest legal 0.64 um and M8 and M9 1.8 um, which brings the
       estimate from 12.1, 10.7 and 10.9 mV to 9.1, 3.4 and 5.5 mV.
     - The floorplan drop estimate of the top with the lanes' power, and
       sign-off's power and drop checks at the top, which count each lane
       at its own run's power once that run passes.
   * - R3-5
     - A block at the port in the cycle before the reload's settings
       transfer landed was accepted with the rate before the transfer,
       while the model tagged it with the new rate, and no bench run sent
       a block in the first cycle after a core reset.
     - serious
     - A block is accepted when acceptance is on in its own port cycle and
       takes that cycle's rate (Specification, section 5.4). The west input
       registers take the acceptance flag beside ``eq_valid``.
     - Model test of the acceptance rule, which fails on the old rule.
       Bench reset run with ``eq_valid`` high through the core reset and
       in the first cycles after it.
   * - R3-6
     - The bench did not check the block in flight when the rail falls,
       so a power-control mutant that held the update off survived.
     - minor
     - The rail run drops ``pwr_sw_good`` in a chosen core cycle and stays
       exact across the fault, and no block may leave with lanes 2 or 3
       from the fifth edge after the fall.
     - Bench rail run. Sign-off's mutants: 20 of 20 control mutants of the
       top caught, against 19.
   * - R3-7
     - The flow's report of the routed top read -4.8 ps where sign-off
       passed with +1.2 ps. The layout tool's extraction gave 14% more net
       capacitance than the extractor that sign-off runs, and its delay of
       some arcs differs by up to 7 ps.
     - minor
     - The final parasitics are extracted with the extractor and rules
       that sign-off uses, from the final DEF, and the repair on the
       routed database aims 5 ps over the bar.
     - The flow's final reports of both levels and sign-off's slack check
       on the same layouts.
   * - R3-8
     - The power intent gave the 640 ``out_data`` clamps of lanes 2 and 3
       the enable ``upper_iso_n``, while they take ``data_iso_n`` from the
       output stage.
     - serious
     - A second isolation strategy covers those clamps with their own
       enable.
     - The power intent check reads the UPF on the routed top and compares
       every clamp's enable with the netlist. A UPF that leaves lane 3's
       scan clamps out is seen to fail.
   * - R4-1
     - The specification sets the supply bumps at a 50 um pitch, but the
       top's layout settings placed them at 30 um and the integration notes
       handed off 16 um pads on a 30 um grid, with the difference listed
       nowhere. A package built to the specification misses most of the
       handed-off sites, and the grid had been sized for bumps that the
       package does not give.
     - serious
     - Bumps at 50 um, and the top's M7 to M9 sized at that pitch from a
       drop estimate that matches sign-off (specification 6.4).
     - The floorplan check holds the pitch, the alternation and the rail
       of every site, and fails the 30 um sites of release 1.0
       (``make bump-check-bad``). Sign-off's power and drop checks of run
       r61g.
   * - R4-2
     - The output stage takes its reset from a register of its own in the
       east strip, released one cycle after the core reset, to take the
       reset crossing of runs r55 and r58 off the die. With the read slot
       still reset to -12 it then runs 13 behind the write slot, which
       stays on the core reset in the west column. The read meets the
       write on the same single-port bank in every cycle, the write takes
       the port, and ``dm_data`` is wrong from the first block after any
       core reset.
     - serious
     - The read slot resets to -11 under the stage reset. Every other
       register of the stage follows the tags of blocks and keeps its reset
       value (specification, section 5.1.1). An assertion in ``cpr_top``
       holds the read slot exactly 12 behind the write slot in every cycle
       after the stage reset.
     - Every bench run. With the read slot at -12, all 11 runs fail in the
       simulator, at the ports (the workload run with 2,152
       errors, the first an output block that is none of the blocks sent)
       and by the assertion from the first cycle after the stage reset. In
       Verilator the assertion stops all 11.
   * - R4-3
     - The die's area goal of 95,300 um2 was set from the cell areas
       before the ring detector added 8.5% to each lane, so that the lane
       stood at 71.1% of its own core after routing (run r55), and within
       that goal no outline brought it inside 58 to 68% with the top
       closed (runs r56l to r58). A first restatement from sign-off's cell
       areas (63,070 um2) would have given 100,100 um2, while the floorplan
       check counts 63,408 um2, so the die would have read 63.3%. At
       447 x 224 um with the west column and the east strip kept, a lane
       strip on the 2.16 um grid holds its 13,064 um2 at 66.6 to 67.0%, not
       the 63 to 66% first planned.
     - serious
     - The goal is 100,650 um2, 63% of the floorplan check's count. The
       lane keeps 192 rows and is synthesized at 62% of its core, which
       makes it 378.16 um long. The west column, the east strip (20 um)
       and the channels (4.32 um) keep their widths. The die is
       454.79 x 220.32 um, and the lane is planned at 66 to 68% of its
       strip.
     - The floorplan check (die at 63.5% with every level's routed cells,
       lane 67.2% of its own core, inside 58 to 68%) and sign-off's
       die-area goal, on the layouts of the release 1.1 run.
   * - R4-4
     - ``drain_busy`` resets to 1 and falls at the first edge after the
       core reset. On the stage reset of R4-2 it would fall one edge later,
       and a ``ring_clk`` edge in between would let the power sequencer
       leave ``down_drain`` one ring cycle later, so that ``pwr_sw_iso``
       rises 10 ns later during a core reset in the power-down sequence.
     - minor
     - ``drain_busy``, like every status that the ring samples, stays on
       the synchronized core reset. An assertion in ``cpr_out_stage`` holds
       it at 0 after the first edge at which the core reset is released.
     - The assertion, in every bench run. With ``drain_busy`` on the stage
       reset it stops all 11 runs in the simulator and in
       Verilator. No run sees it at the ports, since none resets the core
       during a power-down sequence, and the bench of release 1.0 is
       locked.
   * - R5-1
     - No testbench run can see the new reset values. The testbench of
       release 1.1 writes all five settings from the case record before
       every segment. Its one segment on reset settings (a ring reset,
       then 8 + 200 + 48 = 256 cycles) ends before the first coefficients
       load at the end of cycle 255, and only Q_PHASE and P_INIT are read
       back. An RTL patch that typed r_floor as 16'h0016 would pass that
       testbench, and equivalence would prove the netlist equal to it.
     - serious
     - The ECO's patched testbench reads all five settings and the ID
       after power-up and after each ring reset, against literals typed
       in the testbench. The reset run gains a segment that skips the
       writes and runs past the second gain interval. Its vectors come
       from values typed in the case generator rather than from the
       model's defaults, which held q_phase 14545.
     - Both fail on the RTL of release 1.1 (the power-up read of Q_PHASE
       gives 0040 against 38d0, and the new segment misses at the ports in
       ``eq_phase``, ``dm_gain`` and ``dm_noise_var``), and all eleven runs
       pass on the ECO's RTL, its synthesized netlist and its routed
       netlist (Embrasure-CPR Testbench, section 7, run r66). Release 1.3
       holds this testbench and these vectors in the base.
   * - R5-2
     - The rebuilt base has no recorded hashes to be checked against.
       Release 1.1 recorded figures only and committed no database. The
       GDS merge and the SPEF writer put dates in their files, so a
       rebuild never repeats them byte for byte, and a scratch rebuild of
       release 1.1 failed the levels check on that. Dropping the dates
       from the base's merge script would change a frozen script and run
       the base merge again. Identical rebuilds were shown at eight
       threads only, while make defaults to four.
     - serious
     - A clean clone of f88379d is built at eight threads and compared
       with the base built in the tree: the synthesized and final
       netlists and the DEF byte for byte, the GDS by its shapes, and the
       figures of run r65. The hashes are recorded in the record of
       release 1.2 and in a committed manifest. The base's scripts are
       kept, the ECO's merge writes no date, and the SPEF is hashed
       without its date line.
     - The clean clone and the tree agreed on all 15 start files, and the
       ECO's start check stopped on a copy with one instance of the DEF
       moved by a site and on one with one GDS shape moved by 1 nm
       (``make eco-start-check-bad``, in CI at release 1.2;
       ``runs/release_1_2.rst``).
   * - R5-3
     - Fillers take every site, so the ECO's placement fails its frozen
       table. Decaps and fillers fill every gap before routing, so each
       new gate takes the place of cells of the start layout, and the
       frozen placement check counts every start cell removed. Incremental
       routing also moves neighbouring wires, so a bound on rerouted nets
       set from the edited nets alone fails.
     - moderate
     - Only the gaps of the removed fillers and decaps are refilled. The
       bounds on added and removed cells and on rerouted nets are set from
       the trial run r66. The new cells are timed after routing, and the
       ECO stops if one misses. The frozen check of sign-off turned out to
       count no filler or decap, and names of the 38 removed ones under
       its exceptions failed it as matching no change, so they are listed
       in the ECO's run record instead.
     - The ECO's sign-off: frozen check with placement kept, 0 cells moved
       or removed, 24 added, 52 nets rerouted against at most 56
       (``runs/eco_noise_defaults.rst``).
   * - R5-4
     - The core copies of the settings reset to the same constants as the
       ring registers, but that value is never used. The copies feed only
       the gain unit, which takes q_phase, q_drift, q_gain and r_floor at
       its snapshot while ``accept_enable`` is 1, and p_init at the edge
       that raises ``accept_enable``, where the transfer loads every copy.
       Ring reads return the ring registers. No simulation, gate-level run
       or mutant can see the eleven bits that change in the copies.
     - minor
     - All 22 bits change, eleven in the ring registers and eleven in the
       core copies, all in the always-on top, so that each setting has one
       reset constant. The specification states that the copy's reset
       value is never used and that equivalence alone covers it (section
       5.3).
     - Equivalence of the ECO's routed netlist with the patched RTL,
       synthesized again, in the ECO's sign-off (run r66).
   * - R5-5
     - The basis of the q_phase reset was misstated. It was given as
       14544, the setting of every closed-loop run, matched to 100 kHz at
       N = 10, while the 50 kHz and 150 kHz runs used 7272 and 21816 and
       the closed-loop script does not use N.
     - minor
     - The reset value is the setting of the 100 kHz runs (specification,
       sections 3.6.1 and 3.8).
     - None beyond the documents.
   * - R5-6
     - The interface gave the ID's reset as 0xC9E8, which is N = 8, while
       the RTL resets it to 0xC9EA (N = 10). The testbench took
       ``ID_VALUE`` from the RTL package, so no run could see a wrong
       value.
     - minor
     - The interface gives 0xC9EA (section 6.2), and the patched
       testbench types it.
     - The patched testbench's reads of the ID after power-up and after
       each ring reset pass on both releases, since the ID did not change
       (Embrasure-CPR Testbench, section 7).
   * - R5-7
     - A kit cell stands in a functional module. ``cpr_out_stage``
       instantiates the ``AO22`` select of its reset bypass directly,
       while every other kit cell (clock gate, clamp, synchronizer) stands
       behind a wrapper, so a change of kit must edit a functional module.
     - minor
     - Closed in release 1.3. The select stands behind the wrapper
       ``cpr_reset_bypass``, instantiated in ``cpr_out_stage`` as
       ``u_reset_bypass``, so its layout name is
       ``u_out_stage.u_reset_bypass.u_cell`` (specification, section
       5.1.1), and the flow keeps it under that name (R6-6).
     - Equivalence of the top's synthesized and routed netlists with the
       RTL, and the placement log's kept-cell count, run in release 1.3's
       release run.
   * - R5-8
     - The layout has no spare cells. No spare gates or flip-flops are
       placed, so every late change, this one included, needs new
       placement and routing on all layers.
     - minor
     - Closed in release 1.3. Both levels hold clusters of spare
       flip-flops, gates and ties, 24 in the lane and 42 in the top, placed
       where the registers are and kept from repair (specification,
       section 9.1).
     - The floorplan check's spare items at both levels, and CI's
       ``spare-check-bad``, which must see the check fail on a layout with
       one cluster removed and on one with a cluster moved into a
       keep-out, run in release 1.3's release run.
   * - R6-1
     - Spare scan flip-flops would fail the scan trace. The floorplan
       step swaps every ``DFFHQN`` for its scan twin, so a spare of the
       design's own flip-flop type would be a scan flip-flop that no chain
       reaches, and spares made before the stitching would be pulled into
       the lane's chains.
     - serious
     - The spare flip-flops are plain ``DFFHQNx1``, which has no scan
       pins, made after the stitching (specification, sections 9.1 and
       10).
     - The scan-shift check at both levels and its bad-input test, and
       the floorplan check's items on spare flip-flops with scan pins or
       on a chain, run in release 1.3's release run.
   * - R6-2
     - Spare flip-flops that repair may not touch would stop the clock
       tree. The tree builder moves each sink onto a new leaf and stops on
       a sink that it may not touch, while a spare flip-flop left free
       until the end could be sized or removed by repair, since its output
       drives nothing.
     - serious
     - Spare gates and ties are kept from repair when they are made. The
       flip-flops are kept only after the tree is built and before the
       repair that follows it, and a query in the clock-tree step stops
       the flow unless every spare flip-flop hangs on a leaf of its
       clock's tree (specification, section 9.1).
     - The flow through routing at both levels in CI, the query after the
       tree, and the floorplan check's clock-leaf item, run in release
       1.3's release run.
   * - R6-3
     - Removing the noise-settings ECO would leave targets that read
       removed files. CI's steps for the ECO's sources, its layout and its
       start check, and the ECO stage of ``make signoff``, read the ECO's
       folder and configuration, so CI and the release run would stop on
       the first of them.
     - serious
     - The ECO's CI steps and its stage of ``make signoff`` leave in the
       same commit as its files. The ECO include stays for the next
       change, names no ECO by default and stops with a message when a
       target of it is run without one. The start check reads
       ``eco/base.manifest``, which is written from a clean clone of the
       release 1.3 commit after its release run.
     - CI from a clean clone after the removal, run in release 1.3's
       release run. Planned: the start check's bad-input test
       (``make eco-start-check-bad``) on the manifest of release 1.3.
   * - R6-4
     - Release 1.2 no longer signs off beside the new lock. The lock now
       holds the testbench of release 1.2 as folded into the base, while
       the commit of release 1.2 keeps the testbench of release 1.1 and
       carries the ECO's testbench as a patch, so the lock check fails on
       the testbench.
     - serious
     - Release 1.2 is rebuilt from its own commit in a clone that has no
       lock beside it, where the lock check does not apply, as its release
       run was (integration notes, section 1.1).
     - None beyond the record of release 1.2.
   * - R6-5
     - The cluster mix named a multiplexer, which the kit lacks, so the
       spare step would stop on a cell that it cannot find.
     - minor
     - The mix drops it. An ``AO22`` and an inverter make a select
       (specification, section 9.1).
     - The floorplan check's count per cell type, run in release 1.3's
       release run.
   * - R6-6
     - The moved reset bypass would lose its keep. The kept-cell pattern
       named the select as ``u_out_stage.u_reset_bypass``, which behind
       the wrapper is a module, so no cell matched it and repair was free
       to resize the select or merge it into the gates around it, as it
       once merged clamps.
     - minor
     - The kept-cell pattern follows the select into the wrapper,
       ``u_out_stage.u_reset_bypass.u_cell``.
     - The placement log's kept-cell count, which must equal release
       1.2's 774, and equivalence of the routed top, run in release 1.3's
       release run.
   * - R6-7
     - The first layout with spares put every cluster of the top on
       ``clk``. Each cluster took the clock of most of its registers, and
       the ring's 295 ``ring_clk`` registers, the 80 noise-setting
       registers among them, are a minority wherever they lie.
     - minor
     - A cluster takes the clock of which it holds the largest share of
       the region's registers (specification, section 9.1).
     - The floorplan check's clock-leaf item, which now fails a level in
       which a clock clocks no cluster, run in release 1.3's release run.
   * - R6-8
     - The first layout put a cluster in the east strip beside the mouth
       of a lane channel, and an output-stage register
       (``u_out_stage.rail_fault``) was placed 16 um into the channel,
       which the floorplan check's scan-regions item failed.
     - minor
     - No cluster stands in the east strip within 5 um of a channel's
       mouth (``SPARE_CHANNEL_MARGIN``). The same layout showed that
       legalization could leave a register of the west column or the east
       strip over a channel row, spares or not (``rail_fault`` and
       ``stage_release`` 10 to 16 um in), so the placement step now moves
       such registers back beside the channel before its last
       legalization and prints how many it moved.
     - The floorplan check's keep-out and scan-regions items, run in
       release 1.3's release run.
   * - R6-9
     - The first lane with spares lost setup margin. A trial sign-off of
       its layout read +24.1 ps against release 1.2's +32.9 ps, on an
       ``st_step`` input path into ``u_phase.g_base[4].g_sum[35]`` through
       three hold buffers, which the repair on the routed lane, aiming
       5 ps over the bar, had left alone.
     - minor
     - The repair on the routed lane aims at 35 ps of setup, the lane's
       margin at release 1.2 (``ECO_SETUP_MARGIN``).
     - The lane's sign-off in release 1.3's release run.
   * - R6-10
     - The first top with spares missed setup. A trial sign-off read
       -0.5 ps on ``eq_data[1121]`` into its input register (-3.2 ps in
       the flow's final timing), with 37 to 40 ps of hold behind four to
       six hold buffers on the ``eq_data`` input paths. The repair on the
       routed top read those paths about 10 ps better than the final
       timing. A study of runs r72 and r72l (``runs/flow_timing_r72.rst``)
       found why: the repair reads the SDC before its extraction reaches
       the timer, so the port budgets stand on a register clocked 10.6 ps
       early at the slow corner. Its extraction itself reads the clock
       within a few ps of the final extractor's, and not 140 ps faster as
       first written here. Most of the surplus hold buffers came from the
       hold repairs after the tree and after global routing, on
       estimated wires.
     - serious
     - A hold-trim stage after the repair on the routed top, in a session
       of its own on the final extractor's parasitics. On each path under
       15 ps of setup it removes hold buffers whose one load is the
       endpoint or another buffer of the path while hold stays at 15 ps,
       and where none can go it gives the buffers their SLVT twins, one at
       a time, on the same terms (``flow/hold_trim.tcl``; every step is
       listed in ``reports/hold_trim.tsv``).
     - The top's sign-off in release 1.3's release run. Reading the SDC
       on the repair's extraction is proposed for a later release in the
       study, and the trim stays until a run shows setup without it.
   * - R6-11
     - The farthest register of the top's west column lay 30.3 to 31.2 um
       from its nearest cluster in four layouts, over the floorplan
       check's first bar of 30 um, set before any layout with spares. Each
       time it was an ``eq_data`` input register in the 10 um band along
       the west edge, where no cluster may stand (the lane's farthest lay
       29.3 um away). Two clusters more in the west column left it at
       31.2 um. Steps that move each cluster toward its farthest register
       met 27.1 um, but that layout missed setup by 7 ps on paths across
       the die, where the layout of the committed settings met +12.1 ps.
     - minor
     - The check holds every register to 30 um from its nearest cluster
       and, for a register in the band, does not count its distance to
       the band's edge, which the keep-out forces. The committed layout
       then reads 27.1 um in the west column (30.7 um with the band's
       depth), 24.1 um in the east strip and 29.3 um in the lane.
     - The floorplan check's reach item, run in release 1.3's release
       run; the same item fails the committed layout with the band's
       depth counted.
   * - R6-12
     - The wrapped reset select brings a mutant that the testbench of
       release 1.2 cannot catch: ``pin_rst_n`` stuck at 1 at the select
       acts only with ``test_mode`` at 1, which none of its eleven runs
       sets. With the four survivors of release 1.2 the top's bench
       catches 25 of 30, under the bar of 26. A test-mode testbench run
       as an extra bench caught it, but an extra bench does not count at
       a release, so the release run of commit 4cebd79 failed on the
       top's mutants alone.
     - serious
     - The main testbench gains a twelfth run (``+test=test_mode``) from
       a random start, which holds ``test_mode`` at 1 through both resets
       and reads every output that has a reset value at the ports
       (``tb/README.rst``, section 8). The eleven earlier runs are
       unchanged. The extra bench caught no mutant that the new run
       misses, so it was removed.
     - The top's mutants with the main testbench alone, 26 of 30, in
       ``signoff run --release`` on the layouts of runs r73l and r73;
       the new run fails on the RTL with the mutant planted by hand.
   * - R7-1
     - Power at the workload was to fall by 3% (5.35 mW) with the lane
       held at 35.9 mW, from the hold buffers that go. A removed buffer
       saves only its own input pin and internal energy, about 1 to
       4 mW for the 7,400 buffers that halving removes, at the activity
       then assumed.
     - serious
     - The target is 1.5% (at most 175.5 mW) and the lane at most
       35.6 mW, and the breakdown of release 1.3 records the measured
       power of the hold buffers beside it. They draw 0.19 mW in the top
       and 0.038 mW in each lane, since the workload switches their nets
       in under 2% of cycles, so the target cannot come from them and
       stays open with its best figure.
     - Sign-off's power from ``make signoff`` at the release commit
       against release 1.3's, and the breakdown of runs r73 and r73l
       (``runs/hold_power_r73.rst``).
   * - R7-2
     - A clock-tree offset cannot take the hold need off the ``eq_data``
       band or the lane boundary for free. The band's registers need
       about 10 ps of added delay at the fast corner inside a setup window
       that holds the top's worst paths, and moving a lane's tap later
       takes hold off its 320 ``out_`` paths but adds the same to its
       ``sym_``, ``st_`` and ``ctl_`` inputs.
     - serious
     - The breakdown computes the least buffers of each large group from
       clock arrival, derate, uncertainty and floor. No tree offset is
       taken, and the band's hold stays buffered, with the kit's delay
       cells. The lane counts on 30 ps of the top's hold at its ``sym_``
       and ``st_`` inputs, which the top's registers give with room to
       spare and the top checks at the lane pins (timing constraints,
       section 5.1).
     - The table of need by group in ``runs/hold_power_r73.rst``, and the
       release run's hold and setup at both levels and in flat timing.
   * - R7-3
     - Release 1.3 was the base of the next metal-only ECO. A new base at
       the head writes a new manifest at the one path that the ECO
       machinery reads, so a change on 1.3 can no longer start from the
       head.
     - serious
     - Release 1.4 replaces 1.3 as the hand-off base and the base of the
       next metal-only ECO, with its manifest written on purpose from its
       release clone. Release 1.3 stays rebuildable from commit 9e3500b,
       whose tree holds its manifest and whose testbench the lock holds.
     - ``make eco-start`` and its bad-input test on the new manifest in
       the release clone, and ``signoff lock`` at commit 9e3500b.
   * - R7-4
     - A hold floor of +2 ps would give away margin against a measured
       5.5 ps error in the fast corner's port reference and a later
       metal-only change, which can reroute a neighbouring net with only
       one buffer and two inverters a cluster to add delay.
     - serious
     - The floor is derived from the measured difference of each stage's
       reading from sign-off's at both corners plus an allowance for a
       metal-only change, and is at least 5 ps: 7.0 ps for the lane and
       5.5 ps for the top. Each stage's repair margin is derived the same
       way (timing constraints, section 3.1).
     - Sign-off's hold in every mode at both levels and flat timing at the
       release commit, against the floor.
   * - R7-5
     - The top's hold buffers by stage, 4,490, 4,247 and 1,692, add up to
       10,429 and not to the 9,667 of the final database, because 762 of
       the hold trim's removals were older buffers.
     - minor
     - The counts are those that each stage left in the final database,
       3,997, 3,978 and 1,692, restated from one report of the release
       run.
     - The count by stage in ``runs/hold_power_r73.rst``, section 4,
       against the final database of run r73.
   * - R8-1
     - Blocks in every cycle and a DRIFT_INIT write whose copy changes as a
       pair starts: ``eq_drift`` reads d x 16 two cycles later and then
       d x 16 plus that pair's drift correction, although the
       specification drops the correction of the pair that starts in the
       preset cycle. The reference model had the same omission.
     - minor
     - The pair that starts with the preset clears its drift-row
       coefficients in the EKF state and in the model (specification
       3.3.3).
     - Bench run ``test=loop`` (drift-preset segments), and the fault patch
       ``preset_drift_correction``.
   * - R8-2
     - ``pwr_sw_good`` falls while the sequencer waits in down_drain with
       the clamps open, or as up_clamp asks them open: POWER.fault stays
       0 and the sequence runs on, because only the full state watched
       the synchronized latch.
     - minor
     - Every step from down_transfer to down_iso and up_transfer enters
       the fault state, a CONTROL write waiting for the sequence is
       dropped, and no sequence starts while the old transfer is out or
       the latch is still seen (specification 6.2, interface 8).
     - Bench run ``test=rail`` (falls in down_drain and up_clamp), and the fault patch
       ``rail_fault_in_sequence``.
   * - R8-3
     - A ring reset alone while tracking a 60 MHz offset, then the return
       to full rate: its settings transfer carries the reset ring
       registers, DRIFT_INIT 0 replaces the tracked drift and the loop
       loses lock. Any other write after the ring reset does the same.
     - serious
     - Each settings transfer loads only the settings written since the
       last ring reset, and the reload after a core reset loads all
       (specification 5.3, interface 3.1 and 6.2).
     - Bench run ``test=gaps`` (ring reset alone), and the fault patch
       ``ring_reset_settings``.
   * - R8-4
     - The first STATUS reads after a ring reset alone answer core_reset 1
       and drop the kept sticky bits, and at power-up settings_loaded
       reads 1 before the reload, because the status synchronizers into
       ``ring_clk`` took the ring reset with the node.
     - minor
     - The status copies and that of POWER.good take no reset
       (specification 5.2), and the interface gives the first
       ``ring_clk`` edge at which the node takes a word (section 3.1).
     - Bench run ``test=gaps`` (answers after a ring reset), and the fault patch
       ``ring_reset_status``.
   * - R9-1
     - ``pwr_sw_good`` falls 0.3 to 1.4 ns before the ``ring_clk`` edge at
       which down_clamp withdraws the clamps-open request: STATUS.rail_fault
       reads 1, but POWER.fault stays 0 and the entry to half rate ends
       with ``pwr_sw_iso`` at 1, because the core's latch cleared two
       ``clk`` cycles after that edge, before the ring had taken it.
     - minor
     - The latch clears only once the clamps-open request is 0 and the
       ring's copy of the latch has come back into ``clk`` through its
       synchronizer (specification 5.2 and 6.3).
     - Bench run ``test=rail`` (falls 300 to 1400 ps before the clamps
       close), and the fault patch ``rail_fault_at_clamp_close``.
