.. ----------------------------------------------------------------------------
.. 03_placement.rst
.. Placement of the committed RTL at 889 ps
.. ----------------------------------------------------------------------------

=====================================
Run 03: Placement
=====================================

This run placed the RTL of commit afecf6b (``NUM_WINDOWS = 2``) with
``make place BUILD=build/flow_final NUM_CORES=6``. It differs from run 02 in
the pixel lanes and in the flow. In the lanes, the maxRGB normaliser of the
distance stage moved to stage 10, the multipliers became radix-4 Booth
arrays whose first stage ends in a carry-save register, and the pipe shrank
to 15 stages. In the flow, ``improve_placement`` was dropped from detailed
placement (on run 02's database it alone cost 14 ps, -26 ps without it
against -40 ps with it), and the OpenROAD stages may now resize scan
flip-flops and clock gates, which stay barred from Yosys. The two kinds of
change were not measured apart on this RTL, so the gain below is theirs
together. Timing is the
placement estimate at SS in ``func`` mode with ideal clocks, scan flops,
clock gates, uncertainty, 5% OCV and the 10% SRAM derate. The summary of the
report is given below.

::

    corner         wns_ps     tns_ps    hold_ps
    slow             62.2        0.0       20.4
    fast            294.7        0.0        0.2

    slack_ps  startpoint                                                  endpoint
        62.2  u_lane_1/interpolation[1].u_multiplier/carry[13]$_DFF_P_/QN  u_lane_1/difference_5[21]$_DFF_P_/D
        73.7  u_lane_1/weighted_gain_13[14]$_DFF_P_/QN                      u_lane_1/channel[1].u_multiplier/sum[22]$_DFF_P_/D
        80.5  u_lane_1/step_7[0]$_DFF_P_/QN                                 u_lane_1/u_reciprocal/u_multiplier/carry[12]$_DFF_P_/D

The worst path is the final add of window 1's interpolation followed by its
difference to window 0 in stage 5 (760 ps of data path). The stage-13 path
of run 02 no longer appears among the ten worst. The comparison with run 02
is given below.

========================  ================  ================
Figure                    Run 02            Run 03
========================  ================  ================
core                      195.7 x 121.0 um  194.6 x 121.0 um
aspect ratio              1.62              1.61
utilization at start      56.0%             56.0%
placed cells              88,510            87,352
logic cells               78,436            77,638
scan flops                8,316             8,426
setup WNS, SS             -41.1 ps          +62.2 ps
setup TNS, SS             -775.3 ps         0.0 ps
hold WNS, FF              -0.7 ps           +0.2 ps
SLVT, LVT, RVT            22.0, 22.4, 55.6  22.0, 17.6, 60.4
========================  ================  ================

The floorplan check (``make check-floorplan``) passed all 59 of its items on
this database: macro orientation MY, edges and band, pin channels of 20.3 um
and more, pin sides and bit order, and nothing above M7. Hold is judged with
ideal clocks only, so the 0.2 ps at FF says nothing yet about the hold
buffers that the clock tree will need.

The report stage's trial global route (not saved, 25% layer adjustment)
ended with no overflow after its extra iterations. Its usage is given below.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              582936        246592           42.30%             0 /  0 /  0
    M3              793266        202833           25.57%             0 /  0 /  0
    M4              611271         73281           11.99%             0 /  0 /  0
    M5              606489         10585            1.75%             0 /  0 /  0
    M6              406979         39055            9.60%             0 /  0 /  0
    M7              381090           536            0.14%             0 /  0 /  0
    Total          3382031        572882           16.94%             0 /  0 /  0

The same figures, to the tenth of a picosecond, came out of ``make ci`` in a
fresh clone of commit 428d57b. No clock tree, detailed routing or sign-off
timing was run, so the slack above is an estimate without extracted
parasitics.
