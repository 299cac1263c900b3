.. ===========================================================================
.. r18_release_1_4.rst -- release 1.4 layout, sign-off and release bars
.. ===========================================================================

============================================================
r18: Release 1.4 Layout, Sign-off and Release Bars
============================================================

1 Change
========

Release 1.4 mends three faults of release 1.3 in the RTL, each with a bench
case that fails on ed3dbfd (the release 1.3 sources in one tree) and passes
after the fix:

=============================  ==============================  =============================================
Fault                          Fix                             Bench case, result on ed3dbfd
=============================  ==============================  =============================================
DBRu applied before earlier    older bit on every feedback     ``hazard``: 66 of 108 reports 0 to 8 cycles
feedback of its Alloc-ID, and  word on the way, DBRu waits     after their feedback granted 36 where 64 and
later feedback before a        for older words of its          36 were due; 8 of 42 later words applied
waiting DBRu                   Alloc-ID (41fb7cb)              before a waiting report (a grant of 64)
feedback lost at the line      feedback first in the bank      ``feedback``: LOST_COUNT 518 of 1,280 words
rate beside failing picks      arbitration (41fb7cb)           at one word a slot on each channel
retry across a pulse out of    restart in the new ring order   ``frame_close``: 6 of 12 trials counted a
order failed with room         from the earliest window not    search failure
                               searched (0ce8608)
=============================  ==============================  =============================================

The RTL also holds the patches of releases 1.2 and 1.3 (ed3dbfd), ID reads
0x4753_0103, and the layout is a new run of the flow, with the abstract's
OVERLAP footprint (f243276) and the drop budget of 15.75 mV in the grade
analysis, the drop maps and the sign-off goals (f11a5a6, 4817e7c). Synthesis
gave 60,272 cells, against 58,554 for the release 1.3 netlist.

2 Layout
========

A first layout in a side copy of the tree with the fixes reached GDS in
about 12 minutes on eight threads. Global route had 0 overflow and setup
+47.2 ps at the route gate (gate -60.0 ps), and the flow's final report
gave +60.9 ps. The build of the committed tree in the working folder and the
clean checkout of run r18 gave the same final DEF (SHA-256
``9acc07b8ae6763ba...``). The routed layout and the congestion map of global
routing:

.. image:: r18_route.png
   :width: 600

.. image:: r18_congestion.png
   :width: 600

Congestion is highest, as in earlier runs, in the engine regions between the
bitmap columns of the bottom arm, with no overflow. The sign-off command's
slack, electrical and clocks checks on that layout (``--only``) passed with
setup +69.8 ps and hold +2.5 ps, before any whole run.

3 Sign-off runs
===============

Each whole run started from ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout under the project's root, with the locked limits copied in and an
empty build folder for the first, which rebuilt synthesis and the layout.

=======  =======  ==================================================================
Run      Commit   Verdict
=======  =======  ==================================================================
r18a     4817e7c  stopped after ``structure`` failed: the configuration still
                  allowed ``cfg_wdata[19:16]`` as unread inputs, which the
                  channel enables read (``4 [[allow]] names that match no
                  finding``); fixed in 765e2a7
r18b     765e2a7  ``SIGNOFF FAIL``: 29 passed, ``mutants`` failed with 25 of 30
                  caught (83.3%, at least 85%); every own check passed
r18      7dc5bca  ``SIGNOFF PASS``: 30 passed; not applicable: frozen, antenna,
                  levels, record; every own check passed; 30 minutes
=======  =======  ==================================================================

Survivor 1 of r18b held the compare of one feedback bus against a DBRu taken
at the same edge at 0. The bench's report-after-feedback case drove Alloc-ID
50's word on bus 0 alone, so a fault on another bus was not seen. The case now
puts the word on each bus in turn at delays 0 and 1 (7dc5bca), and with the
compare of bus 1 stuck the ``hazard`` run fails::

    MISMATCH report 0 cycles after feedback, t mod 6 = 2, bus 1: Alloc-ID 50 granted 36, expected 64, 36 (outstanding 0 at the feedback, then backlog 100)

Excerpts of run r18's report:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 288 s
    PASS  slack        42 of 42 items passed, 290 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  drc          3 of 3 items passed, 1055 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1273 s
            note: survivor 5 (all): rtl/window_fetch.sv:449: u_fetch.w_skip_end[1] inverted
            note: survivor 17 (all): rtl/sram_256x34.sv:15: u_tuning.u_tune_odd.wdata[33] inverted
            note: survivor 19 (all): rtl/feedback_unit.sv:91: u_feedback.older_count[1] stuck at 1 in the entry_older compare
            note: survivor 32 (all): rtl/window_fetch.sv:450: reset value of u_fetch.r3_next bit 0 inverted
            note: survivor 91 (control): rtl/feedback_unit.sv:223: u_feedback.entry_older[4] stuck at 1 in held_hit
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 341 s
    SIGNOFF PASS grant_scheduler: 30 passed; not applicable: frozen, antenna, levels, record

Figures of release 1.4 from the report: setup +69.8 ps (functional, SS aged)
and +5,403.2 ps (shift); hold +2.5 ps (FF) and +7.8 ps (SS); clock skew
35.6 ps, port skew 15.3 ps, clock slew 40.0 ps; power 88.17 mW; drop 0.77%
(5.41 mV); 0 router and 0 DRC violations in the windows run; 74,507 placed
cells; 60,272 synthesized cells; line coverage 99.4%, branch coverage 97.7%;
mutants 26 of 30 (3 others proved equivalent) and 19 of 20; bench interval
3.0, latency 10, 3.282 with one channel disabled. The worst setup path runs
from ``gnt3_ready`` to the clock gate of a channel 3 grant queue entry, and
the worst hold path at FF from ``scan_in[8]`` to
``u_cfg_bridge.cfg_rdata[19]``.

