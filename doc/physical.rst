.. ----------------------------------------------------------------------------
.. physical.rst
.. Physical plan of the Taupo-DTM hard macro
.. ----------------------------------------------------------------------------

==================================
Taupo-DTM Physical Implementation
==================================

1. Outline
==========

1.1 Area
--------

Taupo-DTM is one flat ASAP7 block. Its outline is a rectangle with the long
side west to east, along the pixel flow, sized for 56% utilization at the
start of global placement. Utilization counts every instance over the core
area: the standard cells with every flip-flop already a scan flip-flop, the
well taps and end caps, and the SRAMs, which are ``2 x NUM_WINDOWS`` curve
tables and the metadata SRAM. The area that sets the outline at the current
RTL (``NUM_WINDOWS = 2``) is given below.

=============================================  ==============
Item                                           Area (um2)
=============================================  ==============
Synthesized standard cells (82,981 cells)      10,602.4
Scan growth, 8,426 DFFHQN to SDFH              614.3
Taps and end caps (3,506 cells)                102.2
Four fakeram7_256x34, one fakeram7_128x64      1,861.4
Total                                          13,180.3
Core at 56%                                    23,536.3
=============================================  ==============

The scan growth is 0.0729 um2 a flop, the difference between SDFHx1
(1.35 um wide) and DFFHQNx1 (1.08 um). The table gives the netlist of the
RTL freeze, from which the outline below was solved. The outline is fixed
from the freeze on: ``CORE_SIZE`` (194.616 x 120.960 um) holds it, and the
floorplan stage solves it from the synthesized netlist only when that
setting is empty. Run 07 still solved it, and the netlist after the change
that followed the freeze (83,196 cells, 10,624.7 um2) made the core four
sites (0.216 um) wider. With ``CORE_SIZE`` the same netlist starts at
56.08%. The stage writes its outline and figures to
``reports/floorplan.json``.

1.2 Core and die
----------------

The core height is rounded to a multiple of 2.16 um, which is a whole number
of rows (0.27 um) and of M4 tracks (0.048 um). An SRAM placed flush with the
north or the south core edge then has its pins on M4 tracks. The height is
taken near the square root of the area over the aspect ratio of 1.6, and the
width, a multiple of 0.216 um, takes up the remaining area. The taps depend
on the outline, so the outline is solved twice, the second time with the tap
area of the first. The die adds a margin of 2.16 um on every side for the
pins. The outline solved at the RTL freeze, and held since, is given below.

=====================  ==========================
Quantity               Value
=====================  ==========================
Core                   194.616 x 120.960 um
Aspect ratio           1.609
Die                    198.936 x 125.280 um
Utilization at start   55.99%
=====================  ==========================

2. SRAM placement
=================

2.1 Positions
-------------

Lane 0 computes the even pixel in the north half of the block and lane 1 the
odd pixel in the south half. Each lane's curve tables stand in one row, lane
0 flush with the north core edge and lane 1 flush with the south edge. A row
runs from 28% to 62% of the core width from the west edge, with the first
table's west edge at 28%, the last table's east edge at 62% and the others
spread evenly between them. The metadata SRAM stands flush with the north
edge, its west edge at 9% of the width, in the western third beside the
packet decoder and the curve builder. The SRAMs are listed below.

=========================================  ===============  =============  ======  =====
Instance                                   Macro            Size (um)      Orient  Edge
=========================================  ===============  =============  ======  =====
``u_pixel_pipe/u_lane_0/u_table_w/u_ram``  fakeram7_256x34  8.93 x 42.00   MY      north
``u_pixel_pipe/u_lane_1/u_table_w/u_ram``  fakeram7_256x34  8.93 x 42.00   MY      south
``u_meta_ram/u_ram``                       fakeram7_128x64  16.72 x 21.60  MY      north
=========================================  ===============  =============  ======  =====

Every SRAM has its signal pins on its west side in the kit's view, and every
one is mirrored about the y axis (MY) so that the pins face east, towards
the read registers and the interpolation logic. No SRAM is turned by 90
degrees. The flow finds the SRAMs by their master and reads the lane and
window from the instance name (``u_table_w``, or the index of a generate
block around the table), so it follows the netlist's hierarchy separator and
``NUM_WINDOWS``. There are ``NUM_WINDOWS`` tables in each row. The x origins
lie on the 0.054 um site grid and the y origins on the M4 track grid.

2.2 Pin channels
----------------

Each SRAM has its own pin channel between its pin edge and the next SRAM to
the east. A curve table has 79 signal pins at a pitch of 0.528 um on M4 along
its 42 um side. The channel holds the 34 read registers that capture
``rd_out`` in the cycle after the read, and the hold buffers on the 43 data,
address and write inputs. The SRAM views ask for 50 ps of hold at every
corner, so up to five buffers an input are allowed for. The cell and routing
needs of one channel are derived below.

=====================================================  ==========
Need                                                   Width (um)
=====================================================  ==========
34 SDFHx1 and 215 BUFx2, 104 um of row over 155 rows   0.67
The same at half density                               1.35
Two M3 tracks a pin for the escape, 79 x 2 x 0.036 um  5.69
Row halo at the pin edge                               1.08
Channel minimum, routing and halo                      6.8
=====================================================  ==========

The routing need sets the minimum of 6.8 um. At the current outline each
curve table has 48.2 um, and the metadata SRAM 20.3 um. A soft
blockage 3.24 um wide along each pin edge keeps the global placer's logic
out of the pin escape, while the legalizer and the hold buffers inserted
after the clock tree may still use it. Rows stop 1.08 um from an SRAM's sides
and 0.54 um from its top and bottom.

