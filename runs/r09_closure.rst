.. ===========================================================================
.. r09_closure.rst -- overflow at its cause, size, margin, release sign-off
.. ===========================================================================

============================================================
r09: Route Overflow at its Cause, Size, Margin and Sign-off
============================================================

1 Runs
======

Runs r09a to r09g were made on four threads in work copies of main, each
starting from the stage that its change touched, and were judged at global
route. Three closure builds followed, each from synthesis on eight threads
(cores 0 to 7) in a clean checkout:

* r09h (af1fce5): the bitmap banks clocked two tree levels early. Its whole
  sign-off run was stopped after two failures: sign-off allows twelve bench
  runs and the bench had thirteen, and one moved leaf buffer's input saw
  120.1 ps at SS against 120 ps.
* r09i (a89c26c): the moved leaf buffers half way to their new driver as
  BUFx6f. Sign-off electrical passed, but the project's skew check failed
  (159 ps at the bank clock pins, 78.5 ps of skew at SS), so the whole run was
  stopped.
* r09 (5c6dc5e, release 1.0): the banks one level early, with the leaf
  buffers left at the banks. ``make signoff`` rebuilt every stage on eight
  threads, wrote the hand-off views and ran the project's own checks, all of
  which passed. Its sign-off command was given ``--record`` and ``--release``
  together, which the command refuses (a release compares figures with the
  record, which must come from a run of its own). ``make signoff`` then ran
  again in the same checkout with ``--record`` and ``-j 15`` on all fifteen
  cores; it found every stage up to date, wrote the views again, ran the whole
  sign-off command and the own checks once more.

On the r09i placement, run r09j built the tree with balanced banks and r09k
fed each bank from three levels up through a buffer beside the upper driver
(section 3.1).

The layout of r09 is shown below (signal and clock wires drawn, supplies
hidden). The wires that crossed bank columns c1 and c2 in r07 are gone from
the banks.

.. image:: r09_route.png
   :width: 640

2 Global-route overflow
=======================

2.1 Cause
---------

In r07, 40 tracks of overflow remained, 37 in M6, in gcells over bank columns
c1 and c2. Over a bank, M6 is the only horizontal layer that signals may use.
Every signal net with pins on both sides of a column in the bottom arm was
traced through logic to the nearest registers or macro pins, which gave the
table below for r07.

===================================================  ==========  ==========
Signal nets crossing the column (r07)                c1          c2
===================================================  ==========  ==========
grant-mask compares to the row registers, fed by     554         360
``u_select.first``, ``u_select.last`` and
``u_fetch.l3_row``
logic more than eight levels deep to the row         87          250
registers
row registers to an engine placed in the centre      161         177
row registers to their bank's write data             148         112
other                                                41          48
all                                                  991         947
===================================================  ==========  ==========

The write start and end of all eight banks came from one register pair, so
flat synthesis shared the banks' 256-slot compares in the centre, and their
outputs fanned out to every row register across the columns. The engines of
channels 1 and 2 were placed in the centre, so the row bits of each crossed
too. Much of the remaining overflow lay in the rows of the power stacks,
where an M6 gcell over a bank keeps one to three tracks.

2.2 Fixes
---------

Three changes went in, each at one of these causes, and the run table gives
the overflow after each.

* Each channel's bank pair takes its own copy of the first and last slot
  (RTL 6ee1417). 68 flops were added and 4,500 synthesized cells, and the
  compares moved to the banks.
* During global placement each engine region holds its engines, row
  registers and merges, as the floorplan plan places them, and the regions
  are removed before repair (4e93102).
* Global routing takes 10% instead of 25% off M3 to M7 (b5c95e3). In the
  routed r07, signal vias landing on a layer took at most 13.3% (M2), 7.8%
  (M3), 7.1% (M4), 4.7% (M5), 5.8% (M6) and 2.4% (M7) of any 10 um tile's
  track length, and the power stacks are blockages that the router counts.
  Only M2 serves cell pins, so it keeps 25%. The most that any 10 um tile of
  r07 used on M6 after detailed routing was 75% of its tracks.

The route gate now allows 0 tracks, and it also reads what incremental
routing after repair leaves (fae3d2b). Regions widened into the gaps between
the even and odd banks (r09d) crowded the gaps and were not kept.

