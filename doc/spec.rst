.. ===========================================================================
.. spec.rst -- micro-architecture of the upstream grant scheduler
.. ===========================================================================

==========================================================
Upstream Grant Scheduler: Design Specification
==========================================================

1 Design
========

``grant_scheduler`` is one flat block on ``clk_core`` (1.111 ns) with a
register port on ``clk_reg`` (10 ns). What is seen at its ports is given in the
Interface Specification. This document gives the tables, the pipeline and the
rules that the RTL implements, and the floorplan and clocking that the layout
implements.

An allocation is a job. A pick takes a pending Alloc-ID and debits its grant
size. The job then reads its ONU's tuning entry, chooses a window of the ring,
reads two bitmap rows on every channel, and runs the three-cycle loop: search
(L1), channel select (L2), and update (L3). L3 writes the grant into the
bitmap and the tuning table and hands the grant word to the channel's queue.

2 Memories
==========

2.1 Instances
-------------

The twelve SRAMs are the ASAP7 platform's fakeram macros. Each has one
read/write port, a one-cycle read and no bit mask. The instances are listed below.

========================  ================  ==================================
Instance                  Macro             Content
========================  ================  ==================================
``u_alloc_even``          fakeram_256x64    even Alloc-ID words
``u_alloc_odd``           fakeram_256x64    odd Alloc-ID words
``u_tune_even``           fakeram7_256x34   even ONU words
``u_tune_odd``            fakeram7_256x34   odd ONU words
``u_bitmap_c<c>_even``    fakeram7_64x256   even rows of channel c
``u_bitmap_c<c>_odd``     fakeram7_64x256   odd rows of channel c
========================  ================  ==================================

A bank's word address is the index without its bank bit. A ring row is
r = {frame, row} (7 bits); row r lies in bank r[0] at word r[6:1]. Bit i of a
bitmap word is slot i of the row, and 1 means busy.

2.2 Alloc-ID word
-----------------

The Alloc-ID word is listed below.

============  =======  ==============================================
Field         Bits     Meaning
============  =======  ==============================================
onu_id        [8:0]    owning ONU
max_m1        [14:9]   maximum grant minus 1
enable        [15]     Alloc-ID takes part in picks
backlog       [31:16]  slots still to be granted
outstanding   [47:32]  slots granted and not closed by feedback
reserved      [63:48]  0
============  =======  ==============================================

2.3 Tuning word
---------------

The tuning word is listed below.

============  =======  ==============================================
Field         Bits     Meaning
============  =======  ==============================================
allowed       [3:0]    channels the ONU may use
tune_time     [13:4]   retune gap in slots
end_valid     [14]     last end is valid
last_end      [29:15]  last slot of the last grant
last_ch       [31:30]  channel of the last grant
ch_valid      [32]     last channel is valid
reserved      [33]     0
============  =======  ==============================================

A stored end is taken as valid only while end_valid is 1 and its frame is open.

3 Pipeline
==========

3.1 Slot phase
--------------

A free-running counter in ``frame_control`` divides time into slots of three
cycles. Its value ``phase`` (0, 1, 2) names the edge that ends the current
cycle. Every SRAM has a fixed use for each phase, listed below.

==================  =============================  ===================================
SRAM                Edge phase                     Use
==================  =============================  ===================================
Alloc-ID bank       2                              pick read
                    0                              pick write (debit)
                    1, even slot                   update read (DBRu, credit, feedback, configuration)
                    1, odd slot                    update write
Tuning bank         0                              job read (T)
                    1                              job write (one edge after L3)
                    2                              maintenance read or write (sweep, drop, configuration)
Bitmap bank         2                              job read (B)
                    0                              write-through (L3)
                    1                              row clearing, initialization
==================  =============================  ===================================

During the initialization sweep every SRAM writes zeros at every edge, one word
per cycle, and nothing else runs.

3.2 Job stages
--------------

A job's stages fall on fixed edges. Each edge and its action are listed below,
with E0 the edge where the DBRu transfers, for a DBRu that finds the block idle.