3. Pins
=======

Pins lie on the die edge, 0.24 um long, on M4 for the west and east edges
and on M5 for the south edge, each on a routing track. The north edge has no
pins. The order along each edge is given below.

=======  =====  ===========================================================================
Edge     Layer  Order
=======  =====  ===========================================================================
west     M4     north to south: ``s_axis_tdata[0]`` to ``[47]``, ``s_axis_tvalid``,
                ``s_axis_tready``, ``s_axis_tuser[0]``, ``s_axis_tuser[1]``,
                ``s_axis_tlast``, ``s_axis_tdata[48]`` to ``[95]``
east     M4     north to south: ``m_axis_tdata[0]`` to ``[47]``, ``m_axis_tvalid``,
                ``m_axis_tready``, ``m_axis_tuser``, ``m_axis_tlast``,
                ``m_axis_tdata[48]`` to ``[95]``
south    M5     ``scan_in[i]`` at (i + 0.3)/8 and ``scan_out[i]`` at (i + 0.7)/8 of the
                width, ``scan_en`` at 23.5% and ``core_rst_n`` at 25%, ``core_clk``
                at mid-width or in the nearest pin channel of the south row
=======  =====  ===========================================================================

Pixel 0 (bits 47:0) enters and leaves in the north half beside lane 0, and
pixel 1 in the south half beside lane 1. The pins of a bus are spread evenly
over the core height, in bit order. Every switching port gets a BUFx2 beside
its pin after global placement.

4. Power grid
=============

4.1 Block grid
--------------

The block has one supply pair, VDD and VSS. The standard cells get rails on
M1 and M2 along the rows, and the block has straps on M5, M6 and M7 that
cross every SRAM. The SRAM supply pins are M4 bars across the macro, which
the M5 straps reach by V4 vias. The grid is given below.

=====  ==========  ==========  ===============  ======  ====================
Layer  Direction   Width (um)  Pitch (um)       Offset  Use
=====  ==========  ==========  ===============  ======  ====================
M1     horizontal  0.018       0.54             rows    cell rails
M2     horizontal  0.018       0.54             rows    cell rails
M5     vertical    0.120       5.4 a pair       0.300   over cells and SRAMs
M6     horizontal  0.288       5.4 a pair       0.513   over cells and SRAMs
M7     vertical    0.544       6.912 a net      1.0     block supply pins
=====  ==========  ==========  ===============  ======  ====================

VDD and VSS alternate on M7 every half pitch, so each 8.93 um wide curve table
lies under at least one strap of each net. The vias between the M6 and M7
straps are placed with a cut pitch of 0.34 um by 0.08 um, because pdngen's
default packs V6 cuts 34 nm apart where the rule deck asks for 45 nm. The M7
straps are the block's supply pins. M8 and M9 belong to the chip and carry
nothing of the block.

4.2 Chip straps for static IR drop
----------------------------------

The chip's M8 grid lands on the block's M7 straps. Static IR drop is computed
with the block fed only where a chip M8 strap crosses an M7 strap of the same
net. The chip is assumed to run horizontal M8 straps for VDD and for VSS at a
pitch of 30 um for each net, VDD on the lines 7.5 um + 30 k um and VSS on
the lines 22.5 um + 30 k um above the die's south edge. Every crossing of
such a line with an M7 strap of the same net is one feed point. The limit is
2% of the supply on each net, with 1.5 mW in each fakeram7_256x34 and 1.0 mW
in the fakeram7_128x64.

5. Clock
========

5.1 Tree
--------

``core_clk`` enters on the south edge and is the only clock. Fourteen
integrated clock gates (ICGx1 behind ``dtm_clock_gate``, test enable on
``scan_en``) stop the lanes, the builder, the decoder and the stream
registers. The four curve SRAMs share one of them, enabled by the lane
advance, a builder write or reset. Twenty-six registers and the metadata
SRAM run on the free clock.

The tree is built by the tree builder with LVT buffers (BUFx4 to BUFx12f,
BUFx16f at the root), leaves of at most 20 sinks within 25 um, and the wire
model of M5, on which the trunk is routed. The platform models every wire at
the resistance of the lower layers, about 2.7 times that of M5, which gives a
tree with too many levels. The flip-flops stay RVT. Clock nets are routed on
M4 to M7.

The builder treats the clock gates as sinks of one tree from the port and
builds a tree below each gate. It treats any buffer on the clock the same
way: it reaches the buffer from the root through its buffered tree and
balances the buffer's branch against the others. Before the tree is built,
the flow therefore puts buffers of its own where a sink or a long wire
would otherwise hang on one driver:

1. Each SRAM clock pin (25 fF, about fifty register clock pins) gets a
   BUFx12f at the pin. Left as sinks, the metadata SRAM went on a macro tree
   of its own and was clocked early, and each pair of curve SRAMs, 57 um
   apart, shared one buffer with up to 137 ps at their pins at SS.
2. Each clock gate becomes an ICGx4 with a BUFx16f beside its output. The
   builder puts the root of a gate's branch at the centre of its registers,
   and the ICGx1 driving that wire showed 248 ps at the lane gate's output
   at SS.
