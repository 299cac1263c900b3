.. ===========================================================================
.. design_review.rst -- review findings on the plan and their fixes
.. ===========================================================================

==========================================================
Upstream Grant Scheduler: Design Review
==========================================================

1 Scope
=======

The plan was reviewed against the requirements before design work started, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards. Findings R1 to R14 come from that review. A second
review of the plan added cases S1 to S6. Each finding gives the failing case,
its severity, the fix now in the design (or the reason for none), and the runs
and checks that cover it. Section 4 lists the mutants that the sign-off
mutant check left alive.

Bench runs are named by their ``+test`` plusarg on the self-checking bench
(``tb/grant_scheduler_tb.sv``). The other checks are the placed-timing script
(``scripts/placed_timing.tcl``, ``make timing``), the skew script
(``scripts/clock_skew.tcl``, ``make clock-skew``), the instance count
(``scripts/instance_count.tcl``, ``make instance-count``), the four-state
reset simulation (``tb/xcheck_tb.sv``, run in CI), and the sign-off command's
checks, named as the command names them.

2 Findings
==========

The findings and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Two jobs of one ONU one slot apart both read the old last grant and get
       the same time on two channels. The second write then loses the first
       end.
     - high
     - Every job in flight snoops each tuning write of its ONU. Its earliest
       starts are loaded in the L3 cycle of the job ahead, with that job's
       result bypassed (Design Specification, section 4.2).
     - ``same_onu``: four Alloc-IDs of one ONU pending together and one
       Alloc-ID with a large backlog. The framer model checks that no ONU
       bursts on two channels at once and that every retune gap holds.
   * - R2
     - Two Alloc-IDs per word need four accesses in three cycles, so the grant
       rate falls to one per four to six cycles.
     - high
     - One Alloc-ID per word, banked on bit 0. Fixed phases give each bank a
       pick read, a debit write and one update every two slots, and an update
       snoops the writes to its word (Design Specification, sections 3.1
       and 4.3).
     - ``workload``: DBRus at one per six cycles over both banks, then on the
       even bank alone, with ``grant_interval_cycles`` at most 3.0 (sign-off
       ``goals``). ``hazard`` puts reports, failing picks, writes and feedback
       on one word.
   * - R3
     - Jobs started off the three-cycle rhythm collide on the single-port
       SRAMs.
     - medium
     - Jobs start only on the global slot. The wait of 0 to 2 cycles is part
       of the latency budget.
     - ``latency``: one probe at each slot phase, and DBRu pairs 1 to 5 cycles
       apart from each phase. ``grant_latency_cycles`` at most 10 (sign-off
       ``goals``).
   * - R4
     - A stored end aliases after the ring wraps, so an ONU idle for 25 to 31
       frames is granted late or nowhere.
     - medium
     - Each frame close sweeps the tuning table and marks the ends in that
       frame invalid. An end in a frame that is not open counts as invalid
       from the pulse on.
     - ``idle_onu``: ONUs 3 and 5 idle for 40 pulses, then ONU 3 is granted
       in its first open window with its end invalid and its channel kept.
   * - R5
     - Window sizes that do not divide a row need three rows.
     - medium
     - Windows restart at each row, and the last one may be short.
     - ``latency`` at ``WINDOW_SLOTS`` 128: runs that start at row offsets
       120, 127, 128, 250 and 255, and a run that lies in the second window
       of a row.
   * - R6
     - After a core reset, slots that the framer still holds are granted
       again, and the frame count restarts.
     - high
     - ``gnt_frame_index`` comes with each pulse. After a core reset every
       frame stays closed until its own pulse.
     - ``resets``: no grant until the first pulse, the framer model holds
       grants across the reset, and the status register follows the pulse's
       index.
   * - R7
     - A job's tuning write puts back allowed channels that software has just
       changed, or a read-modify-write restores an old end.
     - high
     - Each table word has one writer path. A tuning configuration write
       holds picks, waits for the loop to drain, and is then applied in the
       maintenance phase.
     - ``config``: allowed channels and tuning time written while jobs of that
       ONU run back to back. Later grants are checked against the new values,
       and the last-grant fields against the model.
   * - R8
     - In overload an ONU that becomes active needs about 96 windows to reach
       free space, so any smaller search limit starves it.
     - high
     - A full bit for each row of each channel. Rows that are full on every
       allowed channel are skipped and not counted.
     - ``overload``: the open frames fill, a frame reopens, and a new ONU is
       granted within a search limit of 16 windows.
   * - R9
     - With synchronous resets a port stays live on the reset edge, and gated
       queues escape reset.
     - medium
     - The synchronizer output gates ``req_ready``, ``gnt<c>_valid`` and
       ``cfg_ack``. Clock-gate enables are forced on in reset. Feedback is
       dropped in reset and initialization.
     - ``resets``: the core reset on an edge with a DBRu and a grant
       handshake, a DBRu offered in the first cycle after it, and register
       port resets with and without a request on the same edge. The four-state
       reset simulation checks that no control output is unknown after reset.
   * - R10
     - A grant held at the port past its frame's close names the reopened
       frame.
     - medium
     - Queued grants of a closing frame are dropped, counted and credited. The
       offered word is covered by S2.
     - ``frame_close``: five grants for one frame held on channel 2 until that
       frame closes.
   * - R11
     - A single-cycle L1 with a first fit over 256 starts needs about 25
       levels, against 23 available.
     - high
     - L1 ends at results for groups of eight starts, L2 picks the group and
       the channel, and L3 builds the next job's starts.
     - The placed-timing script at SS with scan flops, clock gates, OCV, aging
       and uncertainty, and sign-off ``slack``.
   * - R12
     - The limits' planned size of 100,000 cells is twice the estimate.
     - high as reported
     - No change. The estimate is about 50,000 and the limit is a ceiling. The
       size is set through ``WINDOW_SLOTS`` at the first synthesis.
     - Sign-off ``size`` on the synthesized netlist, and the instance count,
       which reports placed instances against 50,000.
   * - R13
     - With the earliest slot within 63 slots of a frame end, the first window
       cannot hold the run and the latency reaches 11.
     - medium
     - The first window is the earliest in which a run of the grant size can
       end inside its frame.
     - ``latency``: an earliest start 36 slots before a frame end and a grant
       of 64, on three channels.
   * - R14
     - An 80 ps skew budget can put port registers outside sign-off's window,
       and macros on the trunk arrive early.
     - medium
     - Port registers within 40 ps of the mean at SS and FF. The macro clock
       pins are balanced with the flops (section 8.6 of the Design
       Specification).
     - The skew script after clock tree synthesis at SS and FF, which also
       prints each macro's offset from the mean, and sign-off ``clocks``.
   * - S1
     - A closed frame reopens before the last-grant sweep ends, so a stale end
       reads as one lap later and a sweep write can overwrite a new end.
     - high
     - The frame reopens only after clearing and the sweep. A sweep pass
       starts only after the previous pass has left the set of frames to
       sweep. An end in a closed or clearing frame counts as invalid, and a
       sweep write is applied on the newest word (Design Specification,
       section 4.4).
     - ``idle_onu``: ONUs 2 and 500 end in the closing frame and get jobs
       before and after the sweep reaches their words. ``overload`` and
       ``resets`` also close frames under load.
   * - S2
     - A grant offered at the port when its frame closes either breaks
       valid/ready or is taken a lap late.
     - high
     - The offered word stays offered until it transfers, but it is void. The
       framer discards it, and the grant unit counts and credits it at the
       pulse. A transfer on the pulse's own edge is in time.
     - ``frame_close``: a word held across the pulse on channel 1, and a
       transfer on the pulse's edge on channel 3.
   * - S3
     - After a last grant expires or a retuning grant is dropped, the next
       grant lacks the retune flag.
     - high
     - The last channel has its own valid bit, kept when the end expires, and
       an invalid channel sets the flag. A drop clears that bit through the
       tuning table's maintenance port, and the grant unit flags any later
       word of that ONU queued behind the dropped one, and any word of that
       ONU that leaves L3 between the drop and the tuning write (Design
       Specification, section 5.4).
     - ``idle_onu`` (expiry, and a same-channel grant leaving L3 between each
       of four drops and its tuning write) and ``frame_close`` (drop, and the
       same grant after the tuning write).
   * - S4
     - A core reset erases the retune history that the first reopened frame
       still needs.
     - medium
     - Rows 0 to 3 (1,024 slots, above the largest tuning time of 1,023) of
       the first frame that opens after a core reset are marked full on every
       channel.
     - ``resets``: the first grant on each channel after the reset starts at
       row 4 of the reopened frame.
   * - S5
     - A register reset during an access corrupts that write and acknowledges
       the next one falsely.
     - medium
     - The core captures address and data when the request arrives. Request,
       done and active cross as levels. After a register reset the bridge
       takes no request until done and active are both 0.
     - ``resets``: a register reset inside a tuning write, then a second write
       raised in the first cycle after the reset ends.
   * - S6
     - The plan does not say whether a DBRu replaces or adds to the backlog,
       and both readings over-grant while grants are outstanding.
     - medium
     - A DBRu reports total occupancy. The backlog is the report less the
       outstanding count, held in the Alloc-ID word's spare bits, which
       feedback retires.
     - ``feedback``: reports equal to, above and below the outstanding count,
       a received and a missed burst, and feedback beyond the count.

