.. ===========================================================================
.. interface.rst -- ports, words, registers and their ordering rules
.. ===========================================================================

==========================================================
Upstream Grant Scheduler: Interface Specification
==========================================================

1 Overview
==========

The block ``grant_scheduler`` allocates upstream burst slots for one PON port
with four upstream wavelength channels. It takes queue reports (DBRu) for up to
512 Alloc-IDs, searches the slot bitmaps of the four channels, and issues one
grant word for each allocation on the grant stream of the chosen channel.

Time is counted in slots. An upstream frame holds 4,096 slots (125 us). The
block keeps a ring of eight frames. A slot index has 15 bits.

The slot index fields are listed below.

============  =======  ================================================
Field         Bits     Meaning
============  =======  ================================================
frame         [14:12]  ring frame 0 to 7
row           [11:8]   row of 256 slots inside the frame, 0 to 15
offset        [7:0]    slot inside the row
============  =======  ================================================

Every value in this document is in slots or in ``clk_core`` cycles unless a
unit is given.

2 Ports
=======

The ports are listed below. Every port except the clocks, resets and test
inputs is synchronous to the clock in the table, sampled and driven on its
rising edge.

=========================  =====  ========  ==================================
Port                       Dir    Clock     Function
=========================  =====  ========  ==================================
``clk_core``               in               scheduler clock, 900 MHz
``clk_reg``                in               register port clock, 100 MHz
``rst_core_n``             in               ``clk_core`` domain reset, low
``rst_reg_n``              in               ``clk_reg`` domain reset, low
``req_valid``              in     clk_core  DBRu word valid
``req_data[63:0]``         in     clk_core  DBRu word
``req_ready``              out    clk_core  DBRu word accepted
``gnt<c>_valid``           out    clk_core  grant word valid, channel c
``gnt<c>_data[47:0]``      out    clk_core  grant word, channel c
``gnt<c>_ready``           in     clk_core  grant word accepted, channel c
``gnt_frame_start``        in     clk_core  map of a ring frame starts
``gnt_frame_index[2:0]``   in     clk_core  ring frame whose map starts
``burst<c>_valid``         in     clk_core  feedback word valid, channel c
``burst<c>_data[15:0]``    in     clk_core  feedback word, channel c
``cfg_req``                in     clk_reg   register request (four-phase)
``cfg_write``              in     clk_reg   1 for a write
``cfg_addr[15:0]``         in     clk_reg   byte address
``cfg_wdata[31:0]``        in     clk_reg   write data
``cfg_ack``                out    clk_reg   register acknowledge
``cfg_rdata[31:0]``        out    clk_reg   read data, valid with ``cfg_ack``
``scan_en``                in               scan shift enable
``test_mode``              in               test mode
``scan_in[8:0]``           in               scan chain inputs
``scan_out[8:0]``          out              scan chain outputs
=========================  =====  ========  ==================================

In functional operation ``scan_en`` and ``test_mode`` are 0.

2.1 Stream handshakes
---------------------

The request and grant streams use valid/ready. A word transfers on a rising
edge where both are 1. A source never withdraws a word or changes it before it
transfers. ``req_ready`` may depend on nothing but the block's state.

The burst feedback buses have no ready. A word transfers on each rising edge
where ``burst<c>_valid`` is 1. A burst lasts at least one slot (27.5
``clk_core`` cycles), so each channel carries at most one word a slot, and the
block takes one word a slot on every channel whatever else waits. Words that
come faster can find their queue full and are lost (LOST_COUNT).

``gnt_frame_start`` is a single-cycle pulse that carries
``gnt_frame_index``. Pulses must lie at least 2,048 ``clk_core`` cycles apart.

3 Words
=======

3.1 DBRu word
-------------

A DBRu reports the total occupancy of one Alloc-ID's queue. Its fields are
listed below.

==========  =======  ====================================================
Field       Bits     Meaning
==========  =======  ====================================================
alloc_id    [8:0]    Alloc-ID, 0 to 511
reserved    [15:9]   ignored
occupancy   [31:16]  queued data in slots, including data already granted
reserved    [63:32]  ignored
==========  =======  ====================================================