3. The 26 free-running registers sit at the west and east port channels and
   at the reset synchronizer. Left on the port net they got two leaf nets
   that each spanned the die, with 116 ps at their clock pins at TT in
   run 06, and about 200 ps at SS at the inputs of the leaf buffers added
   in run 07. They are grouped by place (a register joins a group whose
   first member lies within 25 um, Manhattan), and each group gets a buffer
   at its centre, BUFx8 for more than six registers and BUFx6f otherwise.
4. A BUFx16f at the clock pin drives the tree. Driven from the pin, the
   tree's root buffer at the centre of the core saw 137 ps at its input at
   SS.

After the tree, a register can hang on a trunk net beside the buffers
that feed the leaves. In run 09 one lane register sat on a level-4 buffer
of the lane gate's tree and was clocked a whole leaf stage before the next
register (308 ps against 333 ps at SS, routed), which alone set the skew
at every corner. Every register clock pin on a net that also drives clock
buffers is therefore moved to the nearest leaf buffer below that same net
(a buffer whose loads are all sinks), so it keeps its clock gate. On run
09's placed block this moved that one register, 7.5 um, and the range of
register arrivals in the placement estimate at SS fell from 60.1 ps to
50.0 ps. In run 10, the first full run with this step, it again moved
that one register, and the routed skew was 39.6 ps at SS, 39.4 ps at TT
and 39.1 ps at FF (69.4, 51.3 and 45.0 ps in run 09).

After the tree, the latency balancer's delay chains leave some branches
late, since branches that share a padded trunk take its full delay (the
output register's gate sat behind the seven delay buffers of the east port
registers and was clocked 80 ps after the mean). Starting from the latest
sink, the first delay buffer above it is removed where every sink below that
buffer arrives after the mean, and otherwise the sink's branch is moved to
that buffer's input, provided the buffer's driver lies within 60 um (a move
onto a farther driver left 79 ps at the moved input at SS). This repeats,
one stage at a time, until every register and SRAM clock pin that still has
a delay buffer above it is within 10 ps of the mean arrival of the
registers at SS. This
also places the port registers on the free clock (``s_axis_tready`` among
them) near the mean arrival, against which the port budgets count.

Every pin of the clock network, from the port through the buffers and the
clock gates' inputs to the register and SRAM clock pins, must meet a
transition of 60 ps at TT, the limit at the clock pins, and 90 ps at SS. The
SS figure is the TT limit scaled by the ratio of a clock buffer's output
transition at SS to that at TT under the same load and input slew, which is
1.48 to 1.50 for BUFx8 in LVT over the Liberty tables' loads.

5.2 Skew and insertion delay
----------------------------

``flow/scripts/clock_report.tcl`` measures the arrival at every register
clock pin and at every SRAM clock pin, and the transition at every pin of
the clock network, one corner per session (SS, TT and FF). It fails when the
skew between registers exceeds 60 ps, when an SRAM's arrival lies more than
40 ps from the mean of the registers, or when a clock transition exceeds the
limit of section 5.1 at SS or TT. Two planted faults must be refused: the
weakest buffer on the metadata SRAM's clock, and the free-running group
buffer farthest from the clock pin fed straight from the port net, timed
with the placement estimate because the new wire is not routed. The figures of the final layout
are in the run records.

6. Layers
=========

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 carries cell pins
and rails only. The SRAMs obstruct M1 to M4, so signals cross them on M5 to
M7. The block uses nothing above M7, and the floorplan check holds the pins,
the grid and the flow settings to that.

7. Scan chains
==============

7.1 Swap and stitch
-------------------

Synthesis maps every flip-flop to DFFHQNx1, with DFFHQx4 kept out because it
has no scan twin. After the power grid, each DFFHQN is rebuilt as SDFH of the
same drive and flavour, with D, CLK and QN on the same nets and SE on
``scan_en``. No flop has an asynchronous reset, so none needs a bypass.

After global placement the flops are split by x into eight chains of
near-equal length, one an eighth of the flops. A chain climbs the west half
of its share and comes back down the east half, walking the rows in bands of
2.16 um in alternate directions, so that it starts near ``scan_in[i]`` and
ends near ``scan_out[i]``. A 2-opt pass over a window of 60 flops then
removes most of the long hops that sparse bands leave. At the current RTL
the chains hold 1,068 or 1,069 flops, the 8,426 flops of the logic and the
122 spare flops of section 12, with 10.7 mm of wire between flops and no
hop longer than 27 um. The tie cell that held ``scan_out[i]`` low in the
RTL is removed, and the last flop's QN drives the port. SDFH has only QN, so
every stage inverts the shifted data. There is one clock, so no chain needs a
lockup latch. The order of every chain is written to
``results/scan_chains.txt`` for the shift simulation.

7.2 Stitch length
-----------------

The stitch length of a chain is the sum of the Manhattan distances from the
``scan_in[i]`` pin through the centres of its flops, in shift order, to the
``scan_out[i]`` pin. Its bound follows from the core area A, the number of
scan flops F and the number of chains C. A chain serves about a = A/C of the
core and holds n = F/C flops. With the flops spread evenly, a path that walks
that area in bands of height h, in alternate directions, runs the width of
every band once, a/h in all, and moves on average h/3 across its band from
one flop to the next, n h/3 in all. The sum is least for h = sqrt(3a/n),
where the expected length is::

   L = 2 sqrt(a n / 3) = (2 / C) sqrt(A F / 3)

