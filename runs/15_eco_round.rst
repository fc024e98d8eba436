.. ----------------------------------------------------------------------------
.. 15_eco_round.rst
.. Incremental ECO round on run 10's routed block, first attempts
.. ----------------------------------------------------------------------------

==============================================
Run 15: Incremental ECO Round, First Attempts
==============================================

This run took run 10's routed block (``results/5_2_route.odb``) through the
new ECO stage with ``make eco NUM_CORES=3``. The ECO is now an incremental
round with a hold floor of 6 ps and a repair margin of 14 ps (Taupo-DTM
Physical Implementation, section 10). Only the ECO stage ran, since no
other stage's inputs changed. Neither attempt reached the end of the
detailed route, so the final stage and the sign-off were not run on its
result.

1. Repair
=========

The routed block read +43.6 ps of setup at SS and +0.86 ps of hold at FF,
under the floor, so hold was repaired. Both attempts gave the same repair.

::

  worst slack max 43.61
  worst slack min 0.86
  [INFO RSZ-0046] Found 398 endpoints with hold violations.
  Hold pass 0: 0.86 ps to 14.01 ps
  worst slack max 43.61
  ECO cells: 290 added, 0 removed, 0 resized, 0 moved
  ECO nets with changed or moved pins: 578

The resizer's summary counts 30 hold buffers, but 290 BUFx2_ASAP7_75t_R
cells were added, all of them hold buffers. Run 10's "33 hold buffers" were
83 cells in the same way. The legalizer moved only the new cells (at most
4.6 um). The incremental global route ended without a message, with no
overflow and no GRT-0116.

2. Route
========

The detailed router kept the wires of the untouched nets. It still found
access points for every pin and passed over every tile in its first
iteration, at about 26 GB on 3 threads.

::

  [INFO DRT-0267] cpu time = 00:23:16, elapsed time = 00:07:45, memory = 4040.45 (MB)
  [INFO DRT-0182] Complete track assignment.
      Completing 30% with 171 violations.
      elapsed time = 00:05:32, memory = 25361.32 (MB).
      Completing 90% with 348 violations.
      elapsed time = 00:16:06, memory = 25213.34 (MB).

The first attempt was stopped by hand at 90% of the first iteration,
because another detailed route of the same block had started on the
machine and the two would not have fitted in its 47 GB. The second attempt
was paused at the start of its first iteration until that route ended, and
the kernel stopped it at 90% of the same iteration, with the same counts,
when a sign-off run took the rest of the memory.

The figures of the first iteration are compared with run 10's full
reroute below.

=====================================  ======================  ======================
Figure                                 Run 10, full reroute    Run 15, incremental
=====================================  ======================  ======================
cells added                            83                      290
nets with wires removed                every signal net        578
pin access, elapsed                    1 min 40 s, 12 threads  7 min 45 s, 3 threads
violations at 30% of iteration 0       3,933                   171
violations at 90% of iteration 0       11,118                  348
hold at FF, after the repair           +10.0 ps                +14.0 ps
hold at FF, after the route            +3.9 ps                 not reached
setup at SS, after the route           +46.0 ps                not reached
detailed route, elapsed                21 min, 12 threads      not reached
=====================================  ======================  ======================

3. Open
=======

The detailed route, the routed timing, the loss of hold slack in the
incremental route, ``make final`` and the sign-off's timing, frozen and
routing checks of the result are open. The DRT-1231 retry and the fallback
to a full reroute did not run. The frozen check ran only on run 10's final
block against its routed block, where it passed (logic, clock tree, pins
and outline) with 83 cells added, none removed, resized or moved, and
42,238 nets rerouted.
