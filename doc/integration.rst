.. ===========================================================================
.. integration.rst -- placing the hard block in the chip
.. ===========================================================================

==========================================================
Upstream Grant Scheduler: Integration Notes
==========================================================

1 Block
=======

``grant_scheduler`` is delivered as one flat hard block on ASAP7, with
``clk_core`` at 900 MHz, ``clk_reg`` at 100 MHz and twelve SRAM macros inside.
Its outline is an L whose upper-right notch is left to the neighbour's
upstream burst-mode PCS. ``make views`` writes the views that the chip needs
into ``build/views``: the GDS, an abstract LEF, timing models at SS and FF, the
routed netlist, its SPEF and the constraints of both modes, which stand alone
beside the grade file. The abstract, the timing models and the constraints of
release 1.5 are also kept in ``views/`` with their checksums (Hand-off Views,
section 1), and those of releases 1.2 and 1.3 in ``views/eco`` and
``views/metal``.

Every figure below names its run and the check or file that gave it. Run r12
is release 1.1, built by ``make signoff`` in a clean checkout. Figures marked
"r12 DEF" or "r12 views" were read for this document from the routed DEF and
the hand-off views of that build, and appear in no run record. Figures marked
"r12" without more come from the report of r12's sign-off command (slack,
clocks, electrical, drc, lvs, power and ir checks) or from the project's own
checks of that run. Release 1.4 is a new layout from the same outline, pin,
macro, grid, clock and repair scripts, and section 12 lists its figures
beside those of release 1.1. Release 1.5 is another, and section 13 lists its
figures beside those of release 1.4.
Coordinates are in um from the lower left corner of the die, with the block
placed R0.

2 Outline
=========

2.1 Dimensions
--------------

The outline was fixed at RTL freeze and never grows. Its dimensions are listed
below (r12 DEF).

====================================  ==================================
Quantity                              Value
====================================  ==================================
bounding box                          298.08 x 186.30 um (55,532.3 um2)
notch, from (193.86, 111.78)          104.22 x 74.52 um
die area (L)                          47,765.8 um2
bottom arm                            298.08 x 111.78 um
upper arm                             193.86 x 74.52 um
core margin                           1.08 um on every edge
row height, site width                0.27 um, 0.054 um
====================================  ==================================

The die polygon in the DEF has the six corners (0, 0), (0, 186.30),
(193.86, 186.30), (193.86, 111.78), (298.08, 111.78) and (298.08, 0).

2.2 Notch
---------

The notch holds nothing of the block. The routed DEF of r12 has no component
and no wire, supply shape or pin inside it, and it carries routing blockages
over the whole notch on M1 to M9 and Pad beside the placement blockage, so
that an ECO route, a fill step or the chip's router reading the DEF keeps out. Its two inner edges carry the burst
feedback of the PCS. Channels 0 and 1 enter on the notch's left edge (x =
193.86) on M4, 34 pins from y 114.97 to 183.08, about 2.06 um apart. Channels
2 and 3 enter on its bottom edge (y = 111.78) on M5, 34 pins from x 227.68 to
264.25, about 1.1 um apart. Each pin is one track wide (0.024 um) and 0.192 um
deep, and it stands 0.096 um inside the die edge, so the PCS wire crosses that
gap to reach it.

The abstract leaves the notch free in the same way. Its blockages cover the L
on every layer from the wells to Pad, and two rectangles on the OVERLAP layer
give the L as its placement footprint, because a macro without OVERLAP shapes
occupies its whole SIZE box (298.08 x 186.30 um). The kit's technology LEF
holds the OVERLAP layer only as a comment, so ``make views`` writes the
layer's definition into ``grant_scheduler_overlap.lef`` beside the abstract.
The chip must read that definition as part of its technology LEF, and the
abstract after it. OpenROAD adds no layer to a technology already read, so
there the definition must stand in the technology LEF file itself
(``make check-abstract`` adds it before ``END LIBRARY`` of a copy). A reader
without the layer drops the footprint with a warning (ODB-0176 in OpenROAD)
and takes the whole box.

``make check-abstract`` places the abstract FIXED at (10.8, 10.8) um on the
kit's rows in a small chip and runs ``check_placement`` on one
``INVx2_ASAP7_75t_L`` at a time. In chip coordinates the cell is accepted in
the notch at (219.996, 140.13) um and in its inner corner at (204.66, 122.58)
um. It is refused as an overlap with the block (DPL-0005) one site into the
upper arm at (204.606, 122.58) um and one row into the bottom arm at (204.66,
122.31) um. The abstract of releases 1.1 to 1.3 has no footprint, and with it
both notch placements are refused as overlaps too. The padding rule of
``check_placement`` limits this result (section 9).

The nearest block metal to each notch edge is listed below by layer, as the
distance of its centre line from the edge in um (r12 DEF). Signal wires come
close on M2 to M7 where they reach the burst pins and run along the edge. The
supply grid stays farther back.