3.2 Grant word
--------------

Each grant word gives one burst on the channel of its stream. Its fields are
listed below.

==========  =======  ====================================================
Field       Bits     Meaning
==========  =======  ====================================================
alloc_id    [8:0]    Alloc-ID granted
start       [23:9]   first slot of the burst (frame, row, offset)
size_m1     [29:24]  burst size minus 1, so 1 to 64 slots
retune      [30]     the ONU must retune to this channel before the burst
onu_id      [39:31]  ONU that owns the Alloc-ID
sequence    [47:40]  issue number modulo 256, over all four streams
==========  =======  ====================================================

The sequence number counts every grant issued, including grants later dropped,
so the framer can merge the four streams in issue order, and a gap shows a
dropped grant.

A grant is issued at the ``clk_core`` edge at which the block gives it its
sequence number and hands it to its channel. Its word is offered from that
edge when nothing is queued ahead of it on the channel and the stream is free,
and otherwise later, in queue order.

3.3 Feedback word
-----------------

Each feedback word closes one earlier grant on its channel. Its fields are
listed below.

==========  =======  ====================================================
Field       Bits     Meaning
==========  =======  ====================================================
alloc_id    [8:0]    Alloc-ID of the burst
size_m1     [14:9]   granted size minus 1
missed      [15]     1 when the burst was not received
==========  =======  ====================================================

4 Alloc-ID accounting
=====================

Each Alloc-ID has a backlog (slots still to be granted) and an outstanding
count (slots granted and not yet closed by feedback). Every event moves slots
between the two or sets them as listed below.

================================  ================================================
Event                             Effect
================================  ================================================
DBRu with occupancy Q             backlog = max(0, Q - outstanding)
grant of size S issued            backlog -= S, outstanding += S
search failure of size S          backlog += S, outstanding -= S
grant of size S dropped           backlog += S, outstanding -= S
feedback, received, size S        outstanding -= S (saturating)
feedback, missed, size S          outstanding -= S, backlog += S (both saturating)
================================  ================================================

Counts saturate at 0 and at 65,535. An Alloc-ID is pending when it is enabled
and its backlog is above 0. The grant size is the smaller of the backlog and
the Alloc-ID's maximum grant. Because a report counts data that is already
granted, the PCS must deliver a burst's feedback word before the DBRu carried in
that burst.

5 Allocation
============

5.1 Frames
----------

Each ring frame is closed, clearing or open. ``gnt_frame_start`` with index f
closes frame f: it becomes clearing, its rows are cleared on every channel, and
every stored last-grant end inside it is marked invalid. When both are done and
no dropped grant is left in a queue (section 6), the frame opens again, as the
farthest frame of the ring. The frame after the last
pulse's frame is the next to close. A slot can be allocated only in an open
frame that is not the next to close. A grant issued at a pulse's edge may lie
in the frame that the pulse makes next to close. A job whose frame stops being
allocatable before its grant is issued gets no sequence number. It is credited
and counted in DROP_COUNT, and the ONU's last grant stays as it was.

After a ``clk_core`` reset every frame is closed until its own pulse reopens
it. The first frame that opens after a reset has its first 1,024 slots (rows 0
to 3) marked busy on every channel, because the framer may still send a burst
granted before the reset in the frame just ahead, and 1,023 slots is the
largest tuning time.

5.2 Ring order
--------------

Slots are compared in ring order, which starts at the next frame to close.
The position of a slot is (frame - next) mod 8, times 4,096, plus row times
256, plus offset.

5.3 ONU state
-------------

Each ONU has allowed channels, a tuning time T (0 to 1,023 slots), and the
channel and end slot of its last grant, each with its own valid bit. The end is
valid only while its frame is open. The channel stays valid when the end
expires; it becomes invalid at a reset, and when a grant of that ONU is
dropped while its last grant lies in the closed frame (section 6).

