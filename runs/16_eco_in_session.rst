.. ----------------------------------------------------------------------------
.. 16_eco_in_session.rst
.. First clean build with spare cells and the incremental ECO round
.. ----------------------------------------------------------------------------

==================================================
Run 16: Spare Cells and the ECO Round, Clean Build
==================================================

Commit 706ff2d was cloned fresh, with ``build/`` linked to a new, empty
folder, and ``make signoff SIGNOFF_ARGS=--record`` ran with the default
settings (``NUM_CORES=12``). The run stopped in the ECO stage. The figures
below were read from the stage logs while the run was on; the build folder
was lost with the machine afterwards, so no excerpt of it is kept.

1. To the routed block
======================

- Spare cells: 61 clusters; placement utilization 55.07% before the spares
  and 55.77% after.
- Global route: setup +19.83 ps at SS, hold +8.67 ps at FF.
- Detailed route: clean, from 22,605 violations in the first iteration to
  0.

2. ECO stage (script of commit 706ff2d)
=======================================

- The routed block read +1.90 ps of hold at FF, under the 6 ps floor. The
  repair reached +14.01 ps with 300 cells added, and setup stayed at
  +50.79 ps. The wires of 598 nets were removed.
- The incremental route left 341 violations after its first iteration and
  140 after its second, and stopped in its third on
  ``[ERROR DRT-1231] Pin u_pixel_pipe/u_lane_0/pixel_2\[24\]$_DFF_P_/SI
  does not have access point``.
- The retry looked for the net in the Tcl error message, which holds only
  ``DRT-1231``, found none, and the stage fell back to the full reroute.
- The full reroute ran in the same session, after every signal wire was
  removed and a new global route. It ended after 1,546 s with 140
  violations, the count at which the stopped route had stood, and the
  stage ended in its error. The final stage and the sign-off did not run.

3. What it decided
==================

The retry cannot read the stopped pin from the Tcl error, and a detailed
route that runs in the session of a route that stopped does not start
afresh. From commit 208f103 on, each detailed route of the ECO stage runs
in a child session, whose output is copied into a string so that the pins
named by DRT-1231 can be read, and the fallback starts its own session too
(Taupo-DTM Physical Implementation, section 10; run 17).
