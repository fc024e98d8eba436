.. ----------------------------------------------------------------------------
.. integration.rst
.. Chip integration data of the Taupo-DTM hard macro
.. ----------------------------------------------------------------------------

================================
Taupo-DTM Integration Datasheet
================================

1. Block
========

Taupo-DTM is delivered as one flat ASAP7 hard macro, ``taupo_dtm``, with five
SRAMs inside (four fakeram7_256x34 curve tables and one fakeram7_128x64
metadata SRAM). It has one clock, ``core_clk``, and two modes, ``func`` at
889 ps (1.125 GHz) and ``shift`` at 5 ns with ``scan_en`` high. The block's
main figures are given below.

=====================  ==============================================
Item                   Value
=====================  ==============================================
Macro                  ``taupo_dtm``, LEF class BLOCK, origin at the
                       die's south-west corner
Die                    198.936 x 125.280 um
Core                   194.616 x 120.960 um, 2.16 um inside the die
Signal pins            220 (west 101, east 100, south 19)
Supply pins            VDD and VSS, vertical straps on M7
Layers used            M1 to M7
Clock                  ``core_clk``, 889 ps in ``func``, 5 ns in ``shift``
Spare cells            61 clusters of 23 cells (``spare_*``), 1.5% of
                       the standard-cell area, for metal-only fixes
=====================  ==============================================

2. Pins
=======

2.1 Placement
-------------

Every signal pin lies on the die edge on a routing track, 0.024 um wide
and 0.24 um deep, on M4 along the west and east edges and on M5 along the south edge.
The north edge has no pins. Positions are pin centres, measured from the
die's south-west corner. The buses on the west and east edges are spread
evenly over the core height in bit order, at a pitch of about 1.2 um. The
pins of the west and east edges are listed below, north to south.

=======  =====  ==============================  ====  =================
Edge     Layer  Pins                            Dir   y (um)
=======  =====  ==============================  ====  =================
west     M4     ``s_axis_tdata[0]`` to [47]     in    122.508 to 66.252
west     M4     ``s_axis_tvalid``               in    65.052
west     M4     ``s_axis_tready``               out   63.852
west     M4     ``s_axis_tuser[0]``             in    62.652
west     M4     ``s_axis_tuser[1]``             in    61.452
west     M4     ``s_axis_tlast``                in    60.252
west     M4     ``s_axis_tdata[48]`` to [95]    in    59.052 to 2.748
east     M4     ``m_axis_tdata[0]`` to [47]     out   122.508 to 65.676
east     M4     ``m_axis_tvalid``               out   64.476
east     M4     ``m_axis_tready``               in    63.228
east     M4     ``m_axis_tuser``                out   62.028
east     M4     ``m_axis_tlast``                out   60.828
east     M4     ``m_axis_tdata[48]`` to [95]    out   59.628 to 2.748
=======  =====  ==============================  ====  =================

The pins of the south edge are listed below, west to east.

=================  ====  ========  =================  ====  ========
Pin                Dir   x (um)    Pin                Dir   x (um)
=================  ====  ========  =================  ====  ========
``scan_in[0]``     in    9.468     ``scan_in[4]``     in    106.764
``scan_out[0]``    out   19.212    ``scan_out[4]``    out   116.508
``scan_in[1]``     in    33.804    ``scan_in[5]``     in    131.100
``scan_out[1]``    out   43.500    ``scan_out[5]``    out   140.844
``scan_en``        in    47.916    ``scan_in[6]``     in    155.436
``core_rst_n``     in    50.796    ``scan_out[6]``    out   165.132
``scan_in[2]``     in    58.092    ``scan_in[7]``     in    179.724
``scan_out[2]``    out   67.836    ``scan_out[7]``    out   189.468
``scan_in[3]``     in    82.428
``scan_out[3]``    out   92.172
``core_clk``       in    99.468
=================  ====  ========  =================  ====  ========

2.2 Timing budgets
------------------

Every port is synchronous to ``core_clk``. The budgets are the external
delays of the block's constraints, counted from the mean arrival of
``core_clk`` at the block's registers. An input budget is the time after
the clock edge by which the chip must deliver the input at the pin, and an
output budget is the time the chip's own path may take after the pin. The
minimum of every budget is 0 ps. An input may change at the clock edge
itself, and an output may be captured by a chip register with no delay
after the pin. The budgets are given below.

==============================================  ====  ===========  ============
Ports                                           Dir   ``func``     ``shift``
==============================================  ====  ===========  ============
``s_axis_tvalid``, ``s_axis_tdata``,            in    400 ps       2,250 ps
``s_axis_tuser``, ``s_axis_tlast``
``m_axis_tready``                               in    400 ps       2,250 ps
``core_rst_n``                                  in    400 ps       2,250 ps
``scan_en``                                     in    held low     2,250 ps
``scan_in``                                     in    ignored      2,250 ps
``s_axis_tready``                               out   355 ps       2,000 ps
``m_axis_tvalid``, ``m_axis_tdata``,            out   355 ps       2,000 ps
``m_axis_tuser``, ``m_axis_tlast``
``scan_out``                                    out   355 ps       2,000 ps
==============================================  ====  ===========  ============

