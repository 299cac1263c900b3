.. ===========================================================================
.. r08_grade.rst -- grade analysis of the routed layout of r07
.. ===========================================================================

============================================================
r08: Grade Analysis of the r07 Layout
============================================================

1 Run
=====

``make grade-analysis`` (commit 521dfc4) ran on the routed layout of run r07,
built from the RTL of e1f7682, with its database and the SPEF that the flow
extracted from it. The static drop took each instance's power from the power
table of r07's second whole sign-off run (4394c46), whose inputs carry the
same DEF. The target ran on cores 12 to 14 with three threads and took one
minute. Each timing session loaded one corner, and every session read the
same SPEF, because the kit has one set of extraction rules. The report is
``build/grade_analysis/grade_analysis.rpt``, and it ended as follows::

    GRADE FAIL: static drop on VSS at 4 mW per SRAM, 2.51%; static drop on VDD at
    workload + 4 mW per SRAM, 3.55%; static drop on VSS at workload + 4 mW per
    SRAM, 4.12%

Setup, hold, the grade values and the clock trunk layers passed. The static
drop missed the limit of 2.5% in the router's solver, which gives about twice
the drop of the sign-off command's solver at the SRAMs of the upper arm
(section 5).

2 Grade values
==============

The grade file that timing reads was equal to the one that
``constraints/grade.tcl`` wrote again from the installed kit. Its values are
listed below beside the kit's own. The kit's transition limit is the smallest
``max_transition`` of its SS and FF Liberty files, 320.0 ps in the standard
cells and 227.0 ps in the SRAM models. The kit's Liberty carries no delay
derate.

==========================  ======  ======  ========
Value                       Kit     Grade   Tightens
==========================  ======  ======  ========
data transition (ps)        227.0   120.0   yes
clock transition (ps)       227.0   80.0    yes
cell and net derate, early  1.0000  0.9500  yes
cell and net derate, late   1.0000  1.0500  yes
aging, late cell            1.0000  1.0600  yes
cell derate, late, aged     1.0000  1.1130  yes
SRAM derate, early          1.0000  0.9000  yes
SRAM derate, late           1.0000  1.1000  yes
SRAM derate, late, aged     1.0000  1.1660  yes
==========================  ======  ======  ========

3 Setup and hold
================

Setup and hold of both modes are listed below, in ps. Setup is judged at SS
with aging, and hold at SS and FF fresh. The fresh session at SS sources the
grade file under the fast role, which leaves aging out.

======  ======  =====  =========  =========  ========  ========
Mode    Corner  Aging  Setup WNS  Setup TNS  Hold WNS  Hold TNS
======  ======  =====  =========  =========  ========  ========
func    SS      6%     +45.4      0          +13.2     0
func    SS      none   +89.2      0          +16.8     0
func    FF      none   +330.2     0          +4.3      0
shift   SS      6%     +5,378.8   0          +13.2     0
shift   SS      none   +5,422.6   0          +16.8     0
shift   FF      none   +5,663.6   0          +4.3      0
======  ======  =====  =========  =========  ========  ========

Aging costs 43.8 ps of setup slack at SS in both modes. The worst paths are
those of r07's sign-off report::

    func  setup, SS aged     +45.4  gnt3_ready -> u_grant.count[15]$_SDFF_PP0_/D
    func  hold, SS fresh     +16.8  scan_in[8] -> u_cfg_bridge.hold_wdata[3]$_DFFE_PP_/SI
    func  hold, FF fresh      +4.3  scan_in[8] -> u_cfg_bridge.hold_wdata[3]$_DFFE_PP_/SI

The sign-off command gave +48.5 ps of setup and +4.7 ps of hold on the same
layout. It extracts its own parasitics and times in openroad, while this
analysis reads the flow's SPEF in the router. The differences of 3.1 ps and
0.4 ps were not traced further.

4 Clock trunk layers
====================

The clock layer script ran on the same database and found all 180 nets above
the leaf-driving cells on M6 and M7, with 8,277 um of wire there. No net is an
exception.

5 Static drop
=============

The drop was solved on the typical corner at 0.70 V, with the logic at
8.89 mW from the workload and every M9 strap a source over its length. Layer
resistance follows the platform's RC table with the M8 and M9 values of
``flow/layer_rc.tcl``. The SRAMs took three powers, listed below. The worst pin
lies on ``u_tuning.u_tune_even.u_macro`` at (145.6, 163.7) um in every case.