The chains take equal numbers of flops rather than equal areas, so a share
over sparse logic is wider than A/C, and L grows with the square root of the
share's area. The bound is 1.5 L, which allows for a share of twice the mean
area (1.41 L) and for the pins at both ends. A chain in any order that
ignores placement moves about a third of its share's width and height on
every hop, about 48 um or 51 mm a chain, and exceeds the bound many times
over. The figures at the current outline and flop count are given below.

=========================================  ==============
Quantity                                   Value
=========================================  ==============
Core area A                                23,540.8 um2
Scan flops F                               8,548
Chains C                                   8
Area a chain serves, a = A/C               2,942.6 um2
Flops a chain, n = F/C                     1,068.5
Band height at the least length            2.87 um
Expected length L                          2,047 um
Bound, 1.5 L                               3,071 um
=========================================  ==============

The floorplan check traces every chain in the database from ``scan_in[i]``
through each flop's SI pin and QN output, and through any buffer or inverter
between them, to ``scan_out[i]``. It holds exactly eight chains covering
every scan flop, lengths within one flop of each other, both scan pins of
every chain on the south edge, and every chain's stitch length under the
bound, which it computes from the database that it reads. In CI the check
reads the block after scan stitching, and in ``make signoff`` the block
after detailed placement. The lengths measured on both at the current RTL
are given below, with the width of each chain's share (the x range of its
flops after stitching, 24.1 um on average) and the spare flops it holds.

=====  ======  ======  ==========  ====================  =============================
Chain  Flops   Spares  Share (um)  After stitching (um)  After detailed placement (um)
=====  ======  ======  ==========  ====================  =============================
0      1,068   0       17.2        1,374                 1,389
1      1,069   22      20.6        1,438                 1,471
2      1,068   16      17.4        1,322                 1,360
3      1,069   6       20.2        1,289                 1,349
4      1,068   16      19.7        1,346                 1,407
5      1,069   18      29.3        1,461                 1,514
6      1,068   28      29.8        1,390                 1,455
7      1,069   16      38.9        1,451                 1,512
=====  ======  ======  ==========  ====================  =============================

Every chain lies at 0.42 to 0.49 of the bound, and at 0.63 to 0.74 of L.
The flops gather in the logic they belong to, which shortens the bands
against the even spread that L assumes. Detailed placement and the repair
buffers add 15 to 65 um a chain. Chain 0 holds no spare flop, because its
share lies in the west port channel, which has no spare cells.

8. Threshold voltage mix
========================

Synthesis maps with RVT, LVT and SLVT cells. RVT is named first and so gives
the flip-flops, ties, taps and the port buffers. ABC takes SLVT wherever it
is faster, also far off the critical paths, so the repair stage moves the
SLVT cells with the most setup slack to LVT, which has the same footprint,
until SLVT is down to 22% of the logic cells. A cell whose slack has fallen
below 100 ps by its turn stays SLVT. SLVT may be at most 28% of the logic
cells and RVT must be at least 30%, counting neither taps nor SRAMs.
``flow/scripts/vt_mix.tcl`` counts the cells of a database by flavour and
fails when either limit is missed.

9. Flow
=======

Synthesis runs in ORFS with ``flow/config.mk``. The later stages are the
project's own OpenROAD scripts, each saving a database, with the slow (SS)
and fast (FF) corners loaded from the start. The stages are given below.

==================  ===============================  =============================================
Stage               Script                           Result
==================  ===============================  =============================================
synthesis           ORFS ``make synth``              ``results/1_synth.v``
floorplan           ``floorplan.tcl``                ``results/2_1_floorplan.odb``
power grid          ``pdn.tcl``                      ``results/2_2_pdn.odb``
scan swap           ``scan_swap.tcl``                ``results/2_3_scan.odb``
global placement    ``global_place.tcl``             ``results/3_1_global_place.odb``
spare cells         ``spares.tcl``                   ``results/3_1_spares.odb``
scan stitch         ``scan_stitch.tcl``              ``results/3_2_scan_stitch.odb``
repair              ``repair_design.tcl``            ``results/3_3_repair.odb``
detailed placement  ``detail_place.tcl``             ``results/3_4_detail_place.odb``
report              ``report.tcl``                   ``reports/`` and ``placed.png``
clock tree          ``cts.tcl``                      ``results/4_1_cts.odb``
global route        ``global_route.tcl``             ``results/5_1_grt.odb``
detailed route      ``detail_route.tcl``             ``results/5_2_route.odb``
ECO                 ``eco.tcl``                      ``results/5_3_eco.odb``
final               ``final.tcl``                    ``results/6_final.odb``, ``.def``, ``.v``
GDS                 KLayout, ORFS ``def2stream.py``  ``results/6_final.gds``
leakage recovery    ``recover.tcl``                  ``results/7_recovered.odb``, ``.def``, ``.v``
GDS                 KLayout, ORFS ``def2stream.py``  ``results/7_recovered.gds``
==================  ===============================  =============================================

Placement and repair read ``constraints/flow.sdc``, which is the functional
mode with ``scan_en`` free, so that the scan paths and the ``scan_en``
fan-out are repaired too. It gives ``scan_en`` three cycles for setup, still
less than its shift budget, and a fanout limit of 24, so that the resizer
builds trees rather than chains of repeaters on the high-fanout nets. Once
synthesis is done, the scan flops and clock gates may be resized. The report
times the placed block with ``constraints/func.sdc`` and runs a trial global
route for congestion.

