.. ===========================================================================
.. r17_release_1_3.rst -- release 1.3 build, sign-off and release bars
.. ===========================================================================

============================================================
r17: Release 1.3 Build, Sign-off and Release Bars
============================================================

1 Change
========

Release 1.3 moves the channel enables into CHANNEL_EN at 0x000C, in metal
only, on the release 1.2 layout (Design Specification, section 10). The
gate change is six spares of group 16 and seven moved pins of release 1.2;
``metal/patch.tcl`` lists each edit with the net that it replaces. Its report
(``build/metal/db/1_patch.rpt``) ends with the spares by group:

.. code-block:: text

    spares used
      group 16: spare_16_0 NAND2x1_ASAP7_75t_L, spare_16_1 NOR2x1_ASAP7_75t_L, spare_16_2 AOI21x1_ASAP7_75t_L,
                spare_16_3 OAI21x1_ASAP7_75t_L, spare_16_4 AO22x1_ASAP7_75t_L, spare_16_6 INVx2_ASAP7_75t_L
    spares left by group
      group 16: 4
      every other group (0 to 15, 17 to 28): 10

``metal/route.tcl`` routed the 16 changed nets on M2 to M5 with every other
net under ``dont_touch``, in under a second and with 0 violations. A first
trial took the address bits from ``net7493`` and ``net9113``, buffered nets
with wire on M6 and M7; routing them anew below M6 took three vias off V5 and
V6, and the ``frozen`` check's layer items failed on them (``layer/M6: 2
changes: net7493 (VIA56 gone ...)``). The patch then took the same bits from
``_001050_`` and ``net697``, which have no wire above M3, and every layer item
passed.

.. image:: r17_metal.png
   :width: 600

.. image:: r17_metal_window.png
   :width: 600

The pictures are of the release 1.3 layout: the six used spares and the 16
changed nets in green, the spares left in yellow, and other wires, supplies
and fill hidden. The second is the window from (30, 100) to (100, 145) um
around group 16. They were drawn by ``make metal-picture`` in the working
build, whose final DEF has the same checksum as that of this run
(``7337e912b62d973d``).

2 Run
=====

Run r17 started from an empty build folder in a clean checkout under the
project's root, with the locked limits copied in, and ran::

    make final eco metal THREADS=8 FIRST_CPU=0
    make signoff SIGNOFF_ARGS=--record

The first attempt, at ebea88e, was stopped a few minutes into ``make
signoff``: its three makes at once raced on the stage stamps and began to
rebuild the release 1.1 layout at five threads. 46e8d85 runs every step
through make one at a time, and only the sign-off runs and the mutant benches
side by side. The build folder was emptied and the layouts built again at
46e8d85. Its ``make signoff`` was stopped too, because ``make metal`` had not
built the patched sources' netlist, which the release 1.3 configuration and
its four-state check read. 2264da3 adds that netlist to ``make metal`` and
``make signoff``. The checkout then moved to 2264da3, ``make final eco
metal`` built only that netlist, and ``make signoff`` ran to its end. No
layout input changed between 46e8d85 and 2264da3.

The rebuilt release 1.1 layout matched ``eco/base.sha256`` (DEF
``aae8c1f221b9936b``, GDS content ``b1331c069625cb0e``) and the rebuilt
release 1.2 layout ``metal/release_1_2.sha256`` (DEF ``f049ae1bb7bf228c``,
GDS content ``85dba17809b7d809``). The release 1.3 DEF (``7337e912b62d973d``)
and the synthesized netlist of its patched sources equal those of the
working build, and its views are byte for byte the committed ``views/metal``.

3 Sign-off command
==================

The three configurations ran side by side, five cores each, and all ended
``SIGNOFF PASS``::

    SIGNOFF PASS grant_scheduler: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS grant_scheduler-eco: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS grant_scheduler-metal: 31 passed; not applicable: antenna, levels, record

``record`` wrote the 17 figures of release 1.3 to ``runs/signoff.csv``; those
of releases 1.1 and 1.2 equal the committed ones. The run took about 130
minutes from the views to the last verdict. Excerpts of release 1.3's run:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
            registers: 8319 of 8319 registers' next states proved equal to the synthesised netlist
    PASS  frozen       16 of 16 items passed
            base_layers, placement, ports, pins, pin_order, outline, clock_tree: 0 changes
            layer/M6 to layer/M9, layer/V5 to layer/V9: 0 changes
    PASS  goals        9 of 9 items passed
            cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
            nets_rerouted 16 (at most 16); setup_slack_given_up_ns 0 (at most 0.02)
    PASS  faults       3 of 3 items passed
            release_1_2_layout_changed: exited with 1 and printed 'FAIL def checksum'
            mask_filler_removed, mask_cell_moved: exited with 2 and printed 'MASK_DIFF FAIL'
    PASS  mutants      2 of 2 items passed
            all: 29 of 30 caught; control: 19 of 20 caught
            survivor 106 (control): core_regs.sv:157: u_core_regs.start stuck at 1 in 'start & creq_write'
    PASS  drc          3 of 3 items passed
            note: the deck ran on 114 of the die's 570 windows; --seed draws others

Figures of release 1.3 from the report: setup +103.0 ps (functional, SS
aged), the same path as release 1.2's, and +5,474.9 ps (shift); hold +6.5 ps
(FF) and +15.4 ps (SS); clock skew 38.1 ps, port skew 14.4 ps, clock slew
40.8 ps; power 88.12 mW; drop 0.77% (VDD) and 0.74% (VSS); 0 router and 0 DRC
violations in the windows run; 73,286 placed cells; 58,554 synthesized cells;
line coverage 99.5%, branch coverage 97.7%; bench interval 3.0, latency 10,
3.282 with one channel disabled through CHANNEL_EN.