5.4 The grant
-------------

A pick takes a pending Alloc-ID by round robin over Alloc-ID numbers. An ONU
u may use channel c when c is allowed for u (TUNE_CFG) and enabled
(CHANNEL_EN, section 7.5). For an ONU u with last end e, a slot p on channel c is free when
its bitmap bit is 0, u may use c, its frame can be allocated, and its position
lies after e (same channel as u's valid last channel) or after e + T (any
other channel, or an invalid last channel). Without a valid end every free
slot of an allocatable frame qualifies.

The grant is the run of S free slots inside one frame whose start has the
least position over all channels that u may use. A tie goes to u's valid
last channel, then to the lower channel number. The retune flag is 1 when the
granted channel differs from u's last channel or that channel is invalid. The
grant then becomes u's last grant, and its slots become busy.

A channel that u may not use takes no part in the search or the tie break,
and it is never granted. When u's last channel is disabled, its next grant
therefore lies after e + T on another channel and carries the retune flag.

5.5 Search limit
----------------

Windows of ``WINDOW_SLOTS`` candidate starts are searched in ring order, each
costing three cycles. The first window is the earliest one at or after the
earliest start of any channel that u may use in which a run of S can end
inside its frame. Rows that lie outside allocatable frames, or are full on
every channel that u may use, are skipped and not counted. When no run is
found within the search limit (register CONTROL), the search fails, the size
is credited back, and FAIL_COUNT counts it. A job, or a retry of it, whose
window is chosen while jobs for the same ONU are still in flight may search one
window more for each of them, because its window was chosen before their
results were known. Such a window counts against the search limit like any
other, so a job whose count is already at the limit (with a limit of 1, in its
first window) fails instead.

A pulse for the next frame to close changes only which frame comes first, and
a job that it passes goes on from its next window. When a pulse out of order
changes the ring order while a job searches, the job goes on in the new ring
order from the earliest window that it has not yet searched, at or after its
earliest start as the pulse left it, and the windows that it searched before
the pulse still count against the search limit. A pulse out of order also
clears the record of full rows, so a row that was full is searched and counted
again until a later grant in it finds it full. A pulse at the edge at which a
job's window is chosen takes effect from the job's next window, so that window
is searched in the old ring order, and a job whose last window of the old ring
order ends its search at the pulse's edge fails.

An ONU that may use no channel, because none is allowed or none of its allowed
channels is enabled, has no row to search. Its job fails in its first window
whatever the search limit, so each such pick costs one window (three cycles),
is credited and counts once in FAIL_COUNT. The Alloc-ID is pending again when
its credit lands, and it fails in the same way at each of its picks.

6 Grant streams and frame close
===============================

Each channel has a queue of grant words ahead of its stream. When a pulse
closes frame f:

* queued grants for frame f are dropped, counted in DROP_COUNT and credited;
* a grant for frame f that is offered on the stream and does not transfer on
  the pulse's edge stays offered until it transfers, but it is void: the framer
  discards it, and the block counts and credits it at the pulse. A word that
  enters the output register at the pulse's edge counts as offered;
* a transfer on the pulse's edge itself is in time.

A dropped grant of ONU u makes u's last channel invalid when u's last grant
(section 5.4) lies in the closed frame. The grants of u that are queued behind
the dropped one on the same channel, up to the edge after the pulse's edge, get
the retune flag too. A grant of u issued after that edge carries the flag while
u's last grant lies in the closed frame, even before the drop has reached it.
u's last grant lies in a later frame when u had a grant in such a frame issued
before the pulse, which carries the flag where it needs one, or once u's first
grant after the pulse is issued. Later drops of that close leave such a last
grant as it is, so u's grants follow section 5.4 alone, however long the
dropped grants take to leave their queues.

Dropped grants leave their queues one at a time over all channels, offered
grants first. Each needs the tuning table, which takes one every 6 cycles, and
room for its credit, which is applied at an update that feedback leaves
(section 7.4). A dropped grant therefore leaves every 6 cycles at best. Under
line-rate feedback for the credit's bank it leaves at each update that
feedback and configuration writes leave, or at every second one while a
failure credit of that bank waits. A channel's stream pauses until its dropped
grants have left, and grants issued meanwhile queue behind them.

