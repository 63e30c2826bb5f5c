..
   ---------------------------------------------------------------------------
   interface.rst
   Ports, registers and protocols of cpr_top
   ---------------------------------------------------------------------------

=============================
Embrasure-CPR Interface
=============================

1 Design
========

``cpr_top`` takes symbol blocks from the equalizer on its west edge, returns
the derotated blocks with their gain and noise variance to the demapper on
its east edge, and is controlled over a register ring on its north edge.
The equalizer and the demapper run on ``clk``. The ring, the power switch
handshake and every register run on ``ring_clk``. Scan enters and leaves on
the south edge. The formats of symbols and state are those of the
Embrasure-CPR Specification, section 1. All sizes below are at N = 10.

2 Ports
=======

The table below lists every top-level port. Budgets are the external input
or output delays, counted from the mean clock arrival at the registers.

================= ==== ===== ======== ============== ==========================================
Port              Dir  Bits  Clock    Budget         Function
================= ==== ===== ======== ============== ==========================================
clk               in   1                             core clock, 1.175 GHz
rst_n             in   1     async                   core reset, active low
eq_valid          in   1     clk      553 ps in      block valid
eq_data           in   1280  clk      553 ps in      40 symbols, symbol s at bits 32s + 31:32s
eq_phase          out  20    clk      553 ps out     broadcast phase, fed back to the equalizer
eq_drift          out  20    clk      553 ps out     broadcast drift
dm_valid          out  1     clk      385 ps out     output block valid
dm_ready          in   1     clk      385 ps in      demapper accepts the block
dm_data           out  1280  clk      385 ps out     derotated symbols, layout of ``eq_data``
dm_lanes          out  4     clk      385 ps out     lanes that carry data, bit l for lane l
dm_gain           out  16    clk      385 ps out     a posteriori gain of the block, Q8.8
dm_noise_var      out  16    clk      385 ps out     noise variance of the block, Q12.4
ring_clk          in   1                             ring clock, 100 MHz
ring_rst_n        in   1     async                   ring reset, active low
ring_in_valid     in   1     ring_clk 5 ns in        ring word valid
ring_in_data      in   32    ring_clk 5 ns in        ring word from the previous node
ring_out_valid    out  1     ring_clk 5 ns out       ring word valid
ring_out_data     out  32    ring_clk 5 ns out       ring word to the next node
pwr_sw_iso        out  1     ring_clk 5 ns out       1 permits the board to turn ``VDD_SW`` off
pwr_sw_good       in   1     async    5 ns in        ``VDD_SW`` is within its operating range
scan_en           in   1     shift                   scan shift enable
test_mode         in   1     static                  test mode, holds the clamps open
scan_in           in   41    shift                   scan chain inputs
scan_out          out  41    shift                   scan chain outputs
================= ==== ===== ======== ============== ==========================================

Both clocks are asynchronous to each other, and both must run whenever
either reset is asserted or released. ``pwr_sw_good`` is sampled on both
clocks through synchronizers, so the board may change it at any time.

The scan chains are mapped to the ports as listed below. Every chain shifts
at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

=========== ===========================
Chains      Domain
=========== ===========================
7:0         ``cpr_top``, clk
8           ``cpr_top``, ring_clk
16:9        ``u_lane0``
24:17       ``u_lane1``
32:25       ``u_lane2``
40:33       ``u_lane3``
=========== ===========================

3 Resets
========

3.1 Effect of each reset
------------------------

``rst_n`` resets the core (the ``clk`` domain) and ``ring_rst_n`` resets
the ring node and its registers (the ``ring_clk`` domain). Each is asserted
asynchronously and released synchronously inside the design. At power-up
both resets are asserted together. The table below gives what each reset
alone does.