From the clock tree on, the stages read ``constraints/flow.sdc`` again with
``::clock_tree_built`` set, so that the port delays count from the mean
arrival of the built tree. The clock tree stage repairs setup with a margin
of 10 ps and hold with a margin of 12 ps at both corners. Global route runs
with the platform's 25% adjustment on every layer, then repairs slew, setup
(5 ps margin) and hold (10 ps margin) against routed estimates with the
global route kept up to date. Hold is repaired there to 16 ps: with 10 ps
(runs 05 and 06) the worst hop came out at -0.9 ps after detailed routing,
6.5 ps of the margin lost to legalization and the incremental route, and the
rest to the routed wires. Detailed route runs for at most 64 iterations.
Every OpenROAD stage runs with ``NUM_CORES`` threads, 12 by default, since
the router's result depends on the thread count.

9.1 Repeatability
-----------------

A clean rebuild of release 1.0 (commit 521b6e0) with an empty build folder
on a second machine of the same kind, at the default 12 threads, gave the
global route figures of run 10 (17.24% congestion, 867 hold buffers, setup
+10.23 ps and +8.16 ps at the two corners), and a different detailed route:
22,040, 2,669, 1,934, 49, 3, 3 and 0 violations in its iterations against
run 10's 22,080, 2,705, 1,894, 43, 3, 3 and 0. From there the ECO changed
108 cells against 83, and the signed-off figures moved within the record
check's tolerance (2% of each figure, 2% of the period for a slack):
setup +41.15 ps against +46.0 ps on the base block, hold +4.30 ps against
+3.9 ps. The LEF abstract differed only in its first line, which then
named the database's hash. The three timing models differed in 25 to 46
entries, by up to 2 ps, beyond the 1% or 0.5 ps of ``[[rebuilt]]``.

On one machine the detailed route does repeat. Run 12 routed run 10's
global-routed database again at 12 threads and gave the same violations in
every iteration and a routed database bit-identical to run 10's. The
clock tree stage does not always repeat, however. In run 13, a clean
rebuild on the machine of run 12, every database up to detailed placement
was bit-identical to run 10's, and so was the clock tree stage's log up to
its last mirroring pass, which started from the same 291,820.4 um of
wire length and mirrored 23,412 cells against run 10's 23,407. From there
the global route's figures differed by 0.04 ps of hold slack and 1.6 um of
wire length, and the detailed route gave 22,041, 2,743, 1,935, 29, 3, 3
and 0 violations in its iterations. The mirroring pass alone, run twice on
one database, gave the same result both times, so the cause within the
clock tree stage was not found.

A clean rebuild therefore repeats exactly everything up to and including
detailed placement, and the LEF abstract, whose first line now names the
generator and the source stage and no hash. From the clock tree on, the
routed block and every figure read from it repeat only within the record
check's tolerance, even on one machine, and the timing models are built
with the block and not committed (Taupo-DTM Integration Datasheet,
section 7). The detailed router itself is deterministic at a fixed thread
count from a given global route on one machine.

Runs 17 and 19, clean builds of the spare-cell flow at 12 threads on two
machines of the same kind, gave the same slack up to global route (setup
+19.83 ps, hold +8.67 ps), and different detailed routes: 22,117, 2,816,
1,851, 29, 3, 3 and 0 violations in run 17 against 22,138, 2,771, 1,971,
31, 4, 4 and 0 in run 19. Whether their global-routed databases were
bit-identical was not compared, since run 17's build folder was lost with
its machine. Run 20 changed the constraints, so its placement and routes
differ from global placement on and are no repeat.

10. ECO and final views
=======================

Routed timing is read from a SPEF that a child session extracts with the
platform's rules and that is read for each corner. Extraction inside a
session with both corners loaded leaves the wire loads off the slow corner,
and it drops the router's patches from a database that is written later.

The ECO stage (``ECO_REPAIR=1``, the default) works on the routed block as
an incremental round. The incremental global route is started, with the
global route stage's 25% adjustment, before the first edit. Setup misses
are then repaired, and hold is repaired when the routed block's worst hold
slack is under ``ECO_HOLD_FLOOR``, to ``ECO_HOLD_MARGIN``, in up to four
passes (section 10.2). Cells that existed before are locked while the new
and resized ones are legalized. The wires of each net whose pins changed
or moved are removed, and the incremental global route gives those nets
new guides. The stage then writes the legalized block and routes it in a
child session (``flow/scripts/eco_route.tcl``), whose detailed router
routes the guided nets around the wires that stay. Where the router stops
on a pin without an access point (DRT-1231), the child names the pins,
read from a copy of the router's output, since the Tcl error carries only
the message number; the stage removes the wires of every net on those
pins' cells and routes again, up to three attempts. If the round stops for
another reason or leaves violations, every signal wire is removed and a
child session routes the block again from a fresh global route. With
nothing to repair the block passes unchanged, and ``ECO_REPAIR=0`` passes
it through in any case, with its timing reported. The stage writes the
cells added, resized and moved, the nets rerouted, the attempts, the pins
that stopped the router, the route time and the slack before the repair,
after it and after the route to ``reports/5_3_eco.json``.

Each detailed route has a session of its own because a route run in the
session of one that stopped does not start afresh: in run 16 the full
reroute that followed the stopped round in the same session ended with the
same 140 violations as the round. The round keeps the wires of every
untouched net, but the router still finds access points for every pin and
passes over every tile in its first iteration, and it holds about 25 GB,
on 3 threads as on 12. Only one detailed route of the block fits on the
build machine at a time; in run 17 a second build's detailed route beside
the ECO's ran the machine out of memory and stopped both. The ECO routes
of runs 13, 16, 17 and 19 are compared below.

