.. ===========================================================================
.. r12_release_1_1.rst -- release 1.1 build, sign-off and release bars
.. ===========================================================================

============================================================
r12 and r13: Release 1.1 Build, Sign-off and Release Bars
============================================================

1 Runs
======

Run r12 built release 1.1 from a clean checkout. ``make final`` on eight
threads (cores 0 to 7) rebuilt every stage of 8a7b730 from the RTL, and
reproduced run r11h: the final DEFs differ only in the notch's routing
blockages, which the final DEF now keeps (global-route slack +125.9 ps, final
router slack +141.0 ps in both). The hand-off views of that build were committed in 585f9cb, whose
layout inputs are those of 8a7b730, and the same checkout was moved to 585f9cb
for::

    make signoff THREADS=15 FIRST_CPU=0 SIGNOFF_ARGS="--record -j 15"

which found every stage up to date, wrote the views again (equal to the
committed ones, at eight threads as at fifteen), ran the whole sign-off
command with ``--record`` and then the project's own checks. It took 38
minutes, from 00:30 to 01:08 UTC on 2026-12-24, 35 of them in the sign-off
command.

Run r13 applied the release bars in the same checkout, moved to 26f5c1c,
which adds the record of r12 and the clock check of section 4::

    signoff run signoff/grant_scheduler.toml --release -j 15 --out build/release

Nothing was rebuilt for r13. The layout of r12 is shown below (signal and
clock wires drawn, supplies hidden). The notch now shows its routing
blockages.

.. image:: r12_route.png
   :width: 640

2 Sign-off of r12
=================

The whole sign-off command on the GDS of r12 ended as below (from the
``make signoff`` log, checks in the order they ended).

::

    PASS  lock         2 of 2     PASS  rebuilt      6 of 6
    PASS  placement    4 of 4     PASS  size         2 of 2
    PASS  structure    7 of 7     PASS  grid         7 of 7
    PASS  design       14 of 14   PASS  equiv        6 of 6
    PASS  parasitics   3 of 3     PASS  electrical   13 of 13
    PASS  slack        42 of 42   PASS  corners      11 of 11
    PASS  rtl          6 of 6     PASS  crossings    7 of 7
    PASS  lvs          7 of 7     PASS  constrained  19 of 19
    PASS  clocks       16 of 16   PASS  exceptions   3 of 3
    PASS  sdc          23 of 23   PASS  routing      5 of 5
    PASS  bench        16 of 16   PASS  macros       15 of 15
    PASS  coverage     3 of 3     PASS  power        4 of 4
    PASS  gatesim      24 of 24   PASS  drc          3 of 3
    PASS  ir           2 of 2     PASS  mutants      2 of 2
    PASS  goals        3 of 3
    ERROR faults       9 of 10 items passed
          error clock_late_register: the command fails without the fault
    N/A   frozen, antenna, levels, record (15 figures written)
    SIGNOFF FAIL grant_scheduler (not signed off): 29 passed; failed: faults

The one failing item is the project's clock check, which the faults check
runs once on the clean layout before it plants its fault. Section 4 gives its
cause and fix. Every other check passed, and r13 ran them all again.

The figures of r12 are listed below against r09, release 1.0.

=====================================  ==============  ==============
Figure                                 r09             r12
=====================================  ==============  ==============
setup slack, SS with aging             +84.6 ps        +142.5 ps
hold slack, worst corner (FF)          +7.0 ps         +7.0 ps
grant interval, latency                3, 10 cycles    3, 10 cycles
lines, branches covered                99.5%, 97.7%    99.5%, 97.7%
mutants caught, all and control draw   29/30, 20/20    29/30, 20/20
synthesized cells                      59,053          59,053
wire length                            624,685 um      589,159 um
power (workload)                       88.1 mW         88.0 mW
static drop, sign-off, VDD / VSS       1.98%, 2.03%    0.77%, 0.74%
worst clock transition at TT           41.1 ps         40.8 ps
port registers from the mean, SS       15.9 ps         14.0 ps
DRC violations, LVS opens and shorts   0, 0, 0         0, 0, 0
=====================================  ==============  ==============

The worst setup path of sign-off runs from ``gnt0_ready`` to
``u_grant.count[3]``, and the worst hold path from ``scan_in[8]`` to a scan
input of ``u_cfg_bridge.hold_wdata[12]`` at FF. The worst drop lies on
``u_tuning.u_tune_odd.u_macro`` for VDD (5.41 mV) and on
``u_bitmap_c3_odd.u_sram.u_macro`` for VSS (5.18 mV). The only surviving
mutant is 17, as in r09. The DRC deck ran on 114 of the die's 570 windows,
with 51,976 markers in 15 rules that stock blocks break too.

3 Own checks of r12
===================

The project's checks of ``make signoff`` on the GDS of r12 gave the lines
below.

====================  ============================================================
Check                 Result
====================  ============================================================
four-state reset      XCHECK PASS
scan flush            chains 0 to 6 of 1,029 flops, chain 7 of 1,028, chain 8 of
                      72 on ``clk_reg``, SCAN PASS
clock skew, SS        failed on the placement estimate (section 4)
clock layers          210 trunk nets on M6 and M7, 8,065 um of wire, all of it
                      under the trunk rule, 0% taper
interface report      request stream +202.6 ps, grant ready and frame
                      +134.2 ps, burst feedback +428.5 ps, register port
                      +5,126.0 ps; no hold buffer on an input net leaves under
                      20 ps
constraint views      both views match the project's constraints within
                      0.05 ps at every port, both modes, SS aged and FF