=============== ======================================= ====================================
Item            ``rst_n`` alone                         ``ring_rst_n`` alone
=============== ======================================= ====================================
ring registers  kept                                    return to their reset values
ring words      passed and answered as usual            dropped, ``ring_out_valid`` low
core rate       reloaded from the ring                  kept
                (POWER.core_half) when reset ends
noise settings  reloaded from the ring when reset ends  kept in the core
EKF state       reset                                   kept, loop keeps running
output FIFO     emptied, blocks in it are lost          kept
``dm_valid``    low from the first ``clk`` edge at      unchanged
                which ``rst_n`` is low, and a block
                held on the port is transferred at
                that edge if ``dm_ready`` is 1
lanes 2, 3      reset                                   clamped, clocks stopped, reset held
``pwr_sw_iso``  kept                                    set to 1
rail fault      latch kept                              latch cleared
history log     contents kept, pointer reset            kept
core access     answered with error status              lost, no response is sent
=============== ======================================= ====================================

After a ring reset alone the core keeps its rate. At full rate it goes on
tagging blocks with the full rate, and lanes 2 and 3 count as absent in
every block until software runs the return to full rate (section 7.2).
Blocks that were in lanes 2 and 3 when their clamps closed leave with
those lanes marked absent.

The node drops the words that it samples at the first two rising edges of
``ring_clk`` after ``ring_rst_n`` rises, and takes words from the third
edge on. After a ring reset alone, CONTROL and the settings read their
reset values until software writes them, while the core keeps the values
in use. A settings transfer loads into the core only the settings written
since the last ring reset, so the return to full rate, a log freeze or
any other write leaves the other settings and the tracked drift as they
are, and the drift preset acts only when DRIFT_INIT has been written. The
reload after a core reset loads every setting. STATUS and POWER.good show
the core's state and ``pwr_sw_good`` from the first word that the node
takes (section 6.2).

After a core reset the core ignores ``eq_valid`` until the ring has
reloaded its rate and noise settings. The reload loads at one rising edge
of ``clk``, at most 24 ``ring_clk`` periods after ``rst_n`` rises provided
``ring_rst_n`` is high, and STATUS.settings_loaded shows when it is done.
A block sampled at that edge is ignored. Blocks sampled from the next edge
on are taken in and carry the reloaded rate. A block sampled at an edge at
which ``rst_n`` is low is ignored, and the blocks in flight when ``rst_n``
falls are lost.

3.2 Minimum lengths
-------------------

Each reset must stay asserted for the length below, with both clocks
running.

=============== ==================== =================================================
Reset           Minimum low time     Reason
=============== ==================== =================================================
``rst_n``       16 ``clk`` periods   clears the 13-cycle loop and the lane pipelines
``ring_rst_n``  4 ``ring_clk``       clears the ring node and, through its own
                periods              synchronizer, the core side of the ring handshake,
                                     and fills the status synchronizers at power-up
=============== ==================== =================================================

4 Demapper Port
===============

4.1 Valid and ready
-------------------

A block is transferred at each rising edge of ``clk`` at which ``dm_valid``
and ``dm_ready`` are both 1. ``dm_valid`` never depends on ``dm_ready`` in
the same cycle. Once ``dm_valid`` is 1 it stays 1, and ``dm_data``,
``dm_lanes``, ``dm_gain`` and ``dm_noise_var`` stay stable, until the block
is transferred. The one exception is a rail fault (section 8). Blocks leave
in the order in which they entered on ``eq_valid``.

``dm_lanes`` bit l is 1 when lane l carried data for the block: the lane
was powered, its clamps were open, and it carries symbols at the block's
rate. ``dm_data`` bits of a lane whose ``dm_lanes`` bit is 0 are 0. A valid
block with no lane present still leaves, with ``dm_lanes`` at 0.

With ``dm_ready`` held at 1 the port delivers one block per cycle, so the
full-rate stream leaves at 40 symbols per cycle. A block held in the west
input registers in cycle c (loop table of the Embrasure-CPR Specification,
section 3.1) appears on the port in cycle c + 18 at the earliest.

