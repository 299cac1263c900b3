.. ===========================================================================
.. r01_trial_256.rst -- first full-size synthesis and layout
.. ===========================================================================

==========================================================
r01: First Full-Size Synthesis and Layout
==========================================================

1 Run
=====

The committed RTL (``WINDOW_SLOTS`` 256) was synthesized and taken through
floorplan, placement, clock tree and global route at 1.111 ns, at commit
2c4a958, on six threads. Detailed routing was not started, because the route
gate found global-route overflow and a setup miss.

.. image:: r01_cts_256.png
   :width: 600

2 Size
======

A synthesis with the hierarchy kept counted each unit, listed below against the
plan. Flat synthesis gave 60,354 cells at 256 and 53,371 at 128.

========================================  =======  =======  =======
Unit                                      Plan     256      128
========================================  =======  =======  =======
Search engines (4)                        22,000   20,363   11,739
Bitmap banks (8, with wrappers)           11,000   18,088   18,320
Request unit                              3,500    8,573    8,537
Tuning table and window fetch             5,000    5,992    6,048
Grant, feedback, frame, select, update    3,000    9,331    8,788
Register port                             1,500    1,440    1,450
Top level                                 --       1,691    1,803
Total (hierarchy kept)                    46,000   65,415   56,807
========================================  =======  =======  =======

Placed instances at 256 were 79,692 after placement (6,058 of them taps),
85,032 after the clock tree (623 clock buffers, 4,403 hold buffers) and 86,851
after global route. At 128 placement gave 69,862, and the same growth gives
about 77,000 in all. No legal value reaches 50,000; 128 comes nearest, so it
became the default (see Design Review, R12). The gap comes mostly from the
inverters beside the scan flops, which have only an inverted output (about
8,400), the taps (about 6,000), and the bitmap, request and grant units, which
run well over the plan's shares.

3 Timing
========

The register paths were within the target after placement (-26.1 ps against
-56 ps) and at -44.8 ps after the tree. The worst groups after the tree are
listed below.

.. code-block:: text

   slack  ends levels  start -> end
   -44.8     6     35  u_fetch.b_candidate[*] -> u_bitmap_c3_even.u_sram.u_macro
   -31.6    10     28  u_feedback.lost_waiting[*] -> u_core_regs.lost_count[*]
   -25.4   112     22  u_tuning.u_tune_odd.u_macro -> u_fetch.b_candidate[*]
   -21.4     8     29  u_tuning.g_record[*].size_m1[*] -> u_search_c0.earliest[*]
  -421.3     1     13  rst_core_n -> gnt3_valid

The row choice from the 128-bit candidate vector was a ripple chain of 35
levels. The paths from ``rst_core_n`` came from the reset synchronizer's
test-mode bypass: synthesis folded the mux into the logic after it, so case
analysis on ``test_mode`` no longer cut the raw reset from the ports and from
about 6,000 register inputs. The bypass was removed (Design Specification,
section 6), and the RTL paths above were handed back for restructuring.

4 Clock tree and routing
========================

Skew was 24.8 ps at SS and 25.0 ps at FF, port registers within 10.5 ps of the
mean, SRAM clock pins within 9.6 ps, and the worst clock transition 68 ps; 174
trunk nets lay on M6 and M7. The tree builder rooted ``clk_core`` at the port,
not at the centre of its sinks, and grouped leaves by distance, not by region.

Global route ended with an overflow of 726 tracks, mostly on M6 and M4, worst
in the channel between the stacked c2 banks near their pin edge.

5 Not run
=========

Detailed routing, fill, GDS and sign-off were not run on this netlist.
