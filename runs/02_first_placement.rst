.. ----------------------------------------------------------------------------
.. 02_first_placement.rst
.. First placement of the full design at 889 ps
.. ----------------------------------------------------------------------------

=====================================
Run 02: First Placement
=====================================

The first full placement ran on the design with ``NUM_WINDOWS = 2`` as it
stood after commit a651e6c, with an earlier version of the pixel lanes than
the one committed in afecf6b. It went through every stage of ``make place``:
floorplan at 56%, power grid, scan swap, timing-driven global placement,
scan stitching, repair and detailed placement. Timing is the placement
estimate at SS in ``func`` mode with ideal clocks, scan flops, clock gates,
uncertainty, 5% OCV and the SRAM derate. The report's summary is given
below.

::

    corner         wns_ps     tns_ps    hold_ps
    slow            -41.1     -775.3       20.4
    fast            325.3        0.0       -0.7

    slack_ps  startpoint                                   endpoint
       -41.1  u_pixel_pipe/u_lane_1/pixel_12[30]$_DFF_P_/QN  u_pixel_pipe/u_lane_1/distance_13[8]$_DFF_P_/D
       -34.8  u_pixel_pipe/u_lane_1/pixel_12[30]$_DFF_P_/QN  u_pixel_pipe/u_lane_1/distance_13[13]$_DFF_P_/D

Every one of the ten worst endpoints was the distance register of lane 1
at stage 13. The path ran from the pixel register of stage 12 through a
second leading-one detector of maxRGB (``u_peak``, about 340 ps with its
buffer) and the shift that normalises each channel's distance (about
340 ps), 860 ps in all. The fix
moved the maxRGB normaliser to stage 10, so stage 12 starts from a
registered maxRGB and only the subtraction and the shift remain in the
stage. That change is in afecf6b and was measured in run 03, together with two
flow changes that run 03 describes.

The figures of this run are given below.

========================  ==============
Figure                    Value
========================  ==============
core                      195.7 x 121.0 um
utilization at start      56.0%
placed cells              88,510
logic cells               78,436
taps                      3,506
tie cells                 3,109
setup WNS, SS             -41.1 ps
setup TNS, SS             -775.3 ps
hold WNS, FF              -0.7 ps
SLVT, LVT, RVT            22.0%, 22.4%, 55.6%
========================  ==============

The 3,109 tie cells hold constant inputs of the multipliers and unused
slices. No global route, clock tree or routing was run.
