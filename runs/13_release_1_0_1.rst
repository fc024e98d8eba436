.. ----------------------------------------------------------------------------
.. 13_release_1_0_1.rst
.. Release 1.0.1: clean rebuild with an empty build folder
.. ----------------------------------------------------------------------------

===========================
Run 13: Release 1.0.1
===========================

Release 1.0.1 is commit 41f08cc. Against release 1.0 it commits only the
LEF abstract under ``views/``, whose first line names the generator and
the source stage, and leaves the timing models to the build (Taupo-DTM
Integration Datasheet, section 7). No flow stage reads any of the changed
files.

1. make signoff
===============

Commit 41f08cc was cloned fresh, and its ``build/`` was linked to a new,
empty folder. ``make signoff SIGNOFF_ARGS=--record`` then ran with the
default settings (``NUM_CORES=12``) on a 15-core machine, with run 12 and
development runs of 2 and 3 threads beside it for part of the time. It
ended after 2 h 17 min 53 s with exit 0:

- ``SIGNOFF PASS taupo_dtm-base``: 28 checks passed (frozen, antenna,
  rebuilt, levels, faults and record not applicable).
- ``SIGNOFF PASS taupo_dtm-recovered``: 30 checks passed, ``rebuilt``
  among them with the committed LEF equal to the one just built (antenna,
  levels, faults and record not applicable).
- All ten own checks passed, with their planted faults refused.
- ``signoff/pending`` was empty.
- ``runs/signoff.csv`` was written with this run's figures.

The views were built from ``7_recovered.odb`` with sha256
355d816f4737a3bf84a9833a2966ca60e1655fbef1a67d01607fcbb70d0761ed
(``build/flow/views/origin.txt``).

2. Against run 10
=================

Every database up to detailed placement was bit-identical to run 10's. The
clock tree stage's log was identical to run 10's up to its last mirroring
pass, which mirrored 23,412 cells against 23,407 from the same wire length,
and from there the block differed (Taupo-DTM Physical Implementation,
section 9.1). The routed block came out as given below.

=================================  ====================  ====================
Figure                             Run 10                Run 13
=================================  ====================  ====================
Detailed route, violations         22,080, 2,705, 1,894,  22,041, 2,743, 1,935,
                                   43, 3, 3, 0           29, 3, 3, 0
Hold at FF, routed, before ECO     +0.9 ps               -0.8 ps
ECO cells added or changed         83                    108
Setup at SS, base / recovered      +46.0 / +20.1 ps      +44.0 / +20.1 ps
Hold at FF, func and shift         +3.9 ps               +4.1 ps
Clock-pin slew at TT               39.7 ps               39.2 ps
Sign-off clock skew                37.7 ps               38.7 ps
Port registers, against the mean   15.7 ps               15.5 ps
Static IR drop                     1.64%                 1.64%
Power, base / recovered            45.3 / 44.2 mW        45.3 / 44.2 mW
Placed cells                       88,301                88,326
Clock report skew, SS / TT / FF    39.6 / 39.4 / 39.1    40.7 / 40.5 / 40.2 ps
Clock transition, SS / TT          53.5 / 50.1 ps        53.7 / 50.3 ps
Leakage at TT, standard cells      0.1995 -> 0.0323 mW   0.1995 -> 0.0324 mW
Vt mix, recovered, SLVT / RVT      1.2% / 83.1%          1.3% / 83.1%
=================================  ====================  ====================

3. Release verdicts
===================

``signoff run signoff/taupo_dtm.toml --release`` then ran in the same
checkout for each variant, side by side with six jobs each, with
``runs/signoff.csv`` as committed at 41f08cc (run 10's figures). Both
ended in **SIGNOFF PASS** after 17 minutes:

- ``SIGNOFF PASS taupo_dtm-base``: 29 checks passed (frozen, antenna,
  rebuilt, levels and faults not applicable).
- ``SIGNOFF PASS taupo_dtm-recovered``: 31 checks passed (antenna, levels
  and faults not applicable).

The record check held this run's figures to run 10's, 17 of 17 within
their bounds. The file is then committed with this run's figures.