=====  ===============  =================  ===================================
Layer  Notch left edge  Notch bottom edge  Nearest metal
=====  ===============  =================  ===================================
M1     1.080            1.080              rails at the core margin
M2     0.135            0.045              signal wires
M3     0.135            0.045              signal wires
M4     0.108            0.120              signal wires and pin access
M5     0.120            0.108              signal wires and pin access
M6     0.692            0.148              signal wires
M7     0.692            0.148              signal wires
M8     3.180            10.220             supply mesh straps
M9     3.980            1.000              supply pins (straps end at y 110.78)
=====  ===============  =================  ===================================

The PCS must keep its own metal a spacing rule away from both notch edges on
every layer, apart from the wires that reach the burst pins. The feedback
inputs are timed with 390 ps of external delay, because the PCS abuts the
block. The PCS must deliver a burst's feedback word before the DBRu carried in
that burst (Interface Specification, section 4).

3 Ports
=======

The block has 445 signal ports and two supply ports. The signal pins are 173
on the left edge, 204 on the bottom edge and 34 on each notch edge, none on
the top and right edges. Vertical edges use M4 and horizontal edges M5, on the
layer's tracks (0.048 um pitch). A pin on the left or bottom edge touches the
die edge.

The table below is generated from the routed DEF of r12 and both constraint
files by ``python3 scripts/port_table.py``, and is not edited by hand. Its
signal rows are the same as those of r07 and r09, so no port moved in the
rebuilt layouts. A bus
takes one row while its bits share edge, layer, clock and budget, and the
position gives the first and last pin centre along the edge. The delay is the
external delay (``-max``) of each mode in ps, counted from the mean clock
arrival at the block's registers, and the block takes the rest of the period.
Every ``-min`` delay is 0. The supply rows give the span of the M9 strap
centres (section 7).

========================  ======  ==============  =====  ====  ==================  ========  ================  =================
Port                      Dir     Edge            Layer  Pins  Position (um)       Clock     Delay, func (ps)  Delay, shift (ps)
========================  ======  ==============  =====  ====  ==================  ========  ================  =================
``scan_out[7:0]``         output  left            M4     8     y 114.16 to 116.99  clk_core  444.4             4000
``scan_out[8]``           output  left            M4     1     y 117.37            clk_reg   4000              4000
``scan_en``               input   left            M4     1     y 117.80            clk_core  444.4             4000
``test_mode``             input   left            M4     1     y 118.19            clk_core  444.4             4000
``scan_in[7:0]``          input   left            M4     8     y 118.62 to 121.45  clk_core  444.4             4000
``scan_in[8]``            input   left            M4     1     y 121.84            clk_reg   4000              4000
``req_valid``             input   left            M4     1     y 122.27            clk_core  500               4000
``req_data[63:0]``        input   left            M4     64    y 122.65 to 148.24  clk_core  500               4000
``req_ready``             output  left            M4     1     y 148.62            clk_core  444.4             4000
``clk_core``              input   left            M4     1     y 149.05                      clock             clock
``rst_core_n``            input   left            M4     1     y 149.44            clk_core  444.4             4000
``clk_reg``               input   left            M4     1     y 149.87                      clock             clock
``rst_reg_n``             input   left            M4     1     y 150.25            clk_reg   4000              4000
``cfg_req``               input   left            M4     1     y 150.68            clk_reg   4500              4000
``cfg_write``             input   left            M4     1     y 151.07            clk_reg   4500              4000
``cfg_addr[15:0]``        input   left            M4     16    y 151.45 to 163.64  clk_reg   4500              4000
``cfg_wdata[31:0]``       input   left            M4     32    y 151.88 to 170.56  clk_reg   4500              4000
``cfg_ack``               output  left            M4     1     y 170.94            clk_reg   4500              4000
``cfg_rdata[31:0]``       output  left            M4     32    y 171.37 to 183.95  clk_reg   4500              4000
``gnt0_ready``            input   bottom          M5     1     x 105.52            clk_core  444.4             4000
``gnt0_valid``            output  bottom          M5     1     x 105.95            clk_core  445               4000
``gnt0_data[47:0]``       output  bottom          M5     48    x 106.38 to 126.78  clk_core  445               4000
``gnt1_ready``            input   bottom          M5     1     x 127.21            clk_core  444.4             4000
``gnt1_valid``            output  bottom          M5     1     x 127.64            clk_core  445               4000
``gnt1_data[47:0]``       output  bottom          M5     48    x 128.08 to 148.48  clk_core  445               4000
``gnt_frame_start``       input   bottom          M5     1     x 148.91            clk_core  444.4             4000
``gnt_frame_index[2:0]``  input   bottom          M5     3     x 149.34 to 150.25  clk_core  444.4             4000
``gnt2_ready``            input   bottom          M5     1     x 150.68            clk_core  444.4             4000
``gnt2_valid``            output  bottom          M5     1     x 151.12            clk_core  445               4000
``gnt2_data[47:0]``       output  bottom          M5     48    x 151.55 to 171.95  clk_core  445               4000
``gnt3_ready``            input   bottom          M5     1     x 172.38            clk_core  444.4             4000
``gnt3_valid``            output  bottom          M5     1     x 172.81            clk_core  445               4000
``gnt3_data[47:0]``       output  bottom          M5     48    x 173.24 to 193.64  clk_core  445               4000
``burst0_valid``          input   notch left      M4     1     y 114.97            clk_core  390               4000
``burst0_data[15:0]``     input   notch left      M4     16    y 117.04 to 148.00  clk_core  390               4000
``burst1_valid``          input   notch left      M4     1     y 150.06            clk_core  390               4000
``burst1_data[15:0]``     input   notch left      M4     16    y 152.12 to 183.08  clk_core  390               4000
``burst2_valid``          input   notch bottom    M5     1     x 227.68            clk_core  390               4000
``burst2_data[15:0]``     input   notch bottom    M5     16    x 228.78 to 245.44  clk_core  390               4000
``burst3_valid``          input   notch bottom    M5     1     x 246.54            clk_core  390               4000
``burst3_data[15:0]``     input   notch bottom    M5     16    x 247.64 to 264.25  clk_core  390               4000
``VDD``                   inout   over the block  M9     27    x 6.28 to 287.08              supply            supply
``VSS``                   inout   over the block  M9     28    x 3.08 to 294.68              supply            supply
========================  ======  ==============  =====  ====  ==================  ========  ================  =================

