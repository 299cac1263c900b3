.. ===========================================================================
.. r16_release_1_2.rst -- release 1.2 sign-off, release bars and grade
.. ===========================================================================

============================================================
r16: Release 1.2 Sign-off, Release Bars and Grade Analysis
============================================================

1 Run
=====

Run r16 started from an empty build folder in a clean checkout of 99f64eb
under the project's root, with the locked limits copied in and the three ECO
rows taken out of ``signoff/pending`` in the working tree, and ran::

    make final THREADS=8 FIRST_CPU=0
    make eco THREADS=8 FIRST_CPU=0
    make signoff THREADS=12 FIRST_CPU=0 SIGNOFF_ARGS="--record -j 12"

The rebuilt release 1.1 layout matched ``eco/base.sha256`` (DEF
``aae8c1f221b9936b``, GDS content ``b1331c069625cb0e``), and the ECO stages
wrote the committed frozen table again. The ECO layout is the one of r15b:
the same stages on the same inputs, and its hand-off views are byte for byte
the committed ``views/eco``.

2 Sign-off command
==================

Both configurations ended ``SIGNOFF PASS``::

    SIGNOFF PASS grant_scheduler: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS grant_scheduler-eco: 31 passed; not applicable: antenna, levels, record

``record`` is not applicable in a ``--record`` run: it wrote the 17 figures
of the ECO to ``runs/signoff.csv`` (committed in ff2bc48), and those of
release 1.1 equal the committed ones. Excerpts of the ECO's run:

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 17 (all): ... u_tuning.u_tune_odd.wdata[33] inverted at pin wd_in
    PASS  drc          3 of 3 items passed
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    PASS  goals        7 of 7 items passed
    PASS  faults       2 of 2 items passed
    figures: setup_slack_ns=0.10298 hold_slack_ns=0.006513 power_mw=88.124
             setup_slack_given_up_ns=0.039474 synth_cells=58621

Figures of the ECO from the report: cells added 2,250, removed 1,312,
resized 0, moved 0; nets rerouted 4,692; setup +103.0 ps (functional, SS
aged) and +5,474.8 ps (shift); hold +6.5 ps (FF) and +15.4 ps (SS); clock
skew 38.1 ps, port skew 14.4 ps, clock slew 40.8 ps; power 88.12 mW; drop
0.77%; 0 DRC violations in the windows run; line coverage 99.5%, branch
coverage 97.7%; mutants 29 of 30 and 20 of 20.

3 Own checks
============

Every own check of ``make signoff`` passed on release 1.1. On the ECO layout
all passed but two:

=========================  ===================================================
Check                      ECO layout, r16
=========================  ===================================================
four-state                 ``XCHECK PASS`` on the patched sources
scan flush                 9 chains shifted (8 of 1,028 to 1,033 flops on
                           ``clk_core``, 76 on ``clk_reg``); failed: 29 scan
                           flops on no chain, the first ``spare_0_9``
clock skew (extracted)     ``clk_core`` 66.6 ps at SS, 35.0 ps at FF; port
                           registers at most 13.7 ps from the mean
clock layers               all 210 trunk nets on M6 and M7, 8,065 um
trunk spacing              least 0.066 um on M6, 0.071 um on M7, every shape
                           at or over 0.064 um
interface report           written; register port +5,159.5 ps
constraint views           views match the constraints within 0.05 ps
floorplan                  failed: ``scan: spare_0_9 is on no chain``
SLVT share                 3.97% of 73,286 standard cells
instance count             72,979 without fill, tap and decap (ratio 1.028 to
                           71,000), 319 spare cells apart
ECO mutants                10 of 10 caught
=========================  ===================================================

The 29 misses are the spare ``SDFHx1`` flops, one in each spare group, whose
inputs are tied and whose output is open (Design Specification, section 9.4).
Both scan checks counted every scan flop off the chains as a miss, which no
release 1.1 layout had. d41d44b makes both count a scan flop off the chains
as a spare only where every input, the clock among them, is on a net that a
tie cell alone drives and every output is open, and fail on any other. A
planted case, ``tests/cases/scan_spare_used.tcl``, moves the data input of
``spare_0_9`` onto a functional net; on it both checks fail::

    FAIL scan: 1 scan flops on no chain, the first spare_0_9
    1 scan flops on no chain, the first spare_0_9
    SCAN FAIL: 1 misses

With d41d44b both checks were run again on the r16 layouts (not the whole
``make signoff``, whose two sign-off runs take about 95 minutes):

=========================  ====================================  ==================
Check                      ECO layout                            release 1.1 layout
=========================  ====================================  ==================
scan flush                 ``SCAN PASS``; 8,315 of 8,344 flops   ``SCAN PASS``;
                           on chains, 29 spares                  8,303 of 8,303
floorplan                  all items passed, 29 spares           all items passed,
                                                                 0 spares
=========================  ====================================  ==================

4 Release bars
==============

In the same checkout, with the record of section 2 in ``runs/signoff.csv``
and ``signoff/pending`` empty::

    signoff run signoff/grant_scheduler_eco.toml --release -j 12 --out build/release_eco

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS grant_scheduler-eco: 32 passed; not applicable: antenna, levels

5 Grade analysis
================

``make grade-analysis`` on the ECO database, with the power table of the
ECO's sign-off run (``GRADE_ODB`` the ECO's ``6_final.odb``,
``GRADE_SIGNOFF=build/flow/signoff_eco``, three threads) ended ``GRADE
PASS``. A first attempt named the sign-off folder wrongly and stopped on the
missing power table; it judged nothing.

.. code-block:: text

    mode   corner  aging   setup WNS      TNS  ends  hold WNS      TNS  ends
    func   SS      6%          +84.9      0.0     0     +16.1      0.0     0
    func   SS      0%         +145.4      0.0     0     +19.3      0.0     0
    func   FF      0%         +372.4      0.0     0      +6.8      0.0     0
    shift  SS      6%        +5472.1      0.0     0     +16.1      0.0     0
    shift  FF      0%        +5705.8      0.0     0      +6.8      0.0     0
    workload + 4 mW   78.90  88.12   VDD   9.18   1.31%  u_tuning.u_tune_odd.u_macro
    workload + 4 mW   78.90  88.12   VSS  10.21   1.46%  u_tuning.u_tune_odd.u_macro
    derate   setup from  setup to  hold from  hold to  FF hold from  FF hold to
    10% *         +84.9     +96.0     +116.1    +83.9        +148.9       +19.1
    GRADE PASS

The functional setup of +84.9 ps is the grade's 10% SRAM derate on the
tuning bank's read path into ``u_fetch.b_candidate``, which the sign-off
command does not apply (+103.0 ps there); it is +108.0 ps without the derate
and +61.8 ps at 20%.

6 Picture
=========

The layout picture of r16 (``make eco-picture``) is byte for byte
``runs/r15_eco.png``: the placement of r15 and r16 is the same, and the
picture hides routing.

7 Not run
=========

* The whole ``make signoff`` with d41d44b's scan checks: only the two changed
  checks were run again, on the same layouts.
* A ``--seed`` draw of mutants or DRC windows.
