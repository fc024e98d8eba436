.. ----------------------------------------------------------------------------
.. 20_signoff_constraints.rst
.. Run 20: sign-off with the SRAM check derate and scan_en timed
.. ----------------------------------------------------------------------------

==================================================
Run 20: SRAM Check Derate, scan_en Timed, Size Bar
==================================================

Release 1.1 was signed off with constraints weaker than the specification
in two places. The SRAM derate was written with ``-cell_delay`` only, which
in OpenSTA scales delay arcs and leaves the setup and hold checks of
``addr_in``, ``wd_in``, ``we_in`` and ``ce_in`` at the typical view's 50 ps.
``shift`` held ``scan_en`` at 1 by case analysis, as ``func`` holds it at 0,
so no sign-off mode timed the port's own paths into the scan enables and
the clock gates' test enables. Commit 151eb26 adds
``set_timing_derate -cell_check`` with early and late factors of 1.10 on
the two SRAM cells in ``func.sdc`` and ``shift.sdc`` (and through them in
``flow.sdc`` and ``views.sdc``), drops the case analysis from
``shift.sdc``, and takes the locked cells limit of 50,000. An OpenSTA check
on the synthesized netlist at SS read 55 ps for both the setup and the hold
requirement of the metadata SRAM's ``we_in``, where release 1.1 had 50 ps.

1. make signoff
===============

Commit 151eb26 was cloned fresh with ``build/`` linked to a new, empty
folder, and ``make signoff SIGNOFF_ARGS=--record`` ran once with the
default settings (``NUM_CORES=12``). During detailed routing the clone was
moved on to 0a3d205, which changes the testbench, its fault target, CI and
documents and no input of a flow stage, so the sign-off steps ran with that
testbench. The run took 1 h 41 min on this build machine (GDS of both
variants after 76 min) and ended with exit 0:

- ``SIGNOFF OPEN taupo_dtm-base``: 28 checks passed, ``size`` open.
- ``SIGNOFF OPEN taupo_dtm-recovered``: 29 checks passed, ``size`` open,
  ``rebuilt`` passed with the committed LEF abstract equal to the one just
  built.
- All ten own checks passed, with their planted faults refused.

The ``size`` check counts 77,617 cells, buffers and ties aside, of the
82,980 synthesized, against at most 75,000 (1.5 times the 50,000 planned).
It stands in ``signoff/pending``. Nothing else failed.

2. Layout
=========

Synthesis gave the same 82,980 cells as release 1.1. The constraints
changed placement and repair from global placement on.

======================  ==============  ==============
Stage                   Setup, SS       Hold, FF
======================  ==============  ==============
global route (run 19)   +19.83 ps       +8.67 ps
global route (run 20)   +6.82 ps        +2.28 ps
routed (run 19)         +52.53 ps       +1.02 ps
routed (run 20)         +27.81 ps       +1.18 ps
======================  ==============  ==============

The clock tree stage added 2,724 hold buffers and global route 595. Detailed
route left 22,539, 2,775 and 1,725 violations after its first three
iterations and none at the end, in 21 min 26 s on 12 threads. The ECO stage
(``reports/5_3_eco.json``) repaired hold from +1.18 to +14.00 ps with 188
cells, removed the wires of 375 nets and routed them incrementally, clean in
its first attempt (244, 149, 145 and 0 violations, 771 s). Hold after the route was +9.19 ps, so the route
took 4.81 ps back from the repair.

3. Figures
==========

The sign-off figures are given below (``runs/signoff.csv``).

===================================  =================  =================
Figure                               Base               Recovered
===================================  =================  =================
Setup WNS at SS, func                +27.8 ps           +20.0 ps
Hold WNS at FF, func and shift       +9.19 ps           +9.14 ps
Setup WNS at SS, shift               +1,537.8 ps        +1,253.0 ps
Port registers against the mean      29.2 ps            29.2 ps
Static IR drop                       1.64%              1.64%
Power, workload at TT                45.4 mW            44.3 mW
Cell area                            11,709.2 um2       11,709.2 um2
Timed endpoints                      43,020             43,020
Wire length                          347,347 um         347,347 um
===================================  =================  =================

The worst setup path of ``shift`` now starts at ``scan_en`` and ends at the
input clock gate's test enable, +1,253 ps at SS on the recovered block. An
OpenSTA session with sign-off's extracted parasitics and ``shift.sdc`` read
the worst hold path from ``scan_en`` at FF as +28.5 ps, into a spare
flip-flop's SE pin. The timed endpoints rose by 8,562, the scan enables and
the clock gates' test enables. The worst hold path at FF is still the
metadata SRAM's write data from ``u_decoder/word[60]``, +9.1 ps with the
55 ps hold requirement, against +12.0 ps with 50 ps in run 19.

Setup at SS on the base block fell from +52.5 to +27.8 ps. Its worst path
runs inside lane 0 from ``step_7`` into the reciprocal's multiplier, with
no SRAM on it, so the derate does not act on it directly. The placement and
repair that the constraints changed from global placement on gave a
different block, and the cause of the fall was not traced further. The
recovered block's worst path is a lane multiplier's (``distance_13`` to
``channel[2].u_multiplier``), at the recovery's 20 ps stop as before.

The own checks on the recovered block are given below.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Clock skew at the registers          55.8 ps SS, 47.0 ps TT, 44.9 ps FF
Clock transition, worst pin          58.5 ps SS, 55.1 ps TT
SRAM clocks against the mean (SS)    +6.6 to +15.3 ps
Leakage at TT, standard cells        0.2026 mW base, 0.0332 mW recovered
                                     (83.6% less)
Vt mix, recovered                    RVT 83.0%, LVT 15.7%, SLVT 1.3% of
                                     89,446 cells
Spare cells                          61 clusters, 1,403 cells, 164.5 um2
Scan chains                          8 shift, 1,068 or 1,069 flops each
===================================  ==========================================

4. Not run
==========

``signoff run --release`` was not run, because an open item fails it.
``runs/20_excerpts.txt`` holds excerpts of the recovered block's sign-off
reports, written by ``flow/scripts/excerpts.py``. ``runs/routed.png`` and
``runs/routed_spares.png`` now show this run's recovered block (``make
picture``, scaled to 1,200 pixels wide and 256 colours for the
repository).