The block issues no new allocation while any grant queue has fewer than four
free entries, so a stalled stream stops allocation on every channel.

7 Register port
===============

7.1 Handshake
-------------

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, and holds them until ``cfg_ack`` is 1. The block raises
``cfg_ack`` when the access is done, with ``cfg_rdata`` valid for a read. The
master then drops ``cfg_req``, and the block drops ``cfg_ack``. A new request
starts only after ``cfg_ack`` is 0. Addresses are byte addresses of 32-bit
registers; bits [1:0] are ignored.

The block takes a request only when the core has no access of its own left.
In normal operation this costs nothing, because the core has finished before
``cfg_ack`` falls. After a reset the core can still be running an access that
the port has already acknowledged or given up (section 8). A new request then
waits, with ``cfg_ack`` at 0, until that access is done, and it is run with
its own address and data.

7.2 Register map
----------------

The registers are listed below.

=============  ============  ===  ==============================================
Address        Name          Acc  Fields
=============  ============  ===  ==============================================
0x0000         ID            RO   0x4753_0104
0x0004         CONTROL       RW   [0] scheduling enable (reset 1), [15:8] search
                                  limit in windows (reset 128, 0 acts as 1),
                                  [19:16] the channel enables of CHANNEL_EN,
                                  read only here
0x0008         STATUS        RO   [0] initialization running, [15:8] open
                                  frames, bit 8 + f for frame f, [18:16] next
                                  frame to close (0 until the first pulse),
                                  [19] a pulse has arrived since reset
0x000C         CHANNEL_EN    RW   [19:16] channel enables, bit 16 + c for
                                  channel c (reset 1111)
0x0010         GRANT_COUNT   RO   grants issued, wrapping
0x0014         FAIL_COUNT    RO   search failures (section 5.5), wrapping
0x0018         DROP_COUNT    RO   grants dropped at a frame close, wrapping
0x001C         LOST_COUNT    RO   feedback words lost to a full queue
0x0020         DBRU_COUNT    RO   DBRu words accepted, wrapping
0x1000 + 8a    ALLOC_CFG     RW   [8:0] ONU-ID, [14:9] maximum grant - 1,
                                  [15] enable; a read also returns [31:16]
                                  backlog
0x1004 + 8a    ALLOC_OUT     RO   [15:0] outstanding
0x2000 + 8u    TUNE_CFG      RW   [3:0] allowed channels, [13:4] tuning time;
                                  a read also returns [14] end valid, [16:15]
                                  last channel, [17] channel valid
0x2004 + 8u    TUNE_END      RO   [14:0] last end slot
=============  ============  ===  ==============================================

Every table entry is 0 after a ``clk_core`` reset, so no Alloc-ID is enabled and
no ONU has an allowed channel. The one exception is an entry that a write run
again after the reset sets (section 8).

The low byte of ID is the revision. This document describes revision 0x04
(release 1.5), which reads 0x4753_0104. Release 1.4 reads 0x4753_0103,
release 1.3 reads 0x4753_0102, release 1.2 reads 0x4753_0101 and release 1.1
reads 0x4753_0100.

7.3 Read data and unmapped addresses
------------------------------------

Every access is acknowledged, and ``cfg_rdata`` carries a defined value with
every ``cfg_ack``, for a write as well as a read. A read returns the fields of
section 7.2, and every bit outside them reads 0. An address that the map does
not list reads 0. These are 0x0024 to 0x0FFF and 0x3000 to 0xFFFF. Release
1.2 and release 1.1 also leave 0x000C unmapped.

A write to a read-only or unmapped address is ignored. The read data that
acknowledges a write is listed below.