The block was timed with every input driven by a BUFx2_ASAP7_75t_R and
every output loaded with 10 fF, with a setup uncertainty of 27 ps, a hold
uncertainty of 8 ps and 5% on-chip variation. The chip must drive no
weaker and load no heavier. Every output is driven by a flip-flop at its
pin. Five inputs are used in the cycle they arrive, before any flip-flop
captures them, and so use the whole input budget with no multicycle
exception. ``s_axis_tvalid``, ``s_axis_tuser[1]`` and ``s_axis_tlast`` set
the next value of ``s_axis_tready``, ``m_axis_tready`` selects the output
register's next beat, and ``core_rst_n`` clears the two handshake
flip-flops at the west and east pins. Every other input is captured by a
flip-flop at its pin.

The block leaves margin inside itself for chip-level timing. Hold at FF is
at least 6 ps in both modes and both variants (+9.19 ps base and +9.14 ps
recovered in run 20), which covers the 4 to 6 ps by which flat timing of a
chip reads hold inside an ASAP7 block worse than the block alone. Setup at
SS is +27.8 ps on the base block and +20.0 ps on the delivered, recovered
block in run 20, since the leakage recovery stops at 20 ps. The chip's own paths to
and from the ports are covered by the budgets above and by no part of
these margins.

3. Clock and reset
==================

3.1 Clock
---------

``core_clk`` enters on the south edge at x = 99.468 um and is the only
clock. It feeds a propagated tree inside the block, with fourteen clock
gates whose test enable is ``scan_en``. The budgets of section 2.2 count
from the block's mean register clock arrival, so the chip's clock skew
between that arrival and its own registers at the ports comes out of them.
The clock tree arcs of the timing models (section 7) give the block's
insertion delay at each corner. The insertion delay of the routed, recovered
block in run 20, from the clock pin to the register clock pins with the 5%
late derate, as ``flow/scripts/clock_report.tcl`` reads it from the
extracted block one corner a session, is given below for the chip's tree.

======  ==================  ==================  ==============
Corner  Mean (ps)           Range (ps)          Spread (ps)
======  ==================  ==================  ==============
SS      353.2               327.1 to 382.9      55.8
TT      271.1               245.9 to 293.0      47.0
FF      224.5               200.3 to 245.2      44.9
======  ==================  ==================  ==============

The spread is within the 60 ps of the physical plan at every corner. The
latest registers are the ramp gate's, 30 ps after the mean at SS, and the
earliest are output registers of the builder's ellipse solver (``out_c``
and ``out_row``), 26 ps before it. The five SRAM clock pins lie 6.6 to
15.3 ps after the registers' mean arrival at SS.

3.2 Reset
---------

``core_rst_n`` is a synchronous reset, active low, sampled on the rising
edge of ``core_clk``. The block has no asynchronous reset. Reset is seen at
the first edge at which ``core_rst_n`` is sampled low. ``s_axis_tready``
and ``m_axis_tvalid`` are low from that edge until every leaf of the reset
tree has left reset, for every pulse width from one cycle, so the chip
needs no minimum pulse. The behaviour for a pulse in which ``core_rst_n``
is first sampled low at edge k and last sampled low at edge k + w - 1
(w >= 1) is given below, each row giving what is seen at the edges listed.

=========================  ==========================================================
Edge                       Behaviour
=========================  ==========================================================
k                          last edge at which a beat can be accepted or can leave
k + 1 to k + w + 3         ``s_axis_tready`` and ``m_axis_tvalid`` are low
k + 3 to k + w + 2         every unit is in reset and all beats in flight are discarded
from k + 4                 ``m_axis_tuser`` and ``m_axis_tlast`` are low until the
                           first beat after reset
from k + w + 4             ``s_axis_tready`` is high unless a cause of section 1
                           of the Taupo-DTM Interface Description holds it low,
                           and the block is in bypass
=========================  ==========================================================

A beat offered in the first cycle after the pulse is held off until
``s_axis_tready`` rises, and is accepted at edge k + w + 4.
After reset the output carries only beats accepted after the reset, and the
block passes pixels unchanged until a configuration packet has been built
and a frame has started with tone mapping enabled. No control output is
unknown after reset. ``m_axis_tdata`` is not reset and has no meaning while
``m_axis_tvalid`` is low. The curve tables and the metadata SRAM keep their
contents but are treated as empty.

4. Power
========

