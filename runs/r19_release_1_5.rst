.. ===========================================================================
.. r19_release_1_5.rst -- release 1.5 layout, sign-off and release bars
.. ===========================================================================

============================================================
r19: Release 1.5 Layout, Sign-off and Release Bars
============================================================

1 Change
========

Release 1.5 mends two faults of release 1.4 in the RTL. Each has a bench case
that fails on 7435925 (the release 1.4 sources) and passes after the fix:

=============================  ==============================  =============================================
Fault                          Fix                             Bench case, result on 7435925
=============================  ==============================  =============================================
a DBRu (and drop credits)      a failure credit's yield ends   ``feedback``, report under feedback: the
waited until line-rate         only at a drop credit or DBRu   first DBRu of a disabled even Alloc-ID
feedback stopped while an      turn of its bank (44c44f1)      waited 8,674 cycles for ``req_ready``, with
Alloc-ID of its bank failed                                    a bound of 120; 83 cycles at most after
at every pick                                                  the fix
grants after a frame close     the tuning table clears a last  ``frame_close``, close retune: ONU 31's
carried the retune flag and a  channel only while the last     grants 2 to 5 after the close carried the
tuning gap behind the ONU's    grant lies in the closed        flag; ``idle_onu``: a 100-slot gap behind
own previous grant while its   frame; the L3 flag and the      the ONU's own grant
voided words waited            queued flags follow the same
                               rule (7e0ff33, a29665e)
=============================  ==============================  =============================================

The design review of the first version of the second fix (Design Review,
section 8) found two more cases of the same fault: a second close before a
slow drop, and a frame that reopened while its voided words waited. The close
counts and the reopening rule of a29665e mend them, and two bench cases
(0c6efbe) fail with either taken out. ID reads 0x4753_0104. Synthesis gave
61,435 cells, against 60,272 for release 1.4.

2 Layout
========

Every attempt started from a clean checkout under the project's root with an
empty build folder, or, where marked, from a side build of the same tree.

=======  =======  ==================================================================
Run      Commit   Verdict
=======  =======  ==================================================================
r19a     5d88674  stopped at the route gate: one M6 gcell edge at (249.1, 78.1) um
                  one track over its derated capacity from the router's seventh
                  extra iteration on, with real tracks free (GRT-9010)
r19b     c0b692e  the same edge, with M6 derated by 0.07 instead of 0.10: the
                  router applied the adjustment, but M6's derated resources rose by
                  26 tracks, so the change was taken back (702f84e)
side     702f84e  padding of one and two sites on the clock gates, and then a
                  sideways move of trunk cells clear of the strap crossings, left
                  the same edge over
side     fde49ad  trunk cells moved out of the rows of the M8 strap pairs: route
                  gate passed, 0 overflow, setup +35.9 ps at global route
r19c     fde49ad  ``SIGNOFF FAIL``: 28 passed, ``rebuilt`` (views of release 1.4)
                  and ``faults`` failed; the floorplan check failed with a placed
                  utilization of 52.1%, more than 5 points from 47%, which also
                  failed the clean runs of two planted faults
r19      752f6fb  ``SIGNOFF PASS``: 30 passed; every own check passed
=======  =======  ==================================================================

The edge of r19a and r19b lies at the output pin of the clock gate of the
channel 3 odd bitmap rows (``ICGx8DC``), in the rows of an M8 strap pair. The
M5 straps reach the M8 mesh through stacked vias at every crossing of an M5 and
an M8 strap of one net, and each stack's M6 pad, 0.64 um tall, takes the M6
tracks of its spot, so a horizontal M6 run inside those rows meets a pad every
5.4 um. The gate's trunk, double spaced on M6 and M7, had to land and leave on
M6 among them. The clock tree step now moves every cell on a trunk net that
overlaps those rows, widened by 0.3 um, to the nearest row clear of them,
after the post-tree repair has sized the clock gates (fde49ad, 246 cells in
r19).

Run r19c's cells took 9,745 um2 against 9,543 um2 in release 1.4, because the
first version of the close counts kept two 2-bit counts for each queue entry
and a frame mask for the reopening. a29665e keeps one count for each entry and
one bit for the reopening: synthesis area fell from 21,915.4 to 21,840.0 um2,
and run r19 placed 9,588 um2, 51.8%. The routed layout and the congestion map
of global routing of r19:

.. image:: r19_route.png
   :width: 600