================  ===============================================================
Address           ``cfg_rdata`` with the acknowledge of a write
================  ===============================================================
0x0000 to 0x0020  the register as a read returned it just before the write
0x0024 to 0x0FFF  0
ALLOC_CFG         the entry after the write, as a read returns it, with the
                  backlog at that moment
ALLOC_OUT         0
TUNE_CFG          allowed channels and tuning time from before the write in
                  [13:0], 0 in [31:14]
TUNE_END          0
0x3000 to 0xFFFF  0
================  ===============================================================

7.4 Ordering of table accesses
------------------------------

A table write takes effect for picks made after its acknowledge. A write to
ALLOC_CFG leaves backlog and outstanding as they are. A write to TUNE_CFG
leaves the last-grant fields as they are; allocation pauses while it is done,
and the jobs already in flight finish with the old values. When a DBRu, a pick,
a credit, feedback and a configuration write meet on one Alloc-ID word, each
is applied in full and none is lost. A DBRu and a feedback word of one
Alloc-ID are applied in the order in which they transfer at the ports, and a
word that transfers at the DBRu's own edge is applied first. The block chooses
every other order.

``req_ready`` stays 0 while the DBRu ahead waits for its Alloc-ID word, or for
feedback of its Alloc-ID that transferred before it. Alloc-IDs with the same
bit 0 share one update every 6 cycles. Feedback goes first, apart from one
case. A feedback word of an Alloc-ID whose DBRu transferred before it waits for
that DBRu, and while it waits, the DBRu takes the bank's turns, each after a
waiting configuration write or credit has taken one. Configuration writes,
failure credits, drop credits and DBRus take the turns that feedback leaves,
in that order. Search-failure credits of an Alloc-ID that
fits nowhere take at most every second one of these turns while a drop credit
or a DBRu waits, so each waiting drop credit or DBRu is passed by at most one
failure credit in a row, which adds one such turn to its wait.

7.5 Channel enables
-------------------

CHANNEL_EN [19:16] takes an upstream channel out of allocation without a
change to the TUNE_CFG entries, for example while the channel's OLT receiver
is under maintenance or has failed. A channel whose bit is 0 is disabled, and
no ONU may use it (section 5.4). The field reads back as written, and the read
data that acknowledges a CHANNEL_EN write carries the enables from before the
write (section 7.3). TUNE_CFG is unchanged, and a read of it returns the
allowed channels as written, never masked by the enables.

CONTROL [19:16] reads the same enables, and a CONTROL write leaves them as
they are. Software written for release 1.1, which writes a constant such as
0x0000_8001 to CONTROL, therefore keeps every channel enabled. The enables
came into the block with revision 0x01 (release 1.2), which holds them in
CONTROL [19:16], so that a CONTROL write sets them. Revision 0x02 (release
1.3) moves them to CHANNEL_EN, and revisions 0x03 and 0x04 (releases 1.4 and
1.5) keep them there. A driver reads the revision in ID (section 7.2)
and writes the enables where that revision holds them. What each generation
of driver gets on each revision is listed below.

=========================  ==================  ==================  ==================
Driver                     Revision 0x00       Revision 0x01       Revisions 0x02-0x04
=========================  ==================  ==================  ==================
release 1.1, constant      every channel       every channel       every channel
CONTROL writes             enabled, no field   disabled by each    stays enabled
                                               CONTROL write
release 1.2, enables in    [19:16] ignored,    as specified        [19:16] of a write
CONTROL [19:16]            read as 0                               ignored, the read
                                                                   shows the enables
                                                                   unchanged
release 1.3, enables in    0x000C ignored,     0x000C ignored,     as specified
CHANNEL_EN                 read as 0           read as 0; each
                                               CONTROL write sets
                                               the enables from
                                               [19:16]
=========================  ==================  ==================  ==================

A release 1.2 driver that disables a channel through CONTROL has no effect on
revisions 0x02 to 0x04: the channel stays in allocation, and a read of
CONTROL after the write shows its bit still 1, so only a driver that checks its
write finds the difference. Such a driver must be updated. A driver tells the revisions
apart by the exact revision in ID alone, since CHANNEL_EN reads 0 on every
revision once all four channels are disabled.