4.2 Drops
---------

The output FIFO of each lane holds up to 8 blocks that have not yet moved
into the two-entry port buffer. A block that reaches the FIFO when all 8
entries are occupied is dropped in every lane together and never appears
on the port. A block that arrives in the same cycle as the oldest entry
moves into the port buffer is kept. Each drop adds 1
to DROPS, sets STATUS.drop and freezes the history log (section 9).

5 Register Ring
===============

5.1 Ring word
-------------

Requests and responses travel as 32-bit words in the format below.

======= =========== ============================================================
Bits    Field       Meaning
======= =========== ============================================================
31:28   hop         number of nodes still to pass before the addressed node
27      response    0 request, 1 response
26      write       0 read, 1 write
25:24   status      response status: 00 ok, 01 error, 10 unmapped address
23:16   address     register address
15:0    data        write data, or read data in a response
======= =========== ============================================================

5.2 Node protocol
-----------------

All nodes on the ring are identical. A node takes a request with hop 0 as
its own. It forwards a request with any other hop count with the count
lowered by 1, and it forwards responses unchanged. A forwarded word leaves
on ``ring_out`` in the ``ring_clk`` cycle after it is on ``ring_in``.

The node answers its own request by replacing it with a response that keeps
hop, write and address, sets the response flag and the status, and carries
the data listed below.

=================================== ========================================
Case                                Response data
=================================== ========================================
read, ok                            register contents
write, ok                           the data of the request, unmasked
error or unmapped address           0
=================================== ========================================

A request to a register held in the ring node is answered in the next
cycle. A request that needs the core (section 6.1, access ``core``) is
answered when the transfer between the clocks completes, at most 32
``ring_clk`` periods after it arrives. It is answered with error status if
a core reset overlapped the transfer. A pass-through word takes precedence
over a pending response in the same cycle, and the response leaves in the
next cycle without a word to forward.

The ring master keeps at most one request outstanding on the ring and
waits for its response before it sends the next. If a request reaches a
node that is still waiting on the core for an earlier request, the new one
is answered at once with error status and has no effect. A request lost to
a ring reset gets no response, so the master must time out after 32
``ring_clk`` periods.

6 Registers
===========

6.1 Map
-------

The registers are listed below. Access ``ring`` is served by the ring node
alone. Access ``core`` needs a transfer to the core: writes to settings
load the core copy, and the read registers hold core values. A write to a
read-only register is answered with error status and has no effect. Every
other address is answered with unmapped status.

======== ============ ====== ====== ==========================================
Address  Register     Type   Access Function
======== ============ ====== ====== ==========================================
0x00     ID           RO     ring   design identity
0x01     CONTROL      RW     core   rate and log freeze
0x02     POWER        RO     ring   power sequencing state
0x04     Q_PHASE      RW     core   phase process noise
0x05     Q_DRIFT      RW     core   drift process noise
0x06     Q_GAIN       RW     core   gain process noise
0x07     R_FLOOR      RW     core   measurement noise floor
0x08     P_INIT       RW     core   initial covariance
0x0A     DRIFT_INIT   RW     core   drift preset
0x10     STATUS       RO/W1C ring   sticky events and core state (write: core)
0x11     DROPS        RO     core   dropped blocks
0x12     LOG_ADDR     RO     core   last history write
0x20     TRACE_ADDR   RW     ring   trace read position
0x21     TRACE_DATA   RO     core   trace word
======== ============ ====== ====== ==========================================

A write to CONTROL or to a setting reaches the ring register when
the settings transfer that carries it to the core starts, and its response
is sent when that transfer completes. A STATUS write clears the core bits
by a transfer in the same way. Reads of CONTROL and of the settings return
the ring registers and are answered in the next cycle.

6.2 Fields
----------

The fields of each register are given below. Bits that are not listed read
as 0 and ignore writes.