=========================  =============  ==============  ===============  ===============
Figure                     Run 13         Run 16          Run 17           Run 19
=========================  =============  ==============  ===============  ===============
Hold at FF before and      -0.8 /         +1.9 /          +0.9 /           +1.0 /
after repair (ps)          +10.0          +14.0           +14.0            +14.0
Cells added                108            300             318              298
Nets with wires removed    every signal   598             634              594, then 5
Route sessions             one, full      one,            child sessions   child sessions
                                          incremental,    (``eco_route``)  (``eco_route``)
                                          then full
First attempt              full, clean    341 and 140     DRT-1231 on an   401 and 138,
                           in 27 min      violations,     SE pin in pin    then DRT-1231
                                          then DRT-1231   access, 53 s     on the same pin
Second attempt             --             full in the     5 nets cleared;  5 nets cleared;
                                          same session:   400 and 144,     419, 141, 135,
                                          140             then stopped     3, 0: clean
                                          violations      by memory
Fallback                   --             --              full, clean,     not needed
                                                          44 min on 8
                                                          threads
Route time                 27 min         --              44 min (full)    50.5 min (both
                                                                           attempts)
Hold at FF after route     +4.1 ps        --              +11.23 ps        +12.05 ps
=========================  =============  ==============  ===============  ===============

In run 16 the round stopped in its third iteration with DRT-1231 on the
scan input of a lane-0 pixel register
(``u_pixel_pipe/u_lane_0/pixel_2[24]``), and the retry of that version of
the stage, which looked for the net in the Tcl error, found none. In runs
17 and 19 the router stopped on the scan enable of the same curve-builder
register (``u_builder/u_solver/ellipse[0].out_q1[50]``): in run 17 in
pin access, in run 19 in its third iteration after 401 and 138
violations. In both the stage removed the wires of the five nets on that
register and routed again. Run 17's second attempt was stopped by memory
with 144 violations after two iterations, while run 19's, with the
machine to itself, went on to 135, 3 and 0 violations and routed the
block clean. The pins named by DRT-1231 are scan pins. In run 19's
routed ECO block, 19 hold buffers stand within 2 um of that register in
its own row and the rows next to it; three of them (``hold12804``,
``hold12821`` and ``hold12916``) were added by the ECO, none in the
register's own row (read from ``5_2_route.odb`` and ``5_3_eco.odb``).
Why the router loses the pin's access point in a later iteration was not
established.

In run 20, with the SRAM checks derated, the routed block read +1.18 ps
of hold at FF. The repair added 188 cells and removed the wires of 375
nets, and the round routed clean in its first attempt (244, 149, 145 and
0 violations) in 771 s, against
21 min 26 s for the block's full detailed route on the same 12 threads.
Hold after the route was +9.19 ps.

The round closes E1 in run 19: the block signed off is the routed block
with only the 599 nets of the repair rerouted, and its hold fell by 1.96
ps from the repair against 6.1 ps after run 10's full reroute. It was not
faster than a full reroute. The router still passes over every tile in
its first two iterations (8 and 9.5 minutes in run 19), and the stopped
first attempt cost about 22 minutes, so the round took 3,030 s against 27
minutes for run 13's full reroute on 12 threads.

Run 05's incremental attempt differed from this round in three ways. It
extracted the parasitics inside the ECO session, which drops the router's
patches from the routed nets, so the detailed router most likely met a
block whose untouched wires were no longer clean (this was not
reproduced). It ran the incremental global route with no layer adjustment,
while the guides of the untouched nets came from a route at 25%. And it
repaired against the wrong slow-corner reading, so it inserted 878 and then
968 buffers over the whole block. The incremental global route of this
round ended with no overflow and no GRT-0116, and its first iteration left
341 (run 16), 400 (run 17) and 401 (run 19) violations against about
22,000 for a full reroute.

The final stage fills the rows with decaps and fillers of each flavour and
writes the base block's database, DEF and netlist. The GDS merges the cell
layouts of the three flavours into the DEF. The SRAMs have no layout in the
platform and stay empty cells.

10.1 Leakage recovery
---------------------

Leakage is recovered by an ECO on the base block (``recover.tcl``), which
is signed off as a variant of its own. Cells off the clock network are
tried one flavour up in batches, the cells with the most setup slack at SS
first, at thresholds of 200, 150, 100, 70, 50, 35 and 20 ps. LVT cells are
tried in RVT. SLVT cells are tried in RVT, and those that do not fit there
are tried in LVT. After each batch, every cell whose own pins have fallen
below 20 ps of setup slack gets its flavour back, until none has, and a cell
put back is not tried again at a lower threshold. The drivers of scan enable
pins that end within 10% of their slew limit (320 ps at SS) get their base
flavour back. The flavours share one footprint, so no cell moves, no wire
changes and the clock network keeps every cell. The recovered block gets a
GDS of its own, and sign-off holds it to the base database with a frozen
table (logic, placement, clock tree, pins, outline and every routing layer
and via).

The margin of 20 ps covers the difference between the flow's timing and the
sign-off timing of the same layout. Both extract the routed wires with the
platform's rules and time with 5% OCV, but the flow reads its own SPEF with
both corners loaded and sign-off extracts and times one corner a session.
In runs 07 to 10 the two readings of setup at SS agreed within 0.1 ps
(+20.1 ps in both after recovery in runs 09 and 10), and the placement estimate had
differed from routed timing by up to 30 ps before the extraction was moved
to a child session. The 20 ps keep the recovered block clear of that
estimate error should it return, and leave the uncertainty of 27 ps in the
constraints untouched.