=====  ======  =====  ==================================================================
Edge   Phase   Stage  Action
=====  ======  =====  ==================================================================
E0     any            DBRu registered in the request register
E1-E3  2       P      Alloc-ID bank read, at the first phase-2 edge after E0 (wait 0 to 2)
P+1    0       T      debit write; tuning bank read, address from the Alloc-ID word
P+2    1       W      window row chosen and registered
P+3    2       B      bitmap banks read (rows r and r+1, every channel)
P+4    0       M      row registers loaded, forwarding the grant in L3
P+5    1       L1     masked window, run detection, result for each group of 8 starts
P+6    2       L2     first group of each channel, channel select
P+7    0       L3     bitmap write-through; grant word into its queue, which is the
                      output register when the queue is empty; next job's mask
P+8    1              tuning write
=====  ======  =====  ==================================================================

``gnt<c>_valid`` rises at P+7, so the latency from E0 is 8 to 10 cycles (the
limit is 10).
A new job starts every slot, so up to three jobs are in flight between T and L3.

3.3 Loop budget
---------------

Each loop stage holds about 20 LVT levels. At SS with OCV and aging a level is
about 41 ps, and a stage has 1,111 ps less 30 ps uncertainty, about 90 ps of
clock-to-output and 25 ps of setup, or 966 ps. The stages are listed below.

=====  =======================================================  ======
Stage  Logic                                                    Levels
=====  =======================================================  ======
L1     busy smear by S-1 in six steps; start ok against the
       earliest start; OR of each group of 8 and its offset     19
L2     first of 16 groups on each channel (32 at 256);
       compare four starts; tie break; register channel,
       first slot in the row, last slot in the pair, fit        20
L3     grant mask decode from the registered first and last
       slot; row write data; grant word; full detection; the
       next job's earliest starts                               20
=====  =======================================================  ======

The busy smear builds, for each start j, the OR of the busy bits j to j + S - 1
in six steps, one for each bit k of S - 1. A span vector holds the OR over 2^k
slots from each position, and the reach vector grows by the span that starts
right after it when bit k is set::

    span(k+1)  = span(k)  | span(k) >> 2^k
    reach(k+1) = reach(k) | (bit k of S-1) & (span(k) | reach(k) >> 2^k)

A start j is ok when reach(6) is 0 at j, j is at or after the channel's
earliest start in the window, and the channel is enabled for the job.

3.4 Windows
-----------

``WINDOW_SLOTS`` (128 to 256, 128 in this design) candidate starts form a
window. Windows restart
at each row, so a row holds one window at 256 and two at 128; a size between
leaves a short last window. A run may reach up to 63 slots into the next row,
never past its frame's end, so a window and its runs lie in rows r and r+1,
one from each bank. The search vector of a channel holds the window's starts
and the 63 slots after them.

The first window is found in W from the earliest start of the job's entry as
known then (section 5.2). W registers the earliest start and a vector of
candidate rows (128 bits, in ring order); B chooses the row and drives both bank
addresses. A window that finds no run is known at the L2 edge, too late to hold
the next pick, so the job re-enters W four edges after its L3, in the slot three
after its own, and ``loop_hold`` stops the pick of that slot. Each further window
therefore adds 9 cycles of latency and takes one slot of throughput. The next
window is the next one in ring order whose row lies in an allocatable frame and
is not full on every allowed channel. The first window counts as 1; a job fails
when its count reaches ``search_limit`` (0 acts as 1), and a job with no
usable row fails at once. A failed job credits its size back one cycle after
L3.

The full bits (one for each row of each channel, 512 flops) are kept in ring
order. They are set at L3 when a written row has no free slot, shift down one
frame at a pulse for the next frame, and all clear at a pulse out of order.
Rows 0 to 3 of the first frame that opens after a reset are set full.

4 Hazards
=========

Jobs overlap, so each of the cases below has a rule. The testbench covers each.

4.1 Bitmap rows
---------------

The next job reads its rows at B, one edge before the job ahead writes its grant
at L3. At M the row registers take the SRAM data ORed with the grant mask of the
job in L3 when that job wrote the same row on the same channel. The job two
ahead wrote at its L3, which is before this job's B. Write-through writes only
the rows that the grant touches.

4.2 Tuning entries
------------------

