.. ----------------------------------------------------------------------------
.. 06_signoff.rst
.. Leakage recovery and the first full sign-off
.. ----------------------------------------------------------------------------

=====================================================
Run 06: Leakage recovery and the first full sign-off
=====================================================

This run recovered leakage on run 05's routed block, wrote the final views
and GDS, and ran ``make signoff`` on them. The flow scripts are those of
commit ed8e676, and the sign-off configuration that of commit 53dfc5a.

1. First recovery
=================

The first recovery read its slack from an extraction inside the session,
which left the wire loads off the slow corner. It moved 29,853 cells to RVT
while the flow read 20.0 ps of setup slack. The sign-off command then found
-160.5 ps at SS with 1,454 failing endpoints, 14 wires missing from the GDS
and 16,988 V1 enclosure markers, because the same extraction had dropped the
router's patches before the views were written. The stage now reads a SPEF
from a child session for each corner (run 05).

2. Recovery
===========

The recovery moved 19,344 cells to RVT in batches at slack thresholds from
200 ps down to 20 ps. The drivers of 17 scan enable nets then went to SLVT,
because the SE pins behind them had reached the slew limit of 320 ps at SS
in the first run. The mix and the leakage at TT are given below.

===========================  ===============  ===============
Figure                       Before           After
===========================  ===============  ===============
RVT                          61.2%            83.4%
LVT                          17.6%            3.7%
SLVT                         21.2%            12.9%
leakage at TT                0.844 mW         0.763 mW
setup WNS at SS (flow)       +26.5 ps         +20.3 ps
===========================  ===============  ===============

3. Clock tree
=============

``clock_report.tcl`` on the final layout gave the late arrivals below.

==============================  ===============  ===============
Figure                          SS               FF
==============================  ===============  ===============
register insertion delay        342 to 390 ps    196 to 238 ps
skew between registers          48.0 ps          42.0 ps
metadata SRAM against mean      +20.4 ps         +26.3 ps
curve SRAMs against mean        -16.6 to -5.3    -3.2 to +8.5
==============================  ===============  ===============

4. Sign-off
===========

``make signoff`` ended with SIGNOFF OPEN: 26 checks passed, and rtl,
slack and clocks failed only on items listed in ``signoff/pending``. Every
own check passed, each planted fault was refused, and the record check
matched the figures written by the run before it. The main figures are
given below.

====================================  ============================
Figure                                Value
====================================  ============================
setup WNS, func, SS                   +20.3 ps
hold WNS, func and shift, FF          -1.0 ps, 3 endpoints
timed endpoints                       34,214
clock-pin slew at TT                  116.3 ps at 21 pins
power, workload                       44.7 mW
static IR drop, worse rail           1.63% (11.4 mV)
clock skew (sign-off)                 45.5 ps
port register skew (sign-off)         24.4 ps
DRC markers judged                    0 (19,586 of stock rules)
router markers                        0
wire length                           350,630 um
cell area                             11,487 um2
core area                             23,541 um2
====================================  ============================

The worst setup path at SS runs from the carry register of lane 0's blend
multiplier to ``u_lane_0/u_blend/level[11]``, at the recovery's margin. The hold misses
are scan hops from the builder's clock branch into the decoder's, which the
decoder's gate reaches 48 ps later. The clock-pin slew misses lie on the
leaf nets of the 26 registers on the free clock, which span the die. Both
need new cells and a reroute, which the ECO stage cannot yet afford.

The RTL check found 6 registers whose next state differs from the RTL from
a free start, all fed by two bits of the solver's iteration count that
synthesis removes, and ``equiv`` passed between the final and the
synthesized netlists. Listing the registers under ``[[retimed]]`` raised the
count to 3,376 in the random runs, which was not investigated, so the entry
was taken out and the item stands in ``signoff/pending``.

Excerpts of the reports are in ``runs/06_excerpts.txt``.