The bits of ``cfg_addr`` and ``cfg_wdata`` alternate along the edge up to bit
15. The delays of 500, 445, 390 and 4,500 ps are the specification's. The
delays of 444.4 ps (``clk_core``) and 4,000 ps (``clk_reg`` and shift) are 40%
of the period, assumed for ports whose budget the requirements do not give,
and the chip team must confirm them. Each reset is also bounded to one period
of its own clock from the pin to its synchronizer, and its removal is not
checked. In the analysis every input is driven by ``BUFx2_ASAP7_75t_L`` and
every output drives 5 fF.

Setup is timed at SS with OCV and the aging derate, and hold without the aging
derate. In r12 the sign-off slack check passed in both modes at SS, TT and FF.
The worst path of each check in mode ``func`` is listed below from that check.
In mode ``shift`` the hold figures are the same and the setup figures are over
5.4 ns.

=============  ======  ==========  ==============================================================
Check          Corner  Slack (ps)  Worst path
=============  ======  ==========  ==============================================================
setup          SS      +142.5      ``gnt0_ready`` to ``u_grant.count[3]``
output setup   SS      +220.0      ``u_reset_core.stage2`` to ``gnt2_valid``
recovery       SS      +205.1      ``rst_core_n`` to ``u_reset_core.stage2``
hold           SS      +16.3       ``scan_in[8]`` to ``u_cfg_bridge.hold_wdata[12]`` (scan input)
hold           FF      +7.0        ``scan_in[8]`` to ``u_cfg_bridge.hold_wdata[12]`` (scan input)
output hold    FF      +39.6       ``u_grant.g_channel[0].offered[47]`` to ``gnt0_data[47]``
min period     SS      +954        SRAM clock pins (``u_bitmap_c0_even``)
=============  ======  ==========  ==============================================================

The grant ready inputs therefore take at most 142.5 ps more external delay
than the assumed 444.4 ps in r12. Hold repair keeps 40 ps of setup slack on
every path that it delays, so a rebuild cannot lose this margin to hold
buffers on the ready inputs' shared nets (Design Specification, section 8.6). Because every ``-min`` delay is 0, an input
that the chip delivers earlier than the clock edge at the block's registers
breaks hold.

4 Clocks
========

``clk_core`` and ``clk_reg`` are asynchronous to each other, and each has its
own tree inside the block from its pin on the left edge. The port delays count
from the mean clock arrival at the block's registers, so the chip's tree must
bring each clock pin early by the block's insertion delay to line the block's
registers up with its own. The insertion delays are listed below, from the
project's clock check on the final database of r12 with the flow's extracted
SPEF, as ``make signoff`` runs it.

=========  ======  =========  ==================  =========
Clock      Corner  Mean (ps)  Earliest to latest  Skew (ps)
=========  ======  =========  ==================  =========
clk_core   SS      282.4      237.2 to 304.0      66.8
clk_core   FF      167.4      142.6 to 177.7      35.0
clk_reg    SS      66.5       65.2 to 67.0        1.8
clk_reg    FF      38.0       37.2 to 38.4        1.2
=========  ======  =========  ==================  =========

The means are taken over the flops, and the earliest and latest include the
twelve SRAM clock pins. The eight bitmap banks are clocked early on purpose
(Design Specification, section 8.6). They arrive 26.7 to 45.2 ps before the
flops' mean at SS and 10.6 to 24.7 ps before it at FF, and the earliest of
them sets the skew above. The Alloc-ID and tuning banks lie within 6.2 ps of
the mean. The figures assume ``BUFx2_ASAP7_75t_L`` at the clock pin. The
timing models carry the tree's latency in their arcs, from the flow's SPEF of
the same layout.