3 Open items
============

Every bench run named in the table passes on the current RTL. The runs were
repeated for this table, first in the unoptimized build and then all
together in the full build, whose results are listed below. The four-state
reset simulation was run again and passes. The rows covered by layout checks
(R11, R12 and R14) rest on run r07 and were not run again.

==============  ======  ====================================
Run             Result  Figure
==============  ======  ====================================
workload        pass    ``grant_interval_cycles`` 3.000
latency         pass    ``grant_latency_cycles`` 10
resets          pass
backpressure    pass
feedback        pass
frame_close     pass                 with its pulse-order case
search_limit    pass
overload        pass
config          pass
same_onu        pass
idle_onu        pass
hazard          pass
==============  ======  ====================================

The config and hazard runs failed earlier (a grant after a same-ONU pick
started 88 slots late, and failure credits of an unplaceable Alloc-ID held off
DBRu updates for 20,000 cycles). They pass since the grant update takes the
bypassed grant's row in the next job's ring order and the request unit gives a
waiting DBRu, drop credit or feedback word the bank's next update after each
failure credit (Design Specification, section 5.3).

The review did not check the power grid, because the plan gave no strap
widths or pitches. The grid is now given in section 8.5 of the Design
Specification and is checked by sign-off ``grid`` and ``ir``.

