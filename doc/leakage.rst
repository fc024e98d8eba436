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
network. It is the block delivered. The figures below come from run 10,
``make signoff`` from a clean checkout of commit 824efbd, whose databases
the release run 11 signed off again. Leakage and the
threshold mix were read by ``flow/scripts/leakage.tcl`` on that run's two
databases. Cell counts and areas leave out fill, decaps and taps, and their
leakage is counted under their flavour.

2. Threshold voltage mix
========================

The mix of the two blocks is given below. The specification asks for SLVT
on at most 28% of the cells and RVT on at least 30%.

==========  ===============  ===============  ===============  ===============
Flavour     Base cells       Base area        Recovered cells  Recovered area
==========  ===============  ===============  ===============  ===============
RVT         54,511 (61.7%)   7,277.0 um2      73,410 (83.1%)   9,580.8 um2
LVT         15,327 (17.4%)   1,838.1 um2      13,802 (15.6%)   1,833.1 um2
SLVT        18,463 (20.9%)   2,444.2 um2      1,089 (1.2%)     145.4 um2
Total       88,301           11,559.3 um2     88,301           11,559.3 um2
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
RVT cells                         0.0056 mW   0.0075 mW   0.0767 mW   0.1028 mW
LVT cells                         0.0165 mW   0.0144 mW   0.1608 mW   0.1415 mW
SLVT cells                        0.1774 mW   0.0105 mW   1.0812 mW   0.0645 mW
Standard cells                    0.1995 mW   0.0323 mW   1.3187 mW   0.3087 mW
SRAMs (typical view, estimate)    0.6445 mW   0.6445 mW   0.6445 mW   0.6445 mW
Total (estimate)                  0.8440 mW   0.6768 mW   1.9632 mW   0.9532 mW
================================  ==========  ==========  ==========  ==========

The recovery lowers the standard cells' leakage at TT by 83.8% and the
block's by 19.8%. At SS the standard cells fall by 76.6%.

4. Recovery
===========

The recovery (``flow/scripts/recover.tcl``) times the base block from its
extracted parasitics at SS and FF. Cells off the clock network are tried one
flavour up in batches, the cells with the most setup slack first. In each
batch LVT cells are tried in RVT and SLVT cells in RVT, and the SLVT cells
that do not fit there are tried in LVT. Every cell whose own pins fall below
20 ps of setup slack at SS gets its flavour back, and a cell put back is not
tried again. The margin is derived in the physical implementation document,
section 10.1. The batches of run 10 are given below, with the cells moved
to RVT from either flavour in one column.

==========  ============  ============  ====================
Threshold   To RVT        SLVT to LVT   Setup WNS after (SS)
==========  ============  ============  ====================
200 ps      10,657        116           +22.2 ps
150 ps      5,750         3,118         +20.5 ps
100 ps      1,924         4,176         +20.2 ps
70 ps       409           2,009         +20.1 ps
50 ps       139           814           +20.1 ps
35 ps       20            194           +20.1 ps
20 ps       0             19            +20.1 ps
==========  ============  ============  ====================

In all, 11,971 cells went from LVT to RVT, 6,928 from SLVT to RVT and
10,446 from SLVT to LVT. The 576 cells of the clock network kept their
flavour, and no scan enable driver needed its flavour back for slew.

5. Timing at the final mix
==========================

The sign-off of ``taupo_dtm-recovered`` in run 10 gave the figures below.
The base block's are given for comparison.

======================  ===================  ===================
Figure                  Base                 Recovered
======================  ===================  ===================
Setup WNS, func, SS     +46.0 ps             +20.1 ps
Hold WNS, FF            +3.9 ps              +3.9 ps
======================  ===================  ===================

6. Spare cells
==============

The block carries 61 clusters of spare cells (Taupo-DTM Physical
Implementation, section 12). ``flow/scripts/leakage.tcl`` counts them
under their flavours like every other cell and also reports them apart.
The recovery leaves every spare cell in the flavour it was placed in. The
figures below were read from ``results/4_1_cts.odb`` of the first build
with the spare stage, after the clock tree and before routing. The gates
and ties are dont_touch, so later stages keep them as they are, and the
flip-flops were still SDFHx1 after the clock tree's timing repair.

================================  ==========  ==========
Figure                            TT          SS
================================  ==========  ==========
Spare cells                       1,403       1,403
Spare area                        164.5 um2   164.5 um2
Spare leakage                     0.34 uW     3.87 uW
Share of standard-cell leakage    0.17%       0.29%
================================  ==========  ==========

The 1,403 cells are 1,220 RVT cells (976 gates, 61 TIELO, 61 TIEHI and
122 scan flip-flops) and 183 LVT gates. The tables of sections 2 and 3 give
run 10, which had no spare cells. The figures of the routed base and
recovered blocks with the spare cells are to be filled from the next
release run.
