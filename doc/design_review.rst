.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan review and their coverage
.. ----------------------------------------------------------------------------

==========================
Taupo-DTM Design Review
==========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. The faults that could be shown with a failing case are listed below with
the fix carried into the specification and the test or run that covers
each. R1 to R8 come from the review of the plan. S1 to S3 come from a second
reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The output register loads beat B5, and ``m_axis_tready`` is low for the
       next cycle. With only a registered copy of tready the register loads B6
       as well, so B5 is lost or the order becomes B4, B6, B5.
     - high
     - ``m_axis_tready`` drives the load enable of the output register and its
       two-entry skid buffer directly. The lane advance is registered and
       derived from the occupancy of those three places (see S2).
     - bench run ``test=backpressure``
   * - R2
     - The start-of-frame beat offered right after a packet's last beat is
       accepted by a tready that was set before the block saw TLAST. It waits
       about 14,000 cycles inside the block, fails the latency bound, and the
       rebuild time reads 1.
     - high
     - The next value of the ``s_axis_tready`` flip-flop is computed from the
       live ``s_axis_tvalid``, ``s_axis_tuser[1]`` and ``s_axis_tlast`` pins.
       The start of frame is held at the port until the rebuild ends.
     - bench run ``test=workload`` (figures ``rebuild_cycles`` and
       ``latency_cycles``)
   * - R3
     - Frame parameters loaded from the metadata SRAM at start of frame reach
       the blend stage 50 to 100 cycles late. With the output stalled across
       blanking, the last beats of frame N take frame N+1's saturation and
       bypass settings.
     - high
     - The builder derives the whole per-pixel parameter set into pending
       registers. Each stage copies what it uses as the start-of-frame beat
       passes it.
     - bench run ``test=frame_params``
   * - R4
     - With a clock gate closed, a short ``core_rst_n`` pulse gives the flops
       behind it no edge. Tables stay valid, bypass is not entered and stale
       beats leave after reset.
     - high
     - Each reset leaf is ORed into the enable of every clock gate it serves,
       the advance resets to 1, and the shortest reset pulse is specified.
       Lane gates close only when the pipeline is empty.
     - bench run ``test=reset``; gate-level simulation of the same run by the
       sign-off command; ``make reset-x`` on the layout netlist
   * - R5
     - A stall clocks the curve SRAM with ``ce_in`` high, so it re-reads the
       younger address and the held beat takes the wrong word. With
       ``ce_in`` low the macro's model drives unknown data.
     - high
     - The curve SRAMs have their own clock gate, enabled by the lane advance,
       a builder write or reset, with ``ce_in`` tied high.
     - bench run ``test=backpressure``, stalls of one and many cycles at every
       pipeline phase
   * - R6
     - A packet after line 1,000 of a 2,160-line frame makes the builder wait
       for a frame end behind a second, refused packet, or lets it rewrite
       tables that the rest of the frame reads.
     - medium
     - A frame is in progress from its start of frame to the last line of the
       height latched then, or to the next start of frame. A packet whose first
       beat arrives in a frame, and a malformed packet, are consumed and
       dropped.
     - bench run ``test=packets``
   * - R7
     - maxRGB of 0 has no leading one, takes index 0 and leaves at about 10
       output codes on a 1,000 cd/m2 panel.
     - low
     - maxRGB of 0 gives 0 in every channel and mode.
     - bench run ``test=directed``
   * - R8
     - All 79 signal pins of fakeram7_256x34 lie on its 42 um west side, so
       three macros in a 47 um band leave 6.8 um per pin channel, which must
       hold 34 read registers and the hold buffers for 50 ps of SRAM hold.
     - low
     - The macros are mirrored (MY) with pins east, each with its own channel
       of at least 6.8 um, in a band from about 28% to 62% of the width.
     - floorplan script and the floorplan check in CI; global route without
       overflow at the channel mouths (run 04)
   * - S1
     - A source change cuts an 8K frame at line 2,000 while the latched height
       is 4,320. The packet with the new 2,160-line size is dropped because
       the frame is still in progress, the next start of frame latches 4,320
       again, and every later packet is dropped until reset.
     - high
     - Every well-formed packet, even one dropped inside a frame, sets the
       height latched at the next start of frame. Its metadata and tables stay
       unwritten.
     - bench run ``test=packets``
   * - S2
     - A receiver holds ``m_axis_tready`` low until it sees ``m_axis_tvalid``,
       which AXI4-Stream allows. If the lane advance follows the registered
       tready alone, the first beat never reaches the output and the block
       hangs.
     - high
     - The registered advance is derived from free space in the output
       register and skid buffer, allowing for beats in flight, so the lanes
       move while the output is empty.
     - bench run ``test=backpressure``
   * - S3
     - The last beat of a frame has been read from the curve SRAMs and the
       lanes stall before the read registers capture it. A table write in the
       stall changes the SRAM outputs, and the frame's last two pixels leave
       wrong.
     - medium
     - The builder writes only when no beat is at or ahead of the SRAM output
       stage, so the read registers hold the last beat's words first.
     - bench run ``test=stall_write``
