.. ===========================================================================
.. r11_grid_trunk_hold.rst -- upper-arm drop, trunk rule, hold repair, notch
.. ===========================================================================

============================================================
r11: Upper-Arm Drop, Trunk Rule, Hold Repair and the Notch
============================================================

1 Runs
======

Run r11a rebuilt release 1.0 from a clean checkout of 36a013f, whose design
files are those of 5c6dc5e, on eight threads (cores 0 to 7). The later runs
each started from a copy of its build, so that only the stages whose inputs
changed ran again, and were judged at global route or after detailed routing.
Runs on four threads do not repeat those on eight exactly, and are marked.

=====  =========================================================  =========
Run    Change against r11a                                        Threads
=====  =========================================================  =========
r11a   none (rebuild of release 1.0)                              8
r11b   trunk rule at the layer's width, double spacing            4
r11c   M9 pairs every 10.8 um instead of 21.6 um                  8
r11d   r11c and a grid of their own over the Alloc-ID and         8
       tuning banks
r11e   r11b and 40 ps of setup margin in every repair             4
r11f   r11d and r11e together                                     4 and 8
r11g   r11d, r11b and no setup margin                             8
r11h   r11d, r11b and 40 ps of setup margin in hold repair only   8
=====  =========================================================  =========

The grade analysis's drop sessions of r11a and r11c took the power table of
a sign-off power run on r11a (``--only power,ir``), whose cells are those of
r11c too. The other layouts repair differently, and for their drop sessions
the cells missing from that table took the mean power of their master.

2 Static drop at the upper-arm SRAMs
====================================

2.1 Two solvers
---------------

Both solvers put the worst drop of r11a on ``u_tuning.u_tune_even.u_macro``,
with every SRAM at its workload power plus 4 mW (the case that the sign-off
``ir`` check judges, 6.56 mW or 9.37 mA for this bank).

==============================================  ========  ========
Solver                                          VDD       VSS
==============================================  ========  ========
sign-off ``ir`` check (power and ir of r11a)    13.8 mV   14.2 mV
                                                1.98%     2.03%
router, grade analysis                          24.8 mV   28.8 mV
                                                3.54%     4.12%
==============================================  ========  ========

The router writes its network for a net as a SPICE deck. The deck of VDD was
solved with ngspice, which gave the router's own 0.675215 V at the bank's
worst node, so the deck is the network that the router solved. In it the bank
draws its current at 1,980 nodes along its 55 VDD stripes on M4. Over those
nodes the drop runs from 6.1 mV to 24.8 mV, with a mean of 14.7 mV. The
router reports a macro at its worst node. The sign-off figure, 13.8 mV, lies
near the mean of the same network and far from its worst node, so the two
solvers agree on the grid and differ in where they read a macro. How the
sign-off solver reads a macro was not traced in its code. Neither figure
shows a fault in the network, but the worst node is what the bank's cells
see, so the grid was changed until the worst node met the limit.

2.2 Cause
---------

The worst node lay at the top right corner of the bank, (149.9, 184.5) um,
on its top M4 stripe. The node voltages along the path from the M9 pins to
it are listed below, from the solved deck.

=========================================================  ===========  =======
Node                                                       Voltage (V)  Drop
=========================================================  ===========  =======
M8 strap above the bank's top stack (147.4, 177.2) um      0.69404      6.0 mV
M7 pad of that stack                                       0.69234      7.7 mV
M5 strap at the top edge of the bank (147.4, 184.5) um     0.67607      23.9 mV
worst M4 node (149.9, 184.5) um                            0.67522      24.8 mV
=========================================================  ===========  =======

Two core strap pairs crossed the 8.9 um bank, and the M8 straps cross it at
10.8 um pitch, so the last M8 strap lay 7.3 um below the bank's top. Each M5
strap carried half the bank's current along its height, and the part above
the last stack reached the top stripes only through that 7.3 um of 0.12 um
wire. A hand figure with the kit's sheet resistance (0.463 ohm per square on
M5, 3.86 ohm/um for the strap) gives the same picture. The top 7.3 um of one
strap take 7.3/42 of its 4.69 mA, 0.82 mA, spread along 28.2 ohm, which
drops 0.82 mA x 28.2 ohm / 2 = 11.5 mV, against 16.2 mV in the deck, which
also carries the nearby cells. The M8 run from the M9 strap 11.5 um away and
the stack add 6.0 mV and 1.7 mV. The Alloc-ID banks (16.7 um wide, three core
pairs) had the same shape with more straps, and the bitmap banks, 33.3 um
wide under six pairs, spread their current over more than twice as many
straps and stacks.

2.3 Fix
-------

