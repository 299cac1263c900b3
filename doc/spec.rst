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
allowed       [3:0]    channels allowed for the ONU
tune_time     [13:4]   retune gap in slots
end_valid     [14]     last end is valid
last_end      [29:15]  last slot of the last grant
last_ch       [31:30]  channel of the last grant
ch_valid      [32]     last channel is valid
reserved      [33]     0
============  =======  ==============================================

A stored end is taken as valid only while end_valid is 1 and its frame is open.

The word needs 33 bits, so bit 33 is a spare bit of the macro. Of the
platform's 256-word macros the 32-bit one is too narrow, and the 34-bit one is
the narrowest that holds the word. The spare bit is written 0 at
initialization and by every job write, and a maintenance write puts back the
value that its read returned. The job pipeline copies the bit with the word
but uses only bits 32 to 0, so the bit never reaches a port, a register or
another field. A fault on that bit alone therefore cannot be seen from
outside the block.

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
       first slot in the row, last slot in the pair (once
       for the grant word and once for each channel's
       bank pair), fit                                          20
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

Each channel's bank pair decodes its grant mask from its own copy of the first
and last slot, loaded in the same edge as the copy that the grant word uses.
With one copy for all eight banks, flat synthesis shares the 256-slot compares,
and their 512 outputs cross the inner bank columns to every row register
(run r07: 991 signal nets over column c1, 947 over c2).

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
is not full on every channel that the job may use (allowed and enabled,
section 5.7). The first window counts as 1; a job fails when its count reaches
``search_limit`` (0 acts as 1), and a job with no usable row fails at once. A
failed job credits its size back one cycle after L3.

A pulse in order moves every row down one frame and closes the frame that no
job may use, so a retry that it passes goes on from its next window, which W
finds from that window's ring slot. A pulse out of order for frame f makes
f + 1 the next frame to close, so the frames that came before f + 1 in the old
ring order move behind the others, and f is clearing. A retry whose next
window lies in one of these frames or in f therefore starts again in W from
the earliest start of its entry in the new ring order, as a new job does,
because frames that it has not searched now lie ahead of it, or its earliest
start has moved because f held its ONU's last end. A job whose last window
ended the old ring order is retried in the same way. Every retry that a pulse
out of order passes keeps the rows that it has already searched out of its
candidates for the rest of the job. These rows are one ring interval, from
the first row of the frame of the job's first window up to its next window,
which ``window_fetch`` carries round the loop with the job. When the search
reaches the end of the interval and that end is the second window of a row, B
takes that window. The job thus goes on at the earliest window that it has not
searched, and it fails only when no run is found within the search limit in
the allocatable frames.

A pulse out of order also clears the full bits, so a retry that starts again
searches and counts the full rows ahead of its interval, as a new job does
after such a pulse. A second pulse out of order that passes the same job keeps
the interval of the first, so windows searched between the two pulses can be
searched again. Rows of the interval that lie in frame f stay out of the search
after f reopens, which only a job still searching about 1,600 cycles after the
pulse can see.

The full bits (one for each row of each channel, 512 flops) are kept in ring
order. They are set at L3 when a written row has no free slot, shift down one
frame at a pulse for the next frame, and all clear at a pulse out of order. A
job that a pulse passes after its W edge took its row positions before the
shift, so it moves its written row down one frame before it sets the bit, and
sets none for a row of the closed frame or after a pulse out of order.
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
result of the job in L3 bypassed. The bypassed grant's row is taken in this
job's ring order. It is registered one edge earlier from the grant's ring row
and this job's next frame to close, so a frame pulse between the two jobs adds
no window. Only a grant whose frame has closed since disables the job's search.
A same-ONU job ahead can push the earliest start out of the chosen window,
which costs one further window (section 3.4). That window counts against the
search limit, so a job already at the limit fails.

4.3 Alloc-ID words
------------------

A pick reads at phase 2 and writes its debit at phase 0. An update reads at
phase 1 of an even slot and writes at phase 1 of the next slot, and its holding
register snoops every write to its address in between, so it applies its change
to the newest word. The pick's read in between sees memory that the update has
not changed yet, and the update then applies its change on top of the pick's
debit. Nothing is lost and each change is applied once.

A DBRu and a feedback word of one Alloc-ID are applied in the order in which
they transfer at the ports, and a word that transfers at the DBRu's own edge
counts as the earlier. Every word on the way to the Alloc-ID banks (feedback
unit input registers, queues and output register, and the request unit's held
word) carries an older bit. When the request register takes a DBRu, the bit is
set on every word on the way and on the words that transfer at that edge.
Words that transfer later get 0. The DBRu waits, for its fold and for its
update alike, while an older word of its Alloc-ID is on the way or an update of
its word is in flight. A held word that is newer than a waiting DBRu of its own
Alloc-ID waits until that DBRu has been applied. The feedback unit serves older
words first (section 5.5), so a newer word is held only when no older word is
left, and the DBRu that it waits for can always go. DBRus and feedback of
different Alloc-IDs never wait for each other.

The DBRu's wait is a flag registered at every edge from the words present
before it, compared with the Alloc-ID in the request register, or with the new
DBRu's Alloc-ID at a take. It is at most one cycle early and never late, and it
keeps the compares (up to 26 words of 9 bits) off the bank enable of the fold.

4.4 Frame close
---------------

A pulse for frame f makes f clearing at once, so starts computed after it
exclude f. Row clearing starts at the first phase-1 edge at least four cycles
later, when no job that computed its starts before the pulse is left. L3 also
drops a grant whose frame is no longer allocatable; it credits it through the
failure credit, counts it as dropped, and gives it no sequence number. A retry
that a pulse out of order passes goes on as section 3.4 describes. The
tuning sweep marks every end in frame f invalid. The frame reopens only when
both clearing and the sweep have finished and no voided word of any frame is
left in a grant queue or on its way to the tuning table (5.4), and an end in a
frame that is not open counts as invalid from the pulse on. A last end in f
therefore never meets a drop of f after f has come round the ring again.
Tuning maintenance is one read-modify-write every two slots, in the order configuration, drop, sweep,
and its write is applied on the newest word, as in 4.3. A sweep takes about
1,540 cycles plus about 6 for each drop, so a frame reopens about 1,600 cycles
after its pulse, within the pulse spacing of 2,048 cycles, unless its voided
words leave later.

4.5 Configuration
-----------------

An ALLOC_CFG write is an update (4.3). A TUNE_CFG write holds new picks,
waits until every job and retry has finished, does its read and write in the
maintenance phase, and then lets picks go on; it is acknowledged after its
write. A read of TUNE_CFG returns end_valid already ANDed with its frame being
open.

A write of the enables holds no picks. A window whose rows were chosen before the
channel enables change and whose search starts after it takes its rows from
the old enables and its search from the new. Only the search places a grant,
so no grant lands on a channel just disabled, but the job can pay for it. After
a disable its window can hold no run, and the further window that it then
needs counts against the search limit, so a job already at the limit fails.
After a re-enable a job whose ONU had no usable channel under the old enables
has no row and fails at once, although the new enables would let it be
granted (section 5.7).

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
Update requests come from feedback, configuration, search-failure credits,
drop credits and the request register, and rank in that order. They are
arbitrated at the phase-0 edge of each even slot, and both banks share one slot
parity, so each bank takes one update every two slots. Feedback has no ready,
so it goes first. Two rules change the order:

