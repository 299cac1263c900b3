.. ===========================================================================
.. r15_release_1_2.rst -- release 1.2 build and sign-off, first pass
.. ===========================================================================

============================================================
r15: Release 1.2 Build and Sign-off, First Pass
============================================================

1 Run
=====

Run r15 built both layouts from a clean checkout of 80d78cc, ``make final``
and ``make eco`` on eight threads, and then ran::

    make signoff THREADS=12 FIRST_CPU=0 SIGNOFF_ARGS="--record -j 12"

The rebuilt release 1.1 layout matched ``eco/base.sha256`` (DEF
``aae8c1f2...``, GDS content ``b1331c06...``). The whole sign-off command on
release 1.1 ended ``SIGNOFF PASS grant_scheduler: 30 passed`` with the figures
of r12 (setup +142.45 ps, hold +7.0 ps, 88.04 mW), and every own check of
``make signoff`` passed on it, the trunk spacing check among them (least
0.066 um on M6, 0.071 um on M7). The ECO's ten own mutants were all caught.

2 ECO sign-off
==============

80d78cc held every changed signal net of the ECO on M2 to M5, to keep new
wires off the trunks. On that layout the ECO configuration failed::

    FAIL  slack        fail setup/func/SS: -0.005823 ns, u_tuning.u_tune_odd.u_macro/rd_out[28]
                       to u_fetch.b_candidate[68]$_SDFFE_PP0P_/D; 2 of 18994 endpoints miss
    FAIL  electrical   fail slew/func/SS: 24 pins over; worst eco_cell_278/A3 0.1842 ns (at most 0.12)
    FAIL  goals        nets_rerouted 5020 (at most 5000), setup_slack_given_up_ns 0.14827
    FAIL  rebuilt      the views of views/eco were written from the layout of r14g

The long new nets of the ``b_candidate`` cones lost M6 and M7. Every other
check passed, among them bench (16 of 16, grant interval 3.0, latency 10,
3.282 with channel 3 disabled), coverage (99.5% of lines, 97.7% of branches),
mutants (29 of 30 and 20 of 20), gatesim, equiv, rtl, frozen, power
(88.15 mW), ir (0.77%), drc, lvs, routing and faults (2 of 2). The run was
stopped there.

The route stage now routes every changed net on M2 to M7 as in r14g, runs the
trunk spacing check on the result, and routes again on M2 to M5 only the nets
that it finds beside a trunk (``eco/trunk_fix.tcl``): one net,
``eco_net_eco_cell_848_Y``. On that layout (r15b) the trunk spacing check
passes, and sign-off's slack, electrical, frozen and goals checks give:

=========================  ==========  ==========
Figure                     r15         r15b
=========================  ==========  ==========
setup, SS aged             -5.8 ps     +103.0 ps
hold, FF                   +6.6 ps     +6.5 ps
cells added                2,250       2,250
cells moved                0           0
nets rerouted              5,020       4,692
=========================  ==========  ==========

3 Not run
=========

The whole sign-off command with ``--record`` and the release bars were not
run on the layout of r15b before this record, so release 1.2 is not signed
off. The items stand in ``signoff/pending``.
