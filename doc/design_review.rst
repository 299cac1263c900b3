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
design's own hazards. A second reading of the plan added cases S1 to S6. Each
finding below gives the failing case, its severity, the fix now in the
specification (or the reason for none), and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg.

2 Findings
==========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Two jobs of one ONU one slot apart both read the old last grant and get
       the same time on two channels; the second write loses the first end.
     - high
     - Jobs snoop every tuning write of their ONU, and each mask is built in
       the L3 cycle of the job ahead with its result bypassed (Design
       Specification, section 4.2).
     - ``same_onu``: Alloc-IDs of one ONU and one Alloc-ID with a large
       backlog; no ONU bursts on two channels at once, every retune gap holds.
   * - R2
     - Two Alloc-IDs per word need four accesses in three cycles, so the grant
       rate falls to one per four to six cycles.
     - high
     - One Alloc-ID per word, banked on bit 0; fixed phases give each bank a
       pick read, a debit write and one update every two slots.
     - ``workload``: DBRus at one per six cycles, some on one bank, with
       ``grant_interval_cycles`` at most 3.0.
   * - R3
     - Jobs started off the three-cycle rhythm collide on single-port SRAMs.
     - medium
     - Jobs start only on the global slot; the wait of 0 to 2 cycles is in the
       latency budget.
     - ``latency`` at all three phases; ``spacing``: DBRus 1 to 5 cycles apart.
   * - R4
     - A stored end aliases after the ring wraps, so an ONU idle for 25 to 31
       frames is granted late or nowhere.
     - medium
     - Each frame close sweeps the tuning table and marks ends in that frame
       invalid; an end in a frame that is not open is invalid from the pulse.
     - ``ring``: an ONU idle for 40 pulses is granted in its first open window.
   * - R5
     - Window sizes that do not divide a row need three rows.
     - medium
     - Windows restart at each row, the last one short.
     - ``ring``: runs across row ends and in the last window of a row.
   * - R6
     - After a core reset, slots that the framer still holds are granted again,
       and the frame count restarts.
     - high
     - ``gnt_frame_index`` comes with each pulse; after a core reset every frame
       stays closed until its own pulse.
     - ``reset_core``: the framer model holds grants across the reset; no new
       grant overlaps them and indices agree.
   * - R7
     - A job's tuning write puts back allowed channels that software just
       changed, or a read-modify-write restores an old end.
     - high
     - One writer path for each table word; a tuning configuration write holds
       picks, waits for the loop to drain and is then applied.
     - ``config``: allowed channels and tuning time written while jobs of that
       ONU are in flight.
   * - R8
     - In overload an ONU that becomes active needs about 96 windows to reach
       free space, so any smaller search limit starves it.
     - high
     - A full bit for each row of each channel; rows full on every allowed
       channel are skipped and not counted.
     - ``overload``: the open frames fill, then a new ONU is granted within the
       search limit.
   * - R9
     - With synchronous resets a port stays live on the reset edge, and gated
       queues escape reset.
     - medium
     - The synchronizer output gates ``req_ready``, ``gnt<c>_valid`` and
       ``cfg_ack``; clock-gate enables are forced on in reset; feedback is
       dropped in reset and initialization.
     - ``reset_core`` and ``reset_reg``: handshakes on the reset edge and an
       access in the first cycle after; the four-state run.
   * - R10
     - A grant held at the port past its frame's close names the reopened
       frame.
     - medium
     - Queued grants of a closing frame are dropped, counted and credited (see
       S2 for the offered word).
     - ``frame_close``: one stream's ready held low across a pulse.
   * - R11
     - A single-cycle L1 with a first fit over 256 starts needs about 25
       levels, against 23 available.
     - high
     - L1 ends at results for groups of eight starts; L2 picks the group and the
       channel; L3 builds the next mask.
     - Placed timing at SS with scan, clock gates, OCV, aging and uncertainty;
       sign-off setup at SS.
   * - R12
     - The limits' planned size of 100,000 cells is twice the estimate.
     - high as reported
     - No change: the estimate is about 50,000 and the limit is a ceiling; the
       size is set through ``WINDOW_SLOTS`` at the first synthesis.
     - The first synthesis count and the placed-instance count against 50,000.
   * - R13
     - With the earliest slot within 63 slots of a frame end, the first window
       cannot hold the run and the latency reaches 11.
     - medium
     - The first window is the earliest in which a run of the grant size can end
       inside its frame.
     - ``latency``: a request whose earliest slot lies near a frame end.
   * - R14
     - An 80 ps skew budget can put port registers outside sign-off's window,
       and macros on the trunk arrive early.
     - medium
     - Port registers within 40 ps of the mean at SS and FF; a leaf stage for
       the macro clock pins matched to the flops' gate and buffer delay.
     - The skew script after clock tree synthesis, and sign-off's clocks check.
   * - S1
     - A closed frame reopens before the last-grant sweep reaches an ONU, so a
       stale end places a grant a lap late and the sweep then invalidates it.
     - high
     - The frame reopens only after clearing and the sweep; ends in a frame
       that is not open are invalid from the pulse; a sweep write applies to
       the newest word.
     - ``ring``: a job of an ONU with an end in the closing frame during the
       sweep.
   * - S2
     - A grant offered at the port when its frame closes either breaks
       valid/ready or is taken a lap late.
     - high
     - The offered word stays offered but is void; the block credits it at the
       pulse and the framer discards it; a transfer on the pulse's edge is in
       time.
     - ``frame_close``: an offered word held across the pulse, and a transfer on
       the pulse's edge.
   * - S3
     - After a last grant expires or a retuning grant is dropped, the next grant
       lacks the retune flag.
     - high
     - The last channel has its own valid bit, kept when the end expires; a
       dropped grant clears it and flags later queued grants of that ONU.
     - ``ring`` (expiry) and ``frame_close`` (drop).
   * - S4
     - A core reset erases the retune history that the first reopened frame
       still needs.
     - medium
     - Rows 0 to 3 of the first frame that opens after a core reset are marked
       busy on every channel.
     - ``reset_core``.
   * - S5
     - A register reset during an access corrupts that write and acknowledges
       the next one falsely.
     - medium
     - The core captures address and data when the request arrives; after a
       register reset the bridge waits for the core's done level to fall.
     - ``reset_reg``: a reset during a slow tuning write, then a second write.
   * - S6
     - The plan does not say whether a DBRu replaces or adds to the backlog;
       both over-grant while grants are outstanding.
     - medium
     - A DBRu reports total occupancy; backlog is the report less the
       outstanding count, which feedback retires.
     - ``accounting``: reports while grants are outstanding, and missed bursts.