- A held feedback word that waits for the DBRu of its own Alloc-ID (section
  4.3) gives its turn to that DBRu. After a bank has given such a turn, its next
  contested one goes to configuration or a credit when one waits for that bank.
- A failure credit yields once. After a bank takes a failure credit, its next
  update left over by feedback and configuration goes to a drop credit or the
  DBRu when one of them waits for that bank. The yield ends only when a drop
  credit or the DBRu takes an update of that bank, so feedback turns in between
  leave it in place. An Alloc-ID that fits nowhere is picked again as soon as
  its credit lands, and without this turn its credits would take every update
  that feedback leaves and hold the DBRu and drop credits until the feedback
  stops.

Feedback takes one word an update (6 cycles), above the line rate of four
words a slot (27.5 cycles) even when every word is for one bank, so about one
update in eight is left over. A DBRu that a newer word waits for costs the
feedback up to two updates, its own and, when a configuration write or credit
waits, the one that goes to it. The DBRu can only take turns from a word that
transferred after it, and older words are served first, so such turns come
only when every word that was on the way at the DBRu's take has been applied,
which limits them to the updates left over. The hardest load found, a failing
Alloc-ID that keeps a credit waiting, one word a slot on every channel and a
DBRu of a fed Alloc-ID at every turn, used every update left over in a
directed simulation of 8,000 words (Design Review, finding L1), had up to 14
words on the way, filled a queue to its depth of four and lost none. The margin
at that load is therefore no more than one queue entry, and the project's bench
does not run that load.

A DBRu folds into a pick when the round robin finds nothing pending, picks are
allowed, no update of its Alloc-ID is in flight, and no older feedback word of
its Alloc-ID is on the way (section 4.3). It is then read by the pick port at
the next phase-2 edge and its update folds into the debit write, which gives
the latency of section 3.2. Otherwise the DBRu may take the update path from
its first phase-2 edge on, under the same wait.

The pending vector (512 flops) holds enable AND backlog > 0 for each Alloc-ID. A
pick's pending bit is written at the phase-1 edge after its debit, and an
update's at the phase-2 edge after its write, so a stale bit can cost one pick
with no job. The round-robin pick keeps its pointer decoded in flops, is
registered at phase 1 for the read at phase 2, and starts after the last
Alloc-ID picked. A pick that reads a backlog of 0 makes no job. Picks stop
while the loop holds the front end, a grant queue lacks room for the jobs in
flight, more than four of the eight failure credit entries are in use,
scheduling is disabled, or initialization runs.

5.4 Grant unit
--------------

Each channel has an eight-entry queue and an output register. L3 writes at most
one word a slot, straight into the output register when the queue is empty. A
frame close voids the queued words of its frame, and a word arriving from L3 in
the close cycle for that frame is voided too. Each entry also counts the
closes that it has seen in the queue, up to three, a word that arrives in the
close cycle counting that close. A voided word's count starts again at 1 at
its own close, so that it counts the closes since then.

