.. ----------------------------------------------------------------------------
.. 12_route_repeat.rst
.. Detailed route of run 10's global route, repeated
.. ----------------------------------------------------------------------------

==================================
Run 12: Detailed Route Repeated
==================================

A clean rebuild of release 1.0 on a second machine of the same kind, at
the default 12 threads, repeated run 10's global route but not its detailed
route (Taupo-DTM Physical Implementation, section 9.1). This run repeats
the detailed route alone on one machine, to tell a route that differs
between two runs from one that differs between two machines.

1. Run
======

Run 10's global-routed database (``5_1_grt.odb``, sha256 e866a321fc9a08d1)
was copied into an empty folder, and ``flow/scripts/detail_route.tcl`` of
commit 41f08cc, which is the stage script of run 10, ran on it with 12
threads, on a 15-core machine with no other run for its first 3 minutes
and a second flow run beside it after that. It took 28 minutes. The
violations per iteration are given below against run 10 and the rebuild
on the second machine.

=========  ==========  ==========  ==============
Iteration  Run 10      Run 12      Second machine
=========  ==========  ==========  ==============
0          22,080      22,080      22,040
1          2,705       2,705       2,669
2          1,894       1,894       1,934
3          43          43          49
4          3           3           3
5          3           3           3
6          0           0           0
=========  ==========  ==========  ==============

The routed database came out bit-identical to run 10's:

::

    9b19d6958738c85bd134a066a187e2c6371a09bfff5da83e307ec48656dae53d  run 12 5_2_route.odb
    9b19d6958738c85bd134a066a187e2c6371a09bfff5da83e307ec48656dae53d  run 10 5_2_route.odb

2. Result
=========

From a given global route, the detailed router repeats itself exactly at a
fixed thread count on this machine, across sessions and with other work
beside it. The difference of the second machine's rebuild therefore came
either from that machine or from an earlier stage. Run 13, a clean rebuild
on this machine, showed that the clock tree stage can differ from one run
to the next (Taupo-DTM Physical Implementation, section 9.1), so a clean
rebuild repeats exactly only up to detailed placement. The timing models
are therefore no longer committed, and ``[[rebuilt]]`` holds the LEF
abstract alone.