10.2 Hold margin
----------------

The routed block must leave at least 6 ps of hold slack at FF, in both
modes and in both variants. Flat chip timing (both netlists, with the SPEF
of each copy) reads hold inside an ASAP7 block 4 to 6 ps worse than the
block's own timing, so 6 ps is the floor below which chip-level timing may
see a hold miss inside the macro. The recovery swaps flavours only off the
clock network, and a slower data path adds hold slack, so the recovered
block keeps about the base block's worst hold. A slower transition at an
endpoint can still raise its hold requirement a little: in run 20 the
worst hold path, into the metadata SRAM's write data, read +9.19 ps on
the base block and +9.14 ps on the recovered block.

The repair aims above the floor by the slack that the route takes back.
The repair reads the untouched nets from the extracted SPEF and the new
nets from estimates, and the figures after the route are extracted again.
In run 10 the repair reached +10.0 ps and the routed block read +3.9 ps
after the full reroute, so the route took back 6.1 ps. The margin of 14 ps
is the floor plus those 6.1 ps, since the full reroute stands as the
fallback, plus 2 ps for the spread between rebuilds (hold +4.3 ps against
+3.9 ps in section 9.1). In run 17 the repair reached +14.00 ps and the
block read +11.23 ps after the full reroute, a loss of 2.77 ps, and the
sign-off read +11.2 ps on the base block and +11.6 ps on the recovered
block (run 17, step 2). In run 19 the repair reached +14.01 ps and the
block read +12.05 ps after the incremental round, a loss of 1.96 ps, and
the sign-off read +12.05 ps on the base block and +12.00 ps on the
recovered block, in ``func`` and ``shift``. In run 20, with the SRAMs'
hold requirement raised by 10%, the repair reached +14.00 ps and the block
read +9.19 ps after the incremental round, a loss of 4.81 ps, and the
sign-off read +9.19 ps on the base block and +9.14 ps on the recovered
block. The loss of run 10 is the largest of the four measured, and it
belongs to the full reroute, which stays as the fallback, so the margin
stays at 14 ps. The settings are
given below.

===================  =======  ================================================
Setting              Default  Meaning
===================  =======  ================================================
``ECO_HOLD_FLOOR``   6        hold slack at FF under which hold is repaired (ps)
``ECO_HOLD_MARGIN``  14       hold margin of the repair (ps)
===================  =======  ================================================

The hold repair must leave setup met at SS. In run 17 the 318 hold buffers
left setup at +53.3 ps, as before the repair, and +50.7 ps after the
route. In run 19 the 298 hold buffers left setup at +52.5 ps before and
after the route, and in run 20 the 188 hold buffers left it at +27.8 ps.

11. Sign-off
============

``make signoff`` rebuilds the block from the RTL to both GDS files and runs
``signoff run signoff/taupo_dtm.toml`` for each variant, ``taupo_dtm-base``
(``-D variant=base``) as soon as the base GDS is written and
``taupo_dtm-recovered`` after the recovery, in both modes and at every
corner. Both variants meet the same limits. The project's own checks run on
the recovered block beside them and are listed below. Each of them that fails
must stand in ``signoff/pending`` under its own name, and a listed check that
passes is an error. The hand-off views are built from the recovered block
before its sign-off starts, and that sign-off holds the LEF abstract
committed under ``views/`` to the one just built (``[[rebuilt]]``). The
timing models are not committed, since they follow the detailed route,
which a clean rebuild does not repeat exactly (section 9.1).

====================  ==========================================================
Check                 Holds
====================  ==========================================================
check-floorplan       outline, SRAM positions, pins, layers, starting utilization, scan chains,
                      spare clusters
vt-mix-final          SLVT at most 28%, RVT at least 30% of the recovered block's cells
leakage               TT leakage of the standard cells lower after recovery, SRAMs apart
clock-report          skew at most 60 ps, SRAM clock within 40 ps of the mean, clock net
                      transitions at most 90 ps at SS and 60 ps at TT
clock-report-fault    refuses a late SRAM clock and a leaf buffer fed unbuffered
power-sources         committed IR feed points match the final grid
scan-shift            every chain shifts with its length and inversion
scan-shift-fault      refuses a bypassed, an open and a reordered chain
reset-x               no control output (ready, valid, tuser, tlast) unknown after reset
reset-x-fault         refuses the run without reset
====================  ==========================================================

12. Spare cells
===============

12.1 Cluster
------------

The block carries clusters of unused gates and flip-flops, so that a logic
fix after tape-out needs new metal and via masks only. Every cluster holds
the same 23 cells, listed below with the tie that holds their inputs.

=========  ================  =======  =====  ====
Function   Cell              Flavour  Count  Tie
=========  ================  =======  =====  ====
inverter   INVx1             RVT      3      low
buffer     BUFx2             RVT      2      low
NAND2      NAND2x1           RVT      2      high
NOR2       NOR2x1            RVT      2      low
AOI21      AOI21x1           RVT      1      high
OAI21      OAI21x1           RVT      1      low
AOI22      AOI22x1           RVT      1      high
OAI22      OAI22x1           RVT      1      low
XOR2       XOR2x1            RVT      1      low
XNOR2      XNOR2x1           RVT      1      high
AND-OR     AO22x1            RVT      1      high
scan flop  SDFHx1            RVT      2      high
buffer     BUFx2             LVT      1      low
NAND2      NAND2x1           LVT      1      high
NOR2       NOR2x1            LVT      1      low
tie low    TIELOx1           RVT      1
tie high   TIEHIx1           RVT      1
=========  ================  =======  =====  ====