A job reads its tuning entry at T. The two jobs ahead of it write theirs after
that edge. Every job in flight snoops every tuning write (job and maintenance)
for its ONU and updates its copy. Each engine holds a 9-bit earliest start and an enable for its channel, not a
slot mask; the compare runs in L1 beside the smear. They are loaded in the job's
M cycle, which is the L3 cycle of the job ahead, from the job's copy with the
result of the job in L3 bypassed. A same-ONU job ahead can push the earliest
start out of the chosen window, which costs one further window (section 3.4).

4.3 Alloc-ID words
------------------

A pick reads at phase 2 and writes its debit at phase 0. An update reads at
phase 1 of an even slot and writes at phase 1 of the next slot, and its holding
register snoops every write to its address in between, so it applies its change
to the newest word. The pick's read in between sees memory that the update has
not changed yet, and the update then applies its change on top of the pick's
debit. Nothing is lost and each change is applied once.

4.4 Frame close
---------------

A pulse for frame f makes f clearing at once, so starts computed after it
exclude f. Row clearing starts at the first phase-1 edge at least four cycles
later, when no job that computed its starts before the pulse is left. L3 also
drops a grant whose frame is no longer allocatable; it credits it through the
failure credit, counts it as dropped, and gives it no sequence number. The
tuning sweep marks every end in frame f invalid. The frame reopens only when
both clearing and the sweep have finished, and an end in a frame that is not
open counts as invalid from the pulse on. Tuning maintenance is one
read-modify-write every two slots, in the order configuration, drop, sweep,
and its write is applied on the newest word, as in 4.3. A sweep takes about
1,540 cycles plus about 6 for each drop, so a frame reopens about 1,600 cycles
after its pulse, within the pulse spacing of 2,048 cycles.

4.5 Configuration
-----------------

An ALLOC_CFG write is an update (4.3). A TUNE_CFG write holds new picks,
waits until every job and retry has finished, does its read and write in the
maintenance phase, and then lets picks go on; it is acknowledged after its
write. A read of TUNE_CFG returns end_valid already ANDed with its frame being
open.

5 Units
=======

5.1 Hierarchy
-------------

The units and their instances in the top are listed below. One module lives in
each file of ``rtl/``.

==================  =======================================  =========================================
Module              Instance                                 Function
==================  =======================================  =========================================
``reset_sync``      ``u_reset_core``, ``u_reset_reg``        two-flop reset synchronizer
``cfg_bridge``      ``u_cfg_bridge``                         register port and four-phase crossing
``core_regs``       ``u_core_regs``                          registers, counters, table access
``request_unit``    ``u_request``                            DBRu intake, pick, Alloc-ID tables
``feedback_unit``   ``u_feedback``                           burst feedback registers and queues
``tuning_table``    ``u_tuning``                             ONU tables, job entries, bypass, sweep
``window_fetch``    ``u_fetch``                              window choice, row addresses, full bits
``bitmap_bank``     ``u_bitmap_c<c>_<even|odd>``             bitmap SRAM, row register, merge
``search_engine``   ``u_search_c<c>``                        L1 for one channel
``channel_select``  ``u_select``                             L2
``grant_update``    ``u_update``                             L3, masks, grant words, retries
``grant_unit``      ``u_grant``                              grant queues and streams, drops
``frame_control``   ``u_frame``                              slot phase, frames, clearing, sweep, init
``sram_*``          ``u_alloc_*``, ``u_tune_*``, ``u_sram``  SRAM wrappers
``clock_gate``                                               ICG wrapper
``sync_2ff``                                                 two-flop data synchronizer
==================  =======================================  =========================================

5.2 Earliest start
------------------

For an entry with a valid end e (end_valid and its frame open) and tuning time T,
the earliest position on channel c is pos(e) + 1 when c equals a valid last
channel, and pos(e) + 1 + T otherwise, but never before the first slot of the
allocatable frames. Without a valid end it is that first slot.

5.3 Request unit
----------------

The request register takes one DBRu when it is empty. ``req_ready`` is the
register's empty flag, low in reset and during the initialization sweep.
Update requests come from configuration, search-failure credits, drop credits,
feedback and the request register. They are arbitrated at the phase-0 edge of
each even slot, and both banks share one slot parity, so each bank takes one
update every two slots. Configuration goes first and the others follow in the
order listed, except that a failure credit yields once. After a bank takes a
failure credit, its next update goes to a drop credit, feedback or the DBRu
when one of them waits for that bank. An Alloc-ID that fits nowhere is picked
again as soon as its credit lands, and without this turn its credits would take
every update of the bank and hold the DBRu indefinitely. A waiting drop credit,
feedback word or DBRu is thus passed by at most one failure credit in a row,
which adds at most 6 cycles, and a failure credit waits for at most one other
update before it goes.