2.3 Result
----------

The crossing nets of r09 are listed below.

=========================  ===========  ===========
Signal nets crossing       r07          r09
=========================  ===========  ===========
column c1                  991          183
column c2                  947          482
=========================  ===========  ===========

The layer demand of global routing is listed below, in tracks of gcell
edges, from the route logs.

=====  =========  =========
Layer  r07        r09
=====  =========  =========
M2     149,066    100,270
M3     276,561    306,247
M4     247,402    184,602
M5     165,401    194,394
M6     241,786    163,924
M7     136,496    164,908
Total  1,216,712  1,114,345
=====  =========  =========

Global routing of r09 left 0 overflow, and so did its incremental routes
after repair. Detailed routing ended with 0 violations. The congestion maps of r07 and r09 are shown below, from
``scripts/congestion_map.tcl``, which runs the open global router again on
the DEF after global routing at the adjustments of each run (25% on every
layer for r07). Red is full.

.. image:: r09_congestion_before.png
   :width: 480

.. image:: r09_congestion_after.png
   :width: 480

3 Size
======

3.1 Hold buffers at the bitmap banks
------------------------------------

The SRAM model asks 50 ps of hold on every input, at every corner. In r07 the
banks were clocked with the flops, and 1,892 hold buffers (counted on r07a)
stood before the bitmap write data. Their paths at SS in r07 had at least
88 ps of setup slack into the banks (``wd_in`` of ``u_bitmap_c2_even``) and
682 ps out of them. The Alloc-ID and tuning banks kept their balanced clock,
because their read paths had only 85 to 131 ps. The tries on the bitmap banks
are listed below, with the hold buffers that the tree stage inserted.

=====  ==============================================  =========  ==========================================
Run    Bank clock                                      Hold bufs  Clock limits (project skew check)
=====  ==============================================  =========  ==========================================
r09j   balanced with the flops                         4,079      pass, skew 28.2 ps at SS
r09h   leaf buffer fed from two levels up              1,674      not run; sign-off saw 120.1 ps at one
                                                                  leaf buffer input
r09i   as r09h, leaf buffer half way, BUFx6f           3,505      fail, 159 ps at the banks, skew 78.5 ps
r09k   three levels up through a new buffer            1,129      fail, skew 108.6 ps
r09    leaf buffer fed from one level up               1,797      pass, skew 66.7 ps at SS, 72.0 ps worst
=====  ==============================================  =========  ==========================================

In r09 the banks are 12 to 25 ps early at FF and 28 to 48 ps at SS, and the
skew counts them. Hold buffers in the whole layout fell from 4,092 to 2,598.

3.2 Buffer trees
----------------

Timing-driven placement and repair put 13,024 buffers in r07 and 11,172 in
r09. Following each buffer up to the first cell that is not one gave the
largest roots below for r09.

=======================================  =========  ==============================================
Root                                     Buffers    Load
=======================================  =========  ==============================================
``scan_en``                              1,100      scan enable of every scan flop, 8,303
``u_reset_core.stage2``                  903        synchronous reset of the flops
decode of ``u_frame.phase``              328        slot-phase selects of the twelve banks' ports
decode of ``u_frame.clear_step``         255        row clearing of the eight bitmap banks
``u_fetch.l3_row[0]``                    245        row select of all eight grant masks
=======================================  =========  ==============================================

The two largest trees carry the reset and the scan enable to every flop, at
about one buffer for every eight loads, which the 120 ps transition limit of
the grade asks for at any sizing. They stay as the price of the grade. The
next three broadcast one slot-phase or row select to the banks of both engine
regions. The rest are spread over nets of 8 to 20 loads. Against r07, the
copies of the run's ends took the grant-mask fan-out out of the centre, and
placement and repair buffers fell by 1,852.

3.3 Count
---------

The placed instances without fill, tap and decap cells are listed below by
origin.

==================================  ========  ========
Origin                              r07       r09
==================================  ========  ========
synthesized cells                   53,181    58,225
placement and repair buffers        13,024    11,172
hold buffers                        4,092     2,598
clock tree                          635       631
port buffers                        268       347
macros                              12        12
total                               71,212    72,985
==================================  ========  ========