============ ======= ================ ====== ========= =====================================================
Register     Bits    Field            Access Reset     Function
============ ======= ================ ====== ========= =====================================================
ID           15:0    id               RO     0xC9EA    0xC9E0 plus N
CONTROL      0       rate_half        RW     1         1 selects half rate, a write starts the sequencer
CONTROL      1       log_freeze       RW     0         1 stops history logging
POWER        0       iso              RO     1         state of ``pwr_sw_iso``
POWER        1       good             RO     pin       ``pwr_sw_good``, synchronized
POWER        2       clamps_open      RO     0         clamps of lanes 2 and 3 requested open
POWER        3       clocks_on        RO     0         clocks of lanes 2 and 3 requested on
POWER        4       released         RO     0         resets of lanes 2 and 3 requested released
POWER        5       busy             RO     0         a power sequence is running or pending
POWER        6       fault            RO     0         lanes 2 and 3 held off after a rail fault
POWER        7       core_half        RO     1         rate sent to the core by the sequencer
Q_PHASE      15:0    q_phase          RW     0x38D0    phase process noise
Q_DRIFT      15:0    q_drift          RW     0x0001    drift process noise
Q_GAIN       15:0    q_gain           RW     0x0004    gain process noise
R_FLOOR      15:0    r_floor          RW     0x0010    floor of the measurement noise
P_INIT       15:0    p_init           RW     0x2000    initial diagonal of the covariance
DRIFT_INIT   15:0    drift_init       RW     0         signed drift preset, 16 phase units per block per LSB
STATUS       0       drop             W1C    0         a block was dropped
STATUS       1       rail_fault       W1C    0         ``pwr_sw_good`` fell with the clamps open
STATUS       2       core_reset       RO     core      the core is in reset
STATUS       3       settings_loaded  RO     core      the core holds a loaded copy of the settings
STATUS       4       log_frozen       RO     core      history logging is stopped
DROPS        15:0    count            RO     0         dropped blocks, stops at 0xFFFF
LOG_ADDR     7:0     entry            RO     0xFF      history entry written last
LOG_ADDR     8       wrapped          RO     0         256 or more entries written since the core reset
TRACE_ADDR   1:0     word             RW     0         16-bit word of the 64-bit entry, 0 is bits 15:0
TRACE_ADDR   2       memory           RW     0         0 state log, 1 innovation log
TRACE_ADDR   10:3    entry            RW     0         history entry
TRACE_DATA   15:0    data             RO     0         word at TRACE_ADDR
============ ======= ================ ====== ========= =====================================================

A new DRIFT_INIT value replaces the drift of the tracker when its transfer
loads, and the reload after a core reset loads it again, so software
writes the equalizer's frequency estimate there before traffic starts
(Specification, section 3.3.3). The five noise settings reset to the
settings of the closed-loop runs at 100 kHz linewidth, scaled as in the
Embrasure-CPR Specification, section 3.6.1. Earlier releases' reset
values are listed in the Embrasure-CPR Integration Notes, section 7. After
a ring reset alone CONTROL and the settings read their reset values until
written, and the core keeps the values in use (section 3.1). The POWER
reset values are those of the ring reset, except POWER.good, which follows
the pin through it. DROPS, LOG_ADDR and the sticky bits of STATUS are reset by the core reset, and
the ring reset leaves them.
STATUS bits marked ``core`` follow the core state.
Writing 1 to STATUS.drop also clears DROPS. STATUS is read from
synchronized copies of the core bits, so a read is answered in the next
cycle. The core values reach it within 3 ``ring_clk`` periods, and the
response to a STATUS write is sent after the cleared bits have reached it.
The copies, and that of POWER.good, are not reset by the ring reset, so
this holds from the first word that the node takes after it.

A TRACE_DATA read that is answered ok adds 1 to TRACE_ADDR, so repeated
reads walk through the four words of the state entry, then the four words
of the innovation entry, then the next entry.

