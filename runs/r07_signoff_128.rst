.. ===========================================================================
.. r07_signoff_128.rst -- bench fixes, scan chains by leaf, whole sign-off
.. ===========================================================================

============================================================
r07: Two RTL Fixes from the Bench, Scan Chains by Clock Leaf
============================================================

1 Runs
======

New bench checks for the mutant survivors and for the design-review S3 drop
case found two RTL faults, and both were fixed (section 2). The hold buffers
on the scan path were cut by regrouping each chain by clock leaf after the
tree (section 3). Runs r07a to r07g were made on eight threads, or on four
where two ran side by side, in work copies of the commits named. ``make
final`` then rebuilt every stage from synthesis on eight threads (cores 0 to
7) with the RTL of e1f7682, and the whole sign-off ran twice on that GDS with
``--record`` and ``-j 8`` (run r07): at commit 375e076, where coverage failed
on a fault of the bench, and at commit 4394c46, which passed. Commits after
e1f7682 changed only the testbench, the list of open items, the hand-off
views target and documents, not the layout.

The layout of r07 is shown below (signal and clock wires drawn, supplies
hidden).

.. image:: r07_route_128.png
   :width: 640

2 RTL fixes
===========

2.1 Retune flag between a drop and its tuning write
---------------------------------------------------

The new ``idle_onu`` case drops a queued word of one ONU on each channel at a
pulse and has the ONU's second Alloc-ID report so that its grant leaves L3
after the drop and before the maintenance write that clears the ONU's last
channel. On all four channels that grant had no retune flag::

    MISMATCH grant seq 61 Alloc-ID 74 ONU 41 size 16: seen channel 0 start
    00007000 retune 0, expected channel 0 start 00007000 retune 1

The job had read the tuning entry before the clear was written, and the grant
unit flags only words already queued behind the dropped one. The grant unit
now holds the ONU of a clear that waits for the tuning table or is in flight
there (three edges after the handshake), and a word of that ONU that leaves L3
meanwhile takes the flag (commit 59db6f7, Design Specification, section 5.4).

2.2 Full bit after a frame pulse
--------------------------------

The ``backpressure`` run, with the extra register reads of the new reset
checks, found a grant eight slots later than the model's::

    MISMATCH grant seq 220 Alloc-ID 16 ONU 0 size 24: seen channel 0 start
    00002100 retune 0, expected channel 0 start 000020f8 retune 0

A job took its row positions at W, a pulse for the next frame came one edge
before its L3 write filled ring row 0x10 on channel 0, and the full bit was
set two edges later at the position taken before the pulse. Under the new
next frame that position names ring row 0x20, which was empty. The wrong bit
moved with the ring until all four channels showed row 48 full, and a later
job skipped it. The old guard dropped the update only for a pulse one edge
before it. Each stage now notes a pulse since W, and the update moves the row
down one frame, or sets no bit for a row of the closed frame or after a pulse
out of order (commit e1f7682, Design Specification, section 3.4). All twelve
bench runs passed afterwards.

The RTL freeze of r06 allows a change for a failing test. The outline stays as
frozen. The netlist grew from 53,818 to 54,559 cells.

3 Instances and hold buffers
============================

The placed instances of the layout of 59db6f7 (r07a) split as follows.

=====================================  =========
Part                                   Instances
=====================================  =========
cells after synthesis                  53,868
buffers of timing-driven placement     11,554
hold buffers                           6,463
clock tree and other repair            about 800
placed, without fill, tap and decap    72,670
=====================================  =========

The buffers of timing-driven placement form trees on wide nets: 6,032 of
them are driven by another such buffer, and most drive 8 to 20 loads. A
placement density of 0.60 or 0.75 instead of 0.45 (r07b, r07c) changed their
area by less than 1.1 points. Placement without timing (r07d) left them out of
placement, but repair after the tree put back 5,685. Neither was kept.