The five survivors are described below. Section 6 gives what followed the
run.

* 5 and 32 lie in the retry across a pulse out of order: the end of the
  searched-rows interval, and the reset value of the next frame to close at
  the retry's third stage. The bench's frame-retry case restarts each job from
  its earliest start but never searches up to the interval's end, and no
  retry runs before the first pulse after a reset.
* 19 and 91 mark a queued feedback word as older than the waiting DBRu when
  it is not. The DBRu then waits for that word too and is applied after it is
  held, still in port order, so only its wait grows, which no check of the
  bench measures.
* 17 inverts a reserved bit of the tuning word, which is written as 0. A
  search of the RTL found no use of bit 33 after a read, so the mutant is
  probably equivalent, but that was not proved.

4 Own checks
============

Every own check of ``make signoff`` passed in r18b and r18 on the same
layout.

=========================  ===================================================
Check                      Release 1.4 layout, r18
=========================  ===================================================
four-state                 ``XCHECK PASS``
scan flush                 ``SCAN PASS``; 8,481 flops on 9 chains, no spare
                           flops
clock skew (extracted)     ``clk_core`` 54.1 ps at SS, 30.6 ps at FF; port
                           registers at most 16.3 ps from the mean; clock
                           transition at most 59.9 ps
clock layers               all 183 trunk nets on M6 and M7, 8,762 um
trunk spacing              least 0.066 um on M6, 0.068 um on M7
interface report           request stream +114.7 ps, grant ready +76.5 ps,
                           burst feedback +272.2 ps, register port +5,107.4 ps
constraint views           views match the constraints within 0.05 ps
abstract footprint         notch cell accepted at (219.996, 140.13) and
                           (204.66, 122.58) um; cells one site onto the upper
                           arm and one row onto the bottom arm refused
floorplan                  all items passed
SLVT share                 1.66% of 74,507 standard cells
instance count             74,519 without fill, tap and decap
=========================  ===================================================

The interface report's worst request-stream endpoint is
``u_feedback.any_older``, a flop of the new older-first service, and the
worst burst feedback endpoint is ``u_feedback.dbru_wait``, which compares the
burst words with the DBRu's Alloc-ID.

5 Release bars and grade analysis
=================================

In the same checkout, with the record of section 3 committed in
``runs/signoff.csv`` (f27085b) and ``signoff/pending`` empty::

    signoff run signoff/grant_scheduler.toml --release -j 10 --out build/release

.. code-block:: text

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1403 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 441 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grant_scheduler: 31 passed; not applicable: frozen, antenna, levels

The run took 31 minutes on ten cores. Its mutant draw is that of section 3,
with the same five survivors.

``make grade-analysis`` on the release 1.4 database of the working build,
whose final DEF equals that of run r18, with the power table of run r18b's
sign-off run of the same layout (three threads), ended ``GRADE PASS``: setup +60.9 ps at SS aged (+99.6 ps fresh), hold +9.2 ps at SS and
+3.3 ps at FF fresh, SRAM paths +63.0 ps with the grade's 10% derate, and
drop 9.18 mV on VDD and 10.20 mV on VSS with the workload power and 4 mW for
each SRAM, against the budget of 15.75 mV:

.. code-block:: text

    workload + 4 mW         78.90      88.17   VDD      9.18   1.31%  u_tuning.u_tune_odd.u_macro (161.8, 163.7)
    workload + 4 mW         78.90      88.17   VSS     10.20   1.46%  u_tuning.u_tune_odd.u_macro (161.8, 163.3)
    The limit is 15.75 mV on each rail (2.25% of the supply), the smaller of the
    ...
    GRADE PASS

Run with a budget of 9.0 mV on the same files, the report lists both rails
over the limit (``static drop on VSS at workload + 4 mW per SRAM, 1.46%``),
which shows the new comparison at work. The drop maps of the upper arm mark
15.75 mV:

.. image:: r18_drop_VSS.png
   :width: 600

6 After the run
===============

Survivors 19 and 91 got a bench case after the run (9ba0098), case C of the
report-order cases in the ``hazard`` run: a DBRu whose older word comes on
one bus and whose next burst's word is queued behind odd-bank traffic on
another must see ``req_ready`` again within 18 cycles and make no grant, with
the newer word in every queue entry of every bus over sixteen trials. The
clean sources pass it with a longest wait of 15 cycles, and each mutant fails
it::

    MISMATCH report before its word on bus 0, trial 0, t mod 6 = 0: req_ready back 43 cycles after the DBRu (bound 18), Alloc-ID 50 granted nothing, expected none

Survivor 32 is equivalent: ``r3_next`` is loaded from ``r2_next`` at every
edge after reset, and ``w_next`` is read only for a retry, which cannot run
within the initialization sweep of at least 256 cycles. Survivors 5 and 17
have no case. CI on 9ba0098 (``.ci/run`` with an empty HOME on a clean
checkout, 11 of 11 passed in 14 minutes) ran the sign-off mutant check on
the same draw: 27 of 30 and 20 of 20 caught, survivors 5, 17 and 32 left.

7 Not run
=========

* A ``--seed`` draw of mutants or DRC windows.
* Test pattern generation for the release 1.4 netlist.
* The hardest feedback load of the design review (Design Review, finding L1)
  in the project's bench.
* A bench case for survivors 5 and 17.
* The whole sign-off command after 9ba0098, which changed the bench alone.