The ASAP7 libraries have no 2:1 multiplexer. AO22x1 with one of the
cluster's inverters on the select serves as one (Y = D1 S + D0 S'). The
flip-flop is SDFHx1 in RVT, the only scan flip-flop of the design. The
cells are RVT except one buffer, one NAND2 and one NOR2 in LVT, which are
meant for a fix on a timed path. No cell is one that ``FLOW_DONT_USE``
bars (``*x1p*``, ``*xp*``, DFFHQx4).

12.2 Count and share
--------------------

The cluster count follows from the standard-cell area of the globally
placed block, taps and SRAMs left out, and a target of 1.5% of it. The
derivation at the current RTL is given below.

====================================================  ============
Quantity                                              Value
====================================================  ============
Standard cells after global placement                 10,999.7 um2
Target, 1.5%                                          165.0 um2
One cluster, 9.99 um of row at 0.27 um                2.697 um2
Clusters, 165.0 / 2.697 rounded                       61
Spare cells, 61 x 23                                  1,403
Spare area                                            164.5 um2
Share of the standard cells after detailed placement  1.48%
Share of the signed-off standard cells of run 10      1.42%
====================================================  ============

The spares are added after global placement, so the utilization at its
start stays at 56.00%, the figure that the outline is held to (section 1.1).
After global placement, whose resizer removes 259 um2 of buffers, the
utilization is 55.07% without the spares and 55.77% with them, and 56.41%
after repair and detailed placement.

12.3 Placement
--------------

Clusters stand on a regular grid with a pitch of 17.28 um (64 rows),
centred on the core, 11 columns by 7 rows. A second grid, offset by half a
pitch in both directions, adds clusters beside the control logic, where a
late fix is most likely. Its points are ranked by the number of cells
of the curve builder, the packet decoder and the stream control
(``u_builder``, ``u_decoder`` and ``u_stream``) within a square of one
pitch around them, and taken in that order until the count of section 12.2
is reached. At the current RTL, 43 points of the regular grid are free, and
18 of the 23 free offset points with control logic around them are taken,
which doubles the density over the north half and the west of the core.

A point is free when the cluster, with 1.08 um to spare for legalization,
stays clear of the following:

1. Every SRAM and its halo.
2. Every SRAM's pin channel, 6.8 um wide east of its pin edge over its
   height, which holds the read registers and the hold buffers of the SRAM
   pins (section 2.2).
3. The port channels, 10.8 um wide along the west, east and south core
   edges. The port registers lie within 8.8 um of the west edge and 6.8 um
   of the east edge after global placement, and the south edge holds the
   scan, reset and clock pins.

A cluster is placed in four rows of about 2.6 um, the widest cells first,
and detailed placement legalizes it with the rest of the block. The spare
stage writes its figures to ``reports/spares.json``, and the report stage
draws the placed clusters alone, with the SRAMs, in
``reports/placed_spares.png``.

12.4 Tie-off and connections
----------------------------

Every input of a spare gate, and the D input of every spare flip-flop, is
tied to one of the cluster's two tie cells, never left floating. The inputs
are split between the ties, 21 on TIEHI and 21 on TIELO, so that both nets
stay under the fanout limit of 24 in ``constraints/flow.sdc``. The spare
flip-flops' D is tied high. Tied low, four of them were left with an
undecided next state by the sign-off equivalence check (SAT conflict limit
reached) on the globally routed block, while tied high every register was
proved. The gates,
the ties and the two tie nets are set dont_touch, so that the electrical
repair, the tie fanout repair and timing repair leave them, and the leakage
recovery keeps every spare cell in its flavour.

The spare flip-flops are not dont_touch, because the tree builder stops on
a dont_touch register (ODB-0370). They are scan flip-flops like every other:
SE on ``scan_en``, SI and QN stitched into the chains of section 7. Their
clock pin is connected, before the clock tree, to the clock net of the
nearest register behind a clock gate. The tree builder then builds and
balances it as a sink of that gate, and the clock report holds it to the
skew and transition limits of section 5 like every register.

12.5 Metal-only fix
-------------------

A fix takes the cells it needs from the nearest cluster. Their inputs are
disconnected from the tie nets and connected to the logic being changed,
and the new and changed nets are routed. The dont_touch flag must first be
cleared on every cell and net that is reconnected, because odb refuses any
connection to a dont_touch net. The cells already sit in the rows, with
their layout, so the base layers stay unchanged. A spare flip-flop used in
a fix stays in its chain, so the scan order does not change. A flip-flop
that needs the free-running clock, or a clock gate other than the one its
spare is on, has to take the clock from a leaf net that carries it.

12.6 Checks
-----------

The floorplan check holds the spares. It counts the clusters against the
spare stage's record, compares every cluster with the mix of section 12.1,
and holds the share of the standard-cell area between 1.2% and 1.8%. It
refuses a cluster that reaches into an SRAM pin channel or a port channel,
a spare input that is not driven by a tie of its own cluster, a spare gate
without dont_touch or a spare flip-flop with it, and a spare flip-flop that
is not on ``scan_en``, not behind a clock gate or on no scan chain.
