.. ----------------------------------------------------------------------------
.. 09_clean_signoff.rst
.. Base and recovered blocks from a clean checkout
.. ----------------------------------------------------------------------------

=======================================================
Run 09: Base and Recovered Blocks from a Clean Checkout
=======================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an
empty build folder and the default settings (``NUM_CORES=12``,
``ECO_REPAIR=1``, ``SIGNOFF_CORES=6``). It is the first run of the RTL with
the solver's step count registered beside its program word, the reset seen
at the first low sample and the output flags reset, and of the flow with
the clock tree buffered ahead of the builder and the leakage recovery as an
ECO signed off as its own variant.

The clone was made of commit 69edde8 at 15:40 (2026-12-21). While global
placement ran it was fast-forwarded to 511c40b, and at 16:13, two minutes
into the clock tree stage, that stage was stopped and the clone
fast-forwarded to e529d69 (the late-branch trim's reach raised from 40 to
60 um, which had given 11.8 ps less skew on the placed block). The three
commits differ only in ``flow/scripts/clock_tree.tcl``,
``flow/scripts/cts.tcl`` and ``flow/scripts/clock_report.tcl``, which no
stage before the clock tree reads. ``make signoff`` was started again in the
same build folder, and its content stamps skipped synthesis to detailed
placement, so every stage that ran read the files of e529d69. The restarted
``make`` ran 92 minutes to the verdicts and exited 2, because two own checks
failed.

1. Synthesis and placement
==========================

Synthesis gave 82,980 cells. The core is the frozen 194.616 x 120.960 um.
Repair and detailed placement ended at +39.6 ps of setup at SS (placement
estimate, ideal clocks).

2. Clock tree
=============

Before the tree was built the 14 clock gates became ICGx4 with a BUFx16f at
each output, the five SRAM clock pins got a BUFx12f each, the free-running
registers got three group buffers (21 registers at the west port channel,
4 at the east, 1 at the reset synchronizer) and the clock pin a BUFx16f.
After the tree, the late-branch trim took eleven steps: it removed seven
delay buffers and moved four branches one stage up. The stage ended at +43.6 ps of setup and +11.2 ps of
hold (placement estimate).

3. Route
========

Global route used 17.24% of the resources with no overflow, inserted 867
hold buffers and ended at +10.2 ps of setup and +8.4 ps of hold. The
detailed router needed seven iterations and 36 minutes on twelve threads,
with a peak of 26.7 GB (violations 22,280, 2,718, 1,714, 48, 2, 2 and 0).
The wire length is 343,795 um with 835,372 vias. The routed block read
+43.1 ps of setup at SS and +2.1 ps of hold at FF, above the ECO's trigger,
so the ECO stage changed no cell.

4. Recovery
===========

The recovery moved 11,978 cells from LVT to RVT, 6,790 from SLVT to RVT and
10,402 from SLVT to LVT, and kept the 576 cells of the clock network. Setup
at SS went from +43.1 to +20.1 ps and hold stayed at +2.2 ps. SLVT fell from
20.9% to 1.4% of the cells and RVT rose from 61.7% to 83.0%. The sign-off's
frozen check counted 29,170 cells resized, none added, removed or moved, and
no net rerouted. Leakage is given in ``doc/leakage.rst``.

5. Sign-off
===========

Both variants ended in **SIGNOFF PASS**: ``taupo_dtm-base`` with 28 checks
passed (frozen, antenna, rebuilt, levels, faults and record not applicable)
and ``taupo_dtm-recovered`` with 29 (frozen included). Their figures were
recorded in ``runs/signoff.csv``. The main figures are given below.

====================================  ===============  ===============
Figure                                Base             Recovered
====================================  ===============  ===============
setup WNS, func, SS                   +43.1 ps         +20.1 ps
hold WNS, func and shift, FF          +2.1 ps          +2.2 ps
setup WNS, shift, SS                  +2,330 ps        +2,330 ps
clock-pin slew at TT, worst           36.4 ps          36.4 ps
clock skew (sign-off figure)          65.6 ps          65.6 ps
port register skew                    19.5 ps          19.5 ps
power, workload at TT                 45.3 mW          44.2 mW
leakage in that power figure          0.905 mW         0.686 mW
static IR drop                        1.64%            1.64%
DRC markers judged, router markers    0, 0             0, 0
placed cells                          88,219           88,219
====================================  ===============  ===============

Coverage was 98.9% of lines and 98.1% of branches, and the mutants 29 of 30
and 19 of 20 (the two known survivors).

6. Own checks
=============

Eight of ten own checks passed, with every planted fault refused:
check-floorplan (eight chains traced, each under its stitch bound),
vt-mix-final (SLVT 1.4%, RVT 83.0%), clock-report-fault (a BUFx2 on the
metadata SRAM's clock, 193.9 ps, and the west group buffer fed from the
port net, 342.9 ps at SS), power-sources, scan-shift (8 chains, 1,182
cycles), scan-shift-fault, reset-x (every control output known from the
edge after a 1-cycle pulse) and reset-x-fault. ``make views`` built every
view. Two failed:

- leakage stopped on its own comparison line (a backslash inside a Python
  f-string) after both leakage readings had been written. The line was
  fixed in f7224d1. Run by hand on this run's databases, the fixed script
  and line read 0.1995 mW of standard-cell leakage at TT for the base block
  and 0.0342 mW for the recovered one, pass, and refuse the two records
  swapped. The own check itself was not rerun through ``make``.
- clock-report read 69.4 ps of skew at SS against the physical plan's
  60 ps. TT (51.3 ps) and FF (45.0 ps) passed, every clock transition was
  within its limit (worst 51.4 ps at SS, 48.2 ps at TT, against 90 and
  60 ps) and the SRAM clocks lay within 11.3 ps of the mean. The latest
  registers at SS are the ramp gate's 24 (377 ps) and the earliest one lane
  register (308 ps, 25 ps before the next). The clock tree stage had
  brought the ramp registers within 10 ps of the mean in its placement
  estimate, so the routed wires of that branch differ from the estimate.
  The item is listed in ``signoff/pending``.

Against run 08, the worst transition at a leaf buffer input of the
free-running registers fell from about 200 ps at SS (placement estimate)
to within the 90 ps limit on the routed block, and hold stayed at about
2 ps. The worst paths are in ``runs/09_excerpts.txt`` and the picture of the
recovered block is ``runs/routed.png``.