Inside the block the port registers lie within 13.3 ps of the mean at SS and
11.6 ps at FF (limit 40 ps), and the worst clock transition is 61.6 ps at SS
and 52.9 ps at FF (limit 80 ps), by the skew script. The sign-off clocks check
of r12, on its own extraction, puts the mean arrival of ``clk_core`` at
282.6 ps at SS, 211.7 ps at TT and 167.8 ps at FF, and of ``clk_reg`` at 66.6,
49.0 and 38.1 ps. It puts the port registers within 14.0 ps of the mean at SS
(limit 55.6 ps), and the worst clock transition at TT is 40.8 ps (limit
60 ps).

5 Resets
========

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. The synchronizer output resets every other flop
of its domain synchronously, so the clock must run when its reset is released.
The effect of each reset alone and of both together is listed below
(Interface Specification, section 8, and Design Specification, section 6).

================  ==========================================================
Reset             Effect
================  ==========================================================
``rst_core_n``    Clears the core, then an initialization sweep of about 260
alone             cycles clears every table and bitmap row. Until the sweep
                  ends ``req_ready`` is 0, no ``gnt<c>_valid`` is 1, feedback
                  words are dropped and register accesses to the core wait
                  without ``cfg_ack``.
                  Every ring frame then stays closed until its own
                  ``gnt_frame_start`` reopens it, so no grant is issued
                  before the framer's first pulse, and the first frame to
                  open has its rows 0 to 3 busy. A register access that was
                  in progress is run again after the sweep.
``rst_reg_n``     Returns the register port to idle and holds ``cfg_ack`` at
alone             0. An access in progress is finished by the core without
                  an acknowledge, and a new request waits until it is done.
                  The core keeps allocating.
both              Both effects apply, as at power-up. ``rst_core_n`` may be
                  released only after ``clk_reg`` has run for two cycles
                  with ``rst_reg_n`` low, because the register port clears
                  its request flop only at a ``clk_reg`` edge. The testbench
                  releases ``rst_reg_n`` first and ``rst_core_n`` two
                  ``clk_reg`` cycles later, and the four-state simulation
                  releases ``rst_core_n`` 20 ``clk_core`` cycles after
                  ``rst_reg_n`` (XCHECK PASS on the RTL of r12). No run
                  releases them in the other order.
================  ==========================================================

No port accepts a transfer on the edge where its domain's reset arrives, and
``req_ready``, every ``gnt<c>_valid`` and ``cfg_ack`` are 0 while their domain
is in reset. In test the reset pins still clear the synchronizer flops
directly. The scan shift simulation holds both resets high.

6 Scan and Test
===============

The block has full scan and clock gating. ``test_mode`` drives the test enable
of every clock gate, and ``scan_en`` selects the scan input of every scan flop.
The two modes are listed below.

=====  ===========  =============  ==========================================
Mode   ``scan_en``  ``test_mode``  Clocks
=====  ===========  =============  ==========================================
func   0            0              ``clk_core`` 1.111 ns, ``clk_reg`` 10 ns
shift  1            1              both 10 ns (100 MHz), asynchronous
=====  ===========  =============  ==========================================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are listed
below as the project's scan shift simulation traced and flushed them on the
final database of r12 (SCAN PASS). An inverted chain
shows at its output the complement of the bits shifted in.

======  ========  =====  ========
Chain   Clock     Flops  Inverted
======  ========  =====  ========
0 to 6  clk_core  1,029  yes
7       clk_core  1,028  no
8       clk_reg   72     no
======  ========  =====  ========

The chains hold 8,303 flops. The four flops of the two reset synchronizers are
not in them. A load of the longest chain takes 1,029 shift cycles, or 10.3 us
at 100 MHz. The shift mode met setup with +5,475.9 ps at SS and hold with
+7.0 ps at FF (r12, sign-off slack check). The shift simulation has no delays, and no capture cycle, test
pattern or fault coverage was produced.

7 Power
=======

7.1 Supply Pins
---------------

The M9 straps of the block's grid are its supply pins. They are listed below
(r12 DEF). Strap k of either net lies at the offset given plus 10.8 k um.

=====  =====  ======  ===========  =========  ===============================
Net    Layer  Straps  Centre x     Width      Extent in y
=====  =====  ======  ===========  =========  ===============================
VSS    M9     28      3.08 um      1.6 um     1.07 to 185.23 um for k 0 to 17,
                                              1.07 to 110.78 um for k 18 to 27
VDD    M9     27      6.28 um      1.6 um     1.07 to 185.23 um for k 0 to 17,
                                              1.07 to 110.78 um for k 18 to 26
=====  =====  ======  ===========  =========  ===============================

The 19 straps under the notch end 1.0 um below its bottom edge. Below M9 the
grid has an M8 mesh, M5 straps over cells and macros and the M1 and M2 rails
(Design Specification, section 8.5). The chip's grid must connect to every
strap, because the drop analysis takes each M9 pin shape as an ideal supply.

7.2 Consumption
---------------

The power of the sustained workload is listed below from run r12 (sign-off
power check, TT corner, functional mode, 31,495 ns of the testbench's
``workload`` run). The SRAM
power rests on the typical-only SRAM models, and the activity comes from a
simulation without cell delays, which leaves out glitch power, so every figure
is an estimate.

