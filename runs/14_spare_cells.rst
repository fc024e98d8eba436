.. ----------------------------------------------------------------------------
.. 14_spare_cells.rst
.. Spare cell stage from global placement to global route
.. ----------------------------------------------------------------------------

==========================================
Run 14: Spare Cells up to Global Route
==========================================

This run added the spare cell stage of commit e37623f to a copy of run 10's
build folder and ran ``make place``, ``make check-floorplan
check-floorplan-fault``, ``make cts`` and ``make grt``, all with
``NUM_CORES=2``. Every stage up to global placement kept run 10's
databases, and every stage from the spares on ran again. Detailed routing
and everything after it were not run, so no figure below is a routed or
signed-off one.

1. Spare stage
==============

The stage read ``results/3_1_global_place.odb``, 10,999.7 um2 of standard
cells, and placed 61 clusters of 23 cells (1,403 cells, 164.5 um2, 1.50%).
Of the 61 points, 43 lie on the regular grid of 17.28 um and 18 on the
offset grid beside the control logic. The stage log reads::

   Standard cells 10999.7 um2, cluster 2.697 um2 in 23 cells, 61 clusters for 1.5%
   Pitch 17.28 um: 43 regular points, 18 of 23 offset points beside the control logic
   Utilization 55.07% before spares, 55.77% after

The scan stitch then built chains of 1,068 and 1,069 flops (8,548 in all,
122 of them spare). The electrical repair, the tie fanout repair and the
threshold swap left every spare cell and tie net as placed.

2. Placement, clock tree and global route
=========================================

The figures of this run and of run 10 are given below. Placement timing
is the report stage's, in ``func`` mode. Clock tree and global route
timing is the stage logs', with ``scan_en`` free.

=================================  ==============  ==============
Figure                             Run 10          Run 14
=================================  ==============  ==============
Placed cells, taps left out        83,847          85,271
Placed cell area                   11,146.0 um2    11,315.3 um2
Utilization after placement        55.69%          56.41%
Setup WNS after placement          +39.6 ps        +39.6 ps
Registers on the clock tree        8,426           8,548
Arrival after repair, SS           191.6 to 406.8  184.4 to 405.8
Setup WNS after the tree           +42.8 ps        +12.6 ps
Hold WNS after the tree            +11.3 ps        +10.5 ps
Hold buffers at the tree           2,845           2,801
Global route usage                 17.24%          17.39%
Global route overflow              0               0
Setup WNS after global route       +10.2 ps        +19.8 ps
Hold WNS after global route        +8.2 ps         +7.1 ps
Hold buffers at global route       867             757
=================================  ==============  ==============

The clock report, run on both ``4_1_cts.odb`` with placement estimates
(``CLOCK_ESTIMATE``), counted the spare flip-flops among the registers and
passed at SS and TT. Its figures are given below.

=================================  ==============  ==============
Figure                             Run 10          Run 14
=================================  ==============  ==============
Skew between registers, SS         50.0 ps         56.8 ps
Skew between registers, TT         47.2 ps         52.8 ps
Worst clock transition, SS         61.8 ps         57.2 ps
Worst clock transition, TT         57.6 ps         50.1 ps
=================================  ==============  ==============

The spare flip-flops arrived at 360.4 to 402.5 ps at SS, inside the range
of every register (349.0 to 405.8 ps), with at most 40.6 ps of transition
at their clock pins. The earliest register sets the wider skew, and it is
no spare (``u_pixel_pipe/outer[4]``, 349.0 ps).

3. Checks
=========

- ``make check-floorplan`` passed 95 of 95 on ``3_4_detail_place.odb``,
  and the same script passed 95 of 95 on ``3_2_scan_stitch.odb`` and on
  ``5_1_grt.odb``.
- ``make check-floorplan-fault`` refused every planted fault, the four
  spare faults among them::

     FAIL  spare cluster mix  cluster 2: 0 of 1 XOR2x1_ASAP7_75t_R
     FAIL  spare clusters clear of the SRAM pin channels  cluster 0 in u_pixel_pipe/u_lane_0/u_table_0/u_ram
     FAIL  spare inputs tied within their cluster  spare_c1_nand2_0/A
     FAIL  spare flops on the scan chains  122 spare flops, 8 on no chain: spare_c1_sdfh_1, ...

- ``signoff run --early`` on ``3_4_detail_place.odb`` passed lock,
  placement, exceptions, constrained and sdc (SIGNOFF PARTIAL, as an early
  run always ends).
- The scan shift passed all eight chains on ``4_1_cts.odb`` and on
  ``5_1_grt.odb``, and its planted faults were refused on ``4_1_cts.odb``.
  ``make scan-shift`` proper reads the recovered block, which this run did
  not build.

4. Equivalence on the globally routed block
==========================================

``signoff run --only equiv,structure,gatesim`` read the globally routed
database of this run through a scratch configuration that was not
committed. structure and gatesim passed (24 of 24), and equiv failed::

   ERROR equiv        5 of 6 items passed, 67 s
           error registers: 4 of 8488 registers' next states are undecided:
           spare_c16_sdfh_0, spare_c59_sdfh_0, spare_c7_sdfh_1, spare_c8_sdfh_1

The four were spare flip-flops with D tied low. Run again on the same
database, equiv gave the same four. With the spare flip-flops' D moved to
the cluster's TIEHI in a scratch copy of the database, equiv passed 6 of 6
items, so the spare stage of commit cda4d4d ties D high. The cause of the
undecided points within the check was not found.

5. Open
=======

Setup after the tree came out at +12.6 ps, 30 ps below run 10, on the
output register ``u_stream/m_axis_tvalid``, which the repair took only to
its 10 ps margin. Global route then ended 9.6 ps above run 10. The skew in
the placement estimate rose by 6.8 ps at SS, to 3.2 ps under the limit,
while run 10's routed skew was 10 ps under its estimate. Detailed route,
ECO, final, recovery, the routed clock report, the leakage of the routed
blocks and sign-off were not run. The committed LEF abstract was not
rebuilt, so the recovered sign-off's ``[[rebuilt]]`` check will need the
views of the next full run.