Of the 4,608 hold-buffer chains, 2,197 fed a scan input. Tracing each scan
link showed the cause: 2,209 of the 3,909 links between flops on different
clock leaves carried hold buffers, against 6 of the 4,306 links within one
leaf. After the tree each chain is now regrouped by leaf, with its flops and
both ends kept (``flow/scan_reorder.tcl``). The first order (r07e) took the
leaves by centroid and each leaf in bands, which stretched the chain wire and
raised overflow to 58 and cost 68 ps of setup. A nearest-neighbour order over
leaves and flops (r07g) kept the wire length of the placement order (chains of
2,012 to 2,792 um against 2,273 to 2,520 um) and kept the slack. On the r07
layout 702 links cross leaves and 426 of them carry hold buffers. In r07a,
1,892 hold buffers stood in front of the bitmap banks' write data, because the
SRAM model asks 50 ps of hold there. They stay.

======  ==========================================  =========  ========  ============
Run     Change                                      Instances  Overflow  Setup, hold
======  ==========================================  =========  ========  ============
r07a    none (layout of 59db6f7)                    72,670     26        +108.9, +8.2
r07b    placement density 0.60                      71,830     39        not read
r07c    placement density 0.75                      69,923     40        not read
r07d    no timing-driven placement, first regroup   69,206     43        not read
r07e    first regroup (d26094b)                     70,533     58        +40.6, +6.2
r07f    r07e without the strap vias over the banks  69,962     49        not read
r07g    nearest-neighbour regroup (530acaf)         70,646     37        +102.7, +8.2
r07     r07g with the RTL of e1f7682                71,212     40        +48.5, +4.7
======  ==========================================  =========  ========  ============

Instances are counted without fill, tap and decap cells, at global route for
the runs judged there. Setup and hold are the sign-off slack check at SS and
FF in ps. Run r07f took out the M5 to M8 via stacks over the bitmap banks.
The global router's M6 capacity did not change, and M6 overflow fell only from
50 to 46, so the stacks are not the cause of the residual overflow, and the
change was not kept.

4 Sign-off
==========

4.1 First whole run
-------------------

The first whole run, at commit 375e076, ended as follows::

    PASS  lock, placement, size, design, structure, grid, equiv, crossings,
          lvs, electrical, parasitics, corners, slack, rtl, constrained,
          clocks, exceptions, sdc, power, bench, routing, ir, macros,
          gatesim, drc, mutants, goals
    ERROR coverage     1 of 2 items passed
            error run: run test=config of grant_scheduler_tb does not pass:
            BENCH FAIL (1 mismatches), after: [cycle 5471] MISMATCH grant
            seq 3 Alloc-ID 2 size 32, expected 0 (backlog 0, maximum 32)
    SIGNOFF FAIL grant_scheduler (not signed off): 27 passed; failed: coverage

The coverage build orders the bench's processes differently, so its random
stimulus differs from the bench check's. In its ``config`` run a received
feedback word for Alloc-ID 2 arrived one cycle after a DBRu of that Alloc-ID,
and the block applied the feedback first, which left the burst's 32 slots more
backlog than the model, which applies the DBRu first. The Interface
Specification (section 7.1) leaves that order to the block, so the bench was
wrong. It now keeps the backlog that the other order leaves when received
feedback follows a DBRu of its Alloc-ID within 16 cycles, and hands it to the
model when a grant shows that the block took that order (commit 4394c46). All
twelve runs then passed in a local build with the coverage options.

4.2 Second whole run
--------------------

The second whole run, at commit 4394c46 on the same GDS, ended as follows::

    PASS  lock, placement, design, size, structure, grid, crossings, equiv,
          electrical, parasitics, slack, corners, lvs, bench, macros, power,
          constrained, clocks, exceptions, sdc, ir, rtl, coverage, routing,
          gatesim, drc, mutants, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grant_scheduler: 28 passed

Its figures line read::

    bench_grant_interval_cycles=3 bench_grant_latency_cycles=10
    synth_cells=54547 die_area_um2=55532 core_area_um2=47988
    cell_area_um2=8988.6 wire_length_um=6.8159e+05 power_mw=87.738
    period_ns=1.111 setup_slack_ns=0.048465 hold_slack_ns=0.004663
    timed_endpoints=38154 exceptions=20 excepted_endpoints=280

