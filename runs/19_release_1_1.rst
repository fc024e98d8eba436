.. ----------------------------------------------------------------------------
.. 19_release_1_1.rst
.. Release 1.1: clean single build with spare cells and the incremental ECO
.. ----------------------------------------------------------------------------

===========================
Run 19: Release 1.1
===========================

Release 1.1 is commit 63b88e1. Against release 1.0.1 it adds the spare
cell stage, the ECO round that routes only the nets whose pins changed,
each route in a child session, the hold repair whenever the routed block
is under 6 ps at FF, and the LEF abstract obstructed over the whole die
(Taupo-DTM Physical Implementation, sections 10 and 12). The RTL is the
frozen RTL of release 1.0.

1. make signoff
===============

Commit 63b88e1 was cloned fresh on a newly set-up build machine, and its
``build/`` was linked to a new, empty folder. ``make signoff
SIGNOFF_ARGS=--record`` then ran once, with the default settings
(``NUM_CORES=12``) and nothing else heavy on the 15-core, 47 GB machine.
It ended after about 3 h 43 min with exit 0:

- ``SIGNOFF PASS taupo_dtm-base``: 29 checks passed (antenna, rebuilt,
  levels, faults and record not applicable), the ``frozen`` table against
  the routed block before the ECO among them (logic, clock tree, pins and
  outline, no change).
- ``SIGNOFF PASS taupo_dtm-recovered``: 30 checks passed (antenna,
  levels, faults and record not applicable), ``rebuilt`` among them with
  the committed LEF abstract equal to the one just built.
- All ten own checks passed, with their planted faults refused.
- ``signoff/pending`` was empty.
- ``runs/signoff.csv`` was written with this run's figures and is
  committed with them.

2. To the routed block
======================

- Synthesis, floorplan, placement, spare cells, clock tree and global
  route gave the same slack as runs 16 and 17: +19.83 ps setup at SS and
  +8.67 ps hold at FF at global route.
- Spare cells: 61 clusters of 23 cells at a pitch of 17.28 um, 1,403 cells,
  164.5 um2, 1.50% of the standard-cell area at the spare stage;
  placement utilization 55.07% before the spares and 55.77% after, from
  a starting utilization of 56.00%.
- Detailed route: 22,138, 2,771, 1,971, 31, 4, 4 and 0 violations, in
  40 min 13 s on 12 threads. Run 17's first iterations left 22,117 and
  2,816, so the detailed route did not repeat run 17's exactly.

3. ECO stage (``reports/5_3_eco.json``)
=======================================

- Routed block: setup +52.53 ps at SS, hold +1.02 ps at FF, under the
  6 ps floor.
- Repair: one hold pass to +14.01 ps, 298 cells added, none removed,
  resized or moved, setup unchanged. The wires of 594 nets were removed.
- Incremental attempt 1 (child session): passed pin access and left 401
  and then 138 violations after its first two iterations. In its third
  iteration the router stopped with ``[ERROR DRT-1231] Pin
  u_builder/u_solver/ellipse\[0\].out_q1\[50\]$_DFF_P_/SE does not have
  access point``, the same scan enable pin that stopped run 17's first
  attempt in pin access. The stage read the pin from the child's output
  and removed the wires of the five nets on that register.
- Incremental attempt 2: 419, 141, 135, 3 and 0 violations, clean. Its
  detailed route took 19 min 1 s.
- The round took 3,030 s from the incremental global route to the end of
  the second attempt, on 12 threads. No full reroute ran, so the block
  signed off keeps every wire of the routed block except those of the 599
  nets rerouted.
- After the route, extracted: setup +52.53 ps at SS, hold +12.05 ps at
  FF. The route took 1.96 ps of hold back from the repair.

The figures against the ECO rounds of runs 10 and 17 are given in the
physical implementation document, section 10.

4. Figures
==========

Sign-off figures (``runs/signoff.csv`` and the sign-off reports):

===================================  =================  =================
Figure                               Base               Recovered
===================================  =================  =================
Setup WNS at SS, func                +52.5 ps           +20.0 ps
Hold WNS at FF, func and shift       +12.05 ps          +12.00 ps
Setup WNS at SS, shift               +2,330.5 ps        +2,324.3 ps
Clock-pin slew at TT                 46.7 ps            46.7 ps
Port registers against the mean      20.1 ps (SS)       20.1 ps (SS)
Static IR drop, VDD / VSS            1.64% / 1.08%      1.64% / 1.08%
Power, workload at TT                45.4 mW            44.3 mW
Cell area                            11,733.1 um2       11,733.1 um2
Timed endpoints                      34,458             34,458
Wire length                          347,118 um         347,118 um
===================================  =================  =================

Own checks on the recovered block:

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Clock skew at the registers          50.2 ps SS, 44.2 ps TT, 40.7 ps FF
Clock transition, worst pin          55.6 ps SS, 46.7 ps TT
SRAM clocks against the mean (FF)    +6.6 to +8.0 ps
Leakage at TT, standard cells        0.2025 mW base, 0.0321 mW recovered
                                     (84.2% less)
Spare cells                          1,403 cells, 164.5 um2, 0.3 uW at TT
Vt mix, recovered                    RVT 83.5%, LVT 15.4%, SLVT 1.2% of
                                     89,788 cells
Scan chains                          8 shift, 1,068 or 1,069 flops each
Floorplan check                      95 items passed
===================================  ==========================================

5. Release verdicts
===================

``signoff run signoff/taupo_dtm.toml --release`` then ran in the same
checkout for each variant, side by side with seven cores each, with
``runs/signoff.csv`` as committed at 63b88e1 (run 13's figures).
Both ended in **SIGNOFF PASS** after about 28 minutes:

- ``SIGNOFF PASS taupo_dtm-base``: 30 checks passed (antenna, rebuilt,
  levels and faults not applicable).
- ``SIGNOFF PASS taupo_dtm-recovered``: 31 checks passed (antenna, levels
  and faults not applicable).

The record check held this run's figures to run 13's, 17 of 17 within
their bounds. The file is then committed with this run's figures.
``runs/19_excerpts.txt`` holds short excerpts of the recovered block's
sign-off reports, written by ``flow/scripts/excerpts.py``.

6. Pictures
===========

``runs/routed.png`` (the routed block) and ``runs/routed_spares.png`` (the
same with the spare clusters marked) were made by ``make picture`` from
this run's recovered block and replace the pictures of runs 10 and 17.