The copies of the run's ends cost 5,044 placed synthesized cells, and the
earlier bank clock and the shorter trees won 3,346 buffers back. The total
lies 2.8% above the corrected planned size of 71,000.

4 Setup margin
==============

In r07 setup slack at SS fell to +48.5 ps on the path from ``gnt3_ready`` to
``u_grant.count[15]``. The path was read in r07's sign-off report: after the
input buffer it passed two hold buffers (``hold23558``, ``hold23559``, 60 ps at
SS), then ten levels of logic and a chain of four full adders. Hold repair had
put the buffers right behind the input buffer, which every path from the
input passes, for its short paths into the grant unit, so they delayed the
long path as well. The
budget of the input (40% of the period, 444.4 ps after the flops' mean clock
arrival) was not changed.

In r09 no hold buffer sits behind any ``gnt*_ready`` input, and the shortest
path from ``gnt3_ready``, into ``u_grant.out_void[3]``, meets hold at FF with
+34.4 ps unaided. That hold slack depends on where the rebuilt tree clocks
the grant unit against the flops' mean arrival, and the flow has no rule that
keeps hold buffers off an input's shared net. The recovery is therefore a
result of this layout, not a guarantee, and it is listed as a weakness. The
worst paths of r09 by kind are listed below, from the router's timing of the
final database with its SPEF, one corner a session (sign-off's own figures are
in section 5).

====================================  =======  ===========================================================
Path, SS with aging (setup)           Slack    Start and end
====================================  =======  ===========================================================
flop to flop, ``clk_core``            +93.7    ``u_request.update_operand[0]`` to
                                               ``u_request.update_mark_value[0]``
through an SRAM                       +87.1    ``u_alloc_even`` ``rd_out[32]`` to ``u_alloc_odd``
                                               ``wd_in[41]``
from a ``gnt*_ready`` input           +74.4    ``gnt1_ready`` to the clock gate of
                                               ``u_grant.g_channel[1].g_entry[2]``
from ``gnt_frame_start``              +83.4    to ``u_fetch.full[498]``
to an output                          +217.0   ``u_reset_core.stage2`` to ``gnt2_valid``
====================================  =======  ===========================================================

====================================  =======  ===========================================================
Path, FF fresh (hold)                 Slack    Start and end
====================================  =======  ===========================================================
flop to flop (scan link)              +10.2    ``u_request.group_first[78]`` to ``u_request.group_first[58]``
into an SRAM                          +15.3    ``u_tuning.held_word[54]`` to ``u_tune_odd`` ``wd_in[20]``
from an input                         +8.4     ``cfg_write`` to ``u_cfg_bridge.hold_write``
from ``gnt3_ready``                   +34.4    to ``u_grant.out_void[3]``
====================================  =======  ===========================================================

The SRAM paths rest on typical-only models with the grade's 10% macro
derate, so they are estimates.

5 Sign-off
==========

The whole sign-off command on the GDS of r09 ended as below (from the
``make signoff`` log, checks in the order they ended).

::

    PASS  lock         2 of 2     PASS  rebuilt      6 of 6
    PASS  placement    4 of 4     PASS  size         2 of 2
    PASS  design       14 of 14   PASS  structure    7 of 7
    PASS  grid         7 of 7     PASS  crossings    7 of 7
    PASS  equiv        6 of 6     PASS  electrical   13 of 13
    PASS  parasitics   3 of 3     PASS  slack        42 of 42
    PASS  corners      11 of 11   PASS  lvs          7 of 7
    PASS  rtl          6 of 6     PASS  exceptions   3 of 3
    PASS  constrained  19 of 19   PASS  clocks       16 of 16
    PASS  sdc          23 of 23   PASS  macros       15 of 15
    PASS  bench        16 of 16   PASS  coverage     3 of 3
    PASS  routing      5 of 5     PASS  gatesim      24 of 24
    PASS  drc          3 of 3     PASS  mutants      2 of 2
    PASS  power        4 of 4     PASS  ir           2 of 2
    PASS  goals        3 of 3     PASS  faults       7 of 7
    N/A   frozen, antenna, levels, record (15 figures written)
    SIGNOFF PASS grant_scheduler: 30 passed

