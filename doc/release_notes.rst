.. ===========================================================================
.. release_notes.rst -- contents and state of each release
.. ===========================================================================

==========================================================
Upstream Grant Scheduler: Release Notes
==========================================================

The sections are lettered, so that their numbers are not read as release
numbers.

A Release 1.5
=============

Release 1.5 mends two faults of release 1.4 in its bank arbitration and frame
close: a DBRu, or a drop credit, that waited until line-rate feedback stopped
while an Alloc-ID of its bank failed at every pick, and grants issued after a
frame close that carried the retune flag and a tuning gap behind the ONU's own
previous grant while its voided words waited for their credits. The layout is
a new run of the same floorplan, pins, grid and repair scripts, with the
cells on clock trunk nets kept out of the rows of the M8 strap pairs (run
record r19), so every mask is new. Release 1.4's layout builds at 7435925.

A.1 Changes
-----------

The changes against release 1.4 are listed below.

=============================  ===========================================================
Change                         Effect
=============================  ===========================================================
failure-credit yield           after a failure credit, a bank's next left-over update goes
                               to a waiting drop credit or DBRu, however many feedback
                               turns come between (Interface Specification, section 7.4)
drop and last channel          a drop makes the ONU's last channel invalid only while its
                               last grant lies in the closed frame; a grant issued after
                               the close stays the last grant (sections 5.3 and 6)
queued grants at a close       a drop flags only the later grants of its ONU that were
                               queued at its close, also when a second close comes first
                               (section 6)
grants during the drops        a grant issued while a voided grant of its ONU waits takes
                               the retune flag only when the ONU's last grant lies in that
                               grant's frame (section 6)
frame reopening                a closed frame reopens only when no dropped grant is left
                               in a queue (section 5.1)
ID                             0x4753_0104
layout                         new run of the frozen outline and pins; trunk cells kept
                               out of the M8 strap rows; no spare cells
=============================  ===========================================================

A.2 Closed
----------

