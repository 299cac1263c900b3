.. ===========================================================================
.. r06_signoff_128.rst -- whole sign-off on the routed layout, RTL freeze
.. ===========================================================================

==========================================================
r06: Whole Sign-off on the Routed Layout at 128 Slots
==========================================================

1 Run
=====

``make final`` rebuilt every stage from an empty build folder at commit
fa0d490, on eight threads (cores 0 to 7), with the RTL of 7f1f85c at
``WINDOW_SLOTS`` 128. The route gate passed with the overflow that it allows,
detailed routing ended with 0 violations, and the GDS was merged. The whole
sign-off command then ran in both modes at commit c856554 with ``--record``
and ``-j 8``, in a clean copy of that commit, taking 72 minutes. Commits
between fa0d490 and c856554 changed only checks, documents and the list of
open items, not the layout. The project's own checks of ``make signoff`` ran
on the same GDS.

The layout is shown below (signal and clock wires drawn, supplies hidden).

.. image:: r06_route_128.png
   :width: 640

2 Layout
========

The figures of the layout are listed below.

================================  ==========================================
Figure                            Value
================================  ==========================================
Die bounding box                  298.08 um by 186.30 um, 55,532.3 um2
Notch (upper right)               104.22 um by 74.52 um, from (193.86, 111.78)
L-shaped die area                 47,765.8 um2
L-shaped core area                46,724.2 um2
Cells after synthesis             53,771
Placed instances                  72,853 without fill, tap and decap cells
                                  (198,038 with them)
SLVT share                        1.37% of 72,841 standard cells
Global route overflow             63 tracks (gate 80), setup WNS +67.5 ps
Detailed route violations         0
================================  ==========================================

3 Sign-off
==========

The report's verdict lines are listed below::

    N/A   lock         no locked copy was found, so nothing was compared
    N/A   frozen, rebuilt, antenna, levels, faults
    PASS  design, size, placement, structure, grid, lvs (7 of 7)
    PASS  bench        16 of 16 items passed
    PASS  crossings, rtl, electrical (13 of 13), parasitics
    PASS  slack        42 of 42 items passed
    PASS  corners, equiv, constrained, clocks, exceptions, sdc, routing, macros
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power, ir, drc (3 of 3), goals
    OPEN  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
    N/A   record       15 figures were written to runs/signoff.csv
    SIGNOFF OPEN grant_scheduler (not signed off): 26 passed; open: mutants

The lock check found no locked copy of the limits to compare, because the
clean copy stood outside the workplace, and the verdict line above is
shortened to that reason. The figures line read::

    bench_grant_interval_cycles=3 bench_grant_latency_cycles=10
    synth_cells=53771 cell_area_um2=9096.5 wire_length_um=6.741e+05
    power_mw=87.903 period_ns=1.111 setup_slack_ns=0.084899
    hold_slack_ns=0.005997 timed_endpoints=38062 exceptions=20

4 Worst paths
=============

The worst path of each kind in the ``func`` mode at SS and FF is listed
below, as the slack check wrote them.

==============  ============  ===========================================================
Check           Slack         Path
==============  ============  ===========================================================
setup, SS       +84.9 ps      ``gnt3_ready`` to ``u_grant.g_channel[3].g_entry[3].word[13]``
hold, SS        +14.3 ps      ``scan_in[8]`` to ``u_cfg_bridge.hold_addr[15]``/SI
output setup,   +190.8 ps     ``u_reset_core.stage2`` to ``req_ready``
SS
recovery, SS    +200.6 ps     ``rst_core_n`` to ``u_reset_core.stage2``
setup, FF       +352.0 ps     ``gnt3_ready`` to ``u_grant.g_channel[3].g_entry[3].word[44]``
hold, FF        +6.0 ps       ``scan_in[8]`` to ``u_cfg_bridge.hold_addr[15]``/SI
output hold,    +45.7 ps      ``u_grant.g_channel[2].offered[20]`` to ``gnt2_data[20]``
FF
==============  ============  ===========================================================

The worst register-to-register hold paths at FF run between grant-queue
words of different channels, at +8.3 ps and +9.0 ps.

5 Own checks
============

The project's checks on the same GDS gave the lines below.

===================  ============================================================
Check                Result
===================  ============================================================
scan flush           chains 0 to 6 of 1,018 flops, chain 7 of 1,014, chain 8 of
                     72 on ``clk_reg``, each flushed, SCAN PASS
clock skew, SS       ``clk_core`` 8,154 sinks, mean 316.2 ps, skew 19.1 ps; port
                     registers worst +9.2 ps from the mean; macro clock pins
                     -6.8 ps to +7.5 ps from the mean; ``clk_reg`` skew 1.4 ps
clock skew, FF       ``clk_core`` mean 194.7 ps, skew 16.9 ps; port registers
                     worst +9.7 ps; macro clock pins -2.2 ps to +11.0 ps
clock transition     worst 63.0 ps at SS, 55.3 ps at FF, 0 pins over 80 ps
clock layers         all 202 trunk nets on M6 and M7, 8,931 um of wire there
floorplan            all items passed (utilization 51.1% placed, nine chains
                     traced to their ports)
SLVT share           1.37% of 72,841 standard cells
placed instances     72,853 without fill, tap and decap (198,038 with them),
                     outside 50,000 +/- 20%, so the count script fails
four-state reset     XCHECK PASS
===================  ============================================================

The skew script times the final database on placement parasitics, not on the
routed extraction that the sign-off command uses. The macro clock pins are
sinks of the leaf stage, balanced with the flops, and no separate macro stage
is built (Design Specification, section 8.6).

6 RTL freeze
============

The RTL is frozen at 7f1f85c with this run. The outline that the 47% starting
utilization gives for this netlist is the one in section 2: a die bounding box
of 298.08 um by 186.30 um (55,532.3 um2), an L-shaped die of 47,765.8 um2 and
an L-shaped core of 46,724.2 um2. From here an RTL change needs a reason from
a report, a review or a failing test.

7 Open
======

The placed-instance count misses the estimate of about 50,000 by 46%, with
``WINDOW_SLOTS`` at its floor of 128. The mutant check is open: 23 of 30 mutants of the draw over all modules were
caught (26 needed), and 15 of 20 of the control draw (14 needed, met). Global
routing leaves 63 tracks of overflow in M6 over the odd banks of columns c1
and c2 (run r05, section 3.3), which is short of the target of zero. The lock
check did not compare in this run.
