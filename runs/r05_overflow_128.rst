.. ===========================================================================
.. r05_overflow_128.rst -- bank-gap overflow and the test-mode tree
.. ===========================================================================

==========================================================
r05: Bank-Gap Overflow and the Test-Mode Tree
==========================================================

1 Runs
======

Seven runs took the netlist at ``WINDOW_SLOTS`` 128 (RTL of 7f1f85c, 53,771
cells after synthesis) from floorplan to global route, on eight threads, or
on six where two ran side by side. Each changed one thing against the run it
names, and each was judged at global route. They were made in work copies of
commit d96b1f8 with the change applied, and the changes that were kept landed
in the commits named below.

==========  ==================================================  ==============
Run         Change                                              Kept in
==========  ==================================================  ==============
r05a        none (d96b1f8, partial blockages in the bank gaps)  baseline
r05b        no rows in the bank gaps, partial blockages gone    85bcb11
r05c        r05b with engine regions holding every cell that    no
            feeds only one region's registers (24,608 cells)
r05d        r05b with engine regions holding only the search    no
            and bitmap registers (2,636 cells)
r05e        r05b with the test-mode tree repaired after timing  e6b1cf8
            repair and held
r05f        r05e with the notch 0.35 H deep                     no
r05g        r05e with the notch 0.30 H deep                     no
==========  ==================================================  ==============

2 Results
=========

The figures are listed below. Setup slack is at SS with OCV, the aging derate
and uncertainty, on global-route parasitics, from the route gate.

======  ==========  ============  =============  ===========================
Run     Overflow    of which M6   Setup WNS      Wire length (global route)
======  ==========  ============  =============  ===========================
r05a    195         not split     +94.2 ps       809,014 um
r05b    64          63            +44.3 ps       820,607 um
r05c    35,238      24,411        not read       1,128,613 um
r05d    262,322     not split     not read       1,790,556 um
r05e    68          61            +91.7 ps       not recorded
r05f    40          40            +71.8 ps       not recorded
r05g    45          not split     +116.2 ps      not recorded
======  ==========  ============  =============  ===========================

3 Diagnosis and fixes
=====================

3.1 Cells in the bank gaps
--------------------------

In r05a, 828 of the 1,255 nets that the congestion report names had every pin
inside the gap between a column's two banks. Cells placed in the gap took its
M2 and M4 tracks for their own pins, and the gap is the only place where those
layers cross a column. With no rows in the gaps (r05b) overflow fell from 195
to 64. The row cut was written as the tap-insertion hook of the flow, which
at first left out the platform's taps, and the sign-off run on r05e found
949 untapped wells and 220 latch-up markers. Taps and end caps are now
inserted by the same hook after the cut (commit 5f9bf79).

3.2 Search engines in the centre
--------------------------------

Between 650 and 990 nets cross each of the columns c1 and c2. The registers of
search engines 1 and 2 were placed in the centre (83 of 85 registers in
r05b), so the logic between the row registers and the result registers
straddles the column. Placement regions for the engines were tried twice.
Global placement then kept the region cells inside their regions, but the
buffers added by repair belong to no region and were placed outside, so the
nets that cross the columns rose to 2,361 (r05c) and overflow rose by two
orders of magnitude. Holding only the registers (r05d) was worse still. No
regions are used.

3.3 Notch depth
---------------

What remains of the overflow lies in M6 over the odd banks of columns c1 and
c2, in the gcell rows under the M8 straps (y = 78.7 um and 89.5 um in r05f),
where the M5 to M8 via stacks leave one to three M6 tracks in a gcell. A
shallower notch makes the bottom arm taller and the bank gap wider. At 0.35 H
the gap grew from 13.68 um to 22.32 um and overflow fell to 40 (r05f), but the
requirements fix the notch at 40% of the height, and the floorplan check
refused the outline::

    FAIL outline: notch depth 0.34897360703812313 of H

The notch stays at 0.40 H (commit fa0d490). The residual overflow is listed as
open, and the route gate allows 80 tracks so that the layout reaches GDS.

3.4 Test-mode tree
------------------

After the clock tree the slew at the clock gates' test pins reached 233.6 ps
at SS on global-route parasitics (120 ps allowed). Two causes were found. The
design repair that built the tree ran before timing repair, which removed
1,510 buffers, the tree's among them, because the net is constant under case
analysis. And the parasitics had been estimated while the net was constant,
so the repair saw no wire load on it. The tree is now repaired after timing
repair, with the parasitics estimated again once the constant is lifted, and
its nets and buffers are held against later repair. The worst test-pin slew
became 66.1 ps on global-route parasitics (r05e, 21 buffers).

4 Routed check of r05e
======================

The layout of r05e was taken past the route gate to detailed routing, fill
and GDS. Detailed routing ended with 0 violations after 4,651 in its first
iteration. A sign-off run on it left out the bench, coverage and mutant
checks. Its lines were as follows::

    PASS  slack        setup_slack_ns=0.11746 hold_slack_ns=0.006497
    PASS  electrical, gatesim (the rows of both were then on the pending list)
    PASS  size, design, structure, grid, macros, crossings, equiv, parasitics,
          corners, rtl, constrained, clocks, exceptions, sdc, routing, power
          (87.639 mW), ir
    FAIL  placement    taps: cells lie on a well with no tap cell
    FAIL  lvs          wells: 949 n-wells reach no tap
    FAIL  drc          rule/ACTIVE.LUP.1: 220
    ERROR goals        the bench was not run

The tap, well and latch-up failures are the missing taps of section 3.1.

5 Not run
=========

Hold, skew and the placed-instance count were not read for r05a to r05g. The
detailed router was run on r05e only.