Release 1.5 is signed off (run record r19). A clean checkout of 752f6fb
rebuilt the layout from an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` gave ``SIGNOFF PASS`` with 30 checks and every own
check passed, the release bars at 4d9a453 and again at 30caac6 gave
``SIGNOFF PASS`` with 31 checks, and ``make grade-analysis`` gave ``GRADE PASS``. Release 1.5's
figures: setup +60.5 ps and hold +7.4 ps; 88.28 mW; drop 0.77%; 73,211 placed
instances; bench interval 3.0 and latency 10; coverage 99.4% and 97.7%;
mutants 27 of 30 and 19 of 20. Each fault has a bench case that fails on the
release 1.4 sources and passes on release 1.5 (run record r19, section 1).
The static drop is 9.18 mV on VDD and 10.20 mV on VSS by the grade analysis,
within the budget of 15.75 mV. The design review of the fixes found two
medium faults of the first version of the frame-close fix, now mended and
covered by bench cases, and three low faults of the documents, now corrected
(Design Review, section 8).

A.3 Open
--------

Nothing is on the list of open items (``signoff/pending`` is empty). These
stay, besides the weaknesses of earlier releases:

* Dropped grants leave their queues at one every 6 cycles at best, and under
  line-rate feedback for the credits' bank at one for every one or two updates
  that feedback leaves (84 to about 120 cycles in the bench), so a stalled
  channel's stream pauses that long after a close (Interface Specification,
  section 6).
* A drop that waits through three more closes can flag a grant issued after
  its own close, since the close counts stop at three (Design Specification,
  section 5.4).
* The bench's reference model reopens a frame at its pulse, not when the
  dropped grants have left; no case searches a reopened frame during that
  wait, and the reopening is checked through STATUS alone.
* Feedback at one word a slot on every channel is taken with no margin under
  the hardest load found (Design Review, finding L1), which the bench does not
  run.
* ``check_placement``'s padding rule judges the block's whole box, in
  instance-name order, and a tool that ignores OVERLAP takes the whole box.
* The layout has no spare cells, and scan patterns must be generated again
  for its netlist; the project has no pattern generator.
* Sign-off's drop check holds the locked 2.5%; the documented 15.75 mV is a
  sign-off goal, since a configuration cannot tighten the locked bar.
* Three mutants of run r19's draw have no bench case: the close count of
  queue entry 1 of channel 2, and, as in release 1.4, the end of a retry's
  searched interval after a pulse out of order and a reserved tuning bit. A
  fourth, the close count of channel 1's voided offered
  word, is equivalent under the pulse spacing of the Interface Specification,
  section 2.1 (run record r19, section 6), so that count serves only pulses
  closer than the specification allows.

A.4 Not run
-----------

* A ``--seed`` draw of mutants or DRC windows.
* Test pattern generation for the release 1.5 netlist.
* The builds of releases 1.1 to 1.4 at 07e5eca and 7435925 in this session.
* A re-review of the close counts and the reopening rule by the reviewer of
  Design Review, section 8.

B Release 1.4
=============

Release 1.4 mends three faults of release 1.3 at its ports: a DBRu and a feedback
word of one Alloc-ID applied out of their order at the ports, feedback words
lost at the line rate while an Alloc-ID of the same bank fails at every pick,
and a retry across a pulse out of order that failed with room in the ring. Its
abstract gives the chip the L as a placement footprint, and the drop checks
hold the documented budget. The RTL holds the changes of releases 1.2 and 1.3,
which were patches in ``eco/`` and ``metal/``, and the layout is a new run of
the same floorplan, pins, grid, clock and repair scripts (run record r18), so
every mask is new. The layouts of releases 1.1 to 1.3 are built at 07e5eca.

B.1 Changes
-----------

The changes against release 1.3 are listed below.

=============================  ===========================================================
Change                         Effect
=============================  ===========================================================
DBRu and feedback order        a DBRu and a feedback word of one Alloc-ID are applied in
                               their order at the ports, a word at the DBRu's own edge
                               first; ``req_ready`` stays 0 while the DBRu waits for
                               earlier feedback of its Alloc-ID (Interface Specification,
                               section 7.4)
feedback rate                  one word a slot on every channel is taken whatever else
                               waits; feedback ranks first in the Alloc-ID bank updates
                               (sections 2.1 and 7.4)
retry across a pulse           a retry that a pulse out of order passes goes on in the new
                               ring order from the earliest window that it has not
                               searched (section 5.5)
ID                             0x4753_0103
abstract                       OVERLAP rectangles give the L as the placement footprint;
                               ``grant_scheduler_overlap.lef`` defines the layer for the
                               chip's technology LEF (Integration Notes, section 2.2)
static drop budget             15.75 mV a rail (2.25% of the 0.70 V rail) in the sign-off
                               goals, the grade analysis and the drop maps
layout                         new run of the frozen outline and pins; no spare cells
documents                      nine sentences of the Interface Specification and
                               Integration Notes added or corrected (sections 5.1, 5.4,
                               5.5, 6, 7.2, 8; Integration Notes 5)
=============================  ===========================================================

B.2 Closed
----------

Release 1.4 is signed off (run record r18). A clean checkout of 7dc5bca
rebuilt the layout from an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` gave ``SIGNOFF PASS`` with 30 checks and every own
check passed, the release bars gave ``SIGNOFF PASS`` with 31 checks, and
``make grade-analysis`` gave ``GRADE PASS``. Release 1.4's figures: setup
+69.8 ps and hold +2.5 ps; 88.17 mW; drop 0.77%; 74,519 placed instances;
bench interval 3.0 and latency 10; coverage 99.4% and 97.7%; mutants 26 of 30
and 19 of 20. Each fault has a bench case that fails on the
release 1.3 sources and passes on release 1.4 (run record r18, section 1).
The abstract passes ``make check-abstract``, and the static drop is 9.18 mV
on VDD and 10.20 mV on VSS by the grade analysis, within the budget of
15.75 mV. The Interface Specification and the Integration Notes carry the nine
corrections listed above, and the design review of the fixes found four low
faults of the documents, now corrected (Design Review, section 7).

B.3 Open
--------

Nothing is on the list of open items (``signoff/pending`` is empty). These
stay, besides the weaknesses of earlier releases:

* Feedback at one word a slot on every channel is taken with no margin under
  the hardest load found (Design Review, finding L1), which the project's
  bench does not run.
* A pulse out of order at the edge at which a job's window is chosen, or at
  which its last window of the old ring order ends, leaves that window in the
  old order or the job failed (Interface Specification, section 5.5).
* ``check_placement``'s padding rule judges the block's whole box, in
  instance-name order, and a tool that ignores OVERLAP takes the whole box.
* The layout has no spare cells, and scan patterns must be generated again
  for its netlist; the project has no pattern generator.
* Sign-off's drop check holds the locked 2.5%; the documented 15.75 mV is a
  sign-off goal, since a configuration cannot tighten the locked bar.
* Two mutants of run r18's draw have no bench case: the end of a retry's
  searched interval after a pulse out of order, and a reserved tuning bit
  (run record r18, section 6).

B.4 Not run
-----------

