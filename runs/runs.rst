.. ===========================================================================
.. runs.rst -- table of implementation runs
.. ===========================================================================

==========================================================
Upstream Grant Scheduler: Runs
==========================================================

1 Table
=======

Each run that decided something is listed below, with the stage it reached.
Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the 6% aging
derate and 30 ps uncertainty; hold is the worse of SS and FF. Register-path
slack leaves out paths from ``rst_core_n``, which the record explains. Area is
the cell area of the synthesized netlist plus the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - RTL
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 2c4a958
     - WINDOW_SLOTS 256
     - global route
     - -44.8 registers, -421.2 with the reset
     - -456,787
     - +10.8
     - 726 tracks
     - not run
     - 21,974 (7,370 cells, 14,604 macros)
   * - r02
     - 2c4a958 (side run)
     - WINDOW_SLOTS 256
     - GDS, sign-off checks
     - -332.2 with the reset
     - not recorded
     - +8.0
     - 0
     - 245 (M6.W.2)
     - 24,300 (9,697 placed cells, 14,604 macros)
   * - r03a
     - 402f531
     - WINDOW_SLOTS 128
     - global route
     - +50.9
     - not recorded
     - not recorded
     - 266
     - not run
     - 21,321 (6,717 cells, 14,604 macros)
   * - r03b
     - 46b967b
     - WINDOW_SLOTS 128
     - global route
     - +77.4
     - not recorded
     - not recorded
     - 226
     - not run
     - 21,321 (6,717 cells, 14,604 macros)
   * - r04
     - 46b967b layout, 65395b0 sign-off
     - WINDOW_SLOTS 128
     - GDS, whole sign-off
     - +98.7 (sign-off)
     - not recorded
     - +7.8 (sign-off)
     - 226 (r03b layout)
     - 0 (router), sign-off DRC passed
     - 21,321 (6,717 cells, 14,604 macros)
   * - r05a
     - d96b1f8
     - WINDOW_SLOTS 128, RTL 7f1f85c
     - global route
     - +94.2
     - not recorded
     - not recorded
     - 195
     - not run
     - 21,321 (6,717 cells, 14,604 macros)
   * - r05b
     - 85bcb11 (work copy)
     - WINDOW_SLOTS 128, RTL 7f1f85c
     - global route
     - +44.3
     - not recorded
     - not recorded
     - 64
     - not run
     - 21,321 (6,717 cells, 14,604 macros)
   * - r05c
     - not kept
     - WINDOW_SLOTS 128, RTL 7f1f85c
     - global route
     - not read
     - not recorded
     - not recorded
     - 35,238
     - not run
     - 21,321 (6,717 cells, 14,604 macros)
   * - r05d
     - not kept
     - WINDOW_SLOTS 128, RTL 7f1f85c
     - global route
     - not read
     - not recorded
     - not recorded
     - 262,322
     - not run
     - 21,321 (6,717 cells, 14,604 macros)
   * - r05e
     - e6b1cf8 (work copy)
     - WINDOW_SLOTS 128, RTL 7f1f85c
     - GDS, sign-off without the bench
     - +91.7 (+117.5 sign-off)
     - not recorded
     - +6.5 (sign-off)
     - 68
     - 0 (router); 220 ACTIVE.LUP.1 (no taps)
     - 21,321 (6,717 cells, 14,604 macros)
   * - r05f
     - not kept
     - WINDOW_SLOTS 128, RTL 7f1f85c
     - global route
     - +71.8
     - not recorded
     - not recorded
     - 40
     - not run
     - 21,321 (6,717 cells, 14,604 macros)
   * - r05g
     - not kept
     - WINDOW_SLOTS 128, RTL 7f1f85c
     - global route
     - +116.2
     - not recorded
     - not recorded
     - 45
     - not run
     - 21,321 (6,717 cells, 14,604 macros)
   * - r06
     - fa0d490 layout, c856554 sign-off
     - WINDOW_SLOTS 128, RTL 7f1f85c
     - GDS, whole sign-off
     - +84.9 (sign-off)
     - not recorded
     - +6.0 (sign-off)
     - 63
     - 0 (router), sign-off DRC passed
     - 21,321 (6,717 cells, 14,604 macros)
   * - r07a
     - 59db6f7
     - WINDOW_SLOTS 128, RTL 59db6f7
     - GDS, sign-off slack
     - +108.9 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 26
     - 0 (router)
     - not recorded
   * - r07b
     - not kept
     - WINDOW_SLOTS 128, RTL 59db6f7
     - global route
     - not read
     - not read
     - not read
     - 39
     - not run
     - not recorded
   * - r07c
     - not kept
     - WINDOW_SLOTS 128, RTL 59db6f7
     - global route
     - not read
     - not read
     - not read
     - 40
     - not run
     - not recorded
   * - r07d
     - not kept
     - WINDOW_SLOTS 128, RTL 59db6f7
     - global route
     - not read
     - not read
     - not read
     - 43
     - not run
     - not recorded
   * - r07e
     - d26094b (side run)
     - WINDOW_SLOTS 128, RTL 59db6f7
     - GDS, sign-off slack
     - +40.6 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 58
     - 0 (router)
     - not recorded
   * - r07f
     - not kept
     - WINDOW_SLOTS 128, RTL 59db6f7
     - global route
     - not read
     - not read
     - not read
     - 49
     - not run
     - not recorded
   * - r07g
     - 530acaf (side run)
     - WINDOW_SLOTS 128, RTL 59db6f7
     - GDS, sign-off slack
     - +102.7 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 37
     - 0 (router)
     - not recorded
   * - r07
     - e1f7682 layout, 4394c46 sign-off
     - WINDOW_SLOTS 128, RTL e1f7682
     - GDS, whole sign-off
     - +48.5 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 40
     - 0 (router), sign-off DRC passed
     - 21,421 (6,817 cells, 14,604 macros)
   * - r08
     - e1f7682 layout (r07), 521dfc4 grade analysis
     - WINDOW_SLOTS 128, RTL e1f7682
     - GDS, grade analysis (static drop missed)
     - +45.4 (flow SPEF), +89.2 without aging
     - 0
     - +4.3 (FF), +16.8 (SS without aging)
     - 40 (r07 layout)
     - not run
     - 21,421 (6,817 cells, 14,604 macros)
   * - r09a
     - work copy of 10681d4
     - WINDOW_SLOTS 128, RTL e1f7682
     - global route, banks two levels early
     - +74.6 (router)
     - 0
     - not recorded
     - 51
     - not run
     - 21,421 (6,817 cells, 14,604 macros)
   * - r09b
     - work copy of 10681d4
     - WINDOW_SLOTS 128, RTL e1f7682
     - global route, r09a and engine regions
     - +77.8 (router)
     - 0
     - not recorded
     - 16
     - not run
     - 21,421 (6,817 cells, 14,604 macros)
   * - r09c
     - work copy of 10681d4
     - WINDOW_SLOTS 128, RTL 6ee1417
     - global route, r09b and run-end copies
     - +90.9 (router)
     - 0
     - not recorded
     - 37 (vertical)
     - not run
     - 21,867 (7,263 cells, 14,604 macros)
   * - r09d
     - work copy of 10681d4
     - WINDOW_SLOTS 128, RTL 6ee1417
     - global route, r09c with regions into the bank gaps
     - +46.1 (router)
     - 0
     - not recorded
     - 86
     - not run
     - 21,867 (7,263 cells, 14,604 macros)
   * - r09e
     - work copy of 10681d4
     - WINDOW_SLOTS 128, RTL 6ee1417
     - global route, r09c without regions
     - +100.2 (router)
     - 0
     - not recorded
     - 25
     - not run
     - 21,867 (7,263 cells, 14,604 macros)
   * - r09f
     - work copies of 10681d4
     - WINDOW_SLOTS 128, RTL e1f7682 (r09b), WINDOW_SLOTS 128, RTL 6ee1417 (r09e)
     - global route, 10% off M6 and M7
     - +73.6 (r09b), +98.6 (r09e)
     - 0
     - not recorded
     - 1 and 1
     - not run
     - as r09b and r09e
   * - r09g
     - work copies of 10681d4
     - WINDOW_SLOTS 128, RTL e1f7682 (r09b), WINDOW_SLOTS 128, RTL 6ee1417 (r09c, r09e)
     - global route, 10% off M3 to M7
     - +83.3 (r09c)
     - 0
     - not recorded
     - 1 (r09b), 0 (r09c), 5 (r09e)
     - not run
     - as r09b, r09c and r09e
   * - r09h
     - af1fce5
     - WINDOW_SLOTS 128, RTL 6ee1417
     - GDS, sign-off stopped (bench run count, one clock transition)
     - +84.6 (route gate)
     - 0
     - not recorded
     - 0
     - 0 (router)
     - 21,867 (7,263 cells, 14,604 macros)
   * - r09i
     - a89c26c
     - WINDOW_SLOTS 128, RTL 6ee1417
     - GDS, sign-off electrical and slack only
     - +110.2 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 (router)
     - 21,867 (7,263 cells, 14,604 macros)
   * - r09j, r09k
     - work copies of a89c26c
     - WINDOW_SLOTS 128, RTL 6ee1417
     - tree stage, balanced banks (r09j), three levels up (r09k)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 21,867 (7,263 cells, 14,604 macros)
   * - r09
     - 5c6dc5e (release 1.0)
     - WINDOW_SLOTS 128, RTL 6ee1417
     - GDS, whole sign-off with --record (release bars in r10)
     - +84.6 ps (sign-off)
     - 0
     - +7.0 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 21,867 (7,263 cells, 14,604 macros)
   * - r10
     - 5c6dc5e (release 1.0), build of r09
     - WINDOW_SLOTS 128, RTL 6ee1417
     - whole sign-off with --release on r09's GDS: SIGNOFF PASS, 31 checks
     - +84.6 ps (sign-off)
     - 0
     - +7.0 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 21,867 (7,263 cells, 14,604 macros)
   * - r11a
     - 36a013f, clean checkout (release 1.0 design files)
     - WINDOW_SLOTS 128, RTL 6ee1417
     - GDS, sign-off power and ir only
     - +83.8 (router)
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - 21,867 (7,263 cells, 14,604 macros)
   * - r11b
     - work copy of r11a
     - WINDOW_SLOTS 128, RTL 6ee1417
     - GDS, trunk rule at the layer's width, 4 threads
     - +71.2 (router)
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - 21,867 (7,263 cells, 14,604 macros)
   * - r11c
     - work copy of r11a
     - WINDOW_SLOTS 128, RTL 6ee1417
     - GDS, M9 pairs every 10.8 um
     - +83.6 (router)
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - 21,867 (7,263 cells, 14,604 macros)
   * - r11d
     - work copy of r11a
     - WINDOW_SLOTS 128, RTL 6ee1417
     - GDS, r11c and the upper-arm SRAM grid
     - +109.6 (router)
     - not recorded
     - not recorded
     - 0
     - 0 (router), sign-off DRC passed
     - 21,867 (7,263 cells, 14,604 macros)
   * - r11e
     - work copy of r11a
     - WINDOW_SLOTS 128, RTL 6ee1417
     - GDS, r11b and 40 ps setup margin in every repair, 4 threads
     - +100.1 (router)
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - 21,867 (7,263 cells, 14,604 macros)
   * - r11f
     - work copy of r11a
     - WINDOW_SLOTS 128, RTL 6ee1417
     - global route, r11d and r11e, refused by the route gate
     - +119.9 at global route
     - not recorded
     - not recorded
     - 1
     - not run
     - 21,867 (7,263 cells, 14,604 macros)
   * - r11g
     - work copy of r11a
     - WINDOW_SLOTS 128, RTL 6ee1417
     - global route, r11d and r11b with no setup margin
     - +84.9 at global route
     - not recorded
     - not recorded
     - 0
     - not run
     - 21,867 (7,263 cells, 14,604 macros)
   * - r11h
     - work copy of r11a
     - WINDOW_SLOTS 128, RTL 6ee1417
     - GDS, r11d and r11b with the margin in hold repair only
     - +141.0 (router)
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - 21,867 (7,263 cells, 14,604 macros)
   * - r12
     - 585f9cb (layout of 8a7b730), release 1.1
     - WINDOW_SLOTS 128, RTL 6ee1417
     - GDS, whole sign-off with --record: every check passed but faults, whose
       clean run of the clock check read placement estimates (record r12, section 4)
     - +142.5 ps (sign-off)
     - 0
     - +7.0 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 21,867 (7,263 cells, 14,604 macros)
   * - r13
     - 26f5c1c (release 1.1), build of r12
     - WINDOW_SLOTS 128, RTL 6ee1417
     - whole sign-off with --release on r12's GDS: SIGNOFF PASS, 31 checks
     - +142.5 ps (sign-off)
     - 0
     - +7.0 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 21,867 (7,263 cells, 14,604 macros)
   * - r14a
     - de551b9 (ECO of release 1.1)
     - patch eco/channel_enable.patch, RTL only
     - ECO to GDS, sign-off logic, timing and layout groups: crossings failed on
       new registers renamed by the repair stage (record r14, section 2.1)
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - as r14c
   * - r14b
     - de551b9, import and repair fixed in the working tree
     - as r14a
     - ECO to GDS, same groups: equiv and rtl failed on 5 registers, frozen on
       64 moved cells (section 2.2)
     - not read
     - not read
     - not read
     - 0
     - 0 (router), routing passed
     - as r14c
   * - r14c
     - f50ac80 with the working tree of de551b9
     - as r14a
     - ECO to GDS, logic, timing, layout and decks: 20 checks passed; power and
       drop not run, the bench of release 1.1 fails on CONTROL's reset value
     - +57.1 ps (sign-off)
     - 0
     - +5.5 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,333.2 (sign-off cell area)
   * - r14d
     - setup repair of the new cells at 100 ps
     - as r14a
     - ECO to GDS, slack and frozen: 5,022 nets rerouted (section 2.3)
     - +90.2 ps (sign-off)
     - 0
     - +5.5 ps (sign-off)
     - 0
     - 0 (router)
     - not read
   * - r14e
     - setup repair at 50 ps
     - as r14a
     - ECO to GDS, slack and frozen: setup given up 81.3 ps
     - +61.1 ps (sign-off)
     - 0
     - +5.5 ps (sign-off)
     - 0
     - 0 (router)
     - not read
   * - r14f
     - setup repair at 100 ps by sizing (c353823)
     - as r14a
     - ECO to GDS, slack and frozen: every goal met
     - +69.5 ps (sign-off)
     - 0
     - +5.8 ps (sign-off)
     - 0
     - 0 (router)
     - not read
   * - r14g
     - c353823, patch with its testbench (bea4c58)
     - patch with testbench and model
     - whole ECO sign-off stopped after 23 checks had passed; the trunk spacing
       check failed on one M6 trunk wire at 0.032 um (section 3)
     - +103.0 ps (sign-off)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 0 (router), routing passed
     - not read
   * - r15
     - 80d78cc, clean checkout
     - patch with testbench and model
     - make signoff --record: release 1.1 SIGNOFF PASS (30 checks); ECO failed
       slack, slew, goals (5,020 nets) and rebuilt, every changed net then held
       below M6 (record r15)
     - -5.8 ps (sign-off)
     - not read
     - +6.6 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,327.7 (sign-off cell area)
   * - r15b
     - 131c89b, trunk fix of the route stage
     - as r15
     - ECO to GDS, slack, electrical, frozen and goals passed
     - +103.0 ps (sign-off)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 0 (router)
     - not read
   * - r16
     - 99f64eb, clean checkout and empty build
     - as r15
     - make signoff --record: SIGNOFF PASS on both configurations (30 and 31
       checks); own scan checks failed on the 29 spare flops, passed with
       d41d44b (record r16)
     - +103.0 ps (sign-off)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,327.7 (sign-off cell area)
   * - r16
     - ff2bc48, build of r16
     - as r15
     - ECO with --release: SIGNOFF PASS, 32 checks; grade analysis GRADE PASS
     - +103.0 ps (sign-off), +84.9 ps (grade, SRAM derate 10%)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,327.7 (sign-off cell area)

   * - r17a
     - ebea88e, clean checkout and empty build
     - release 1.3 metal-only change on the release 1.2 layout
     - make signoff stopped: three makes at once raced on the stage stamps
       and began to rebuild release 1.1 (record r17)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - r17b
     - 46e8d85, clean checkout and empty build
     - as r17a
     - make signoff stopped: the release 1.3 netlist of the patched sources
       was not built (record r17)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - r17
     - 2264da3, build of r17b
     - as r17a
     - make signoff --record: SIGNOFF PASS on all three configurations (30,
       31 and 31 checks), every own check passed, masks V1 to V4 and M2 to M5
     - +103.0 ps (sign-off)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,327.7 (sign-off cell area)
   * - r17
     - build of r17
     - as r17a
     - release 1.3 with --release: SIGNOFF PASS, 32 checks; grade analysis GRADE PASS
     - +103.0 ps (sign-off), +84.9 ps (grade, SRAM derate 10%)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,327.7 (sign-off cell area)
   * - r18a
     - 4817e7c, clean checkout and empty build
     - release 1.4: the fixes of 41fb7cb and 0ce8608, new layout
     - make signoff stopped after the structure check failed on stale allowed
       unread inputs (record r18)
     - +69.8 ps (sign-off)
     - 0
     - +2.5 ps (sign-off)
     - 0
     - 0 (router)
     - 9,368.7 (sign-off cell area)
   * - r18b
     - 765e2a7, build of r18a
     - as r18a
     - make signoff --record: SIGNOFF FAIL on mutants alone (25 of 30),
       every own check passed (record r18)
     - +69.8 ps (sign-off)
     - 0
     - +2.5 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,368.7 (sign-off cell area)
   * - r18
     - 7dc5bca, build of r18a
     - as r18a
     - make signoff --record: SIGNOFF PASS, 30 checks, every own check passed;
       --release: SIGNOFF PASS, 31 checks; grade analysis GRADE PASS
     - +69.8 ps (sign-off), +60.9 ps (grade analysis)
     - 0
     - +2.5 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,368.7 (sign-off cell area)
   * - r19a
     - 5d88674, clean checkout and empty build
     - release 1.5: the fixes of 44c44f1 and 7e0ff33, new layout
     - route gate: one M6 gcell edge one track over, detailed routing not
       started (record r19)
     - +36.3 ps (global route)
     - not measured
     - not measured
     - 1 track
     - not run
     - 21,915.4 (synthesis)
   * - r19b
     - c0b692e, clean checkout and empty build
     - as r19a
     - route gate: the same edge with M6 derated by 0.07 (record r19)
     - +36.3 ps (global route)
     - not measured
     - not measured
     - 1 track
     - not run
     - 21,915.4 (synthesis)
   * - r19c
     - fde49ad, clean checkout and empty build
     - as r19a
     - make signoff --record: SIGNOFF FAIL on rebuilt and faults; floorplan
       check failed at 52.1% utilization (record r19)
     - +61.7 ps (sign-off)
     - 0
     - +3.7 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,570.9 (sign-off cell area)
   * - r19
     - 752f6fb, clean checkout and empty build
     - release 1.5: as r19a with the close counts and reopening of a29665e
     - make signoff --record: SIGNOFF PASS, 30 checks, every own check passed;
       --release at 4d9a453 and at 30caac6: SIGNOFF PASS, 31 checks; grade
       analysis GRADE PASS
     - +60.5 ps (sign-off), +50.1 ps (grade analysis)
     - 0
     - +7.4 ps (sign-off)
     - 0
     - 0 (router), sign-off DRC passed
     - 9,413.8 (sign-off cell area)

2 Records
=========

The records are listed below.

* r01, First Full-Size Synthesis and Layout
* r02, Sign-off Checks on a First Routed Layout
* r03, Layout at 128 Slots to Global Route
* r04, Whole Sign-off on the Routed Layout at 128 Slots
* r05, Bank-Gap Overflow and the Test-Mode Tree
* r06, Whole Sign-off on the Routed Layout at 128 Slots
* r07, Two RTL Fixes from the Bench, Scan Chains by Clock Leaf, Whole Sign-off
* r08, Grade Analysis of the r07 Layout
* r09, Route Overflow at its Cause, Size, Margin and Sign-off
* r10, Release Run of Release 1.0
* r11, Upper-Arm Drop, Trunk Rule, Hold Repair and the Notch
* r12 and r13, Release 1.1 Build, Sign-off and Release Bars
* r14, ECO of the Channel Enables on the Release 1.1 Layout
* r15, Release 1.2 Build and Sign-off, First Pass
* r16, Release 1.2 Sign-off, Release Bars and Grade Analysis
* r17, Release 1.3 Build, Sign-off and Release Bars
* r18, Release 1.4 Layout, Sign-off and Release Bars
* r19, Release 1.5 Layout, Sign-off and Release Bars