Coverage was 99.3% of lines and 97.5% of branches. The mutant check caught 29
of the 30 mutants of the draw over all modules that are not equivalent, and
18 of the 20 of the control draw (17 caught, 1 hung). The DRC check ran the
deck on 114 of the die's 570 windows, as the tool does by default. The
project's own checks were run again after the sign-off command on the same
GDS; section 5 gives those of the first run. ``runs/signoff.csv`` holds the
record row of this run.

4.3 Worst paths
---------------

The worst path of each kind in the ``func`` mode, from the slack check of the
first run, is listed below. The layout is the same in both runs.

==============  ============  ===========================================================
Check           Slack         Path
==============  ============  ===========================================================
setup, SS       +48.5 ps      ``gnt3_ready`` to ``u_grant.count[15]``
hold, SS        +13.3 ps      ``scan_in[8]`` to ``u_cfg_bridge.hold_wdata[3]``
setup, FF       +330.5 ps     ``gnt3_ready`` to the clock gate of grant queue entry 5 of
                              channel 3
hold, FF        +4.7 ps       ``scan_in[8]`` to ``u_cfg_bridge.hold_wdata[3]``
hold, FF,       +9.3 ps       ``u_grant.g_channel[2].g_entry[7].word[5]`` to
registers                     ``u_grant.g_channel[0].g_entry[5].word[8]``
==============  ============  ===========================================================

The worst setup paths start at the grant streams' ready inputs, whose input
delay is 40% of the period, and pass 15 levels of the queue's shift and
clock-gate enables.

5 Own checks
============

The project's checks of ``make signoff`` on the same GDS gave the lines below.

===================  ============================================================
Check                Result
===================  ============================================================
scan flush           chains 0 to 6 of 1,021 flops, chain 7 of 1,016, chain 8 of
                     72 on ``clk_reg``, each flushed on the final netlist, SCAN
                     PASS
clock skew, SS       ``clk_core`` 8,177 sinks, mean 325.3 ps, skew 17.3 ps; port
                     registers worst -8.6 ps from the mean; macro clock pins
                     -8.6 ps to +6.3 ps from the mean; ``clk_reg`` skew 2.0 ps
clock skew, FF       ``clk_core`` mean 197.5 ps, skew 21.7 ps; port registers
                     worst -8.2 ps; macro clock pins -7.8 ps to +12.4 ps
clock transition     worst 59.2 ps at SS, 48.1 ps at FF, 0 pins over 80 ps
clock layers         all 180 trunk nets on M6 and M7, 8,277 um of wire there
floorplan            all items passed (utilization 50.9% placed)
SLVT share           0.87% of 71,200 standard cells
placed instances     71,212 without fill, tap and decap, outside 50,000 +/- 20%,
                     so the count script fails
four-state reset     XCHECK PASS
===================  ============================================================

6 Mutant survivors
==================

The mutant check passed in both runs with these survivors, which stay
listed as weaknesses of the bench:

* 17 (all): bit 33 of the odd tuning bank's write data inverted. Bit 33 is
  reserved, no read returns it and no write sets it, so no port can show it.
* 93 (control): ``u_fetch.b_cleared`` stuck at 0. No run sends a pulse out of
  order while a job fills a row, so the new guard for that case is not
  exercised.
* 99 (control): the region decode of a register write in ``core_regs`` stuck
  at 1. An ALLOC_OUT write goes through the read-modify-write path and writes
  the word back unchanged, so only ``cfg_rdata`` on the write's acknowledge
  differs, and the Interface Specification leaves it undefined.

7 Open
======

The placed-instance count misses the estimate of about 50,000 by 42% with
``WINDOW_SLOTS`` at its floor of 128. Global routing leaves 40 tracks of
overflow, 37 in M6 over the bitmap banks, against a target of 0, and detailed
routing ends with 0 violations. The setup slack of r07 is 54 ps lower than
that of r07g, on the grant streams' ready paths. The RTL change between the
two lies in the window fetch, away from those paths, and the cause of the loss
was not traced.