* A ``--seed`` draw of mutants or DRC windows.
* Test pattern generation for the release 1.4 netlist.
* The builds of releases 1.1 to 1.3 at 07e5eca in this session.

C Release 1.3
=============

Release 1.3 moves the channel enables of release 1.2 into a register of their
own, CHANNEL_EN at 0x000C, so that software written for release 1.1, which
writes a constant to CONTROL, no longer disables every channel. It is made in
metal and vias alone on the routed layout of release 1.2, with six of its
spare cells (Design Specification, section 10). Every cell, its place and
the fill are those of release 1.2, whose layout ``make`` at 07e5eca rebuilds and
checks against the checksums in ``metal/release_1_2.sha256``. The RTL change
is the patch ``metal/channel_en_register.patch``, applied after release 1.2's
to a copy of the sources, and ``signoff/grant_scheduler_metal.toml`` signs it
off with the same limits, a frozen table held to release 1.2's final DEF and
its own goals.

C.1 Changes
-----------

The changes against release 1.2 are listed below.

=============================  ===========================================================
Change                         Effect
=============================  ===========================================================
CHANNEL_EN                     new register at 0x000C: channel enables in [19:16], reset
                               1111, other bits read 0 (Interface Specification, sections
                               7.2 and 7.5)
CONTROL                        [19:16] read the enables, and a CONTROL write leaves them
ID                             0x4753_0102
gate change                    six spares of group 16 and seven moved pins of release 1.2
                               (``metal/patch.tcl``); 16 nets routed again on M2 to M5,
                               every other net held
masks                          V1 to V4 and M2 to M5 made again; every other layer equal
                               (``make mask-diff``)
sign-off                       release 1.3 configuration: frozen base layers, placement,
                               ports, pins, pin order, outline and clock tree, layers M6 to
                               M9 and V5 to V9 held, and goals of 0 cells added, removed,
                               moved or resized
hand-off views                 ``views/metal``, with the abstract of releases 1.1 and 1.2
``make signoff``               all three releases, their sign-off runs side by side
=============================  ===========================================================

C.2 Closed
----------

Release 1.3 is signed off (run record r17). A clean checkout of 2264da3
rebuilt all three layouts from an empty build folder; the DEF and GDS of
releases 1.1 and 1.2 equal the recorded ones. ``make signoff
SIGNOFF_ARGS=--record`` gave ``SIGNOFF PASS`` on releases 1.1 (30 checks),
1.2 (31) and 1.3 (31), with every own check passed on the three layouts, the
scan checks of d41d44b among them. The release bars on the release 1.3 configuration then gave ``SIGNOFF PASS`` with 32 checks, ``record``, ``rebuilt``, ``frozen``, ``goals`` and ``faults`` among them. ``make grade-analysis`` on
the release 1.3 layout gave ``GRADE PASS`` (setup +84.9 ps with the grade's
10% SRAM derate, hold +6.8 ps at FF, drop 1.31% and 1.46%). Release 1.3's
figures: setup +103.0 ps and hold +6.5 ps, the paths of release 1.2; 88.1 mW;
drop 0.77%; 0 cells added, removed, moved or resized; 16 nets rerouted; 0 ps
of setup given up; bench interval 3.0 and latency 10, 3.282 with one channel
disabled; coverage 99.5% and 97.7%; mutants 29 of 30 and 19 of 20. The one
control survivor, a CONTROL write applied again after a core reset, got a
``resets`` case after the run and is the tenth of the change's own mutants,
all ten caught. The mask-change report shows V1 to V4 and M2 to M5 changed
and every other layer equal. Review findings M1, M3, M4, M5, M7 and M8 are
closed (Design Review, section 6).

C.3 Open
--------

Nothing is on the list of open items (``signoff/pending`` is empty). These
stay, besides the weaknesses of releases 1.1 and 1.2:

* A release 1.2 driver that disables a channel through CONTROL [19:16] has no
  effect on release 1.3, so such drivers must be updated and must read the
  exact revision in ID (review finding M2).
* Scan patterns of release 1.2 miscompare on release 1.3 at read data bits
  0, 1 and 16 to 19, and must be generated again from the release 1.3
  netlist. The project has no test pattern generator, so the change in fault
  coverage is not known (finding M6).
* ID is not metal-programmable by a via change: its bits are terms of the
  read logic, so a later revision takes spare cells for each bit that goes
  from 0 to 1 (Design Specification, section 10.4).

C.4 Not run
-----------

* The whole sign-off command after the ``resets`` case of the control
  survivor: the bench check and the change's mutants were run again on the
  patched copy, not the sign-off mutant draw.