4 Mutant survivor findings
==========================

The sign-off mutant check left three mutants alive. Each was applied by hand
to a copy of the RTL and run through the bench, and each is listed below with
what the ports can see of it and the run that now catches it, or the reason
that none can.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - Mutant
     - Change
     - Seen at the ports
     - Covered by
   * - 99 (control)
     - ``core_regs``: a write to a read-only word of the Alloc-ID region is
       sent to the table as an access instead of being acknowledged without
       one.
     - The table is left as it was, but the write to ALLOC_OUT is
       acknowledged with the outstanding count in ``cfg_rdata`` instead of 0
       (Interface Specification, section 7.3).
     - ``feedback``: reads of unmapped words and writes to every read-only,
       unmapped and writable word, each acknowledgement against the model.
       On the mutant it fails with the write to ALLOC_OUT of Alloc-ID 9
       acknowledged with 0x0000000A.
   * - 93 (control)
     - ``window_fetch``: the B stage's note of a pulse out of order is stuck
       at 0.
     - A job whose W edge meets a pulse out of order and which fills a row
       marks another row full, because it moves its old ring position down one
       frame after the pulse has cleared every full bit. A later job whose
       earliest run lies in that row is granted one row late.
     - ``frame_close``, in its pulse-order case after the frame close cases:
       the pulse for frame N+3 arrives on the W edge of the
       job that fills row 0 of frame N+2 on channel 0, and a new ONU then
       asks for 64 slots. On the mutant it fails with that ONU granted at
       0x5100, where the model gives 0x5000.
   * - 17 (all)
     - ``sram_256x34``: bit 33 of the odd tuning bank's write data inverted at
       the macro pin.
     - Nothing. Bit 33 is the spare bit of the tuning word, and no logic uses
       it except to write it back (Design Specification, section 2.3).
     - None, because the mutant cannot be detected at any port. All twelve
       bench runs pass on it.

