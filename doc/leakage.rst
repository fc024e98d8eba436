.. ----------------------------------------------------------------------------
.. leakage.rst
.. Threshold voltage mix and leakage of Taupo-DTM
.. ----------------------------------------------------------------------------

=====================================
Taupo-DTM Threshold Mix and Leakage
=====================================

1. Block
========

Taupo-DTM is signed off twice from one layout. The base block
(``taupo_dtm-base``) is the routed, repaired and filled block. The recovered
block (``taupo_dtm-recovered``) is the base block after a threshold swap
that moves no cell, changes no wire and keeps every cell of the clock
network. It is the block delivered. The figures below come from run 20:
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
151eb26 with an empty build folder. Leakage and the
threshold mix were read by ``flow/scripts/leakage.tcl`` and
``flow/scripts/vt_mix.tcl`` on that run's two databases. Cell counts and
areas leave out fill, decaps and taps, and their leakage is counted under
their flavour. The 1,403 spare cells are counted under their flavours and
also apart (section 6).

2. Threshold voltage mix
========================

The mix of the two blocks is given below. The specification asks for SLVT
on at most 28% of the cells and RVT on at least 30%.

==========  ===============  ===============  ===============  ===============
Flavour     Base cells       Base area        Recovered cells  Recovered area
==========  ===============  ===============  ===============  ===============
RVT         55,457 (62.0%)   7,410.1 um2      74,203 (83.0%)   9,700.5 um2
LVT         15,214 (17.0%)   1,813.6 um2      14,087 (15.7%)   1,856.0 um2
SLVT        18,775 (21.0%)   2,485.4 um2      1,156 (1.3%)     152.7 um2
Total       89,446           11,709.2 um2     89,446           11,709.2 um2
==========  ===============  ===============  ===============  ===============

3. Leakage
==========

Leakage at TT (0.70 V, 25 C) and, for reference, at SS (0.63 V, 100 C) is
given below. The SRAMs have only a typical view, so their leakage
(5 x 128.9 uW) is the same estimate at both corners and cannot be recovered
by the swap. The total at TT is therefore marked as an estimate.

================================  ==========  ==========  ==========  ==========
Part                              Base TT     Recov. TT   Base SS     Recov. SS
================================  ==========  ==========  ==========  ==========
RVT cells                         0.0057 mW   0.0076 mW   0.0783 mW   0.1043 mW
LVT cells                         0.0164 mW   0.0146 mW   0.1598 mW   0.1439 mW
SLVT cells                        0.1805 mW   0.0111 mW   1.1000 mW   0.0679 mW
Standard cells                    0.2026 mW   0.0332 mW   1.3380 mW   0.3160 mW
SRAMs (typical view, estimate)    0.6445 mW   0.6445 mW   0.6445 mW   0.6445 mW
Total (estimate)                  0.8471 mW   0.6777 mW   1.9825 mW   0.9605 mW
================================  ==========  ==========  ==========  ==========

The recovery lowers the standard cells' leakage at TT by 83.6% and the
block's by 20.0%. At SS the standard cells fall by 76.4%.

4. Recovery
===========

The recovery (``flow/scripts/recover.tcl``) times the base block from its
extracted parasitics at SS and FF. Cells off the clock network are tried one
flavour up in batches, the cells with the most setup slack first. In each
batch LVT cells are tried in RVT and SLVT cells in RVT, and the SLVT cells
that do not fit there are tried in LVT. Every cell whose own pins fall below
20 ps of setup slack at SS gets its flavour back, and a cell put back is not
tried again. The margin is derived in the physical implementation document,
section 10.1. The batches of run 20 are given below, with the cells moved
to RVT from either flavour in one column.

==========  ============  ============  ====================
Threshold   To RVT        SLVT to LVT   Setup WNS after (SS)
==========  ============  ============  ====================
200 ps      10,733        81            +24.1 ps
150 ps      5,718         3,013         +20.1 ps
100 ps      1,766         4,359         +20.6 ps
70 ps       426           1,978         +20.3 ps
50 ps       84            771           +20.3 ps
35 ps       19            256           +20.0 ps
20 ps       0             28            +20.0 ps
==========  ============  ============  ====================

In all, 11,613 cells went from LVT to RVT, 7,133 from SLVT to RVT and
10,486 from SLVT to LVT. The 581 cells of the clock network kept their
flavour, and no scan enable driver needed its flavour back for slew.

5. Timing at the final mix
==========================

The sign-off of ``taupo_dtm-recovered`` in run 20 gave the figures below.
The base block's are given for comparison.

======================  ===================  ===================
Figure                  Base                 Recovered
======================  ===================  ===================
Setup WNS, func, SS     +27.8 ps             +20.0 ps
Hold WNS, FF            +9.19 ps             +9.14 ps
Power, workload at TT   45.4 mW              44.3 mW
======================  ===================  ===================

6. Spare cells
==============

The block carries 61 clusters of spare cells (Taupo-DTM Physical
Implementation, section 12). ``flow/scripts/leakage.tcl`` counts them
under their flavours like every other cell and also reports them apart.
The recovery leaves every spare cell in the flavour it was placed in, so
their figures are the same on both blocks. The figures below were read
from the base and recovered blocks of run 20.

================================  ==========  ==========
Figure                            TT          SS
================================  ==========  ==========
Spare cells                       1,403       1,403
Spare area                        164.5 um2   164.5 um2
Spare leakage                     0.34 uW     3.87 uW
Share of standard-cell leakage,   0.17%       0.29%
base block
Share of standard-cell leakage,   1.01%       1.23%
recovered block
================================  ==========  ==========

The 1,403 cells are 1,220 RVT cells (976 gates, 61 TIELO, 61 TIEHI and
122 scan flip-flops) and 183 LVT gates. Since the recovery leaves them in
their flavour, their share of the recovered block's leakage is larger
than of the base block's.