* A ``--seed`` draw of mutants or DRC windows.
* Test pattern generation for the release 1.3 netlist.
* Release 1.2's bench with the software recipe of finding M1: its bench is
  unchanged, and each half of the recipe is its specified behaviour.

D Release 1.2
=============

Release 1.2 adds the per-channel allocation enable of CONTROL [19:16] and the
register port's wait for the core after a core reset to release 1.1, as a
functional ECO on its routed layout (Design Specification, section 9). Release
1.1's RTL, constraints and scripts are unchanged, and ``make`` at 07e5eca rebuilds
its layout, which ``make eco`` checks against the checksums of run r13. The
change is the patch ``eco/channel_enable.patch`` to a copy of the RTL,
testbench and model, and ``signoff/grant_scheduler_eco.toml`` signs it off with
the same limits, a frozen table and its own goals.

D.1 Changes
-----------

The changes against release 1.1 are listed below.

=============================  ===========================================================
Change                         Effect
=============================  ===========================================================
channel enables                CONTROL [19:16], reset 1111: a disabled channel takes no
                               part in any search after the acknowledge of its write
                               (Interface Specification, section 7.5)
ID                             0x4753_0101, the low byte the revision
register port                  a new request waits while the core still runs an access,
                               so an access after a short core reset is no longer lost
                               (review finding E1)
ECO flow                       ``make eco``: changed registers from the RTL, their cones
                               from the new netlist, four stages on the routed database,
                               29 spare groups, the flow's final report and GDS
sign-off                       ECO configuration with a frozen table (ports, pins, pin
                               order, outline, placement, clock tree) and goals on
                               cells moved, cells added, nets rerouted and setup slack
trunk spacing                  ``make trunk-spacing`` measures each routed trunk shape
                               against its neighbours, on both layouts
hand-off views                 ``views/eco``, with the abstract unchanged
scan checks                    the scan flush and floorplan checks count a scan flop off
                               the chains as a spare only while every input is tied and
                               every output open; the layout scripts are unchanged
=============================  ===========================================================

D.2 Closed
----------

Release 1.2 is signed off (run record r16). A clean checkout of 99f64eb
rebuilt both layouts from an empty build folder; release 1.1's DEF and GDS
equal the recorded ones. ``make signoff SIGNOFF_ARGS=--record`` gave
``SIGNOFF PASS`` on release 1.1 (30 checks) and on the ECO (31 checks), and
the release bars on the ECO configuration then gave ``SIGNOFF PASS`` with 32
checks, ``record``, ``rebuilt``, ``frozen``, ``goals`` and ``faults`` among
them. ``make grade-analysis`` on the ECO layout gave ``GRADE PASS``. The
ECO's figures: setup +103.0 ps, hold +6.5 ps, 88.1 mW, drop 0.77%, 2,250 cells
added, none of release 1.1's moved, 4,692 nets rerouted, 39.5 ps of setup
given up; bench interval 3.0 and latency 10, 3.282 with one channel disabled;
coverage 99.5% and 97.7%; mutants 29 of 30 and 20 of 20, and the change's own
ten of ten. The own checks passed on the ECO layout, the trunk spacing check
among them (least 0.066 um on M6, 0.071 um on M7), once the scan flush and
floorplan checks counted the 29 tied spare flops apart (d41d44b, run again on
the r16 layout).

D.3 Open
--------

Nothing is on the list of open items (``signoff/pending`` is empty). The
weaknesses of release 1.1 stay, and the README lists those of the change,
among them that the spare scan flops are on no chain.

D.4 Not run
-----------

* The whole ``make signoff`` after d41d44b: only its two changed scan checks
  were run again, on the layouts of r16.
* A ``--seed`` draw of mutants or DRC windows.

E Release 1.1
=============

Release 1.1 is commit 26f5c1c. Its layout, views and record come from run
r12: a clean checkout rebuilt every stage from the RTL, ``make signoff`` wrote
the hand-off views, ran the whole sign-off command with ``--record`` and then
the project's own checks. Run r13 applied the release bars to the same GDS and
views (``signoff run signoff/grant_scheduler.toml --release``) and ended
SIGNOFF PASS with 31 checks passed, ``record`` and ``faults`` (10 of 10) among
them. In r12 every sign-off check passed except ``faults``, whose clean run of
the project's clock check read wires estimated from placement; the check now
reads the extracted SPEF of a routed layout (5a74a6d), and r13 ran it so. The
RTL, the constraints and the outline are those of release 1.0. The commits
after 26f5c1c add documents, run records, the drop maps and their make
target.

