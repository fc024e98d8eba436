.. ----------------------------------------------------------------------------
.. 17_eco_child_sessions.rst
.. Spare cells and the ECO round with its routes in child sessions
.. ----------------------------------------------------------------------------

=====================================================
Run 17: Spare Cells and the ECO Round, Child Sessions
=====================================================

Run 17 is the 1.1 candidate built in one build folder by three invocations
of ``make signoff SIGNOFF_ARGS=--record``. It is not a clean single
invocation of one commit, and release 1.1 is not declared on it.

1. Invocations
==============

=====  =========  ===========  ===============================================
Step   Commit     NUM_CORES    What ran
=====  =========  ===========  ===============================================
1      830e6dc    12           fresh clone, ``build/`` linked to a new, empty
                               folder; synthesis to detailed route in 59 min;
                               stopped by hand in the ECO stage, which ran the
                               in-session route that had failed in run 16
2      208f103    8            the checkout fast-forwarded; the ECO stage and
                               everything after it ran again (route children,
                               section 3); make exit 2 on ``rebuilt`` alone
3      3ad216c    8            the checkout fast-forwarded again; only the
                               views and the sign-off ran again, with the
                               abstract's obstructions over the whole die
=====  =========  ===========  ===============================================

Between 830e6dc and 208f103 only ``flow/scripts/eco.tcl``,
``flow/scripts/eco_route.tcl`` and the ECO stage's stamp in the Makefile
changed, and between 208f103 and 3ad216c only ``flow/scripts/views.tcl``
and ``views/taupo_dtm.lef``, so no stage before the ECO read a file that
differs from the last commit's. A second build (run 18) of 208f103 was
started beside step 2, and its detailed route and the ECO's second route
attempt together ran the 47 GB machine out of memory: the kernel stopped
both, and run 18 stopped again in its detailed route beside step 2's
sign-off. Run 18 has no result.

2. To the routed block
======================

- Spare cells: 61 clusters of 23 cells, 1,403 cells, 164.5 um2, 1.50% of
  the standard-cell area; placement utilization 55.07% before the spares
  and 55.77% after.
- Global route: setup +19.83 ps at SS, hold +8.67 ps at FF, the same as
  run 16.
- Detailed route: 22,117, 2,816, 1,851, 29, 3, 3 and 0 violations, in 24
  minutes.

3. ECO stage (``reports/5_3_eco.json``)
=======================================

- Routed block: setup +53.33 ps at SS, hold +0.93 ps at FF, under the
  6 ps floor.
- Repair: one hold pass to +14.00 ps, 318 cells added, none resized or
  moved, setup unchanged. The wires of 634 nets were removed.
- Incremental attempt 1 (child session): stopped after 53 s in pin access
  with ``[ERROR DRT-1231] Pin
  u_builder/u_solver/ellipse\[0\].out_q1\[50\]$_DFF_P_/SE does not have
  access point``. The stage read the pin from the child's output and
  removed the wires of the five nets on that register.
- Incremental attempt 2: passed pin access and left 400 and then 144
  violations after its first two iterations, 9 minutes in; the kernel
  stopped it in its third iteration when run 18's detailed route started
  beside it.
- Fallback, full reroute in a child session: a fresh global route and
  22,379, 2,812, 1,998, 58, 5, 5 and 0 violations, clean after 2,624 s on
  8 threads.
- After the route, extracted: setup +50.70 ps at SS, hold +11.23 ps at FF.
  The route took 2.77 ps of hold back from the repair.

4. Sign-off
===========

Step 2 gave ``SIGNOFF PASS taupo_dtm-base`` (29 passed) and ``SIGNOFF
FAIL taupo_dtm-recovered`` (29 passed, ``rebuilt`` failed): the abstract
built from this block obstructed every layer up to 123.755 um, the
highest routed shape, against 123.791 um in the committed abstract of run
13. All ten own checks passed. Step 3 (the views and the sign-off again,
with the LEF of commit 3ad216c) ended with make exit 0: ``SIGNOFF PASS
taupo_dtm-base`` (29 passed), ``SIGNOFF PASS taupo_dtm-recovered`` (30
passed, ``rebuilt`` among them), all ten own checks passing with their
planted faults refused, and ``signoff/pending`` empty. Section 5 gives
the release verdicts.

Figures of step 2 (``runs/signoff.csv`` as written by ``--record``):

===================================  =================  =================
Figure                               Base               Recovered
===================================  =================  =================
Setup WNS at SS, func                +50.7 ps           +20.0 ps
Hold WNS at FF                       +11.2 ps           +11.6 ps
Power, workload at TT                45.4 mW            44.3 mW
Cell area                            11,734.6 um2       11,734.6 um2
Timed endpoints                      34,458             34,458
Wire length                          347,423 um         347,423 um
===================================  =================  =================

Own checks of step 3:

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Clock skew at the registers          47.5 ps SS, 41.4 ps TT, 38.2 ps FF
Clock transition, worst pin          57.3 ps SS, 49.3 ps TT
Leakage at TT, standard cells        0.2025 mW base, 0.0309 mW recovered
Spare cells, recovered               1,403 cells, 164.5 um2, 0.0039 mW at TT
Vt mix, recovered                    RVT 83.2%, LVT 15.8%, SLVT 1.0%
Scan chains                          8 shift, 1,068 or 1,069 flops each
===================================  ==========================================

The routed picture with the spare clusters marked is
``runs/routed_spares.png``, made by ``make picture`` from this block.