The sign-off mutant check was run once with these checks, while the
pulse-order case was still a run of its own and before each channel's bank
pair had its own copy of the run's ends (Design Specification, section 3.3).
It caught 29 of the 30 mutants of its all draw (3 more proved equivalent) and
20 of the 20 of its control draw, with mutant 17 the only survivor. It was
not run again on the current RTL and bench. On them, mutant 93 applied by
hand still fails ``frame_close`` with the same mismatch, and all twelve runs
still pass with mutant 17.

5 Review of the Channel Enables
===============================

The change of release 1.2 (Interface Specification, sections 7.1 and 7.5;
Design Specification, sections 5.6, 5.7 and 9) was reviewed before its patch
by a reviewer who had no part in it and had only the requirements, the
specification and the change. The reviewer worked concrete cases through it:
a disable in the cycle of a pick, a disable while a TUNE_CFG write pauses
allocation, all four disabled, re-enable, a reset of either domain in the
middle of a CONTROL write, an ONU whose last channel is disabled, the search
limit with a channel disabled between W and M, the scheduling enable, and the
acknowledge data of a CONTROL write. Findings E1 to E7 come from that review,
and E8 and E9 from writing the tests from the specification. The cases that
showed no fault are not listed. The bench runs below are those of the patched
testbench, and the mutants are the project's own, in
``tests/cases/eco_mutants`` (``scripts/eco_mutants.sh``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A core reset just after an access is done. The core takes a CONTROL
       write and raises its done; the register port samples it, and
       ``rst_core_n`` pulses before the port drops its request. The port
       acknowledges, returns to idle at once because the reset cleared the
       done, and takes the master's next request, while the core, which
       still sees the old request, runs the old write again after the
       initialization sweep. The rerun's done acknowledges the new request
       with the rerun's data, and the new access is lost. The fault is in
       release 1.1 too.
     - high
     - The port takes a request only when neither the done nor the core's
       active level is up (``port_free``, Design Specification, section 5.6),
       so the new request waits for the rerun. The specification states the
       rerun and its window (Interface Specification, sections 7.1 and 8).
     - ``resets``: the reset at and after the acknowledge of a CONTROL write,
       then a new access at once; mutant ``port_accepts_early``
   * - E2
     - A window chosen with the old enables. After a re-enable, an ONU that
       had no usable channel fails at once although the new enables allow a
       grant. After a disable, a job on its last window under the search
       limit fails. The specification promised at worst a later grant and one
       window more.
     - medium
     - The table of jobs in flight states both outcomes, and that the extra
       window counts against the search limit (Interface Specification,
       section 7.5; Design Specification, sections 4.5 and 5.7).
     - ``search_limit`` and ``config``, against the model, which chooses a
       window before an enable change and searches it after
   * - E3
     - Software for release 1.1 writes a constant to CONTROL, such as
       0x0000_8001. On release 1.2 that disables every channel, and every
       pick fails.
     - medium
     - None in the design: the field is defined with 1 as enabled and reset
       1111. The specification and the Integration Notes tell drivers to set
       [19:16] in every CONTROL write and to read the revision in ID.
     - every run checks the reset value 0x000F_8001 and ID 0x4753_0101; the
       bench writes CONTROL with the current enables
   * - E4
     - The Design Specification named new ports of ``window_fetch`` and
       ``grant_update`` that the RTL does not have.
     - low
     - Section 5.7 describes the masking of both entry copies at the top
       level.
     - none needed; the ECO's equivalence and RTL checks compare the layout
       with the patched RTL
   * - E5
     - Re-enable: an ONU keeps its last channel only while none of its grants
       is dropped, because a dropped grant invalidates it.
     - low
     - Stated in section 7.5.
     - not tested apart from the existing frame-close cases
   * - E6
     - "Picks go on" and "counts nothing" held only for picks made after the
       write; jobs picked before it still finish, and with all enables 0 picks
       are throttled by the failure credits.
     - low
     - Stated in section 7.5.
     - ``search_limit``, all four disabled and CONTROL [0] cleared
   * - E7
     - "Issued" was not defined at the ports.
     - low
     - A grant is issued when it takes its sequence number (Interface
       Specification, section 3.2).
     - ``config``, by sequence order of the queued words
   * - E8
     - A job whose search started with the old enables and found nothing is
       retried with the new enables, and after an enable can be granted later
       than the new earliest start. The specification listed only its grant.
     - low
     - Stated in section 7.5 and in the Design Specification, section 5.7.
     - ``resets``: channels changed from 1110 to 1101 in traffic, ONU 1
       granted at 0x1700 where the new enables allow 0x16f0, as the model
       gives
   * - E9
     - The bound of 16 cycles between the last grant with the old enables
       and the acknowledge cannot be approached at the ports: over 13 writes
       at shifted clock phases the least distance seen was 20.1 cycles, so a
       delay of up to about 4 cycles in applying the enables would pass the
       test.
     - low
     - None: the acknowledge path is fixed by the crossing. The weakness is
       listed.
     - ``config``, which fails any grant on a disabled channel less than 16
       cycles before ``cfg_ack``

6 Review of the Channel Enable Register
=======================================

The change of release 1.3 (Interface Specification, sections 7.2, 7.3 and 7.5;
Design Specification, section 10) was reviewed by one reviewer who had no
part in it, from the requirements, the specification, the RTL patch and the
planned gate change. The review ran beside the first trial of the gate change
on the layout, so the reviewer also read the edit report of that trial (28 pin
edits on six spares of group 16). The reviewer worked concrete cases through
it: drivers of each release on each revision, the acknowledge data, aliasing
of the new decode over every value of address bits [15:2], the in-flight
bound under a CHANNEL_EN write, resets of either domain in the middle of a
write, the register port's crossing, scan, and the new paths' timing. The
gate change was also checked by a bit-parallel evaluation of the edited
``core_regs`` cones of the release 1.2 netlist over two seeds of 4,194,304
random patterns, which is a spot check, not a proof; the sign-off equivalence
check is the proof. Findings M1 to M8 are listed below. The cases that showed
no fault are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - A driver written for the release 1.3 map writes a constant such as
       0x0000_8001 to CONTROL. On a release 1.2 part that write disables
       every channel, so the fault of release 1.2 returns in a mixed fleet.
     - high
     - Section 7.5 requires every CONTROL write to carry the wanted enables in
       [19:16], and gives one recipe for revisions 0x01 and 0x02 alike: the
       enables in CHANNEL_EN and the same value in CONTROL [19:16]. The table
       of drivers and revisions says so.
     - On release 1.3 every CONTROL write of the bench carries the complement
       of the enables in [19:16] and checks that it is ignored (every run).
       On release 1.2 a write to 0x000C is checked as ignored with the
       unmapped words (``feedback`` of its own bench), and CONTROL [19:16] is
       its specified field. Release 1.2's bench is not changed.
   * - M2
     - A release 1.2 driver takes channel 2 out for receiver maintenance by
       writing 0x000B_8001 to CONTROL on a release 1.3 part. The write is
       ignored and grants go on to the failed receiver, and only a driver that
       reads CONTROL back notices.
     - medium
     - None in the block, since the move of the enables is the fix of release
       1.3. Section 7.5, the Integration Notes (section 11.1) and the Release
       Notes state that such a driver must be updated and must match the
       revision in ID exactly.
     - ``config``: release 1.1 constants and complemented enables written to
       CONTROL in mid-traffic, with grants on all four channels after each
       acknowledge and CHANNEL_EN unchanged
   * - M3
     - The first patch of release 1.3 held only the RTL, so the release 1.3
       bench still expected ID 0x4753_0101 and set the enables through
       CONTROL.
     - medium
     - The testbench and model changes are in ``metal/channel_en_register.patch``.
     - every run of the release 1.3 bench; the change's ten mutants
       (``scripts/metal_mutants.sh``), one of them a word-3 decode without
       address bit 3
   * - M4
     - No run record of release 1.3 gave the equivalence of the routed
       netlist, DRC, LVS, timing of both corners and modes, the gate-level
       simulation and the spares left.
     - medium
     - Run record r17.
     - ``make signoff`` of run r17 on all three releases
   * - M5
     - The word-3 AOI21 drives ``eco_cell_76`` over 39 um below M6, and no
       report gave that net's transition or the hold of the new address
       paths.
     - low
     - None needed. On the extracted layout at SS (without the grade file's
       derates) the changed nets' transitions are 27 to 79 ps against the
       120 ps limit, and the endpoints of the change keep at least 216 ps of
       setup and 80 ps of hold slack at SS and 39 ps of hold at FF (run r17).
     - sign-off's ``slack`` and ``electrical`` checks of run r17
   * - M6
     - Scan patterns of release 1.2 miscompare on release 1.3 at read data
       bits 0, 1 and 16 to 19. Pin A1 of ``eco_cell_101`` can no longer be
       tested, and the spares with paired inputs add redundant faults.
     - low
     - None in the block. The patterns must be generated again from the
       release 1.3 netlist; the project has no test pattern generator, so the
       change in coverage is not known. Listed in the Release Notes.
     - not covered
   * - M7
     - Design Specification 10.1 cited a section 7.6 of the Interface
       Specification, and 10.3 a section 10.5 of the Integration Notes,
       neither of which exists.
     - low
     - Corrected.
     - none needed
   * - M8
     - Section 7.5 suggested telling revisions apart by reading 0x000C, which
       reads 0 on release 1.3 too once all four channels are disabled.
     - low
     - Section 7.5 tells drivers to use the revision in ID alone.
     - none needed

The sign-off mutant draw of run r17 left one control mutant of release 1.3
alive, survivor 106: ``start`` stuck at 1 in the CONTROL write's decode, so
that a CONTROL write held in the register port's crossing, whose registers
have no reset, is applied again after a core reset. Release 1.2's bench had
caught it with a CONTROL write as the last access before a core reset, which
the release 1.3 bench had moved to CHANNEL_EN. The ``resets`` run now has
that case again, and ``tests/cases/metal_mutants/control_write_stale.patch``
is caught by it (run record r17, section 6).

7 Review of the Release 1.4 Fixes
=================================

Release 1.4 changes the order of updates to an Alloc-ID word (Interface
Specification, sections 2.1 and 7.4; Design Specification, sections 4.3, 5.3
and 5.5) and the retry of a job that a pulse out of order passes (Interface
Specification, section 5.5; Design Specification, sections 3.4 and 4.4). The
RTL of both changes was reviewed by one reviewer who had no part in them,
after the bench cases of the three faults passed and while the layout of run
r18 was built. The reviewer traced both changes through the RTL and ran two
directed simulations of the ordering change: a DBRu and a feedback word of one
Alloc-ID 8 cycles before to 8 cycles after the DBRu's edge at six slot phases,
with folds and through the update path (204 trials), and 26 runs of 8,000
feedback words at one word a slot on every channel under failing picks, DBRus
of the fed Alloc-IDs at every turn and configuration reads. The retry change
was traced only. Findings L1 to L4 are listed below. The cases that showed no
fault are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - Interface Specification 7.4 said that a feedback word gives its turn
       only to the DBRu of its own Alloc-ID, while a waiting configuration
       write or credit also takes a turn before that DBRu goes. Design
       Specification 5.3 counted one update lost to feedback for each such
       DBRu, where it is two, and its bound of eight feedback updates in a row
       does not hold: with a failing Alloc-ID, one word a slot on every
       channel and a DBRu of a fed Alloc-ID at every turn, up to 14 words were
       on the way and a queue filled to its depth of four. No word was lost
       in any of the 26 runs.
     - low
     - Both sections now state the rule and the two-update cost, and section
       5.3 states why the line rate holds (a DBRu takes turns only from words
       after it, which come only from the updates left over) and that the
       margin at that load is one queue entry.
     - The review's directed runs only; the project's bench does not run
       that load (Release Notes, section B.3).
   * - L2
     - A job whose last window of the old ring order ends its search at the
       edge of a pulse out of order fails, while the same pulse one edge
       earlier gives it a retry in the new order. Section 5.5 did not say
       which way that edge goes.
     - low
     - Section 5.5 says that such a job fails; it is credited and counted.
     - not covered
   * - L3
     - A pulse out of order at the edge at which a retry's window is chosen
       takes effect only from the next window, so that window is searched in
       the old ring order and can grant in a frame that the pulse moved
       behind others. A new job's first window at that edge behaves the same.
     - low
     - Section 5.5 says that a pulse at that edge takes effect from the
       job's next window.
     - not covered
   * - L4
     - The synthesized netlist's worst setup path, at ideal clocks, moved to
       ``u_fetch.b_candidate`` from the tuning bank's output, -84.9 ps before
       layout.
     - low
     - None needed: the path is met after layout (run r18, sign-off setup
       slack +69.8 ps).
     - sign-off slack check of run r18

8 Review of the Release 1.5 Fixes
=================================

Release 1.5 changes when a failure credit yields its bank's update (Interface
Specification, section 7.4; Design Specification, section 5.3) and what a
frame close's drops do to an ONU's last channel and queued grants (Interface
Specification, sections 5.1, 5.3 and 6; Design Specification, sections 4.4
and 5.4). One reviewer who had no part in the changes traced the first version
of both through the RTL, ran unit simulations of the grant unit and the tuning
table (a grant of the ONU leaving L3 at every cycle from 0 to 120 after the
close, 484 runs, and the two cases below), and ran the project's bench on a
copy of the tree. That version had a one-bit mark on every word queued at a
close and let a frame reopen while its voided words waited. Findings M1 and M2
led to the close counts and the reopening rule, which the reviewer did not
see; bench cases written afterwards from the Interface Specification fail
with each of them taken out. The cases that showed no fault are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - A voided word D of ONU u waits past the next pulse, which the drop
       pace allows under line-rate feedback with 15 to 22 drops ahead of it.
       u's grants N1 and N2, issued after the first close and queued behind
       D, were marked as queued at the second close, so D's drop flagged N2,
       which follows N1 on the same channel and needs no flag.
     - medium
     - Each entry counts the closes that it has seen, and a voided word's
       count starts again at its own close; a drop flags only words whose
       count is at least the voided word's, which are those queued at its
       close (Design Specification, section 5.4).
     - bench ``backpressure`` run, close-before-drop case (the voided word
       leaves 111 cycles after the second pulse)
   * - M2
     - Frame F reopened about 1,600 cycles after its pulse while D (frame F)
       still waited. u's grant N1 in frame F + 8 has the same ring index, so
       D's drop took it for a last grant in the closed frame and cleared the
       last channel, and u's next grant took the flag and a tuning gap.
     - medium
     - A frame reopens only when no voided word is left in a queue or on its
       way to the tuning table (Interface Specification, section 5.1; Design
       Specification, section 4.4).
     - bench ``idle_onu`` run, reopen-after-drop case (STATUS shows the
       frame closed while its voided words wait)
   * - M3
     - Interface Specification 5.3 still said that a drop always makes the
       last channel invalid.
     - low
     - Section 5.3 now refers to the rule of section 6.
     - not applicable
   * - M4
     - Section 6 said that u's first grant after a close carries the flag,
       which is not so when u has a later-frame grant queued before the
       pulse, and did not say whether a grant issued one edge after the pulse
       counts as queued at the pulse.
     - low
     - Section 6 now names the edge after the pulse's edge, and states when
       u's last grant lies in a later frame.
     - bench ``frame_close`` run (ONU 5's grant after its queued later-frame
       grant carries no flag)
   * - M5
     - Section 7.4 gave 6 cycles as the cost of a failure credit that passes
       a waiting DBRu, which holds only without feedback; under line-rate
       feedback it is one left-over update, about 48 cycles. Section 6 gave
       the drop pace only roughly.
     - low
     - Section 7.4 gives the cost as one such turn, and section 6 and Design
       Specification 5.4 give the drop pace, with the 84 cycles a drop of
       the bench's close-retune case.
     - bench ``feedback`` run (longest DBRu wait 83 cycles against a bound
       of 120)