E.1 Changes
-----------

The changes against release 1.0 are listed below, each with its run.

=============================  ===========================================================
Change                         Effect
=============================  ===========================================================
supply grid                    M9 pairs every 10.8 um instead of 21.6 um, and a grid of
                               their own over the Alloc-ID and tuning banks with an M5
                               pair every 1.8 um stacked to M8. Worst drop 0.77% (VDD)
                               and 0.74% (VSS) by sign-off, from 1.98% and 2.03%, and
                               1.31% and 1.46% at the router's worst node, from 3.54%
                               and 4.12% (r11, r12)
hold repair                    setup repair first, then hold repair keeping 40 ps of
                               setup slack on the paths that it delays, after the tree
                               and after global routing. Grant ready and frame inputs
                               +134.2 ps at SS in the router's timing, from +74.4 ps
                               (r11)
clock trunk rule               the layer's width with double spacing, kept on all
                               8,065 um of trunk wire, where the double-width rule was
                               written as taper in full (r11)
constraint views               ``views/func.sdc`` and ``views/shift.sdc`` stand alone
                               beside the grade file, with the reference register pins
                               written out for SS and FF, and ``make check-views``
                               compares their port slacks with the project's
                               constraints (r12)
notch                          routing blockages on M1 to M9 over the notch in the final
                               DEF, which the floorplan check requires (r12)
clock check                    ``make signoff`` runs the skew script on the extracted
                               SPEF of the routed layout (r12, section 4)
=============================  ===========================================================

E.2 Closed
----------

The items below are closed in release 1.1, each with its figure from r12 or
r13.

* Function, unchanged from release 1.0: the twelve bench runs pass, with a
  grant interval of 3.0 and a latency of 10; coverage 99.5% of lines and
  97.7% of branches; mutants 29 of 30 and 20 of 20.
* Timing: setup +142.5 ps (functional) and +5,475.9 ps (shift) at SS with
  aging, hold +7.0 ps (FF) and +16.3 ps (SS), both modes.
* Static drop within 2.5% per rail by sign-off and by the router's worst node
  at the upper-arm SRAMs.
* Every input interface reported at SS with aging, and no hold buffer on an
  input's shared net leaves a path under 20 ps.
* Clock trunks on M6 and M7 under their rule, 0% taper.
* Layout: 0 global-route overflow, 0 detailed-routing violations, sign-off
  DRC and LVS as listed in r12.
* Size: 72,360 placed instances without fill, tap and decap cells; die
  bounding box 55,532.3 um2.
* Clock: skew 66.8 ps, port registers within 13.3 ps of the mean and clock
  transition 61.6 ps at SS, on the extracted layout.
* Hand-off views compared by sign-off's ``rebuilt`` check and by
  ``make check-views``.
* The project's own checks, each with a planted fault that sign-off's
  ``faults`` check runs (ten in all).

E.3 Open
--------

Nothing is on the list of open items (``signoff/pending`` is empty). The
weaknesses below stay, with their figures.

* The SRAM models are typical only, so every SRAM path and the drop that
  takes the SRAMs' power are estimates.
* The two drop solvers read a macro at different nodes: the router at its
  worst node, sign-off near the mean of its pin nodes (r11, section 2.1).
  How the sign-off solver reads a macro was not traced in its code.
* No check measures the spacing of the routed trunks to their neighbours;
  sign-off's routing check holds ruled nets to the LEF's spacing.
* The largest buffer trees carry the synchronous reset and the scan enable to
  every flop (903 and 1,100 buffers in r09; not counted again).
* The bitmap banks are clocked early on purpose, which the skew figure
  includes.
* The twelve bench runs took 16.4 s in r12 and 15.0 s in r13, so the sign-off
  command's note on bench runs over 40 s (42.3 s in r10) no longer stands;
  the time is wall time and depends on the load of the machine.
* Write acknowledges of the register port return address-dependent read data
  (Interface Specification, section 7.3), as documented.

E.4 Not run
-----------

The items below were not run for release 1.1.

* Capture-mode timing of scan and test patterns; the scan chains were only
  flushed, in a simulation without delays.
* A top-level integration of the views.
* A ``--seed`` draw of mutants or DRC windows.

F Release 1.0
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

F.1 Contents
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

F.2 Closed
----------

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

F.3 Open
--------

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

F.4 Not run
-----------

The items below were not run for release 1.0.

* Capture-mode timing of scan and test patterns; the scan chains were only
  flushed, in a simulation without delays.
* A top-level integration of the views.