floorplan             all items passed, routing blockages over the notch on
                      M1 to M9
SLVT share            2.65% of 72,348 standard cells
placed instances      72,360 without fill, tap and decap, within the band
====================  ============================================================

4 Clock check on the routed layout
==================================

The clock check estimated the wires of the final database from placement,
as it does for the built tree. On r12 that put three clock buffer inputs over
the 80 ps limit at SS::

    FAIL transition 84.8 ps at clkbuf_6_9__f_clk_core/A
    FAIL transition 80.6 ps at clkbuf_leaf_15_clk_core/A
    FAIL transition 85.3 ps at clkbuf_leaf_57_clk_core/A

The routed layout has its extracted wires, and on them the same check gives a
worst transition of 61.6 ps at SS and 52.9 ps at FF. Sign-off's clocks and
electrical checks, on their own extraction, passed. The estimate knows
neither the routes nor the trunks' double spacing. From 5a74a6d the check
reads the flow's extracted SPEF on a routed layout (``SKEW_PARASITICS=spef``
in ``make signoff`` and in the planted late-register fault), and estimates
from placement only on the built tree. Its figures on r12 are listed below.

=====================  =============================  =============================
Figure                 SS                             FF
=====================  =============================  =============================
``clk_core`` mean      282.4 ps                       167.4 ps
skew                   66.8 ps                        35.0 ps
port registers         -13.3 ps worst, 0 over 40 ps   -11.6 ps worst, 0 over 40 ps
``clk_reg`` skew       1.8 ps                         1.2 ps
clock transition       61.6 ps, 0 pins over 80 ps     52.9 ps, 0 pins over 80 ps
=====================  =============================  =============================

The late-register fault planted in a copy of r12 still failed the check on
the extraction (skew 152.4 ps, the planted register +107.2 ps from the mean).

5 Release bars, r13
===================

Run r13 took 35 minutes, from 01:22 to 01:57 UTC. Its verdict was SIGNOFF
PASS with the release bars applied: 31 checks passed, and frozen, antenna and
levels do not apply to this block. The excerpt below is the command's summary
and the checks that differ from r12::

    PASS  rebuilt      6 of 6 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       17 of 17 items passed
    figures: bench_grant_interval_cycles=3 bench_grant_latency_cycles=10
      synth_cells=59053 die_area_um2=55532 core_area_um2=47988
      cell_area_um2=9224.9 wire_length_um=5.8916e+05 power_mw=88.04
      period_ns=1.111 setup_slack_ns=0.14245 hold_slack_ns=0.007002
      timed_endpoints=38426 exceptions=20 excepted_endpoints=280
      max_delays_ns=11.111
    SIGNOFF PASS grant_scheduler: 31 passed; not applicable: frozen, antenna, levels

The figures line is wrapped here. The ``record`` check found every one of the
fifteen recorded figures of r12 again within its tolerance, for example::

    setup_slack_ns : 0.14245, recorded as 0.14245 (within 0.0222)
    hold_slack_ns : 0.007002, recorded as 0.007002 (within 0.0222)
    power_mw : 88.04, recorded as 88.04 (within 1.76)

The ``faults`` check planted all ten faults of the project's own checks and
saw each caught, the three new ones among them: a hold buffer chain after
the ``gnt3_ready`` input buffer (interface report), a constraint view with the
burst feedback budget raised to 400 ps (``make check-views``) and a final DEF
without its routing blockages (floorplan check). The clean run of the clock
check that failed in r12 passed on the extraction. The report's input
checksums of ``6_final.gds`` and ``6_final.def`` begin ``150acbc9`` and
``aae8c1f2``.

6 Grade analysis
================

``make grade-analysis`` ran on the database of r12 with the power table of
r12's sign-off power check, after r13 (GRADE PASS). Its figures are listed
below against r09.

=========================================  ===========================  ===========================
Figure (router's timing, flow SPEF)        r09                          r12
=========================================  ===========================  ===========================
setup, SS aged / fresh (aging cost)        +83.7 / +119.5 ps (35.8 ps)  +138.2 / +174.4 ps (36.2 ps)
hold, SS / FF fresh                        +18.7 / +8.2 ps              +19.9 / +7.1 ps
SRAM paths at 0%, 10%, 20% macro derate    +95.9, +87.1, +64.0 ps       +141.0, +141.0, +124.7 ps
static drop, workload + 4 mW per SRAM      VDD 3.54%, VSS 4.12%         VDD 1.31%, VSS 1.46%
=========================================  ===========================  ===========================

The router's worst drop lies on ``u_tuning.u_tune_odd.u_macro``, at its worst
node, and sign-off's 0.77% on the same layout reads the macro near the mean of
its nodes (r11, section 2.1). The drop maps of the upper arm at the limits'
case are shown below, VSS of r11a first and VSS of r12 second, from
``make drop-maps``. Each pixel is 0.25 um and keeps the largest drop in it,
from dark blue at none to red at 17.5 mV (2.5% of 0.70 V), and each macro
takes its own figure. The VDD maps lie beside them in ``runs/``.

.. image:: r11a_drop_VSS.png
   :width: 640

.. image:: r12_drop_VSS.png
   :width: 640

7 Not run
=========

* No ``--seed`` draw of mutants or DRC windows was run.
* The router keeps the trunk rule's double spacing, and the clock layer report
  reads the rule on every trunk wire, but sign-off's routing check holds
  ruled nets to the LEF's spacing and no check measures the spacing of the
  routed trunks to their neighbours.
* The SRAM models are typical only, so SRAM paths, power and drop are
  estimates.