==============  ==========
Group           Power (mW)
==============  ==========
SRAM macros     78.8
sequential      4.1
combinational   2.7
clock tree      2.4
total           88.0
==============  ==========

7.3 Static Drop
---------------

The block spends the whole limit of 2.5% of the rail (15.75 mV on each net)
between its M9 pins and its cells (Design Specification, section 8.5). Any
drop in the chip's grid up to those pins adds to it, so the chip team must
share the limit out between the two levels.

The sign-off drop check of run r12 gives 5.41 mV (0.77% of 0.70 V) on VDD and
5.18 mV (0.74%) on VSS with the workload power and 4 mW for each SRAM. The
router's solver in the grade analysis reads each macro at its worst node and
gives more. Both solvers' figures on the layout of r12 are listed below as
they report them, in percent of the 0.70 V rail (grade analysis of r12 and the
sign-off ir check of r12). The SRAM figures rest on typical-only models, so
every figure is an estimate.

=======================  =================  ======  ======
SRAM power, each         Solver             VDD     VSS
=======================  =================  ======  ======
workload                 grade analysis     0.75%   0.77%
4 mW                     grade analysis     0.80%   0.89%
workload + 4 mW          grade analysis     1.31%   1.46%
workload + 4 mW          sign-off command   0.77%   0.74%
=======================  =================  ======  ======

With the SRAM power added the worst pin of the grade analysis lies on the odd
tuning bank. Release 1.0 read 3.54% and 4.12% there. Since then the Alloc-ID
and tuning banks have an M5 grid of their own and the M9 pins stand every
10.8 um (run r11).

8 Routing Layers
================

Signals and clocks of the block route on M2 to M7 (``MAX_ROUTING_LAYER`` M7),
and M1 carries only cell pins and rails. M8 and M9 hold only the supply mesh.
The layers are listed below with the routed length of the block's signal and
clock nets on each (r12 DEF, summed as the sign-off routing check sums them).

=====  ==========  =================================================  ===========
Layer  Direction   Use in the block                                   Routed (mm)
=====  ==========  =================================================  ===========
M1     vertical    cell pins, rails                                   0
M2     horizontal  signals, leaf clock nets, rails                    76.6
M3     vertical    signals, leaf clock nets                           170.4
M4     horizontal  signals, leaf clock nets, pins on vertical edges   102.8
M5     vertical    signals, leaf clock nets, pins on horizontal       116.6
                   edges, supply straps (0.12 um, pitch 5.4 um, and
                   1.8 um over the Alloc-ID and tuning banks)
M6     horizontal  signals, clock trunks                              54.2
M7     vertical    signals, clock trunks                              68.6
M8     horizontal  supply mesh, pairs of 0.64 um straps, pitch 10.8   0
M9     vertical    supply pins, pairs of 1.6 um straps, pitch 10.8    0
=====  ==========  =================================================  ===========

The 210 clock trunk nets route on M6 and M7 only, 8,065 um of wire at the
layer's width and double spacing with none of it left as taper (r12, clock
layer report), and a chip wire above them adds coupling that the block's SPEF
does not hold. Over the block the block's own metal leaves 8.88 um free
between the strap pairs of every 10.8 um on M8, 6.0 um of every 10.8 um on
M9, and all of the Pad layer (r12 DEF). The abstract LEF obstructs
every layer over the L, so the chip can use none of that space (section 9).

9 Known Weaknesses and Open Items
=================================

The weaknesses and open items that touch the chip are listed below.
``signoff/pending`` holds no open item at r12.

=============================  =========================================================
Item                           Figure and source
=============================  =========================================================
abstract LEF                   obstructs every layer from the wells to Pad over the
                               L, so a chip flow that reads it can route nothing
                               over the block, although M8, M9 and Pad have free
                               space there (section 8). The notch is free on every
                               layer, and ``clk_core`` and ``clk_reg`` are clock pins
                               (r12 views). ``make views`` adds the OVERLAP footprint
                               and the layer file that free the notch for placement
                               (section 2.2)
notch placement                ``check_placement`` of OpenROAD 26Q2 judges padding
                               against the block's whole box, in order of instance
                               name, so it refuses a notch cell whose name sorts
                               before the block instance's name (DPL-0011 on the
                               block). Its overlap check and the detailed placer keep
                               to the L. ``make check-abstract`` names its cell to
                               sort after the block, so it leaves that case out.
                               ``check_placement`` compares no block with another
                               block, so a hard PCS in the notch is not checked. A
                               tool that ignores OVERLAP takes the whole box
setup margin                   +142.5 ps at SS on the grant ready inputs with the
                               assumed 444.4 ps (r12, sign-off slack check)
hold margin                    +7.0 ps at FF on ``scan_in[8]`` with 0 ps of minimum
                               external delay (r12, sign-off slack check)
assumed budgets                40% of the period on the ready inputs, the frame pulse,
                               ``req_ready``, the resets and the test ports (section 3)
SRAM models                    typical only, so SRAM timing carries a 10% derate, and
                               SRAM timing, power and drop are estimates
