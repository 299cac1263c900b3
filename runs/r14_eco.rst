.. ===========================================================================
.. r14_eco.rst -- first ECO runs of release 1.2
.. ===========================================================================

============================================================
r14: ECO of the Channel Enables on the Release 1.1 Layout
============================================================

1 Runs
======

Runs r14a to r14g brought the ECO of release 1.2 (Design Specification,
section 9) to sign-off on the release 1.1 layout. Each ran ``make eco`` on
eight threads (cores 0 to 7), which rebuilt release 1.1 where its inputs had
changed and checked its final DEF and GDS against ``eco/base.sha256``, and
then the sign-off command on the ECO configuration, in part or in whole::

    signoff run signoff/grant_scheduler_eco.toml --only logic,timing,layout -j 11

The rebuilt base matched its checksums in every run, also after a change of
``tools/tools.mk`` had rebuilt it from synthesis. Runs r14a to r14e used the
testbench of release 1.1, which fails the bench on the new CONTROL reset value,
so their power and drop checks could not run. The picture below is the layout
of the release run r15, whose cells stand where r14g placed them, with the
ECO's cells in the first highlight colour and the 29 spare groups in the
second; routing and fill are hidden.

.. image:: r15_eco.png
   :width: 640

2 Findings
==========

2.1 Registers renamed by the repair stage (r14a)
------------------------------------------------

The crossings check failed on four crossings between cells named
``eco_repair_1`` to ``eco_repair_8``::

    fail unlisted/func: 4 crossings with no [[crossing]] entry: eco_repair_5 (clk_reg)
        to eco_repair_1 (clk_core), ...

These were the new write data registers of the register port. The repair
stage renames the cells that repair adds, and took the new cells from the
import's listing, which it read as Tcl lists. The database escapes the
brackets of hierarchical names, so the new registers' names did not match and
were renamed. The stages now split the listing's lines instead.

2.2 Cones taken from the old netlist, and cells moved by repair (r14b)
----------------------------------------------------------------------

The equivalence and RTL checks both failed on five registers::

    fail registers: 5 of 8319 registers' next states differ from the synthesised netlist:
        u_cfg_bridge.hold_wdata[3], u_search_c0.enable, u_search_c1.enable, ...

The import reused a net of the layout wherever its gate had the same name and
cell type as a gate of the release 1.1 netlist whose cone matched. Of the 249
gates so reused, 82 inputs were driven differently in the layout, because
repair in the flow had rebuilt logic under the old gate names (a gate's input
taken from an inverter where the netlist read the register). The import now
compares each cone of the new netlist with the layout's own cones, read from
its DEF, and reuses a net only where the two are the same structure. The
equivalence and RTL checks pass since r14c.

The frozen check failed on 64 cells of release 1.1 moved by one or two sites
(``_061293_ (was 133.92 143.91 MX, is 133.812 143.91 MX)``). They were held
from repair (``set_dont_touch``), and a check after each command showed that
``repair_design`` moved one and setup repair 63. The router's repair moves
cells to shorten wires and pushes unlocked neighbours aside. The repair stage
now passes the router's options against cell moves
(``tools/pnr/repair_in_place.tcl``), locks every cell of the layout for the
whole stage, and fails if any moved. No cell moved since r14c.

2.3 Setup slack and rerouted nets (r14c to r14f)
------------------------------------------------

With every check of the logic, timing and layout groups passing, r14c gave up
85.4 ps of release 1.1's setup slack, against the goal of 80 ps. The worst
paths run from the tuning banks' outputs into the new cones of
``u_fetch.b_candidate``::

    0.0571  u_tuning.u_tune_even.u_macro -> u_fetch.b_candidate[83]
    0.0667  u_tuning.u_tune_odd.u_macro  -> u_fetch.b_candidate[110]

Repair of the new cells had aimed at 0 ps and ended at +74.0 ps on wires
estimated from placement, 16.9 ps above the extracted figure. The next three
runs changed the repair's aim, and the figures are listed below.

=====  ============================  =========  ===========  ==========  =============
Run    Setup repair of new cells     Repair     Setup, SS    Cells       Nets
                                     cells      aged (ps)    added       rerouted
=====  ============================  =========  ===========  ==========  =============
r14c   aim 0 ps, buffers and sizes   870        +57.1        not read    not read
r14d   aim 100 ps, buffers, sizes    1,174      +90.2        2,618       5,022
r14e   aim 50 ps, buffers, sizes     960        +61.1        2,496       4,883
r14f   aim 100 ps, sizes only        921        +69.5        2,299       4,742
=====  ============================  =========  ===========  ==========  =============

Aiming higher with buffers met the slack goal but missed the goal of 5,000
rerouted nets, because each buffer adds a net and moves the router's
neighbours. Sizing alone met both: +69.5 ps gives up 72.9 ps, with 4,742
nets rerouted, 2,299 cells added and none moved. Hold stayed at +5.5 to
+5.8 ps at FF. r14f is the setting of release 1.2.

3 Whole sign-off of the ECO (r14g)
==================================

Run r14g took the sibling of each new register by its highest bit (bit 15,
where r14f took bit 9 by name order), and started the whole command on the ECO
configuration with the testbench of the patch at that time, before its case
of the register port after a core reset. Its setup slack was +103.0 ps at SS
aged and its hold slack +6.5 ps at FF. The checks below passed before the run
was stopped, 44 minutes in, with the bench, gate-level, mutant, power, drop,
DRC, goals, faults and record checks still to come.

::

    PASS  lock         1 of 1     PASS  rebuilt      6 of 6
    PASS  placement    4 of 4     PASS  size         2 of 2
    PASS  structure    7 of 7     PASS  grid         7 of 7
    PASS  design       14 of 14   PASS  equiv        6 of 6
    PASS  parasitics   3 of 3     PASS  electrical   13 of 13
    PASS  slack        42 of 42   PASS  corners      11 of 11
    PASS  frozen       7 of 7     PASS  crossings    7 of 7
    PASS  lvs          7 of 7     PASS  constrained  19 of 19
    PASS  clocks       16 of 16   PASS  exceptions   3 of 3
    PASS  sdc          23 of 23   PASS  rtl          6 of 6
    PASS  coverage     3 of 3     PASS  macros       15 of 15
    PASS  routing      5 of 5

It was stopped because the new trunk spacing check failed on its DEF::

    FAIL clknet_0__010602_ M6 wire (135.952, 141.776) to (136.400, 141.776): 0.032 um (side)
        to net eco_net_eco_cell_848_Y wire (136.128, 141.696) (136.204, 141.728), under 0.064 um

The router keeps the trunk rule's double spacing when it routes a trunk, and
sign-off's routing check holds ruled nets only to the LEF's spacing, so a new
net routed beside a trunk that stays in place came to the single spacing and
passed that check. The route stage now keeps the ECO's changed signal nets on
M2 to M5, off the trunks' layers. Routed again so from r14g's repaired
database, the layout keeps the double spacing everywhere (least 0.066 um on
M6 and 0.068 um on M7) with no routing violation. The release run r15
follows.