=================  =========  =========  ======  ======
SRAM power, each   SRAMs, mW  Total, mW  VDD     VSS
=================  =========  =========  ======  ======
workload           30.85      39.74      1.39%   1.61%
4 mW               48.00      56.89      2.17%   2.51%
workload + 4 mW    78.85      87.74      3.55%   4.12%
=================  =========  =========  ======  ======

The third case is how the sign-off command counts the limits' 4 mW, and on
the same layout it reported 1.98% on VDD and 2.03% on VSS. To find the cause
of the difference, the drop on VDD in that case was solved again in one-off
sessions, listed below.

==========================================================  ======
Solver and resistance table                                 VDD
==========================================================  ======
sign-off command (openroad, its table)                      1.98%
openroad on the DEF, the sign-off command's table           1.98%
router, the sign-off command's table                        3.69%
router, platform table with ``flow/layer_rc.tcl``           3.55%
==========================================================  ======

The sources and powers are the same in every row, and changing the source
model of the router (whole pins, bumps, straps) did not change its figure, so
the solvers differ. The voltage file of the sign-off command was compared pin
by pin with that of the last row. The router's drop was 0.98 times the
sign-off command's at the median over the 182,965 pins with more than 0.1 mV
of drop. At
the macros the ratio was 0.79 to 1.25 on the bitmap banks, but 1.83 on both
Alloc-ID banks, 1.79 on the even tuning bank and 1.99 on the odd one. The grid
away from the upper arm's SRAMs therefore agrees, and the difference lies in
how each solver feeds these four macros from their M4 supply pins. The cause
was not traced further. Note that openroad gave 70.6% when the typical
Liberty was read in the same session, so its figure above was taken without
Liberty, as the sign-off command does. The router needs the Liberty, because
it takes the layer resistances in the Liberty's unit.

The analysis keeps the router's figure and fails on it. The drop is an open
item of the upper arm's grid until the two solvers are reconciled or the grid
there is strengthened.

6 SRAM paths
============

The worst slack of the paths from and to the twelve macros in the ``func``
mode is listed below, in ps, for three macro derates. The grade's derate is
10%. The SRAM models are typical only, so these figures are estimates.

======  ==========  ========  =========  =======  ============  ==========
Derate  Setup from  Setup to  Hold from  Hold to  FF hold from  FF hold to
======  ==========  ========  =========  =======  ============  ==========
0%      +108.2      +87.9     +175.1     +85.6    +191.2        +14.8
10%     +85.1       +85.1     +153.3     +85.6    +169.4        +14.8
20%     +62.0       +62.0     +131.5     +85.6    +147.6        +14.8
======  ==========  ========  =========  =======  ============  ==========

Setup is at SS with aging, hold at SS and FF fresh. Setup loses 23.1 ps for
each 10% of derate, on the path from the odd Alloc-ID bank's read data to the
even bank's write data. At 20% it keeps 62.0 ps. Hold into the macros does
not move with the derate, since those paths start at flops, and the least is
+14.8 ps at FF.

7 Checks of the script
======================

The report and its sessions were seen to fail on the bad inputs below.

* A grade file with a data transition of 400 ps, given as both the timing
  grade and the regenerated one, gave ``data transition, ps 227.0 400.0
  EASES`` and exit 1.
* The same file as the timing grade alone gave "differs from
  constraints/grade.tcl run now on the kit" and exit 2.
* The DEF of ``5_route`` in place of the final one gave "the power table ...
  is of another layout" and exit 2.
* A session file without its hold line, and an aged session file that
  recorded no aging, each gave exit 2.
* A clock layer log with one failed net named that net in section 3 and gave
  exit 1.
* A missing database and a missing power table each stopped their session
  with "missing input" and failed the target.

8 Not checked
=============

The transition limits of the grade were not measured by this analysis. The
sign-off electrical check and the clock skew script cover them (r07). The drop
was solved at the typical corner only, as the sign-off command solves it, and
current density was not judged. The SRAM derates were applied in the
``func`` mode only. The cause of the difference between the two drop solvers
was not traced, and no change to the grid was tried.