.. image:: r19_congestion.png
   :width: 600

Congestion is highest, as before, in the engine regions between the bitmap
columns of the bottom arm, with no overflow. The working build of 0c6efbe gave
the same final DEF as run r19 (SHA-256 ``9c8a3d5d00c96cc3...``), from which
the views of e82538e were written.

3 Sign-off run
==============

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 752f6fb with an
empty build folder took 37 minutes. Excerpts of its report:

.. code-block:: text

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        42 of 42 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  drc          3 of 3 items passed, 1251 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1434 s
    PASS  mutants      2 of 2 items passed, 1476 s
            note: survivor 5 (all): rtl/window_fetch.sv:449: u_fetch.w_skip_end[1] inverted (Yosys's $dff, pin Q, bit 1 of 8)
            note: survivor 17 (all): rtl/sram_256x34.sv:15: u_tuning.u_tune_odd.wdata[33] inverted at pin wd_in of u_tuning.u_tune_odd.u_macro
            note: survivor 21 (all): rtl/grant_unit.sv:434: u_grant.g_channel[1].offered_closes inverted as the condition of 'record_void_age[c] <= 2'd1;', in the logic of u_grant.record_void_age
            note: survivor 100 (control): rtl/grant_unit.sv:81: bit 0 of '(close && seen != 2'd3) ? seen + 2'd1 : seen' stuck at 1, in the logic of u_grant.g_channel[2].age_now (Yosys's $mux, pin Y, bit 0 of 2)
    PASS  faults       11 of 11 items passed, 367 s
    SIGNOFF PASS grant_scheduler: 30 passed; not applicable: frozen, antenna, levels, record

Figures of release 1.5 from the report, against release 1.4's (run r18):

==========================================  ======================  ======================
Figure                                      Release 1.5, r19        Release 1.4, r18
==========================================  ======================  ======================
setup slack, functional and shift, SS aged  +60.5 ps, +5,393.9 ps   +69.8 ps, +5,403.2 ps
hold slack, FF and SS                       +7.4 ps, +20.3 ps       +2.5 ps, +7.8 ps
clock skew, port skew, clock slew           29.5, 16.1, 31.8 ps     35.6, 15.3, 40.0 ps
power                                       88.28 mW                88.17 mW
static drop                                 0.77% (5.41 mV)         0.77% (5.41 mV)
router and DRC violations                   0, 0                    0, 0
placed cells, cell area                     73,199, 9,413.8 um2     74,507, 9,368.7 um2
synthesized cells                           61,435                  60,272
wire length                                 609,800 um              602,795 um
line and branch coverage                    99.4%, 97.7%            99.4%, 97.7%
mutants caught                              27 of 30, 19 of 20      26 of 30, 19 of 20
bench interval, latency                     3.0, 10                 3.0, 10
==========================================  ======================  ======================

The worst setup path at SS runs from ``gnt_frame_start`` to a full bit of the
window fetch (``u_fetch.full[187]``), and the worst hold path at FF from
``cfg_write`` to ``u_cfg_bridge.hold_write``.

4 Own checks
============

Every own check of ``make signoff`` passed in run r19.

=========================  ===================================================
Check                      Release 1.5 layout, r19
=========================  ===================================================
four-state                 ``XCHECK PASS``
scan flush                 ``SCAN PASS``; 8,579 flops on 9 chains (eight of
                           1,058 to 1,063 and one of 76), no spare flops
clock skew (extracted)     ``clk_core`` 56.1 ps at SS, 36.3 ps at FF; clock
                           transition at most 71.5 ps
clock layers               all 165 trunk nets on M6 and M7, 8,482 um, none as
                           taper
trunk spacing              least 0.066 um on M6, 0.068 um on M7
interface report           request stream +96.6 ps, grant ready and frame
                           +53.5 ps, burst feedback +237.1 ps, register port
                           +5,162.4 ps
constraint views           views match the constraints within 0.05 ps
abstract footprint         notch cell accepted at (219.996, 140.13) and
                           (204.66, 122.58) um; cells one site onto the upper
                           arm and one row onto the bottom arm refused
floorplan                  all items passed; utilization 51.8%
SLVT share                 1.25% of 73,199 standard cells
instance count             73,211 without fill, tap and decap
=========================  ===================================================

The interface report's worst grant-ready endpoint is ``u_grant.entry_age``, a
close count of a channel's queue, which the stream's ready shifts.

5 Release bars and grade analysis
=================================

In the same checkout, with the record of section 3 committed in
``runs/signoff.csv`` (4d9a453) and ``signoff/pending`` empty::

    signoff run signoff/grant_scheduler.toml --release -j 10 --out build/release

.. code-block:: text

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1486 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 354 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grant_scheduler: 31 passed; not applicable: frozen, antenna, levels

The run took 33 minutes on ten cores. Its mutant draw is that of section 3,
with the same four survivors. The same command in the same build at 30caac6,
after the bench and document commits of section 6, gave ``SIGNOFF PASS`` with
31 checks, ``record`` 18 of 18, and the same four survivors, in 33 minutes.


``make grade-analysis`` on the layout of run r19, with the power table of its
sign-off run, ended ``GRADE PASS``: setup +50.1 ps at SS aged (+91.7 ps
fresh), hold +21.4 ps at SS aged, +26.2 ps at SS and +8.4 ps at FF fresh,
SRAM paths +54.2 ps with the grade's 10% derate, and drop 9.18 mV on VDD and
10.20 mV on VSS with the workload power and 4 mW for each SRAM, against the
budget of 15.75 mV:

.. code-block:: text

    func   SS      6%          +50.1      0.0     0     +21.4      0.0     0  6_final.odb
    func   SS      0%          +91.7      0.0     0     +26.2      0.0     0  6_final.odb
    func   FF      0%         +320.2      0.0     0      +8.4      0.0     0  6_final.odb
    workload + 4 mW         78.90      88.28   VDD      9.18   1.31%  u_tuning.u_tune_odd.u_macro (161.8, 163.7)
    workload + 4 mW         78.90      88.28   VSS     10.20   1.46%  u_tuning.u_tune_odd.u_macro (161.8, 163.3)
    GRADE PASS

The grade's worst setup path runs from ``gnt1_ready`` to a close count of the
channel 1 queue (``u_grant.entry_age[24]``). The drop maps of the upper arm
mark 15.75 mV:

.. image:: r19_drop_VSS.png
   :width: 600

6 After the run
===============

After the run the close-retune case was made to run on every channel
(656675b): channel 1 in ``frame_close``, 2 in ``backpressure``, 3 in
``search_limit`` and 0 in ``overload``. A copy of the RTL with bit 0 of every
close count of channel 2 forced to 1 fails the ``backpressure`` run::

    MISMATCH close retune on channel 2: ONU 31's grant seq 137 at slot 12352 carries the retune flag, though its last grant, issued after the close, is on the same channel

Survivor 100 itself still survives: sign-off's mutant forces the bit in the
count of queue entry 1 of channel 2 alone (read from the mutated netlist), and
in that case entry 1 holds, at every drop, the ONU's first grant after the
close, which carries the flag anyway. The release bars of 30caac6 (below)
report it again. A directed case built afterwards in a side copy of the bench,
with channel 2's voided offered word held behind the offered words of channels
0 and 1 and the ONU's next two grants issued during that wait, passed on both
the clean and the mutated RTL, probably because the voided word was dropped
before the second grant reached entry 1; it was not added, and survivor 100
has no case.

Survivor 21 is equivalent under the Interface Specification. The voided
offered word of a channel is dropped ahead of every queued one, lowest
channel first, so it waits at most for the credit already held and the
offered words of the lower channels. With line-rate feedback, failing picks
and ALLOC_CFG writes back to back on the credit's bank, the longest such wait
in directed runs was 207 cycles (channel 3), and a drop credit was held at most
191 cycles, since the register port applies one write in about 137 cycles. The
next pulse comes at least 2,048 cycles later (section 2.1), so the offered
word's close count is 1 whenever a drop reads it, and the mutant, which holds
it at 1, behaves the same. The count's other values serve only pulses closer
than the specification allows. Survivors 5 and 17 have no case, as in
release 1.4 (run record r18, section 6).

CI on afb42bf (``.ci/run`` with an empty HOME on a clean checkout) passed 11 of
11 in 24 minutes, its mutant check with 27 of 30 and 19 of 20 caught and the
same four survivors.

7 Not run
=========

* A ``--seed`` draw of mutants or DRC windows.
* Test pattern generation for the release 1.5 netlist.
* The hardest feedback load of the design review (Design Review, finding L1)
  in the project's bench.
* A re-review of a29665e by the reviewer of Design Review, section 8.
