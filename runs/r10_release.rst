.. ===========================================================================
.. r10_release.rst -- release bars applied to release 1.0
.. ===========================================================================

============================================================
r10: Release Run of Release 1.0
============================================================

1 Run
=====

Run r10 applied the sign-off command's release bars to release 1.0
(5c6dc5e) on the build of run r09, in the same clean checkout::

    signoff run signoff/grant_scheduler.toml --release -j 15 --out build/release

Nothing was rebuilt: the routed GDS, DEF, synthesized netlist and hand-off
views are those of r09 (the report's input checksums for ``6_final.gds`` and
``6_final.def`` begin ``0e5b3fa4`` and ``884d3115``). The checkout held one
change to 5c6dc5e, the record ``runs/signoff.csv`` as r09's ``--record`` run
wrote it, which is the file committed in 323386c. The design files of
5c6dc5e (RTL, constraints, flow, scripts, tools, sign-off configuration,
bench, model, macros, views and tests) are unchanged up to the commit that
adds this record. The run took 64 minutes on fifteen cores, from 19:03 to
20:07 UTC on 2026-12-23.

2 Verdict
=========

The verdict was SIGNOFF PASS with the release bars applied: 31 checks
passed, and frozen, antenna and levels do not apply to this block. Against
r09 the one added check is ``record``, which a recording run does not judge
and a release run does. No check failed, so no bar needs a reason. The
excerpt below is the command's summary::

    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    figures: bench_grant_interval_cycles=3 bench_grant_latency_cycles=10
      synth_cells=59053 die_area_um2=55532 core_area_um2=47988
      cell_area_um2=9239.1 wire_length_um=6.2468e+05 power_mw=88.083
      period_ns=1.111 setup_slack_ns=0.084596 hold_slack_ns=0.00704
      timed_endpoints=38426 exceptions=20 excepted_endpoints=280
      max_delays_ns=11.111
    SIGNOFF PASS grant_scheduler: 31 passed; not applicable: frozen, antenna, levels

The figures line is wrapped here; the command prints it on one line.

3 Record
========

The ``record`` check compared the fifteen recorded figures with this run's
and passed all 17 of its items: every figure is in ``runs/signoff.csv``,
every recorded figure was measured, and each one equals the recorded value
within its tolerance. An excerpt::

    PASS  record       17 of 17 items passed, 0 s
    setup_slack_ns : 0.084596, recorded as 0.084596 (within 0.0222)
    hold_slack_ns : 0.00704, recorded as 0.00704 (within 0.0222)
    power_mw : 88.083, recorded as 88.083 (within 1.76)
    die_area_um2 : 55532, recorded as 55532 (within 1.11e+03)
    wire_length_um : 6.2468e+05, recorded as 6.2468e+05 (within 1.25e+04)

3.1 Other lines of the report
-----------------------------

* ``rebuilt``: the six committed views equal the ones that r09's
  ``make views`` wrote (6 of 6 items).
* ``faults``: all seven planted faults of the project's own checks were
  caught.
* ``goals``: grant interval 3 (at most 3), latency 10 (at most 10), die area
  55,532 um2 (at most 55,533).
* ``bench``: the twelve runs passed in 42.3 s in all, against 39.2 s in r09.
  The command notes that over 40 s makes its gate-level and mutant checks
  slow. This is a note, not a failing item: both checks passed. The time is
  wall time, and the run had all fifteen cores busy with other checks.
* The notes of r09 are unchanged: the SRAM paths are estimates because their
  timing views are typical only, DRC ran on 114 of the die's 570 windows,
  and LVS extracted no devices because the kit has no LVS deck.

4 Not run
=========

The project's own checks of ``make signoff`` were not run again for r10,
since the layout is r09's and they passed there. The release run used the
default draw of mutants and sampled points; no ``--seed`` draw was run.