Two changes went in together. M9 carries no signals, so its pairs now stand
every 10.8 um, and no M8 run to a pin is longer than 5.4 um (r11c alone took
the router's figure to 2.93% and 3.51%). The four narrow banks have a grid of
their own with a pair every 1.8 um, stacked to every M8 strap that it
crosses. The counts of r11a and r11d are listed below, for one net of one
tuning bank.

==============================  ========  ========
Tuning bank, one net            r11a      r11d
==============================  ========  ========
M5 straps over the bank         2         5
M4 to M5 vias                   110       275
M5 to M8 stacks                 8         20
==============================  ========  ========

The router's worst drop at the limits' case fell to 9.2 mV (1.31%) on VDD and
10.2 mV (1.46%) on VSS in r11d and r11h, on ``u_tuning.u_tune_odd.u_macro``.
Sign-off ``grid`` (7 of 7) and ``routing`` (5 of 5) passed on r11d. The
figures of the release layout are in the r12 record.

3 Clock trunk rule
==================

With the double-width rule of release 1.0, the router wrote 8,206 um of trunk
wire as taper and noted that a wide wire on M6 and M7 keeps the least width,
because the cuts under it must be as wide as the metal. The clock layer
report, which now counts ruled wire, found none of the 8,189 um of trunk wire
on M6 and M7 of r11a under the rule and failed on it. A rule at the layer's
width with double spacing was kept in full.

=============================================  ==========  ==========
Trunk nets                                     r11a        r11b
=============================================  ==========  ==========
trunk wire on M6 and M7                        8,189 um    8,193 um
of it under the trunk rule                     0 um        8,193 um
capacitance, extracted                         1.06 pF     0.99 pF
of it coupling to other nets                   0.22 pF     0.13 pF
detailed-routing violations                    0           0
=============================================  ==========  ==========

4 Hold repair and port margin
=============================

4.1 Rule
--------

The worst setup slack of every port was read at the tree stage (placement
estimate), after global routing and on the extracted layout of r11a, each at
SS with aging. The least change of each port group is listed below.

=====================  ===================  ==================
Port group             Tree to extraction   Global route to
                                            extraction
=====================  ===================  ==================
request stream         -45.7 ps             -3.0 ps
grant ready and frame  +4.6 ps              +5.7 ps
burst feedback         -47.2 ps             -10.2 ps
register port          +5.4 ps              -2.3 ps
grant outputs          +2.1 ps              -4.6 ps
scan ports             -31.0 ps             +1.5 ps
resets                 +7.3 ps              +6.2 ps
=====================  ===================  ==================

Among ports with less than 250 ps of slack, the largest loss from the tree
was 20.1 ps (``req_valid``, 167.7 to 147.6 ps). The larger losses fell on
ports with over 400 ps, whose paths took more hold buffers after global
routing (205 on the burst inputs' shared nets after the tree, 243 at the
end), so they are not wire changes alone.
Hold repair now keeps 40 ps of setup slack on the paths that it delays, after
the tree and after global routing (Design Specification, section 8.6).

4.2 Setup margin in every repair
--------------------------------

In r11e and r11f the margin was given to every repair. Setup repair then
aimed at 40 ps and sized up more cells. In r11f that left one track of
global-route overflow on M6 at (244.0, 78.1) um, in the row of an M8 strap's
stacks in engine region 2/3, at four and at eight threads. Giving M6 6%
instead of 10% of adjustment did not clear it, and was taken back. With
setup repair at zero margin (r11g) and with the margin in hold repair only
(r11h) global routing left no overflow. The split repair of r11h is kept.

4.3 Input interfaces
--------------------

The worst setup slack of each input interface at SS with aging, on the
extracted layout, is listed below, with the hold buffers on the interface's
shared input nets.

========================  ======================  ======================
Interface                 r11a                    r11h
========================  ======================  ======================
request stream            +147.6 ps, 16 buffers   +202.6 ps, 3 buffers
grant ready and frame     +74.4 ps, 2 buffers     +134.2 ps, 1 buffer
burst feedback            +414.7 ps, 243 buffers  +428.5 ps, 234 buffers
register port             +5,133.1 ps, none       +5,126.0 ps, none
========================  ======================  ======================

The two buffers behind ``gnt3_ready``'s input buffer in r11a left 83.4 ps and
100.7 ps on the paths through them. The interface report fails when such a
buffer leaves under 20 ps. Six buffers planted after that input buffer took
its paths to -46.2 ps, and the report failed on each of them.

5 Notch
=======

The flow's final report takes every routing obstruction out of the final DEF,
so the DEF of r11a kept only the notch's placement blockage, while its
database kept them all. The build now writes the final DEF again from the
final database after the GDS merge. The floorplan check reads the DEF's own
blockages and fails without one on each of M1 to M9 over the notch; on the
final DEF of r11a it failed on all nine layers, and a planted fault strips
them from the release DEF.

6 Not run
=========

No sign-off run was made on r11b to r11h as a whole. Their timing is the
router's own, and the drop sessions of r11d and r11h took estimated powers for
the cells that their repair changed.