4.1 Supply pins
---------------

The block has one supply pair. Its supply pins are the vertical M7 straps
of its grid, which the chip's M8 grid must reach with V7 vias. The straps
are given below.

=====================  ===================================================
Item                   Value
=====================  ===================================================
Layer                  M7, vertical
Width                  0.544 um
Pitch                  6.912 um for each net, VDD and VSS alternating
                       every 3.456 um
VSS straps             29, centres at x = 3.160 + 6.912 n um
VDD straps             28, centres at x = 6.616 + 6.912 n um
Extent                 y = 2.151 to 123.129 um
LEF pins               ``VDD`` USE POWER, ``VSS`` USE GROUND, one shape a
                       strap
=====================  ===================================================

4.2 Chip straps and static IR drop
----------------------------------

Static IR drop was computed with the block fed only where a chip M8 strap
crosses an M7 strap of the same net. The chip grid assumed for it is given
below. A chip grid with a wider pitch or other offsets is not covered by
the analysis.

=============================  ====================================================
Item                           Value
=============================  ====================================================
Chip M8 straps                 horizontal, 30 um pitch for each net
VDD M8 lines                   y = 7.5 + 30 k um above the die's south edge
VSS M8 lines                   y = 22.5 + 30 k um above the die's south edge
Feed points                    112 on VDD, 116 on VSS
SRAM power in the analysis     1.5 mW in each fakeram7_256x34, 1.0 mW in the
                               fakeram7_128x64
Static IR drop in the block    at most 2% of the supply on each net (budget);
                               1.64% (11.5 mV) in run 20
=============================  ====================================================

5. Routing layers and blockages
===============================

The block uses M1 to M7 and nothing above. The LEF abstract obstructs every
layer that the block uses over the whole die (from commit 3ad216c; before
it, over the extent of the block's shapes, which ended at the highest
routed wire and moved between builds: 123.791 um in run 13, 123.755 um in
run 17), so
the chip may route over the block only on M8 and above, and reaches the
signal pins from outside the die edge on the pin's own layer. The use of
each layer is given below.

=====  ==========================================  ============================
Layer  Block                                       Chip over the block
=====  ==========================================  ============================
M1     cell pins and rails                         obstructed
M2     signals, cell rails                         obstructed
M3     signals                                     obstructed
M4     signals, clock, west and east pins          obstructed
M5     signals, clock, supply straps, south pins   obstructed
M6     signals, clock, supply straps               obstructed
M7     signals, clock, supply straps (pins)        obstructed, supply pins
                                                   reached by V7 from M8
M8     none                                        chip supply straps, signals
M9     none                                        not used by the block
=====  ==========================================  ============================

The SRAMs obstruct M1 to M4 inside the block and are not visible in the
abstract.

6. Scan
=======

The block holds eight scan chains of near-equal length, from
``scan_in[i]`` to ``scan_out[i]``, stitched in placement order. Every
flip-flop is an SDFH, whose only output is QN, so every stage inverts the
shifted data. A chain of odd length therefore returns its input inverted.
There is one clock, so no chain has a lockup latch, and no flip-flop has an
asynchronous reset. The chains of the delivered block are given below.

=====  ===============  ================  ===========  ============
Chain  In               Out               Flip-flops   Out vs in
=====  ===============  ================  ===========  ============
0      ``scan_in[0]``   ``scan_out[0]``   1,068        true
1      ``scan_in[1]``   ``scan_out[1]``   1,069        inverted
2      ``scan_in[2]``   ``scan_out[2]``   1,068        true
3      ``scan_in[3]``   ``scan_out[3]``   1,069        inverted
4      ``scan_in[4]``   ``scan_out[4]``   1,068        true
5      ``scan_in[5]``   ``scan_out[5]``   1,069        inverted
6      ``scan_in[6]``   ``scan_out[6]``   1,068        true
7      ``scan_in[7]``   ``scan_out[7]``   1,069        inverted
=====  ===============  ================  ===========  ============

In ``shift``, ``scan_en`` is held high for the whole shift. It selects the
scan input of every flip-flop and opens every clock gate. The chains shift
at up to 200 MHz (5 ns), with the budgets of section 2.2. ``scan_en`` is
timed in ``shift`` at its own budget of 2,250 ps, into the scan flip-flops
and the clock gates' test enables, which covers its switch between shift
and capture. In ``func``, ``scan_en`` must be low.

7. Views
========

The views are built by ``make views`` from the recovered block's database
into ``build/flow/views``. Every text view begins with a comment line that
names its generator, ``flow/scripts/views.tcl``, and the flow stage it was
built from, ``7_recovered``. The database's content hash is written beside
them in ``origin.txt`` and quoted in the run record. A rebuild of the same
database gives the same files.

