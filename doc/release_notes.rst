.. ===========================================================================
.. release_notes.rst -- contents and state of each release
.. ===========================================================================

==========================================================
Upstream Grant Scheduler: Release Notes
==========================================================

1 Release 1.0
=============

Release 1.0 is commit 5c6dc5e. Its layout, views and figures come from run
r09: ``make signoff`` in a clean checkout of that commit rebuilt every stage
from the RTL, wrote the hand-off views, ran the whole sign-off command with
``--record`` and then the project's own checks. The sign-off verdict was
SIGNOFF PASS (30 checks passed), and every own check passed.

Run r10 then applied the release bars to the same GDS and views, in the
same checkout, with ``signoff run signoff/grant_scheduler.toml --release``.
Its verdict was SIGNOFF PASS with 31 checks passed; the one check that it
adds to r09's, ``record``, found all fifteen recorded figures again within
their tolerances. No bar failed. A release run compares the figures with the
record, so it follows the recording run as a run of its own: the command
refuses both flags in one run.

1.1 Contents
------------

The release contains the items below.

=====================  ===========================================================
Item                   Where
=====================  ===========================================================
RTL                    ``rtl/``, top ``grant_scheduler``, ``WINDOW_SLOTS`` 128
Constraints            ``constraints/``: functional and shift modes, the grade
                       script
Flow                   ``flow/`` settings and hooks, ``scripts/``, ``tools/``
Testbench and model    ``tb/``, ``model/``, twelve runs
Hand-off views         ``views/``: abstract LEF, SS and FF timing models, SDC of
                       both modes, grade file
Documents              Design Specification, Interface Specification, Design
                       Review, Integration Notes, these notes
Run records            ``runs/``, the run table and ``runs/signoff.csv``
=====================  ===========================================================

The GDS, the routed netlist and its SPEF are rebuilt by ``make views`` and
are not committed.

2 Closed
========

The items below are closed in release 1.0, each with its figure from r09.

* Function: the twelve bench runs pass in sign-off's bench check, with a grant
  interval of 3.0 and a latency of 10; coverage 99.5% of lines, 97.7% of branches;
  mutants 29 of 30 and 20 of 20. Mutant 17 of the all draw cannot be seen at any port
  (Design Specification, section 2.3).
* Timing: setup +84.6 ps (functional), +5418.0 ps (shift) at SS with aging and hold +7.0 ps (FF), +19.3 ps (SS), both modes.
* Layout: 0 global-route overflow (layer adjustments in the Design
  Specification, section 8.4) and 0 detailed-routing violations; sign-off's
  DRC and LVS checks as listed in r09.
* Size: 72,985 placed instances without fill, tap and decap cells, against
  the corrected plan of 71,000 within 10%; die bounding box 55,532.3 um2
  against the goal of 55,533 um2.
* Clock: skew, port-register arrival and clock transition within the
  project's limits at SS and FF (66.7 ps (SS, early banks counted), 16.2 ps (SS), 72.0 ps (SS)).
* Hand-off views committed and compared by sign-off's ``rebuilt`` check.
* The project's own checks, each with a planted fault that sign-off's
  ``faults`` check runs.

3 Open
======

Nothing is on the list of open items (``signoff/pending`` is empty). The
weaknesses below stay, with their figures.

* The SRAM models are typical only, so every SRAM path and the drop that
  takes the SRAMs' power are estimates (grade's 10% macro derate; at 20% the
  worst SRAM path of r09 keeps +64.0 ps).
* The router's own static drop solver gives about twice the sign-off
  command's drop (2.03%) at the upper-arm SRAMs, in r08 and again in r09.
  Sign-off's figure is the one judged; the difference was not traced.
* The port-path margin on ``gnt*_ready`` rests on this layout's tree: no rule
  keeps hold buffers off an input's shared net (r09, section 4).
* The largest buffer trees carry the synchronous reset and the scan enable to
  every flop (903 and 1,100 buffers), the price of the 120 ps transition limit.
* The bitmap banks are clocked 12 to 25 ps early at FF, which the skew
  figure includes.
* The twelve bench runs take close to the sign-off command's 40 s: 39.2 s
  in r09 and 42.3 s in r10 with every core busy, which the command notes as
  slowing its gate-level and mutant checks (not a failing item).
* Write acknowledges of the register port return address-dependent read data
  (Interface Specification, section 7.3), as documented.

4 Not run
=========

The items below were not run for release 1.0.

* Capture-mode timing of scan and test patterns; the scan chains were only
  flushed, in a simulation without delays.
* A top-level integration of the views.
