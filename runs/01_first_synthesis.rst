.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst
.. First full-size synthesis and the choice of NUM_WINDOWS
.. ----------------------------------------------------------------------------

========================================
Run 01: First Synthesis and Window Count
========================================

The whole RTL was synthesized with the flow's synthesis settings
(``flow/config.mk``: RVT, LVT and SLVT, hierarchical, empty adder map,
``SYNTH_ARGS = -noabc``) once with ``NUM_WINDOWS = 3`` and once with
``NUM_WINDOWS = 2``. The cells were counted on the flattened netlist
``1_2_yosys.v``. Macros are not counted as cells. The two results are given
below.

====================  ===========  ===========  =======  ==========  ============
NUM_WINDOWS           All cells    Logic cells  Flops    SRAMs       Area (um2)
====================  ===========  ===========  =======  ==========  ============
3                     107,554      102,177      11,078   7           16,458
2                     82,583       78,365       8,316    5           12,500
====================  ===========  ===========  =======  ==========  ============

Logic cells exclude buffers and tie cells. The area is Yosys's figure and
includes the SRAMs (2,539 um2 for seven, 1,808 um2 for five).

Both counts are well above the planned 50,000 cells. The planned figure
assumed about 6,000 um2 of logic, while the synthesized logic is 13,919 um2
at three windows and 10,692 um2 at two. Most of the cells are the
carry-save trees of the multipliers. Each lane holds eight two-stage
multipliers of 6 x 3 to 23 x 16 bits (interpolation, blend, gain,
saturation and three channel products), the window weighting holds
56-bit forward-difference accumulators for each elliptical window and lane,
and the curve builder holds three Bernstein multipliers and the ellipse
solver. No function was cut and nothing was added to move the count.

``NUM_WINDOWS`` is set to 2, which comes nearest the planned size and takes
four curve SRAMs. Throughput is unchanged. The count stays about 65% above
the plan, and the outline is derived from the synthesized area at 56%
starting utilization rather than from the plan's estimate.

At this point synthesis maps 37.7% of the cells to SLVT, against the limit
of 28%. That is left to the flow's Vt settings and to leakage recovery.