A clean rebuild of the block from the RTL repeats the synthesis, placement,
clock tree and global route exactly, but not the detailed route (Taupo-DTM
Physical Implementation, section 9.1). Only the LEF abstract, which holds
the outline, the pins and whole-layer obstructions and no routed detail, is
the same after every clean rebuild, once its obstructions cover the whole
die rather than the extent of the routed shapes. It alone is committed, under
``views/``, and the recovered variant's sign-off holds it to the one just
built (``[[rebuilt]]``: the same text). The timing models follow the routed
wires and the ECO: two clean rebuilds of release 1.0 gave port constraints
1 to 2 ps apart and an input capacitance 1.7% apart, beyond the 1% or
0.5 ps within which ``[[rebuilt]]`` holds Liberty. They are therefore taken
from the build that made the GDS, netlists and SPEF they describe, and are
not committed. Where each view comes from is given below.

==========================  ================================================  ==========================
File                        Content                                           Where
==========================  ================================================  ==========================
``taupo_dtm.gds``           layout of the recovered block, a copy of the      build
                            flow's GDS
``taupo_dtm.lef``           abstract (OpenROAD ``write_abstract_lef``) with   committed under ``views/``
                            the signal pins on their layers, the M7 supply    and built
                            straps as pins ``VDD`` and ``VSS`` and the
                            obstructions of section 5
``taupo_dtm_ss.lib``        timing model at SS, 0.63 V, 100 C                 build
``taupo_dtm_tt.lib``        timing model at TT, 0.70 V, 25 C                  build
``taupo_dtm_ff.lib``        timing model at FF, 0.77 V, 0 C                   build
``taupo_dtm.v``             gate-level netlist                                build
``taupo_dtm_pg.v``          gate-level netlist with the supply pins           build
``taupo_dtm_ss.spef``       routed parasitics, one file for each corner name  build
``taupo_dtm_tt.spef``
``taupo_dtm_ff.spef``
``taupo_dtm_func.sdc``      constraints of ``func``                           build
``taupo_dtm_shift.sdc``     constraints of ``shift``                          build
``origin.txt``              content hash of the database the views come from  build
==========================  ================================================  ==========================

A view marked "build" is written into ``build/flow/views`` by ``make views``
(or ``make signoff``) of the same build that made the GDS, and must be taken
from that build together with the GDS, since the timing models, netlists
and SPEF describe that layout and no other.

The timing models are written by OpenSTA (``write_timing_model``), one
corner a session with only that corner's Liberty loaded, from the routed
parasitics of the block and with the clock tree propagated. They hold the
functional mode, with the constraints of ``func`` but for its driving cell,
so that the chip's own driver of ``core_clk`` and of the inputs is not
counted twice. The models hold timing only, with no power or leakage. The
parasitics are extracted once, because the platform's extraction rules have
a single corner, and the same SPEF is written under the three corner names.
The constraints of each mode are written by OpenSTA (``write_sdc``) with the
three corners loaded, so that the port delays refer to the register nearest
the mean clock arrival at all three.

The GDS holds the SRAMs as empty cells, because the platform has no layout
for them. The SRAMs' Liberty has a typical view only, which serves every
corner. Every SRAM arc in ``taupo_dtm_ss.lib`` and ``taupo_dtm_ff.lib`` is
therefore an estimate. This covers every arc whose path starts or ends at
an SRAM, and the clock tree arcs where an SRAM clock pin is the earliest or
the latest sink. The SRAMs' leakage in the block's power figures is an
estimate at every corner for the same reason. To cover the missing
corners, timing derates the SRAMs' delay arcs by 10% rather than 5%, and
raises their setup and hold requirements by 10%.

8. Known weaknesses
===================

The weaknesses known at delivery are listed below.

- The gate-level simulations have no delays.
- The clock tree is balanced on placement estimates. Between the estimate
  and the routed block the lane gate's branch moves about 25 ps earlier
  against the ramp gate's (run 09's databases); the routed spread was
  within 40 ps up to release 1.0.1, 50.2 ps at SS in run 19 and 55.8 ps in
  run 20, against the plan's 60 ps.
- An ECO that must add cells keeps the wires of every untouched net, but
  the router passes over every tile in its first iterations, so the
  round saves little against a full reroute. In run 19 the incremental
  round stopped once on a scan enable pin without an access point
  (DRT-1231), removed the wires of that register's nets and routed clean
  in its second attempt, 3,030 s in all. In run 20 it routed clean in its
  first attempt in 771 s, against 1,286 s for the block's detailed route.
  Why the router lost that pin's access point in run 19 was not
  established, and the full reroute stays as the fallback (Taupo-DTM
  Physical Implementation, section 10).
- The block's size is over the sign-off bar: 77,617 cells, buffers and
  ties aside, against at most 75,000 (specification, section 13.1).