timing models                  leave out the path exceptions that use ``-through`` or
                               ``-to``, so they are tighter than the block (r12 views)
constraint views               name register clock pins of the routed netlist as the
                               reference of every port delay, so they need that
                               netlist; a top timed with the timing models adds the
                               arrivals listed in each view's header (r12 views)
static drop                    0.77% (VDD) and 0.74% (VSS) by sign-off, 1.31% and
                               1.46% at the router's worst node, with 4 mW added for
                               each SRAM. The chip's own drop up to the M9 pins adds to
                               these (section 7.3)
test                           no capture timing, test patterns or fault coverage. The
                               shift simulation has no delays, so shift timing rests
                               on static timing alone (r12)
antenna, DRC, LVS              antennas not checked (the kit has no antenna rules).
                               DRC ran 258 rules on 114 of 570 windows of the die
                               with 0 violations; 51,976 markers in 15 rules that the
                               kit's stock blocks break too are not judged, and the
                               SRAMs are black boxes. LVS traced metal and vias to the
                               cell pins (0 shorts, 0 of 74,954 nets open) and
                               extracted no devices, because the kit has no LVS deck
                               (r12)
clock trunk spacing            the trunks route at double spacing, but sign-off's
                               routing check holds ruled nets to the LEF's spacing, and
                               no check measures the routed spacing (r12)
=============================  =========================================================

10 Release 1.2
==============

Release 1.2 is release 1.1 with the channel enables of CONTROL [19:16] and
the register port's accept condition after a core reset, added to the routed
layout as an ECO (Design Specification, section 9). The ECO keeps the ports,
pin shapes, pin order, outline, the places of all cells of release 1.1 and the
clock tree, which sign-off's ``frozen`` check compares with the release 1.1
final DEF, so sections 2 to 8 hold for release 1.2 apart from the figures
below. Its views stand in ``views/eco`` (Hand-off Views, section 1), and
``make eco-views`` at 07e5eca writes all of them into ``build/eco/views``. Figures marked
"r15" come from the report of the sign-off command on the ECO configuration
in run r15, or from the project's checks of that run, and figures marked
"r15 DEF" were read for this section from its final DEF. Release 1.2 is not
signed off yet (README, section 2).

10.1 Registers
--------------

The register map changes as listed below (Interface Specification, sections
7.2 and 7.5).

========  ============  ===========================================================
Address   Register      Change in release 1.2
========  ============  ===========================================================
0x0000    ID            reads 0x4753_0101; the low byte is the revision, 0x00 in
                        release 1.1
0x0004    CONTROL       [19:16] channel enables, bit 16 + c for channel c, reset
                        1111; the reset value of CONTROL is 0x000F_8001
========  ============  ===========================================================

A CONTROL write sets every field. Software written for release 1.1 that
writes a constant to CONTROL, such as 0x0000_8001, disables every channel on
release 1.2, so a driver must set [19:16] in every CONTROL write and can tell
the release from ID. The ``cfg_wdata[19:16]`` inputs, which release 1.1 left
unread, now have port buffers and carry the enables, and the chip must drive
them as the other write data bits.

After a core reset the register port waits for the core's access to end
before it takes a new request (Interface Specification, sections 7.1 and 8).
A write acknowledged just before a short core reset can run again after the
initialization sweep, and the next access is then acknowledged after it.

10.2 Figures
------------

The figures of release 1.2 that differ from release 1.1 are listed below, from
run r16, in which a clean checkout rebuilt both layouts and the whole sign-off
command passed on both, and its release run (record r16).

=========================  ==================  ==================
Figure                     Release 1.2         Release 1.1
=========================  ==================  ==================
setup slack, SS aged       +103.0 ps           +142.5 ps
hold slack, FF             +6.5 ps             +7.0 ps
power                      88.1 mW             88.0 mW
static drop                0.77%               0.77%
placed cells (sign-off)    73,286              72,348
clock skew (sign-off)      38.1 ps             39.2 ps
SLVT share                 3.97%               2.65%
scan flops on chains       8,315 and 29 spare  8,303
=========================  ==================  ==================

10.3 Spare Cells
----------------

The ECO places 29 groups of spare cells for later metal-only fixes (Design
Specification, section 9.4). Each group holds ``TIELOx1``, two ``INVx2``,
``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``,
``XOR2x2`` and ``SDFHx1``, all of the LVT flavour, named
``spare_<group>_tie`` and ``spare_<group>_0`` to ``spare_<group>_9`` in that
order after the tie cell. Every input is tied low by the group's tie cell,
every output is open, and the cells are ``dont_touch``. The spare flop's
clock is tied low too, so it is in no clock tree and no scan chain. A fix
that uses a spare disconnects its inputs from the tie net. A spare flop
put to use must join a chain: the project's scan flush and floorplan checks
pass a scan flop off the chains only while every input is on a tie net and
every output is open. The lowest
placement origin of each group's cells is listed below (DEF of r15 and r16,
whose placement is the same); a group
spans about 2 um by 2 um from it.