The drop sequencer removes one voided word at a time over all channels,
offered words first. For each it sends a credit to the request unit's
one-entry drop-credit register, counts it, sends its ONU and frame to the
tuning table, and sets the retune flag of every later word of that ONU in the
same queue that has seen at least as many closes as the voided word has since
its own, that is, every one queued at that close. It takes the next word only
when both the drop-credit register and the tuning table's clear port are free.
The tuning table takes a clear at a maintenance turn (every 6 cycles), and the
drop-credit register empties at
the bank update that feedback, configuration and failure credits leave to it
(section 5.3). A voided word therefore leaves every 6 cycles at best. Under
line-rate feedback for the credit's bank it leaves at each update that
feedback leaves, or at every second one while a failure credit of that bank
waits (every 84 cycles in the bench's close-retune case).

The tuning table's clear makes the last channel invalid only when the entry's
last end lies in the voided word's frame, since a grant of the ONU issued after
the close lies in a later frame and stays its last grant. The clear reaches the
tuning bank at a maintenance write, after the job that reads the entry may
have passed L3. A word that leaves L3 while a voided word of its ONU is queued,
offered, or on its way to that write, and whose entry's last end lies in that
voided word's frame, therefore takes the retune flag in the grant unit. That
end lies in a closed frame, so it no longer gives a retuning gap, and the flag
is all that the word needs. Words issued after the close have seen fewer
closes than the voided words of that close, so its later drops leave their
flags alone, even when a second close comes before they have left. Only a
count of three is ambiguous, so a drop that waits through three more closes
can flag a word issued after its own. A frame reopens only when no voided word
is left (4.4), so a last end in a frame that has come round the ring again is
never taken for one in the closed frame.

A channel with drops waiting loads nothing into its output register, so its
stream pauses after a close until its voided words have left, and words issued
meanwhile queue behind them. A voided offered word is credited at the pulse and
stays offered until it transfers.

5.5 Feedback unit
-----------------

Each channel has an input register and a four-entry queue. A word that finds
its queue full is lost. Up to four words can be lost in one cycle, so the losses
wait in a count that saturates at 4,095 and enter LOST_COUNT one a cycle.
Feedback is dropped while the core is in reset or initialization.

The queues feed the request unit through an output register in round robin.
Queues whose head word is older than the waiting DBRu (section 4.3) are served
first, and the others only when no such head is left. A queue is in transfer
order, so its older words lie at its front, and each queue keeps their count
instead of a bit for each entry. The head flags are registered from that count
so that the round robin starts from flops. The request unit
takes one word every 6 cycles (section 5.3), so the four-entry queues absorb
four words arriving in one edge, and no word is lost while each channel
delivers at most one word a slot.

5.6 Register port
-----------------

On ``clk_reg`` the bridge takes a request, raises a request level toward the
core, waits for the synchronized done level, raises ``cfg_ack``, waits for
``cfg_req`` to fall, drops the request level and waits for done to fall before
it drops ``cfg_ack``. The core captures address and data when the synchronized
request level rises. Their source flops (``hold_write``, ``hold_addr``,
``hold_wdata``) have no reset. Two levels cross back to ``clk_reg``: done, and
an active level that the core holds for the whole access.

``PORT_IDLE`` takes a request only when the synchronized done and active levels
are both 0 (``port_free``), and the held fields are loaded on the same
condition, so they change only at the edge that raises the request level. In
normal operation both levels have fallen before the master can raise its next
request, and the condition costs nothing. After a ``clk_reg`` reset the bridge waits in
``PORT_RECOVER`` for the same condition, so an access that was in progress
finishes unseen.

The condition is needed after a ``clk_core`` reset. The reset clears
``done_level``, ``active_level`` and ``creq_valid``, but not ``u_sync_request``,
which follows the request level throughout. The first edge out of reset, which
is the third ``clk_core`` edge after ``rst_core_n`` rises, captures the access
again when the request level was up at the first of them, and the core runs it
after the sweep. Every access gives the same result when run twice. Let R1 be
the ``clk_reg`` edge at which the bridge samples ``done_level`` and R3 the edge
that raises ``cfg_ack``. When the reset clears ``done_level`` after R1,
``done_sync`` still rises and the access is acknowledged. The master drops
``cfg_req`` at R4 at the earliest, and the bridge drops the request level one
edge later. It leaves ``PORT_WAIT_CLEAR`` at the next edge, because
``done_sync`` has already fallen, while the core holds the access for its
second run. If the bridge took the next request then, the done of the second
run would acknowledge it with the old access's read data, and the core, which
would see the request level still up after that done, would never run the new
access. With ``port_free`` the new request waits until ``active_level`` falls
after the second run, and it is then captured with its own address and data.
The case needs a ``rst_core_n`` pulse that clears ``done_level`` after R1 and
ends more than one ``clk_core`` cycle before the request level falls
(Interface Specification, section 8).

5.7 Channel enables
-------------------

The channel enables exist from revision 0x01 (release 1.2). They are four
flops in ``core_regs``, ``channel_enable[3:0]``, reset to 1111. In release
1.2 the CONTROL write loads them together with its other fields. From release
1.3 the CHANNEL_EN write loads them, CONTROL writes leave them, and both
registers read them in [19:16] (section 10). A job reads
its allowed channels from two copies of its tuning entry, ``w_entry`` for the
window choice and ``m_entry`` for the search. The top level ANDs the enables
into the allowed bits of both on their way from ``u_tuning``, as listed below.

=====================  ============  =====  ===================================
Signal                 Input of      Cycle  Effect
=====================  ============  =====  ===================================
``w_entry_enabled``    ``u_fetch``   W      ``{w_entry[32:4], w_entry[3:0] &
                                            channel_enable}``. A row that is
                                            full on every channel the job may
                                            use is skipped, the first window
                                            adds the tuning time when the last
                                            channel is disabled, and a job that
                                            may use no channel finds no row and
                                            fails at once (section 3.4).
``m_entry_enabled``    ``u_update``  M      ``{m_entry[32:4], m_entry[3:0] &
                                            channel_enable}``.
                                            ``mask_enable[c]`` takes bit c, so
                                            the engine of a disabled channel
                                            loads enable 0 and finds no start.
=====================  ============  =====  ===================================

``window_fetch`` and ``grant_update`` are unchanged and have no new port. They
read the masked words on their ``w_entry`` and ``m_entry`` inputs.

Masking ``w_entry`` alone is not enough. ``grant_update`` builds each engine's
enable from ``m_entry[c]``, the allowed bits of the job's copy at M, which the
window fetch never sees, so a window chosen for the job's other channels would
still find, select and grant a run on a disabled channel. Masking ``m_entry``
alone is not enough either. It keeps grants off a disabled channel, but windows
would still be chosen by rows that are free only on that channel, each costing
a window, and a job that may use no channel would search up to the search
limit instead of failing at once.

The channel select and the retune rule need no change. L2 prefers the last
channel only among channels whose engine found a start, so a disabled channel
never wins a tie. The earliest start of each channel (section 5.2, built at M
in ``grant_update``) and the retune flag of L3 compare a channel with the
entry's last channel and never read the allowed bits, so a job whose last
channel is disabled searches every other channel from pos(e) + 1 + T, and its
grant carries the retune flag.

The masked words exist only on the two nets into ``u_fetch`` and ``u_update``,
and ``u_tuning`` keeps its copies as read. The job write one edge after L3 puts
back bits 13 to 0 of the job's own copy, so a mask in the tuning table's stage
copies would reach the bank and TUNE_CFG reads, and a later re-enable would not
restore the allowed channels.

The modules that change are listed below.

=====================  ========================================================
Module                 Change
=====================  ========================================================
``core_regs``          New output port ``channel_enable[3:0]``, driven by flops
                       reset to 1111 and loaded from ``creq_wdata[19:16]`` by
                       ``control_write``. The CONTROL read data takes them in
                       bits 19 to 16. ``IDENTITY`` becomes 0x4753_0101.
``cfg_bridge``         ``PORT_IDLE`` takes a request, and the held fields are
                       loaded, only when ``port_free`` is 1 (section 5.6).
                       ``hold_wdata[19:16]`` (``clk_reg``) and
                       ``creq_wdata[19:16]`` (``clk_core``) are now read, so
                       synthesis keeps them.
``grant_scheduler``    Net ``channel_enable`` from ``u_core_regs``.
                       ``w_entry_enabled`` replaces ``w_entry`` at ``u_fetch``,
                       and ``m_entry_enabled`` replaces ``m_entry`` at
                       ``u_update``.
=====================  ========================================================

The release 1.1 netlist has neither the eight write data flops nor a load on
the ``cfg_wdata[19:16]`` ports, because the core read no write data bit above
15. Bits 19 to 16 cross like the other write data bits. They are held on
``clk_reg`` while the request level is up and captured in the core when the
synchronized level rises.

The registers that the change reaches are listed below by their names in the
netlist, as the ECO flow finds them by comparing the elaborated RTL before and
after the change. There are 12 new registers and 188 with a changed input.

======================================  =====  =======  ========================
Register                                Bits   Kind     Cause
======================================  =====  =======  ========================
``u_core_regs.channel_enable[3:0]``     4      new      CONTROL [19:16]
``u_cfg_bridge.hold_wdata[19:16]``      4      new      now read, dropped as
                                                        unread by the synthesis
                                                        of release 1.1
``u_cfg_bridge.creq_wdata[19:16]``      4      new      as above
``u_core_regs.creq_rdata[19:16]``       4      changed  CONTROL read data
``u_core_regs.creq_rdata[0]``           1      changed  ID revision 0x01
``u_fetch.b_candidate[127:0]``          128    changed  usable rows
``u_fetch.b_earliest_row[7:0]``         8      changed  tuning gap when the last
                                                        channel is disabled
``u_fetch.b_earliest_offset[7:0]``      8      changed  as above
``u_search_c<c>.enable``                4      changed  engine enable
``u_cfg_bridge.port_state[2:0]``        3      changed  accept condition
``u_cfg_bridge.request_level``          1      changed  accept condition
``u_cfg_bridge.hold_write``             1      changed  load condition
``u_cfg_bridge.hold_addr[15:2]``        14     changed  load condition
``u_cfg_bridge.hold_wdata[15:0]``       16     changed  load condition
======================================  =====  =======  ========================

The load condition also reaches ``hold_addr[1:0]`` and ``hold_wdata[31:20]``, which
synthesis drops as unread in both releases.

The core takes a write of the enables (CONTROL in release 1.2, CHANNEL_EN from
release 1.3) at the edge X at which ``core_regs`` starts the access from idle.
The enables change at X, and ``creq_done`` rises at X with the register's read
data from before the write. The bridge sets ``done_level`` at
X+1. On ``clk_reg`` the level passes the two flops of ``u_sync_done``, and the
port state raises ``cfg_ack`` at the next edge, which is the third ``clk_reg``
edge after X+1 and at least two ``clk_reg`` periods after it. At 900 and
100 MHz this is X+19 or later.

A window reads the enables at its W edge (phase 1), where the window fetch
registers its candidate rows, and at its M edge (phase 0), where each engine
loads its enable. From M on the enable is held in the engine, and the grant is
issued at L3, three edges after M. A retry is a window of its own with its own
W and M edges. A window whose M edge lies before X-2 has issued its grant by
X. The windows that are in flight at X are listed below.

====================  ==============================  ============================
Window                Enables                         Result
====================  ==============================  ============================
M from X-2 to X       old for rows and search         grant, possibly on a channel
                                                      disabled at X, issued from
                                                      X+1 to X+3. A search that
                                                      finds nothing is retried
                                                      from the next window with
                                                      the new enables, and after
                                                      a re-enable its grant can
                                                      be later than the new
                                                      earliest start.
W at X-1 or X         old for rows, new for search    no grant on a disabled
                                                      channel. After a disable
                                                      the search can find no run
                                                      and take one window more,
                                                      which counts against the
                                                      search limit, so a job at
                                                      the limit fails. After a
                                                      re-enable the start can be
                                                      later, and a job with no
                                                      usable row under the old
                                                      enables fails at once.
W after X             new                             follows the new enables
====================  ==============================  ============================

W edges are phase 1 and M edges phase 0, so each of the first two rows holds
at most one window. A grant is issued when it leaves L3 and takes its sequence
number. The last grant that used the old enables is issued at X+3, at least 16
cycles before ``cfg_ack`` rises, so every grant issued after the acknowledge
follows the new enables (Interface Specification, section 7.5). When its
stream is stalled, the grant issued at X+3 waits in its queue and can be
offered on the disabled channel after ``cfg_ack``, as any queued grant is.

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
``scan_out`` low; the chains are stitched in the layout. After global
placement each ``clk_core`` chain takes one eighth of the flops, in a vertical
slice. After the clock tree each chain is regrouped by clock leaf, keeping its
flops and its two ends, and visits the leaves and the flops of each leaf in
nearest-neighbour order, so that only the links between leaves see skew. This
leaves about 700 such links instead of about 3,900, and fewer hold buffers on
the scan path, at about the chain wire length of the placement order.

7 Performance
=============

The grant interval is 3 cycles when every first window fits, because one job
starts every slot. The alloc bank has one update every two slots, so DBRus at
one per six cycles on one bank keep up. The uncontended latency is 8 to 10 cycles
by the phase at which the DBRu arrives.

8 Floorplan and Clocking
========================

8.1 Area
--------

The core is sized from the synthesized netlist at ``WINDOW_SLOTS`` 128 and the
macros' LEF outlines, at a starting utilization of 47% of the L-shaped core.
The budget is listed below.

==================================================  ============
Item                                                Area (um2)
==================================================  ============
standard cells of the netlist                            6,717.4
scan swap of 8,212 flops to their scan twins              +598.7
standard cells after the scan swap                       7,316.1
eight bitmap banks, 33.25 x 46.80 um                    12,448.8
two Alloc-ID banks, 16.72 x 42.00 um                     1,404.5
two tuning banks, 8.93 x 42.00 um                          750.1
cells and macros                                        21,919.5
core area needed at 47%                                 46,637
==================================================  ============

8.2 Outline
-----------

The die is an L. Its bounding box is W by H with W = 1.6 H, and the upper-right
notch of 0.35 W by 0.40 H is left to the neighbour's PCS. The core is the die
less a margin of 1.08 um (four rows) on every edge. The L without its margin
holds 1 - 0.35 x 0.40 = 0.86 of the box, which gives H = 184.1 um for the
area of section 8.1. The margin takes about 2.2% of that area, so the height is
raised by successive correction until the L-shaped core holds 46,637 um2, at
H = 186.15 um. Every edge is then rounded to 0.54 um, which is two rows of
0.27 um and ten sites of 0.054 um. The notch's inner corner lies at
(0.65 W, 0.60 H) before rounding.

The outline of flow run ``flow_a`` (commit 402f531, ``WINDOW_SLOTS`` 128) was
read from the DEF of its floorplan (1,000 units per um). It is listed below.

==================================  ==================
Quantity                            Value
==================================  ==================
die width W                         298.08 um
die height H                        186.30 um
bounding box                        55,532.3 um2
notch, from (193.86, 111.78) um     104.22 x 74.52 um
notch area                          7,766.5 um2
die area (L)                        47,765.8 um2
core area (L)                       46,724.2 um2
utilization, cells and macros       46.9%
==================================  ==================

The bottom arm is 111.78 um tall over the whole width, and the upper arm is
74.52 um tall and 193.86 um wide. The die polygon keeps rows out of the notch,
and a placement blockage with an obstruction on every routing layer keeps
cells, wires and the power grid out of it.

8.3 Regions and macros
----------------------

The bottom arm holds the loop. Its left and right groups each hold two bitmap
columns with an engine region between them, and the centre between the groups
holds channel select, grant update, window fetch, frame control and the grant
unit. During global placement each engine region is a placement region over
its engine column that holds the bitmap and engine registers of its two
channels, the copies of the first and last slot for those channels, and every
cell whose whole fan-out ends in them (about 15,200 cells a region). The
regions are removed after global placement, before repair and clock buffers
are added, because the placer keeps every other cell out of a region. Without
them the engines of channels 1 and 2 were placed in the centre, and all 512
row bits of each crossed its inner column (run r07). The right group is exactly as wide as the notch,
so bitmap column c2 starts under the notch's left edge and column c3 lies
against the right core edge. The left group is its mirror from the left core
edge. The regions are listed below.

====================  ====================  ========================================
Region                x (um)                Contents
====================  ====================  ========================================
bitmap column c0      1.08 to 34.33         ``u_bitmap_c0_*``, pins facing right
engine region 0/1     34.33 to 70.96        search engines 0 and 1, their row
                                            registers and merges
bitmap column c1      70.96 to 104.21       ``u_bitmap_c1_*``, pins facing left
centre                104.21 to 193.86      select, update, fetch, frame control,
                                            grant unit at the bottom edge
bitmap column c2      193.86 to 227.11      ``u_bitmap_c2_*``, pins facing right
engine region 2/3     227.11 to 263.74      search engines 2 and 3, their row
                                            registers and merges
bitmap column c3      263.74 to 296.99      ``u_bitmap_c3_*``, pins facing left
upper arm             1.08 to 192.78        register port, crossing, request unit
                                            and Alloc-ID banks at the left edge,
                                            tuning table and its banks over the
                                            centre, feedback entry of channels 0
                                            and 1 at the notch
====================  ====================  ========================================

An engine region is 36.63 um wide, the group width less two columns. In each
column the even bank sits at the bottom of the core and the odd bank against
the top of the bottom arm, which leaves a gap of 13.68 um between them. The
gap is the only place where M2 and M4 can cross a column, so it holds no
placement rows. Cells placed in it took its tracks for their own pins, and
with rows there global routing left overflow in the gap.
The backs of columns c1 and c2 face the centre.

In the upper arm the Alloc-ID banks sit against the top edge beside a 36 um
strip for the request unit at the left edge. The even bank faces the request
logic and the odd bank faces the centre. The tuning banks sit back to back
against the top edge over the centre of the bottom arm (x = 149.0 um). Each
narrow bank is moved right until a VDD and VSS strap pair on M5 lies 0.5 um
inside its left supply pins, so that it is crossed by two whole core strap
pairs. Their own grid adds more (section 8.5).

Macros are placed R0 (pins on the left) or MY (pins on the right), never
rotated. Their lower left corner is rounded down to 0.108 um in x and to
2.16 um in y, because the M4 pins are reached only on the M4 tracks at that
offset. Every macro has a 2 um halo for rows. The placement of ``flow_a`` is
listed below.

============================  ======  =====================  =====================
Instance                      Orient  Lower left (um)        Upper right (um)
============================  ======  =====================  =====================
``u_bitmap_c0_even``          MY      (1.08, 2.16)           (34.33, 48.96)
``u_bitmap_c0_odd``           MY      (1.08, 62.64)          (34.33, 109.44)
``u_bitmap_c1_even``          R0      (70.96, 2.16)          (104.21, 48.96)
``u_bitmap_c1_odd``           R0      (70.96, 62.64)         (104.21, 109.44)
``u_bitmap_c2_even``          MY      (193.86, 2.16)         (227.11, 48.96)
``u_bitmap_c2_odd``           MY      (193.86, 62.64)        (227.11, 109.44)
``u_bitmap_c3_even``          R0      (263.74, 2.16)         (296.99, 48.96)
``u_bitmap_c3_odd``           R0      (263.74, 62.64)        (296.99, 109.44)
``u_alloc_even``              R0      (38.56, 142.56)        (55.28, 184.56)
``u_alloc_odd``               MY      (60.16, 142.56)        (76.88, 184.56)
``u_tune_even``               R0      (141.16, 142.56)       (150.09, 184.56)
``u_tune_odd``                MY      (157.36, 142.56)       (166.29, 184.56)
============================  ======  =====================  =====================

8.4 Pins
--------

Pins are spread evenly over their stretch of an edge, on the layer's tracks
(0.048 um pitch). Each pin is one track wide (0.024 um) and 0.192 um deep. A
pin on a notch edge stands 0.096 um inside the die, which keeps the spacing to
the notch's blockage. The pin groups are listed below, from the lower end of a
vertical edge and the left end of a horizontal one.

==============  =====  ====================  ========================================  ====
Edge            Layer  Stretch (um)          Ports, from the first                     Pins
==============  =====  ====================  ========================================  ====
left            M4     y 113.94 to 184.14    ``scan_out``, ``scan_en``, ``scan_in``,   173
                                             ``test_mode``, ``req_data``,
                                             ``req_valid``, ``req_ready``,
                                             ``clk_core``, ``rst_core_n``,
                                             ``clk_reg``, ``rst_reg_n``, register
                                             port inputs, ``cfg_ack``, ``cfg_rdata``
bottom          M5     x 105.30 to 193.86    ``gnt0_*``, ``gnt1_*``,                   204
                                             ``gnt_frame_start``,
                                             ``gnt_frame_index``, ``gnt2_*``,
                                             ``gnt3_*``
notch, left     M4     y 113.94 to 184.14    ``burst0_*``, ``burst1_*``                34
notch, bottom   M5     x 227.11 to 264.83    ``burst2_*``, ``burst3_*``                34
==============  =====  ====================  ========================================  ====

Column c0 fills the bottom arm's left edge, so the left pins use the upper arm,
at about 0.41 um apart. The grant pins lie under the centre, about 0.43 um
apart. Feedback for channels 2 and 3 enters above engine region 2/3.

Signals route on M1 to M7, with M1 for cell pins only. M8 and M9 carry power
alone. Global routing takes 25% off M2, which serves the cells' pins, and 10%
off M3 to M7. The routed layout of run r07 fixed those shares: signal vias
landing on a layer took at most 13.3% (M2), 7.8% (M3), 7.1% (M4), 4.7% (M5),
5.8% (M6) and 2.4% (M7) of any 10 um tile's track length, and the power stacks
are blockages that the router counts on its own. Detailed routing starts only
when global routing leaves no overflow.

8.5 Power grid
--------------

The grid has rails on M1 and M2, straps on M5 over cells and macros, and a
mesh on M8 and M9. M6 and M7 carry no straps, because they hold the clock
trunks and the long loop buses, so each M5 strap reaches M8 through a stacked
via. The layers are listed below.

=====  ==========  =========  ===========  =========  ==========  ===========================
Layer  Direction   Width      Spacing      Pitch      Offset      Use
=====  ==========  =========  ===========  =========  ==========  ===========================
M1     rows        0.018 um                                       rails under the cell pins
M2     rows        0.018 um                                       rails, via to M1 and M5
M5     vertical    0.12 um    0.072 um     5.4 um     0.30 um     VDD and VSS pair, taps the
                                                                  macros' M4 supply pins
M5     vertical    0.12 um    0.072 um     1.8 um     1.0 um      over the Alloc-ID and tuning
                                                                  banks only, offset from the
                                                                  bank's edge
M8     horizontal  0.64 um    0.64 um      10.8 um    2.0 um      mesh
M9     vertical    1.6 um     1.6 um       10.8 um    2.0 um      mesh, block supply pins
=====  ==========  =========  ===========  =========  ==========  ===========================

The M5 pitch is 100 sites, so no cell lies more than 2.7 um from a strap of
each net. The M8 pitch is 40 rows, and M9 has the same pitch, so no M8 run to
a supply pin is longer than 5.4 um. M8 and M9 carry no signals, so their
pitch costs no routing. The M8 strap is held at 0.64 um, because the M6
landing pad of each stack is as tall as the M8 strap is wide, and the kit
allows M6 at most 0.64 um across its track direction. The M5 to M8 stacks use
a cut pitch of 0.34 by 0.08 um and the M8 to M9 arrays 0.114 um, because the
default arrays put the V6 and V8 cuts closer than the kit's spacing rule.

A bitmap bank is crossed by at least six core strap pairs (section 8.3). The
Alloc-ID and tuning banks are 16.7 and 8.9 um wide, so the core pitch gave
them three and two pairs, and each of their M4 supply stripes was fed from
those few straps. Each M5 strap then carried the current of 55 stripes along
the bank's 42 um height, and the stripes at the top of a bank lay 6.3 um above
the last M8 strap. These four banks therefore have a grid of their own, with a
pair every 1.8 um (five pairs on a tuning bank, nine on an Alloc-ID bank),
each tapping every M4 stripe and stacked to every M8 strap that it crosses.
Rows, pins and macro positions are unchanged by it, and M6 and M7 lose only
the landing pads of the added stacks, which lie over the banks.

The static drop is held within 2.5% of the rail on each of VDD and VSS. The
rail is 0.63 V at the slow corner (SS, 100 C) at which the layout is timed, so
the budget is 15.75 mV on each net, measured from the M9 supply pins. The block
is one level, so the whole budget is spent in its own grid. The current is
taken with 4 mW for each SRAM, 48 mW or 76 mA for the twelve, plus the cells'
power on the sustained workload. Note that the sign-off drop check gives the
drop as a share of 0.70 V (run r02 read 13.5 mV as 1.93%), so 15.75 mV appears
there as 2.25%. The SRAM models are typical only, so every drop figure that
rests on them is an estimate.

8.6 Clock tree
--------------

``clk_core`` enters on the left edge. Its tree is built from a
``BUFx16f_ASAP7_75t_L`` root buffer, with LVT buffers from ``BUFx4`` to
``BUFx16f`` and sinks clustered in groups of up to 24 within 40 um. The builder
aims at 60 ps transition and 50 ps skew, so that routing and the slow corner
stay within the limits below. Clock gates stand at the leaf level, one for each
row register group and queue group (section 6). Every macro has a leaf buffer
of its own. The four Alloc-ID and tuning banks are balanced with the flops.
The leaf buffer of each bitmap bank is fed from one level higher in the tree,
which clocks the bank 11 to 25 ps early at FF and 27 to 45 ps at SS (run r12, extracted). The SRAM model asks 50 ps of
hold on every input, so a balanced bank took a hold buffer on nearly every
write data bit (1,892 in run r07a). The bank's write paths give up that time
and its read paths gain it: in run r07 the least write slack into a bitmap
bank was 88 ps at SS and the least read slack 682 ps. The skew script
(``scripts/clock_skew.tcl``) takes the mean arrival over the flops alone, prints
each macro's arrival against it, and takes the skew over every clock pin of the
clock, the twelve SRAM clock pins included. The early bitmap banks therefore
count in the skew: in run r12 the earliest ``clk_core`` pin at SS was
``u_bitmap_c1_even``'s, 45.2 ps before the mean, and it set the skew of
66.8 ps. ``clk_reg`` has its own small tree
from the left edge under the same rules.

Every clock net is a trunk net or a leaf net. A net that drives a buffer, an
inverter or a clock gate is a trunk net, and routes on M6 and M7 only, at the
layer's width of 0.032 um and double spacing (0.064 um). A net that drives
only register and macro clock pins is a leaf net, and routes on M2 to M5. The
layer ranges are set again at every routing stage.

The trunk rule follows from the trunk's coupling and resistance. At the
layer's width a trunk wire has 11.9 ohm/um on M6 and 12.5 ohm/um on M7. The
width table of M6 and M7 allows 0.032, 0.16, 0.288 um and wider, and the
router writes any wider rule on these layers as taper at the least width,
because the cuts under a wide wire must be as wide as the metal. With a
double width rule the router wrote 8,206 um of trunk wire as taper in the
rebuild of release 1.0 (run r11a), and none of the 8,189 um of trunk wire on
M6 and M7 carried the rule, so the clock figures of that release rest on
trunks at default width and spacing. Double spacing at
the layer's width is kept by the router. It takes the coupling of the 187
trunk nets from 0.22 pF to 0.13 pF of their 1.06 pF and 0.99 pF (extracted,
runs r11a and r11b), so that a switching neighbour moves a trunk edge about
40% less, at the same resistance. The clock layer report counts the trunk
wire that carries the rule and fails when more than 2% of it is taper.

The M5 straps reach the M8 mesh through stacked vias at every crossing of
an M5 and an M8 strap of one net, and each stack's M6 pad takes the M6
tracks of its spot (section 8.5). A horizontal M6 run inside the rows of an
M8 strap pair therefore meets a pad every 5.4 um. A trunk cell there must land
and lead out its double-spaced wire on M6 among the pads: in runs r19a and
r19b the clock gate of a bitmap row group stood there and left one gcell edge
one track over capacity. After the post-tree repair has sized the clock
gates, every cell on a trunk net that overlaps those rows, widened by 0.3 um,
moves to the nearest row clear of them, and the detailed placement legalizes
it (246 cells in run r19).

After the tree is built the constraints are read again with propagated
clocks, so that the port budgets follow the tree's mean arrival. One repair
pass then runs with ``test_mode`` released from its constant, so that the net
to every clock gate's test pin gets a buffer tree within the transition limit.
Hold is repaired to 5 ps at SS and FF.

After the tree and after global routing, setup is repaired first, to zero
slack, and hold repair then keeps 40 ps of setup slack at SS on every path
that it delays (``flow/repair.tcl``). A hold buffer on an input's shared net
delays every path of that input (in run r07 two such buffers took
``gnt3_ready`` from +102.7 to +48.5 ps), so the margin must cover what a path
can still lose once the buffer stands. The repairs time SS with the grade
file's 6% aging derate, so the aging cost (35.8 ps in r09) is already inside
every slack that they read and is not counted again. What remains is the change of the wires after a repair. In
run r11a the worst setup slack of the ports with less than 250 ps fell by at
most 20.1 ps from the placement estimate after the tree to the extracted
layout (``req_valid``, 167.7 to 147.6 ps), and that of every port by at most
10.2 ps from global routing. The margin is twice the larger figure. Setup repair itself keeps no such margin: aimed at
40 ps it sized up enough cells to leave one track of global-route overflow
(run r11f). A hold buffer on an input's shared nets must then
leave every path through it at least 20 ps at sign-off, which the interface
report (``scripts/interface_slack.tcl``) checks, together with the worst setup
slack of each input interface.

The clock limits are listed below. The skew script checks skew, port register
arrival and clock transition at SS and FF, on the built tree with wires
estimated from placement, and on the routed layout with the flow's extracted
SPEF, which ``make signoff`` reads. On the routed layout of run r12 the
placement estimate put three clock buffer inputs at up to 85.3 ps at SS, where
the extraction of the same wires gives at most 61.6 ps. The clock layer
report (``scripts/clock_layers.tcl``) checks the trunk layers after routing,
and sign-off ``electrical`` checks every transition.

=======================================  ======  ==========================================
Limit                                    Value   Applies to
=======================================  ======  ==========================================
skew                                     80 ps   all clock pins of one clock, flops
                                                 and SRAMs
port register arrival                    40 ps   registers on port paths, from the mean
                                                 arrival of the clock's flops
transition, clock nets                   80 ps   every clock net
transition, data nets                    120 ps  every data net
trunk layers                             M6, M7  every clock net above the leaf-driving
                                                 cells, apart from via stacks to pins
=======================================  ======  ==========================================

The sign-off clock check holds port registers within 5% of the period, 55.6 ps,
of the mean arrival. The 40 ps window leaves 15.6 ps for the change from the
built tree to the extracted layout.

8.7 Size
--------

``WINDOW_SLOTS`` is at its floor of 128, so the first estimate of about 50,000
placed instances cannot be reached. The planned size is therefore the measured
one: about 54,500 synthesized cells and about 71,000 placed instances, without
fill, tap and decap cells. The instance count script holds the layout to
71,000 within 10%. Since run r09 the per-channel copies of the run's ends add
4,500 cells to synthesis (59,065 cells), and the earlier bitmap bank clock
and the shorter buffer trees take part of that back. The placed instances of
runs r07 and r09 are listed below by origin.

==================================  ========  ========
Origin                              r07       r09
==================================  ========  ========
synthesized cells                   53,181    58,225
placement and repair buffers        13,024    11,172
hold buffers                        4,092     2,598
clock tree                          635       631
port buffers                        268       347
macros                              12        12
total                               71,212    72,985
==================================  ========  ========

Placement keeps fewer synthesized cells than synthesis writes, because it
removes synthesis buffers and rebuilds them with its own. The largest buffer
trees carry the synchronous reset (903 buffers in r09) and the scan enable
(1,100) to every flop, which the 120 ps transition limit asks for.

9 ECO of Release 1.2
====================

Sections 9 and 10 describe how releases 1.2 and 1.3 were made on the layouts
of the releases before them. Their scripts, patches and configurations run at
07e5eca. Releases 1.4 and 1.5 hold both changes in their RTL and are laid out
anew, with no spare cells.

9.1 Method
----------

Release 1.2 adds the channel enables (section 5.7) and the register port's
accept condition (section 5.6) to the routed layout of release 1.1 as a
functional ECO. The RTL, constraints and scripts of release 1.1 stay as they
are, so that ``make`` rebuilds its layout, and ``make eco-base-check`` compares
the rebuilt final DEF and GDS with the checksums in ``eco/base.sha256``. The
DEF's checksum is the one that run r13 recorded. The GDS carries the time at
which it was written, so its checksum is taken with the dates of its library
and cell records set to zero.

The change is the patch ``eco/channel_enable.patch``, which ``make eco-src``
applies to a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco/src``. The
copy is synthesized with the same script and settings. The stages below then
run on the release 1.1 final database, each in a session of its own that saves
its database in ``build/eco/db``.

=========  ===================  ===============================================
Stage      Script               Action
=========  ===================  ===============================================
cones      eco_changed.py,      registers that the change reaches, and their
           eco_cones.py         fan-in cones from the new netlist
1 import   eco/import.tcl       cells and nets of the cones created, register
                                inputs reconnected, new registers clocked and
                                chained, dead gates removed
2 place    eco/place.tcl        fill taken out, new cells placed at their pins
                                and spare cells in free sites, every cell of
                                the layout locked
3 repair   eco/repair.tcl       setup, hold and transition repair of the new
                                cells alone
4 route    eco/route.tcl        incremental global route of the changed nets,
                                detailed route, antenna check, fill
5 final    flow variant eco     the flow's final report, SPEF and GDS merge
=========  ===================  ===============================================

The changed registers are found on the RTL. Both sources are elaborated
without optimization, and each register, macro input and output gets a
signature of its cone from the cell types and connections, so unchanged text
gives equal signatures. Synthesis of the patched copy restructures logic far
from the change (in a trial synthesis of the enables alone, 7,424 of 8,391
register inputs differed in structure from the release 1.1 netlist), so a
comparison of the two netlists cannot find the change. A cone is taken from the new netlist down to registers, macros and
ports. A net of the layout serves in its place only where the layout's own
cone under that net has the same structure, because repair in the flow has
rebuilt gates under their old names. Registers keep their names, and ``u_*``
gate names of the layout are not reused for new cells, which are named
``eco_cell_<n>``, ``eco_input_<port>``, ``eco_tie_<n>`` and
``eco_repair_<n>``.

Each new register takes the clock net, the scan enable and the place in the
scan chain of a register of the layout. The eight new write data registers of
the register port take those of bit 15 of their own register, from the same
leaf buffer, and the four channel enables take those of
``u_core_regs.limit_field[7]``, the CONTROL register's highest other bit. A new
register goes into the chain just ahead of that sibling, so chain 8
(``clk_reg``) gains four flops and one ``clk_core`` chain gains eight. The
``cfg_wdata[19:16]`` inputs, which had no load in release 1.1, get port
buffers like every other input.

9.2 Changed Logic
-----------------

The figures of the change are listed below (run r14f).

======================================================  ========
Item                                                    Count
======================================================  ========
registers that the RTL change reaches                   200
registers new in the netlist                            12
registers with a changed input                          188
gates of the new cones, created                         1,307
nets of the layout that serve in a cone                 930
port buffers and tie cells, created                     4
gates removed, read by nothing after the change         1,312
cells added by repair                                   921
spare cells                                             319
======================================================  ========

The largest cones are those of ``u_fetch.b_candidate[127:0]``, which read the
tuning banks' outputs through the usable-row logic of section 3.4. They start
at an SRAM output with a typical-only model and its 10% derate, so they are
the ECO's slowest paths.

9.3 Repair
----------

Repair runs on the new cells alone. Every other cell and net is held, and every
cell of the layout is locked for the whole stage, because the router's repair
moves placed cells and pushes unlocked neighbours aside (64 cells moved by one
or two sites in run r14b). The stage fails if any cell of the layout moved.

Setup repair of the new cells aims at 100 ps on wires estimated from
placement, and sizes cells without adding buffers. The cones lost 16.9 ps
from that estimate to the extracted layout in run r14c, which aimed at 0 ps,
and each buffer adds a net that the router must route again (section 9.5).
Aiming at 100 ps with buffers gave +90.2 ps at sign-off but 5,022 rerouted
nets (run r14d), and aiming at 50 ps gave +61.1 ps (run r14e). Hold repair
keeps the flow's margins (section 8.6).

9.4 Spare Cells
---------------

Spare cells let a later fix change only metal and vias. The logic holds a
median of 1,086 placed cells in each 32 um square of the core (release 1.1,
from 44 squares that hold cells), so one group of spares is placed at the
centre of every such square that lies outside the macros and their 3 um halo.
Every cell then has a group within 23 um, half the square's diagonal, whose
wire costs a few picoseconds on M3 and M4. The mix follows what a metal fix of
control logic needs: inversion, AND and OR terms, a multiplexer, a compare, a
buffer for a long wire, and one state bit. ASAP7 has no 2:1 multiplexer cell,
so an ``AO22x1`` with one of the inverters forms one.

=====================  =====  ==========================================
Cell                   Count  Use
=====================  =====  ==========================================
``INVx2``              2      inversion, select of the multiplexer
``BUFx2``              1      buffer
``NAND2x1``            1      AND and OR terms
``NOR2x1``             1      AND and OR terms
``AOI21x1``            1      AND-OR term
``OAI21x1``            1      OR-AND term
``AO22x1``             1      multiplexer, with an inverter
``XOR2x2``             1      compare, parity
``SDFHx1``             1      state bit, scan flop
``TIELOx1``            1      ties every input of the group low
=====================  =====  ==========================================

The 29 groups hold 319 cells, 37.6 um2 or 0.4% of the cell area. Every input
is tied low by the group's own tie cell and every output is open. The cells
are ``dont_touch``, so that no repair sizes or removes them, and are named
``spare_<group>_<index>``. The instance count reports them apart, and the
Integration Notes list them. The spare flop's clock is tied too, so it is on
no scan chain and scan tests none of its faults. The scan flush and floorplan
checks count a scan flop off the chains as a spare only while every input,
the clock among them, is on a net that a tie cell alone drives and every
output is open; any other scan flop off the chains fails them, so a fix that
uses a spare flop must stitch it into a chain.

9.5 Targets
-----------

The ECO's own targets are goals in ``signoff/grant_scheduler_eco.toml``,
besides the limits of the specification, which stay those of release 1.1.
They were set after the flow had been brought up on trial runs and before
the first sign-off run of the ECO (r14a).

=========================  =========  =========================================
Figure                     Target     Reason
=========================  =========  =========================================
cells moved                0          no cell of release 1.1 moves
cells added                3,000      about 1,300 cone cells, 320 spares, and
                                      room for repair
nets rerouted              5,000      about 1,300 new nets, the nets that gain
                                      or lose a pin, and the router's
                                      neighbours
setup slack given up       80 ps      +62.5 ps at SS aged stays for the wires
                                      of a chip-level fix
=========================  =========  =========================================

10 Metal-Only Change of Release 1.3
===================================

10.1 Method
-----------

Release 1.3 moves the channel enables into a register of their own,
CHANNEL_EN at 0x000C (Interface Specification, sections 7.2 and 7.5), because software
written for release 1.1 writes a constant to CONTROL and so disables every
channel on release 1.2. The change is made the way a fix to taped-out silicon
is made: in metal and vias alone, on the spare cells of release 1.2 (section
9.4), so that every base-layer mask is reused. No cell is added, removed,
moved or resized, and the fill stays.

The RTL change is the patch ``metal/channel_en_register.patch``, which
``make metal-src`` applies to a copy of release 1.2's patched sources in
``build/metal/src``. The patches of the two releases are kept apart: release
1.2's stays in ``eco/``, and release 1.3's is applied after it. The copy is
synthesized with the same script and settings, and the equivalence check
compares that netlist with the layout, so it proves the hand-written gate
change.

Release 1.2's layout is rebuilt first, and ``make metal-base-check`` compares
its final DEF and GDS with the checksums in ``metal/release_1_2.sha256``, as
section 9.1 does for release 1.1. No tool computes a functional patch, so the
gate change is written by hand. The stages run on the release 1.2 final
database, each in a session of its own that saves its database in
``build/metal/db``.

=========  ===================  ===============================================
Stage      Script               Action
=========  ===================  ===============================================
1 patch    metal/patch.tcl      spare pins lifted off their tie and connected,
                                old pins moved, each edit checked against the
                                net it replaces
2 route    metal/route.tcl      global and detailed route of the changed nets
                                alone on M2 to M5, every other net held under
                                ``dont_touch``, antennas cured in metal
3 final    flow variant metal   the flow's final report, SPEF and GDS merge
=========  ===================  ===============================================

10.2 Gate-Level Change
----------------------

In release 1.2 the write enable of the four enable flops and the read terms of
CONTROL [19:16] take the word-1 decode (``eco_net_eco_cell_72_Y``) of the held
register address. The change builds a word-3 decode and a word-1-or-3 decode
from one spare group and moves those pins onto them. The word-1 decode keeps
its other loads, the write of CONTROL [15:0] and the read of CONTROL [0], so
CONTROL keeps every other field. The nets of the address bits are the
inverted outputs of the ``creq_addr`` flops and their buffers.

=============  ========  ===================================  =====================================
Spare          Cell      Inputs                               Output and use
=============  ========  ===================================  =====================================
spare_16_0     NAND2x1   ~a[11], ~a[10]                       a[11:10] not zero
spare_16_3     OAI21x1   a[2], a[2], a[9:4] zero              NAND of a[2] and a[9:4] zero
spare_16_1     NOR2x1    the two outputs above                word 1 or 3
spare_16_6     INVx2     word 1 or 3                          its complement
spare_16_2     AOI21x1   complement, complement, ~a[3]        word 3
spare_16_4     AO22x1    next read data bit 1 (twice),        next read data bit 1 with the ID
                         local read capture, word 0           term, to ``creq_rdata[1]``
=============  ========  ===================================  =====================================

The old pins that move are listed below. ``metal/patch.tcl`` holds every
edit with the net that it replaces, and stops if the database differs.

==============================  ===  ==============  ============================================
Instance                        Pin  New net         RTL change
==============================  ===  ==============  ============================================
``eco_cell_76``                 D    word 3          ``channel_en_write`` enables the four flops
``eco_cell_114``                A2   word 1 or 3     CHANNEL_EN reads the enables, bit 16
``eco_cell_133``                A2   word 1 or 3     CHANNEL_EN reads the enables, bit 17
``eco_cell_141``                B    word 1 or 3     CHANNEL_EN reads the enables, bits 18, 19
``eco_cell_101``                A2   tie low         ID bit 0 cleared
``eco_cell_101``                A3   tie low         ID bit 0 cleared
``creq_rdata[1]`` flop          D    AO22 output     ID bit 1 set
==============================  ===  ==============  ============================================

Six spare cells of group 16 are used. Group 16 lies at (48.8 um, 113 um),
14 um from the address flops and 15 to 25 um from the read gates and the read
data flop, nearer than any other group. The word-3 AOI21 drives
``eco_cell_76`` 39 um away from group 16 rather than from group 17 beside that
gate, because both its inputs lie at group 16, so one long wire is drawn
instead of two. Only the used pins leave the tie net, and the unused spares
keep their ties. Group 16 keeps its ``XOR2x2``, one ``INVx2``, ``BUFx2`` and
``SDFHx1``, and the other 28 groups keep all ten cells, so 284 of the 290
spare logic cells are left. No old gate is left unread by the change: the
word-1 decode and the next read data of bit 1 keep loads. No spare flop is
used, so the scan chains are unchanged.

10.3 Layers
-----------

The changed nets are routed on M2 to M5, with M1 and V1 only where a way into
a pin needs them. The clock trunks on M6 and M7, the supply straps on M8 and
M9 and the vias from V5 up are held, and ``[frozen]`` of
``signoff/grant_scheduler_metal.toml`` judges them through its ``layers``
key. Every other net is under ``dont_touch`` while the router runs, so that
no wire of release 1.2 moves to make way. The mask-change report (Integration
Notes, section 11.2) XORs every layer of the GDS against release 1.2's and
fails if a layer outside M1 to M5 and V1 to V4 differs.

10.4 Identification Register
----------------------------

ID has no register of its own. Each bit is a term of that bit's read logic,
the word-0 decode ANDed with the local read capture, present in the bits that
read 1. Release 1.3 changes the revision from 0x01 to 0x02 in metal: bit 0's
term is cut by tying the two word-0 inputs of its AO332 read gate low, and bit
1 gains the term through the spare AO22, which ORs the word-0 capture into
the read data flop's input.

A later revision is changed the same way. A bit that goes from 1 to 0 has its
term's inputs tied low, and a bit that goes from 0 to 1 takes one spare AO22,
or a NAND2 pair, ORing the word-0 capture into its read data flop. Bit 0's
term can be given back by moving the two pins off the tie net again. The next
base-layer revision should draw the revision field from one tie cell for each
bit, so that a revision change is a via change on one layer.

10.5 Targets
------------

The change's own targets are goals in ``signoff/grant_scheduler_metal.toml``,
besides the limits of the specification. They were set after the change had
been routed and timed in the project's own session, and before the first
sign-off run of release 1.3.

=========================  =========  ===========================================
Figure                     Target     Reason
=========================  =========  ===========================================
cells added                0          metal-only change
cells removed              0          metal-only change
cells moved                0          metal-only change
cells resized              0          metal-only change
nets rerouted              16         the nets that ``metal/patch.tcl`` connects
                                      anew; every other net is held
setup slack given up       20 ps      against release 1.2's +103.0 ps; the new
                                      paths keep over 300 ps at SS aged, so only
                                      the added pin loads and the coupling of
                                      the new wires reach the worst paths
=========================  =========  ===========================================