7 Rate Changes
==============

7.1 To half rate
----------------

Software stops the equalizer stream and then writes CONTROL with rate_half
at 1. ``eq_valid`` stays low from the CONTROL write until POWER.busy reads
0. The sequencer then runs the steps below, one
step per ``ring_clk`` cycle unless the step waits, and clears POWER.busy
when done.

1. A settings transfer gives the core the half rate. Blocks taken in after
   it carry the half-rate tag.
2. It waits until no valid block is in the input registers or the loop, no
   full-rate block is in the lanes, and the lane FIFOs are empty. Blocks in
   the FIFOs leave only when the demapper takes them, so this step needs
   ``dm_ready``.
3. The clamps of lanes 2 and 3 close.
4. The clocks of lanes 2 and 3 stop.
5. Lanes 2 and 3 are held in reset.
6. ``pwr_sw_iso`` rises, and the board may turn ``VDD_SW`` off.

A write of rate_half = 1 runs this sequence from any state, so it also
sets the core to half rate after a ring reset or a rail fault.

7.2 To full rate
----------------

Software stops the stream and writes CONTROL with rate_half at 0.
``eq_valid`` stays low from the CONTROL write until POWER.busy reads 0.
When lanes 2 and 3 are not already on, the sequencer runs the steps below.

1. ``pwr_sw_iso`` falls. This is the request to turn ``VDD_SW`` on.
2. It waits until ``pwr_sw_good`` has been 1 without a break for 4096
   ``ring_clk`` periods (40.96 us at 100 MHz), counted after ``pwr_sw_iso``
   falls.
3. The clocks of lanes 2 and 3 start with their resets held.
4. Lanes 2 and 3 leave reset.
5. The clamps open, if ``pwr_sw_good`` is still 1. Otherwise the clocks
   stop, the resets are held again and the sequencer returns to step 2.
6. A settings transfer gives the core the full rate.

The first block taken in after step 6 carries the full-rate tag, and lanes
2 and 3 are present from that block on.

A CONTROL write made while a sequence runs is answered as usual. When the
running sequence ends, the sequencer acts on it as if it had been written
then, with the rate_half value that the register then holds. A rail fault
that ends the sequence drops such a write (section 8).

7.3 Board obligations
---------------------

The board that controls ``VDD_SW`` must keep the rules below.

* It turns ``VDD_SW`` off only while ``pwr_sw_iso`` is 1.
* When it turns ``VDD_SW`` off after ``pwr_sw_iso`` rises, ``pwr_sw_good``
  falls within 20 us of that rise. This is its worst turn-off response,
  and it is shorter than the wait of section 7.2, step 2.
* It drives ``pwr_sw_good`` to 1 only while ``VDD_SW`` is within its
  operating range, and to 0 before the rail leaves it.
* Every level of ``pwr_sw_good`` lasts at least 3 ``ring_clk`` periods.

8 Rail Fault
============

A rail fault is a fall of ``pwr_sw_good`` while the clamps of lanes 2 and 3
are open, or while the sequencer has asked for them to open. The core detects it through its own synchronizer, without the
ring. It closes the clamps at once, holds lanes 2 and 3 in reset with their
clocks stopped, counts them absent in every block still in flight, and sets
STATUS.rail_fault and POWER.fault. The fault also freezes the history log.
A fall that the core sees while ``rst_n`` is low sets POWER.fault but not
STATUS.rail_fault. The core orders a fall and the withdrawal of the
clamps-open request by the ``clk`` edges at which its synchronizers take
them. A fall taken at the same edge as the withdrawal or later is no
fault, since the clamps are then closing, and leaves both bits at 0.

