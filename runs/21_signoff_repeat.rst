.. ----------------------------------------------------------------------------
.. 21_signoff_repeat.rst
.. Run 21: clean sign-off with the build hold-off check in the testbench
.. ----------------------------------------------------------------------------

=====================================================
Run 21: Clean Sign-off with the Build Hold-off Check
=====================================================

Commit 9db3b14 adds a check to the testbench: a built packet whose last beat
is accepted at edge L with no pixel beat in flight must hold
``s_axis_tready`` low up to edge L + 4 + B and no further, where B is the
builder's cycle count of section 7.2 of the specification. It changes the
testbench, the generated stimulus (the count field of each built packet's
last beat), the fault script and CI, and no input of a flow stage. Run 21
repeats the whole sign-off with that testbench, so that the bench, mutation
and gate-level checks of the signed-off layout have run with it.

1. make signoff
===============

Commit b1a572f, whose flow inputs are those of run 20 (commit 151eb26),
was cloned fresh with ``build/`` linked to a new, empty folder, and ``make
signoff SIGNOFF_ARGS=--record`` ran once with the default settings
(``NUM_CORES=12``). It took 2 h 4 min on this build machine (GDS of both
variants after 96 min) and ended with exit 0:

- ``SIGNOFF OPEN taupo_dtm-base``: 28 checks passed, ``size`` open.
- ``SIGNOFF OPEN taupo_dtm-recovered``: 29 checks passed, ``size`` open,
  ``rebuilt`` passed with the committed LEF abstract equal to the one just
  built.
- All ten own checks passed, with their planted faults refused.

The ``size`` check counts 77,617 cells, buffers and ties aside, against at
most 75,000, as in run 20. It stands in ``signoff/pending``.

2. Repeat of run 20
===================

The run repeated run 20. Detailed route left 22,539 and 2,775 violations
after its first two iterations and none at the end (26 min 24 s on 12
threads); the ECO stage added 188 cells, rerouted 375 nets incrementally,
clean in its first attempt (1,084 s), and left hold at +9.19 ps. The 30
figures that ``--record`` wrote to ``runs/signoff.csv`` are equal to run
20's, so that file is unchanged, and ``runs/21_excerpts.txt``, written by
``flow/scripts/excerpts.py``, is equal to ``runs/20_excerpts.txt`` but for
its title. The own checks' figures in run 20's record and the pictures
were not made again; the layout figures of the documents stay those of
run 20.

3. The new check in sign-off
============================

Each bench run prints how many build hold-offs it timed. The sign-off
``bench`` check, and each of the sign-off gate-level simulations of the
synthesized and the final netlist of both variants (eight for each run),
timed 124 hold-offs over the twelve runs, with 38 builds with beats in
flight and 10 cut by a reset left untimed, the same counts as the RTL. The
mutation check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, with the two survivors of ``doc/verification.rst``, section
3.

4. Not run
==========

``signoff run --release`` was not run, because an open item fails it.