A DBRu folds into a pick when the round robin finds nothing pending, picks are
allowed, and no update or held feedback for its Alloc-ID exists. It is then read
by the pick port at the next phase-2 edge and its update folds into the debit
write, which gives the latency of section 3.2. Otherwise the DBRu may take the
update path from its first phase-2 edge on.

The pending vector (512 flops) holds enable AND backlog > 0 for each Alloc-ID. A
pick's pending bit is written at the phase-1 edge after its debit, and an
update's at the phase-2 edge after its write, so a stale bit can cost one pick
with no job. The round-robin pick keeps its pointer decoded in flops, is
registered at phase 1 for the read at phase 2, and starts after the last
Alloc-ID picked. A pick that reads a backlog of 0 makes no job. Picks stop
while the loop holds the front end, a grant queue lacks room for the jobs in
flight, more than four of the eight failure credit entries are in use,
scheduling is disabled, or initialization runs.

Feedback keeps its order with DBRus only once it reaches the request unit's
input register. A DBRu that overtakes its burst's feedback inside the feedback
unit grants that burst's size too little until the next report.

5.4 Grant unit
--------------

Each channel has an eight-entry queue and an output register. L3 writes at most
one word a slot, straight into the output register when the queue is empty. A
frame close voids the queued words of its frame, and a word arriving from L3 in
the close cycle for that frame is voided too. The drop sequencer removes one
voided word a cycle over all channels, offered words first. For each it sends a
credit to the request unit, counts it, sends its ONU to the tuning table to
clear the last channel, and sets the retune flag of any later word of that ONU
in the same queue. A channel with drops waiting loads nothing into its output
register, so its stream pauses briefly after a close. A voided offered word is
credited at the pulse and stays offered until it transfers.

5.5 Feedback unit
-----------------

Each channel has an input register and a four-entry queue. A word that finds
its queue full is lost. Up to four words can be lost in one cycle, so the losses
wait in a count that saturates at 4,095 and enter LOST_COUNT one a cycle. The
queues feed the request unit in round robin. Feedback is dropped while the core
is in reset or initialization.

5.6 Register port
-----------------

On ``clk_reg`` the bridge captures a request, raises a request level toward the
core, waits for the synchronized done level, raises ``cfg_ack``, waits for
``cfg_req`` to fall, drops the request level and waits for done to fall before
it drops ``cfg_ack``. The core captures address and data when the synchronized
request level rises; their source flops have no reset. Two levels cross back to
``clk_reg``: done, and an active level that the core holds for the whole access.
After a ``clk_reg`` reset the bridge takes no new request until both are 0, so an
access that was in progress finishes unseen. After a ``clk_core`` reset with the
request level still up, the core captures the access again and runs it after
the sweep; every access gives the same result when run twice.

6 Clocks, resets and test
=========================

Each reset is released through ``reset_sync`` (two flops with an asynchronous
clear, kept out of the scan chains). Its output is the synchronous reset of
every other flop in its domain, and it gates ``req_ready``, every
``gnt<c>_valid`` and ``cfg_ack``. The synchronizer has no test-mode bypass, so
the raw reset reaches nothing but the synchronizer flops; in test the reset
ports still clear them directly, which keeps every reset controllable.

Clock gates are ``clock_gate`` instances (the ASAP7 ICG) at the leaf level, one
for each row register group and queue group. Every enable is forced on during
reset, and ``test_mode`` drives each gate's test enable.

Scan uses nine chains: eight on ``clk_core``, one on ``clk_reg``. The RTL ties
``scan_out`` low; the chains are stitched in the layout.

7 Performance
=============

The grant interval is 3 cycles when every first window fits, because one job
starts every slot. The alloc bank has one update every two slots, so DBRus at
one per six cycles on one bank keep up. The uncontended latency is 8 to 10 cycles
by the phase at which the DBRu arrives.