Every CONTROL write must still carry the wanted enables in [19:16], which
revisions 0x02 to 0x04 ignore: a constant such as 0x0000_8001 written to
CONTROL on revision 0x01 disables every channel, whatever driver writes it. Software
that must run on revisions 0x01 to 0x04 alike writes the enables to
CHANNEL_EN and sets the same value in CONTROL [19:16] in every CONTROL write.
Revision 0x01 ignores the write to 0x000C, and revisions 0x02 to 0x04 ignore
CONTROL [19:16].

The rules below are those of a CHANNEL_EN write. On revision 0x01 they hold
for a CONTROL write.

A pick made after the acknowledge of a write never yields a grant on a channel
that the write disables. Allocation does not pause for the write. The core
changes the enables at the ``clk_core`` edge at which it takes the write,
which lies at least one ``clk_core`` cycle and two ``clk_reg`` cycles before
``cfg_ack`` rises. At most two jobs that are in flight at that edge use the
old enables: one whose search has started, and one whose window is chosen but
whose search has not. Their results are listed below.

================================  ==============================================
Job in flight at the change       Result
================================  ==============================================
search started                    Searched with the old enables. Its grant,
                                  which may lie on a channel just disabled, is
                                  issued at most 3 cycles after the change.
                                  When the search finds no run, the job is
                                  retried from its next window with the new
                                  enables, so after an enable it may be granted
                                  later than the earliest start that the new
                                  enables allow.
window chosen, after a disable    Never granted on a channel just disabled. The
                                  search can find no run, for example when the
                                  window was chosen for that channel alone. The
                                  job then searches one window more, which
                                  counts against the search limit, so it fails
                                  when its count is already at the limit (with
                                  a limit of 1, in its first window).
window chosen, after an enable    May be granted later than the earliest start
                                  that the new enables allow. When its ONU had
                                  no usable channel under the old enables (all
                                  four disabled, or its only allowed channel
                                  disabled), it has no row and fails at once,
                                  although the new enables would let it be
                                  granted.
================================  ==============================================

A write that disables one channel and enables another can have both effects on
one job. Every failure in the table is credited and counts in FAIL_COUNT
(section 5.5).

Every grant issued (section 3.2) after ``cfg_ack`` rises therefore follows the
new enables. A grant issued before, up to 3 cycles after the change, can still
wait in its queue behind a stalled stream and be offered on the disabled
channel after ``cfg_ack``, as any grant already queued there is. Grants that
are queued or offered on a disabled channel go out, or are dropped at a frame
close, as before (section 6). Feedback words of a disabled channel are
processed as before.

A write that sets an enable bit again returns the channel to allocation under
the same rule. The channel's bitmap has kept its grants. An ONU whose last
grant lies on the channel keeps it as its valid last channel while it has no
further grant and none of its grants is dropped, so its next grant there
carries no retune flag. A grant still queued on the disabled channel and
dropped at a frame close makes the last channel invalid when the ONU's last
grant lies in the closed frame (section 6), and the next grant there then
carries the flag.

With all four enables 0 no ONU may use a channel. Every pick made after the
write then fails in its first window, is credited and counts in FAIL_COUNT
(section 5.5). These picks go on, but no pick is made while more than four
failure credits wait to be applied to their Alloc-ID words (section 7.4).
Clearing CONTROL [0] instead stops the picks, so none is made after the write
and none fails. In both cases up to three jobs picked before the write still
finish, and each of them that fails is credited and counted.

The register port takes one access at a time, and a new request waits until
the core has no access of its own left (section 7.1), so a CHANNEL_EN write
never overlaps a TUNE_CFG write. The two take effect in the order of their
acknowledges. A TUNE_CFG write pauses allocation until every job in flight is
done, and allocation resumes before its acknowledge, so a CHANNEL_EN write
that follows it meets no pause. A pick made after both acknowledges may use a
channel when the TUNE_CFG write allows it and the CHANNEL_EN write enables it.