The control survivor 106 sits on the CONTROL write's decode. With ``start``
stuck at 1 a CONTROL write held in the register port's crossing, whose
registers have no reset, would be applied again after a core reset. Release
1.2's bench caught it because its last access before a core reset was a
CONTROL write, which the release 1.3 bench moved to CHANNEL_EN. Section 6
gives the test that was added for it after this run.

4 Own checks
============

Every own check of ``make signoff`` passed on all three layouts. Those of
release 1.3 are listed below.

=========================  ===================================================
Check                      Release 1.3 layout, r17
=========================  ===================================================
release 1.2 checksums      DEF and GDS content as recorded
mask-change report         ``MASK_DIFF PASS``: 8 layers differ, all allowed
                           (V1 to V4, M2 to M5); 35 layers equal
four-state                 ``XCHECK PASS`` on the patched sources
scan flush                 ``SCAN PASS``; 8,315 of 8,344 flops on 9 chains,
                           29 spare flops tied
clock skew (extracted)     ``clk_core`` 66.6 ps at SS, 35.0 ps at FF; port
                           registers at most 13.7 ps from the mean
clock layers               all 210 trunk nets on M6 and M7, 8,065 um
trunk spacing              least 0.066 um on M6, 0.071 um on M7
interface report           register port +5,159.5 ps, request stream
                           +201.6 ps, grant ready +134.5 ps
constraint views           views match the constraints within 0.05 ps
floorplan                  all items passed
SLVT share                 3.97% of 73,286 standard cells
instance count             72,979 without fill, tap and decap, 319 spare
                           cells apart (the six used ones among them)
change mutants             9 of 9 caught (``scripts/metal_mutants.sh``)
release 1.2 mutants        10 of 10 caught (``scripts/eco_mutants.sh``)
=========================  ===================================================

The mask-change report of release 1.3 against release 1.2:

.. code-block:: text

    Layer   Name       XOR area (um2)  Changed cells  Allowed  Result
    20/0    M2               0.357516              0  yes      differs
    21/0    V1               0.014904              0  yes      differs
    25/0    V2               0.030132              0  yes      differs
    30/0    M3               1.136106              0  yes      differs
    35/0    V3               0.021600              0  yes      differs
    40/0    M4               3.158592              0  yes      differs
    45/0    V4               0.023040              0  yes      differs
    50/0    M5               3.282240              0  yes      differs
    19/0    M1               0.000000              0  yes      equal
    60/0    M6               0.000000              0  no       equal
    ...
    MASK_DIFF PASS: 8 layers differ, all allowed: M2 V1 V2 M3 V3 M4 V4 M5

The new paths, timed on the extracted layout in a session of the project's
own at SS and at FF without the grade file's derates: the changed nets'
transitions are 27 to 79 ps at SS, the enable flops keep +456 ps of setup and
+80 ps of hold at SS and +40 ps of hold at FF, and read data bits 0, 1 and 16
to 19 keep at least +216 ps of setup, +85 ps of hold at SS and +41 ps at FF.

5 Release bars and grade analysis
=================================

In the same checkout, with the record of section 3 in ``runs/signoff.csv`` and ``signoff/pending`` empty::

    signoff run signoff/grant_scheduler_metal.toml --release -j 12 --out build/release_metal

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  frozen       16 of 16 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 3739 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 354 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS grant_scheduler-metal: 32 passed; not applicable: antenna, levels

``make grade-analysis`` on the release 1.3 database, with the power table of its sign-off run (``GRADE_SIGNOFF=build/flow/signoff_metal``, three threads), ended ``GRADE PASS``: setup +84.9 ps at SS aged with the grade's 10% SRAM derate (+108.0 ps without it), hold +19.3 ps at SS and +6.8 ps at FF fresh, and drop 1.31% on VDD and 1.46% on VSS with the workload power and 4 mW for each SRAM, the figures of release 1.2. A first attempt started before the sign-off run had written its report and stopped on the missing ``report.json``; it judged nothing.

6 After the run
===============

The control survivor 106 got a test after the run. The ``resets`` run of
the release 1.3 bench now writes CHANNEL_EN and then CONTROL with a search
limit of 64 (0x000D_4001), makes that CONTROL write the last access, and
resets the core four ``clk_reg`` edges after ``cfg_ack`` falls, clear of the
re-run window of the Interface Specification, section 8. CONTROL must then
read 0x000F_8001 and CHANNEL_EN 0x000F_0000. The mutant of survivor 106,
``tests/cases/metal_mutants/control_write_stale.patch``, is the tenth of the
change's own mutants, and ``scripts/metal_mutants.sh`` runs it against
``resets``. On the unoptimized build the clean copy passes ``resets`` and the
mutant fails it with one mismatch::

    CONTROL reads 000f4001 after a core reset that followed a CONTROL write of 000d4001, reset value 000f8001
    MUTANT CAUGHT: control_write_stale by resets

The test is a change of the bench in ``metal/channel_en_register.patch``
alone, with no change to the RTL, the netlist or the layout, and it landed
after r17. ``scripts/metal_mutants.sh`` on the updated copy: all ten caught (MUTANTS PASS: 10 caught). The bench check of the release 1.3 configuration (``--only lock,design,bench``) on the updated copy passed (bench 16 of 16 items). The sign-off draw itself was not run
again, so its count of 19 of 20 control mutants stands for r17.

7 Not run
=========

* A ``--seed`` draw of mutants or DRC windows.
* Test pattern generation for the release 1.3 netlist: the project has none,
  so the change in scan fault coverage is not known.
* The equivalence of scan mode: the check compares with ``scan_en`` and
  ``test_mode`` at 0, and the scan flush simulation covers shifting.
