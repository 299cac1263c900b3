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
where ``burst<c>_valid`` is 1.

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
every stored last-grant end inside it is marked invalid. When both are done the
frame opens again, as the farthest frame of the ring. The frame after the last
pulse's frame is the next to close. A slot can be allocated only in an open
frame that is not the next to close.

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
dropped.

5.4 The grant
-------------

A pick takes a pending Alloc-ID by round robin over Alloc-ID numbers. For an
ONU u with last end e, a slot p on channel c is free when its bitmap bit is 0,
c is allowed for u, its frame can be allocated, and its position lies after
e (same channel as u's valid last channel) or after e + T (any other channel,
or an invalid last channel). Without a valid end every free slot of an
allocatable frame qualifies.

The grant is the run of S free slots inside one frame whose start has the
least position over all allowed channels. A tie goes to u's last channel,
then to the lower channel number. The retune flag is 1 when the granted
channel differs from u's last channel or that channel is invalid. The grant
then becomes u's last grant, and its slots become busy.

5.5 Search limit
----------------

Windows of ``WINDOW_SLOTS`` candidate starts are searched in ring order, each
costing three cycles. The first window is the earliest one at or after the
earliest start of any allowed channel in which a run of S can end inside its
frame. Rows that lie outside allocatable frames, or are full on every allowed
channel, are skipped and not counted. When no run is found within the search
limit (register CONTROL), the search fails, the size is credited back, and
FAIL_COUNT counts it. A job that follows a job for the same ONU within two
picks may search one window more, because its first window was chosen before
that result was known.

6 Grant streams and frame close
===============================

Each channel has a queue of grant words ahead of its stream. When a pulse
closes frame f:

* queued grants for frame f are dropped, counted in DROP_COUNT and credited;
* a grant for frame f that is offered on the stream and does not transfer on
  the pulse's edge stays offered until it transfers, but it is void: the framer
  discards it, and the block counts and credits it at the pulse;
* a transfer on the pulse's edge itself is in time.

A dropped grant makes its ONU's last channel invalid, so the ONU's next grant
carries the retune flag, and any later grant of that ONU still queued behind it
on the same channel gets the flag too.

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

7.2 Register map
----------------

The registers are listed below.

=============  ============  ===  ==============================================
Address        Name          Acc  Fields
=============  ============  ===  ==============================================
0x0000         ID            RO   0x4753_0100
0x0004         CONTROL       RW   [0] scheduling enable (reset 1), [15:8] search
                                  limit in windows (reset 128, 0 acts as 1)
0x0008         STATUS        RO   [0] initialization running, [15:8] open
                                  frames, [18:16] next frame to close, [19] a
                                  pulse has arrived since reset
0x0010         GRANT_COUNT   RO   grants issued, wrapping
0x0014         FAIL_COUNT    RO   search failures, wrapping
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
no ONU has an allowed channel.

7.3 Read data and unmapped addresses
------------------------------------

Every access is acknowledged, and ``cfg_rdata`` carries a defined value with
every ``cfg_ack``, for a write as well as a read. A read returns the fields of
section 7.2, and every bit outside them reads 0. An address that the map does
not list reads 0. These are 0x000C, 0x0024 to 0x0FFF and 0x3000 to 0xFFFF.

A write to a read-only or unmapped address is ignored. The read data that
acknowledges a write is listed below.

================  ===============================================================
Address           ``cfg_rdata`` with the acknowledge of a write
================  ===============================================================
0x0000 to 0x0020  the register as a read returned it just before the write
                  (0 at 0x000C)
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
is applied in full, in an order that the block chooses, and none is lost.

``req_ready`` stays 0 while the DBRu ahead waits for its Alloc-ID word.
Alloc-IDs with the same bit 0 share one update every 6 cycles. Search-failure
credits of an Alloc-ID that fits nowhere take at most every second one of these
updates while other updates wait, so they delay a DBRu by at most 6 cycles.
Configuration writes, drop credits and feedback for those Alloc-IDs still go
ahead of it.

8 Resets
========

Each reset is asserted asynchronously and released synchronously to its own
clock. The reset of one domain alone has the effects listed below.

============  ==============================================================
Reset         Effect
============  ==============================================================
rst_core_n    Clears the core. Then an initialization sweep of about 260
              cycles clears every table and bitmap row. Until it ends
              ``req_ready`` is 0, no grant is valid, feedback words are
              dropped, and register accesses to the core are held without
              ``cfg_ack``. Every frame then stays closed until its pulse.
rst_reg_n     Returns the register port to idle. A request that was in
              progress is finished by the core but not acknowledged, and a
              new request waits until that access is done. The core keeps
              running.
============  ==============================================================

No port accepts a transfer in the edge where its domain's reset arrives, and
``req_ready``, every ``gnt<c>_valid`` and ``cfg_ack`` are 0 while their domain
is in reset.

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