Blocks already in the port buffer lose lanes 2 and 3 as well: their
``dm_lanes`` bits 3:2 clear and their data in those lanes becomes 0 while
``dm_valid`` stays 1. ``dm_lanes``, ``eq_phase`` and ``eq_drift`` never go
unknown. ``dm_data`` may carry unknown lane 2 and 3 data in blocks taken in
the first four ``clk`` cycles after the fall, and every demapper output is
known from the fifth rising edge of ``clk`` after the fall.

The fault stays latched whatever ``pwr_sw_good`` does afterwards. The ring
side follows it within 6 ``ring_clk`` periods: POWER.fault reads 1, the
clamp, clock and reset request bits of POWER read 0, and lanes 2 and 3
stay clamped, stopped and in reset, with ``pwr_sw_iso`` at 0. The core
keeps its rate. Lanes 2 and 3 return only through a CONTROL write with
rate_half at 0, which runs the sequence of section 7.2 from step 1.

A fault during a power sequence, from step 1 of section 7.1 to the rise
of ``pwr_sw_iso`` or in step 6 of section 7.2, ends that sequence in the
same way. A settings transfer that the sequence had started still
completes, and POWER.core_half gives the rate that it carried to the core.
A CONTROL write that was waiting for the sequence to end is dropped, so
POWER.busy reads 0, and software writes CONTROL again once it reads
POWER.fault. A CONTROL write that reaches its register in the
``ring_clk`` cycle in which the fault is taken is kept. The sequencer
starts a new sequence only once the latch has cleared and that transfer
has completed. That takes at most 64 ``ring_clk`` periods from the entry
to the fault state, since the transfer can wait for one core access in
flight (section 5.2).

9 History Trace
===============

The core logs one entry per valid block into each of two 256-entry logs,
as described in the Embrasure-CPR Specification, section 8. LOG_ADDR gives
the entry written last. Logging stops while CONTROL.log_freeze is 1, and
after a drop or a rail fault until both STATUS bits are cleared.
STATUS.log_frozen shows the result.

To read the log, software freezes it, reads LOG_ADDR, sets TRACE_ADDR to the
first word wanted and reads TRACE_DATA repeatedly. The oldest entry is the
one after LOG_ADDR.entry once LOG_ADDR.wrapped is 1, and entry 0 before.
A TRACE_DATA read while logging runs is answered with error status and
leaves TRACE_ADDR unchanged.

10 Conflicts
============

The table below gives the outcome wherever two requests can meet on one
register or resource.

=================================== =======================================================
Case                                Outcome
=================================== =======================================================
trace read while logging runs       error status, TRACE_ADDR unchanged
trace read against a log write      cannot meet: logging stops before a trace read is served
ring write during a settings        the transfer in flight carries the old value, a second
transfer                            transfer carries the new one, and the response follows
                                    the second
FIFO full and a block taken in the  the block is kept
same cycle
FIFO full, no block taken           the arriving block is dropped in all lanes
drop in the same cycle as a         the drop is counted after the clear, so STATUS.drop
STATUS.drop clear                   and DROPS read 1
rate change with blocks in flight   each block keeps the rate it was tagged with
rate loaded as a block is sampled   the block carries the rate held before the load
CONTROL write during a sequence     the sequence completes, then the write is acted on,
                                    unless a rail fault ends the sequence (section 8)
rail fault during a sequence        the sequencer enters the fault state, and a CONTROL
                                    write waiting for the sequence is dropped (section 8)
settings write after a ring reset   the transfer loads only the settings written since
alone                               the ring reset (section 3.1)
core reset during a core access     the access is answered with error status
core reset during a settings        error status, and the core reloads every setting when
write                               its reset ends
ring reset during a core access     no response, the core side of the transfer is cleared
request during a pending access     error status at once, no effect
pass-through word and a pending     the pass-through word leaves first, the response
response                            leaves in the next free cycle
``pwr_sw_good`` falls during the    the clamps stay closed, the sequence returns to step 2
return, before step 5
``pwr_sw_good`` falls after step 5  rail fault (section 8)
=================================== =======================================================
