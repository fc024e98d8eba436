.. ----------------------------------------------------------------------------
.. 11_release.rst
.. Release 1.0: make signoff of the release commit and the release verdicts
.. ----------------------------------------------------------------------------

=====================
Run 11: Release 1.0
=====================

Release 1.0 is commit 521b6e0. Against run 10's commit 824efbd it adds the
committed views under ``views/`` with their ``[[rebuilt]]`` entries in the
recovered variant, empties ``signoff/pending``, has ``clock_report.tcl``
also print the mean of the late arrivals, and brings the documents and
``runs/`` to run 10's figures. No flow stage reads any of those files.

1. make signoff
===============

The checkout of run 10 was removed and commit 521b6e0 cloned in its place,
at the same path, with the build folder of run 10 linked as ``build/``, as
a later session finds it. ``make signoff SIGNOFF_ARGS=--record`` then ran
with the default settings. Its content stamps found the inputs of every
flow stage unchanged, so synthesis to recovery were not run again and both
databases and GDS files are run 10's. The sign-off of both variants, the
ten own checks and the views ran in full. ``make`` ended after 21 minutes
with exit 0:

- ``SIGNOFF PASS taupo_dtm-base``: 28 checks passed (frozen, antenna,
  rebuilt, levels, faults and record not applicable).
- ``SIGNOFF PASS taupo_dtm-recovered``: 30 checks passed, frozen and
  rebuilt among them (antenna, levels, faults and record not applicable).
  The rebuilt check held the four committed views to the ones just built,
  4 of 4.
- All ten own checks passed, with their planted faults refused.
- ``runs/signoff.csv`` was written again and came out equal to the
  committed file, so the checkout stayed clean.

Every figure equals run 10's: setup at SS +46.0 ps base and +20.1 ps
recovered, hold at FF +3.9 ps, clock-pin slew at TT 39.7 ps, sign-off clock
skew 37.7 ps, port register skew 15.7 ps, power 45.3 and 44.2 mW, IR drop
1.64%, 88,301 placed cells. The clock report read 39.6, 39.4 and 39.1 ps of
skew at SS, TT and FF, with the mean late arrival at 350.8, 268.1 and
221.5 ps.

2. Release verdicts
===================

``signoff run signoff/taupo_dtm.toml --release`` then ran in the same
checkout for each variant, side by side with six jobs each.
Both ended in **SIGNOFF PASS**, after 16 minutes:

- ``SIGNOFF PASS taupo_dtm-base``: 29 checks passed (frozen, antenna,
  rebuilt, levels and faults not applicable).
- ``SIGNOFF PASS taupo_dtm-recovered``: 31 checks passed (antenna, levels
  and faults not applicable).

In both, the record check held the run's figures to ``runs/signoff.csv``,
17 of 17 within its bounds, and nothing was open. The project lists no
planted fault for the sign-off command (``[[fault]]``), so the release runs
had no fault of their own to run; the own checks' planted faults ran in
``make signoff`` above.