The figures of the run are listed below against r07.

=====================================  ==============  ==============
Figure                                 r07             r09
=====================================  ==============  ==============
setup slack, SS with aging             +48.5 ps        +84.6 ps
hold slack, worst corner (FF)          +4.7 ps         +7.0 ps
grant interval, latency                3, 10 cycles    3, 10 cycles
lines, branches covered                99.3%, 97.5%    99.5%, 97.7%
mutants caught, all and control draw   29/30, 18/20    29/30, 20/20
synthesized cells                      54,547          59,053
wire length                            681,590 um      624,685 um
power (workload)                       87.7 mW         88.1 mW
static drop                            2.03%           2.03%
=====================================  ==============  ==============

The worst setup path of sign-off runs from ``gnt1_ready`` to the clock gate of
``u_grant.g_channel[1].g_entry[2]``, and the worst hold path from ``cfg_write``
at FF. The only surviving mutant is 17, a reserved tuning bit that no port
shows (Design Specification, section 2.3). The DRC deck ran on 114 of the
die's 570 windows.

The grade analysis (``make grade-analysis``) of the r09 layout gave the lines
below. Every grade value tightens the kit's, and all 187 trunk nets lie on M6
and M7 (GRADE PASS).

=========================================  ===========================
Figure (router's timing, r09 SPEF)         r09
=========================================  ===========================
setup, SS aged / fresh (aging cost)        +83.7 / +119.5 ps (35.8 ps)
hold, SS / FF fresh                        +18.7 / +8.2 ps
SRAM paths at 0%, 10%, 20% macro derate    +95.9, +87.1, +64.0 ps
static drop, workload + 4 mW per SRAM      VDD 3.54%, VSS 4.12%
=========================================  ===========================

The router's drop solver gives about twice the sign-off command's 2.03% on the
same layout, worst at the tuning banks in the upper arm, as r08 found on r07;
the difference was not traced, and sign-off's figure is the judged one.

6 Own checks
============

The project's checks of ``make signoff`` on the GDS of r09 gave the lines
below (both passes gave the same lines).

===================  ============================================================
Check                Result
===================  ============================================================
four-state reset     XCHECK PASS
scan flush           chains 0 to 6 of 1,029 flops, chain 7 of 1,028, chain 8 of
                     72 on ``clk_reg``, 8,303 in all, SCAN PASS
clock skew, SS       ``clk_core`` 8,245 sinks, mean 336.1 ps, skew 66.7 ps with
                     the early bitmap banks; port registers worst -16.2 ps;
                     ``clk_reg`` skew 0.6 ps
clock skew, FF       ``clk_core`` mean 201.1 ps, skew 40.3 ps; port registers
                     worst -14.9 ps
clock transition     worst 72.0 ps at SS, 63.8 ps at FF, 0 pins over 80 ps
clock layers         all 187 trunk nets on M6 and M7, 8,189 um of wire there
floorplan            all items passed (utilization 51.4% placed)
SLVT share           2.47% of 72,973 standard cells
placed instances     72,985 without fill, tap and decap, ratio 1.028 to 71,000,
                     within the band
===================  ============================================================

7 Not checked
=============

The items below were not checked, or were checked only in part.

* The SRAM models are typical only. Every path into or out of a macro carries
  the grade's 10% macro derate and is an estimate, and so are the drop figures
  that take the SRAMs' power.
* The per-layer adjustments rest on the via landings of r07's routed layout.
  Detailed routing of r09 used them without violations, but the tile use of
  r09 after detailed routing was not measured again.
* The congestion maps come from the open global router run again on each DEF,
  not from the flow's own router, so their colours show where the demand lies
  and the overflow figures come from the route logs.
* No hold buffer sits behind a ``gnt*_ready`` input in r09, but the flow has
  no rule that keeps them off an input's shared net, so the port-path margin
  can fall again in another layout.
* The combined ``frame_close`` run (frame close cases, then the pulse-order
  case after a reset) was run in the unoptimized build here and in sign-off's
  own build within r09.
* Runs r09a to r09g were judged at global route only. r09h and r09i were
  stopped before their sign-off runs ended, so only the checks listed above
  ran on them.