The resets act on the enables as listed below.

============  ==================================================================
Reset         Effect on the enables
============  ==================================================================
rst_core_n    The enables return to 1111 with the CONTROL fields, so every
              channel is back in allocation, and software must write CHANNEL_EN
              again to keep a channel out. A CHANNEL_EN write that the core
              still sees when the reset ends, which can be one acknowledged
              just before the reset, is run again after the initialization
              sweep (section 8), and the enables then take its value.
rst_reg_n     The enables keep their value. A CHANNEL_EN write in progress is
              finished by the core without an acknowledge, so the enables can
              change although no ``cfg_ack`` is seen. Software reads CHANNEL_EN
              after the reset to learn them.
============  ==================================================================

8 Resets
========

Each reset is asserted asynchronously and released synchronously to its own
clock. When both are asserted, as at power-up, ``rst_core_n`` may be released
only after ``clk_reg`` has run for two cycles with ``rst_reg_n`` low. The reset
of one domain alone has the effects listed below.

============  ==============================================================
Reset         Effect
============  ==============================================================
rst_core_n    Clears the core. Then an initialization sweep of about 260
              cycles clears every table and bitmap row. Until it ends
              ``req_ready`` is 0, no grant is valid, feedback words are
              dropped, and register accesses to the core are held without
              ``cfg_ack``. Every frame then stays closed until its pulse. A
              pulse during the sweep is taken. A register access that the
              core still sees when the reset ends is run after the sweep.
rst_reg_n     Returns the register port to idle. A request that was in
              progress is finished by the core but not acknowledged, and a
              new request waits until that access is done. The core keeps
              running.
============  ==============================================================

No port accepts a transfer in the edge where its domain's reset arrives, and
``req_ready``, every ``gnt<c>_valid`` and ``cfg_ack`` are 0 while their domain
is in reset.

The core sees a register request from the ``clk_reg`` edge at which the port
takes it until the first ``clk_reg`` edge at which the port samples
``cfg_req`` at 0. When ``rst_core_n`` rises more than one ``clk_core`` cycle
before that edge, the core runs the access after the sweep, because the reset
clears the core's record of the access but not the request. When it rises
after that edge, the core does not. The port samples the done of an access
two ``clk_reg`` edges before the edge that raises ``cfg_ack``, and the time at
which the reset begins decides between the cases listed below.

==========================  ==================================================
Reset begins                Result
==========================  ==================================================
before the done is sampled  No ``cfg_ack`` is given before the reset. The
                            access is acknowledged once, after the sweep.
after the done is sampled   ``cfg_ack`` rises as usual, and the core runs the
                            access a second time after the sweep.
==========================  ==================================================

An acknowledged write is therefore run again when the whole ``rst_core_n``
pulse lies between the edge two before the one that raises ``cfg_ack`` and the
first edge at which ``cfg_req`` is sampled at 0. When the master drops
``cfg_req`` at the first edge at which it sees ``cfg_ack``, ``cfg_req`` is
sampled at 0 two edges after the one that raises ``cfg_ack``. A write
acknowledged up to about two ``clk_reg`` cycles before the end of a short core
reset can then be run again, and each cycle that the master holds ``cfg_req``
longer adds one.

An access run a second time leaves the result of one run. A CONTROL or
CHANNEL_EN write leaves the written value in the register in place of its
reset value. A table write
writes the same entry again after the sweep has cleared the table. A read has
no effect. The next request waits, with ``cfg_ack`` at 0, until the second run
is done, which is after the sweep. It is then run with its own address and data
and acknowledged with its own read data.

9 Performance
=============

The figures below hold when the first window fits and no stream stalls.

============================  =========  ===================================
Figure                        Value      Condition
============================  =========  ===================================
grant interval                3 cycles   sustained, DBRus at one per 6 cycles
latency, DBRu to grant valid  8 to 10    idle block, by the slot phase
============================  =========  ===================================

The latency counts from the edge where the DBRu transfers to the edge that
raises ``gnt<c>_valid``.