=====  ============  =====  ============  =====  ============
Group  x, y (um)     Group  x, y (um)     Group  x, y (um)   
=====  ============  =====  ============  =====  ============
0      48.2, 16.5    10     48.4, 80.2    20     176.4, 112.6
1      112.6, 16.7   11     112.4, 80.7   21     16.3, 144.4
2      144.2, 16.2   12     143.9, 80.7   22     80.4, 144.4
3      176.4, 16.7   13     176.4, 80.7   23     111.8, 144.4
4      240.0, 16.2   14     240.4, 80.2   24     176.5, 144.7
5      48.4, 48.3    15     16.4, 112.6   25     16.4, 176.6
6      112.4, 48.6   16     48.4, 112.6   26     80.4, 176.6
7      144.2, 48.3   17     80.4, 112.3   27     112.3, 176.6
8      176.4, 48.6   18     112.4, 112.6  28     176.4, 176.6
9      240.2, 47.2   19     144.8, 112.6
=====  ============  =====  ============  =====  ============

11 Release 1.3
==============

Release 1.3 moves the channel enables of release 1.2 into a register of their
own, CHANNEL_EN, as a metal-only change on the release 1.2 layout (Design
Specification, section 10). Every cell, its place and the fill are those of
release 1.2, and so are the ports, pin shapes, pin order, outline and clock
tree, which sign-off's ``frozen`` check compares with the release 1.2 final
DEF, so sections 2 to 8 and 10 hold for release 1.3 apart from the figures
below. Its views stand in ``views/metal`` (Hand-off Views, section 1), and
``make metal-views`` at 07e5eca writes them into ``build/metal/views``. The abstract is
the same file as that of releases 1.1 and 1.2.

11.1 Registers and Software
---------------------------

The register map changes as listed below (Interface Specification, sections
7.2, 7.3 and 7.5).

========  ============  ===========================================================
Address   Register      Change in release 1.3
========  ============  ===========================================================
0x0000    ID            reads 0x4753_0102
0x0004    CONTROL       [19:16] read the enables; a CONTROL write leaves them
0x000C    CHANNEL_EN    new: [19:16] channel enables, bit 16 + c for channel c,
                        reset 1111, other bits read 0; no longer unmapped
========  ============  ===========================================================

Software written for release 1.1, which writes a constant such as 0x0000_8001
to CONTROL, keeps every channel enabled on release 1.3. A driver that controls
the enables reads the revision in the low byte of ID and writes them to
CONTROL [19:16] on revision 0x01 (release 1.2) and to CHANNEL_EN on revision
0x02 (release 1.3); revision 0x00 (release 1.1) has none. A release 1.2 driver
on release 1.3 cannot disable a channel: its writes to CONTROL [19:16] are
ignored, and a read of CONTROL shows the enables as CHANNEL_EN holds them.
The enables keep every rule of release 1.2 (Interface Specification, section
7.5), with CHANNEL_EN in place of CONTROL.

11.2 Masks
----------

The mask-change report (``make mask-diff`` at 07e5eca, ``scripts/mask_diff.py``) XORs
every layer of the release 1.3 GDS against release 1.2's, across the whole
hierarchy, and fails if a layer outside the fix's layers, M1 to M5 and V1 to
V4, differs. The layers that differ, and so the masks to be made again, are
listed below (run r17). Every other layer of the 43 in the two files,
base layers, M1, V5 to V9, M6 to M9, pins and labels among them, is equal.

=========  =====  =====================
Layer      GDS    XOR area (um2)
=========  =====  =====================
V1         21/0   0.015
M2         20/0   0.358
V2         25/0   0.030
M3         30/0   1.136
V3         35/0   0.022
M4         40/0   3.159
V4         45/0   0.023
M5         50/0   3.282
=========  =====  =====================

Eight masks are made again: V1 to V4 and M2 to M5. M1 is unchanged, because
the router reached the pins from M2.

11.3 Figures
------------

The figures of release 1.3 are those of release 1.2 (section 10.2) apart from
the ones below, from run r17.

=========================  ==================  ==================
Figure                     Release 1.3         Release 1.2
=========================  ==================  ==================
setup slack, SS aged       +103.0 ps           +103.0 ps
power                      88.12 mW            88.12 mW
wire length (sign-off)     624,192 um          623,984 um
synthesized cells          58,554              58,621
spare cells used           6 (group 16)        0
nets routed anew           16                  4,692
=========================  ==================  ==================

The worst setup path is release 1.2's, from ``u_fetch.b_candidate[19]`` to an
address input of the channel 3 bitmap bank. The synthesized netlist of the
patched sources has 67 cells fewer than release 1.2's, but the layout keeps
every cell of release 1.2; the equivalence check proves that the layout's
netlist with the gate change equals it.

12 Release 1.4
==============

Release 1.4 mends three faults of release 1.3 at the ports, in the RTL
(Interface Specification, sections 2.1, 5.5 and 7.4), and is laid out anew
from the same outline, pin, macro, power grid, clock and repair scripts as
release 1.1 (run r18). The outline, the pins and their order, the macro
places and the power grid are those of sections 2 to 8. Cell places, routing
and every mask are new, and the layout holds no spare cells. Its views stand
in ``views/`` (Hand-off Views, section 1), and ``make views`` writes them into
``build/views``.

12.1 Registers and Software
---------------------------

ID reads 0x4753_0103 (revision 0x03). The register map and the channel
enables are those of release 1.3 (section 11.1). A DBRu and a feedback word of
one Alloc-ID are applied in their order at the ports, so a PCS that sends a
burst's DBRu right after its feedback word, as the Interface Specification,
section 4 asks, is granted the report in full. ``req_ready`` can stay 0 for a
few cycles more while a DBRu waits for earlier feedback of its Alloc-ID. The
block takes one feedback word a slot on every channel whatever else waits, and
LOST_COUNT counts only words that come faster. Drivers need no change.

12.2 Views
----------

The abstract gives the L as its placement footprint with two OVERLAP
rectangles, and ``grant_scheduler_overlap.lef`` defines the OVERLAP layer,
which the chip's technology LEF must hold before the abstract is read
(section 2.2). Scan patterns must be generated again for the new netlist:
8,481 scan flops on 9 chains (r18, ``make scan-flush``).

12.3 Figures
------------

The figures of release 1.4 are listed below beside those of release 1.1, from
the sign-off command and the project's checks of run r18.

=========================  ==================  ==================
Figure                     Release 1.4         Release 1.1
=========================  ==================  ==================
setup slack, SS aged       +69.8 ps            +142.5 ps
hold slack, FF             +2.5 ps             +7.0 ps
power                      88.17 mW            88.0 mW
static drop (sign-off)     0.77%               0.77%
placed cells (sign-off)    74,507              72,348
synthesized cells          60,272              not listed here
clock skew (sign-off)      35.6 ps             39.2 ps
port-register skew         15.3 ps             not listed here
SLVT share                 1.66%               2.65%
scan flops on chains       8,481               8,303
wire length (sign-off)     602,795 um          not listed here
=========================  ==================  ==================

The worst setup path at SS runs from ``gnt3_ready`` to the clock gate of a
channel 3 grant queue entry, and the next, +74.7 ps, inside the grant unit
from a voided-word flag to a retune flag; release 1.4 changes neither unit.
The worst hold path at FF runs from ``scan_in[8]``, with no minimum input
delay, to ``u_cfg_bridge.cfg_rdata[19]``; that of release 1.1 also starts at
``scan_in[8]`` (section 3).

13 Release 1.5
==============

Release 1.5 mends two faults of release 1.4 in the RTL (Interface
Specification, sections 5.1, 5.3, 6 and 7.4) and is laid out anew from the
same outline, pin, macro, power grid and repair scripts (run r19). The clock
tree step now moves every cell on a clock trunk net out of the rows of the M8
strap pairs before its detailed placement (Design Specification, section 8).
The outline, the pins and their order, the macro places and the power grid
are those of sections 2 to 8. Cell places, routing and every mask are new,
and the layout holds no spare cells. The abstract is release 1.4's file, byte
for byte, and the other views stand in ``views/`` (Hand-off Views, section 1).

13.1 Registers and Software
---------------------------

ID reads 0x4753_0104 (revision 0x04). The register map and the channel
enables are those of release 1.4 (section 12.1). Under line-rate feedback and
an Alloc-ID that fits nowhere, DBRus and drop credits again get the updates
that feedback leaves, so ``req_ready`` no longer stays 0 until the feedback
stops. After a frame close an ONU's first grant carries the retune flag and
its later grants follow the usual rule, so no tuning time is lost behind its
own grants. A closed frame reopens only after the dropped grants have left
their queues, which under heavy feedback can be later than about 1,600
cycles after its pulse. Drivers need no change.

13.2 Views
----------

The timing models and mode constraints are new; their checksums are listed
in the Hand-off Views, section 1. Scan patterns must be generated again for
the new netlist: 8,579 scan flops on 9 chains (r19, ``make scan-flush``).

13.3 Figures
------------

The figures of release 1.5 are listed below beside those of release 1.4, from
the sign-off command and the project's checks of runs r19 and r18.

=========================  ==================  ==================
Figure                     Release 1.5         Release 1.4
=========================  ==================  ==================
setup slack, SS aged       +60.5 ps            +69.8 ps
hold slack, FF             +7.4 ps             +2.5 ps
power                      88.28 mW            88.17 mW
static drop (sign-off)     0.77%               0.77%
placed cells (sign-off)    73,199              74,507
synthesized cells          61,435              60,272
clock skew (sign-off)      29.5 ps             35.6 ps
port-register skew         16.1 ps             15.3 ps
SLVT share                 1.25%               1.66%
scan flops on chains       8,579               8,481
wire length (sign-off)     609,800 um          602,795 um
=========================  ==================  ==================

The worst setup path at SS runs from ``gnt_frame_start`` to a full bit of the
window fetch, and the worst hold path at FF from ``cfg_write`` to
``u_cfg_bridge.hold_write``. The worst grant-ready
endpoint of the interface report, +53.5 ps, is a close count of a grant
queue (``u_grant.entry_age``), which release 1.5 adds.
