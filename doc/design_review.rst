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
reading of the plan and the requirements. P1 and P2 come from a review of
the design as of run 08 (commit 263f83b). V1 comes from a clean rebuild of
release 1.0 (commit 521b6e0) on a second machine of the same kind. E1 to
E5 come from a reading of the plan for spare cells, the ECO round and the
hold margin of release 1.1 against the released project, before any of it
was run.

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
       the advance resets to 1, and the leaves hold every unit in reset for
       at least one edge whatever the pulse width (the earlier shortest
       pulse is withdrawn by P1). Lane gates close only when the pipeline is
       empty.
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
   * - P1
     - A ``core_rst_n`` pulse of 1 or 2 cycles in mid-traffic, with a beat
       offered in the first cycle after it. ``s_axis_tready`` followed the
       trunk and was still high, so the beat was accepted and then cleared by
       the leaves. The port reported a transfer while the logic behind it was
       in reset, and the specification asked for a 4-cycle minimum pulse.
     - high
     - ``s_axis_tready`` and ``m_axis_tvalid`` are also cleared by the pin
       itself and by the pin register, so both are low from the first edge at
       which ``core_rst_n`` is sampled low until every leaf has left reset,
       for every pulse width. There is no minimum pulse.
     - bench run ``test=reset``, pulses of 1, 2, 3 and 4 cycles, each
       followed at once by a beat. On the RTL of commit 263f83b, with that
       commit's testbench, the run fails at the first 1-cycle pulse (mismatch
       at beat 48 of segment 3, the start of frame lost). Run with 2-cycle
       pulses alone it fails the same way, and with 3 or 4 cycles alone it
       passes. The testbench now also requires both handshakes low from the
       edge after the first low sample, which fails every run on that RTL at
       edge 1. All runs pass on the fixed RTL.
   * - P2
     - After reset ``m_axis_tuser`` and ``m_axis_tlast`` were unknown until
       the first beat left, because the output register's flags had no reset.
       ``make reset-x`` checked them only while ``m_axis_tvalid`` was high,
       so it passed with both flags unknown on every edge.
     - medium
     - The start-of-frame and last flags of the output register are reset by
       the stream control leaf, whose clock gate already passes the clock in
       reset. The data are not reset.
     - ``make reset-x``, with a 1-cycle pulse and both flags checked on every
       edge from the end of reset. In Icarus on the RTL of commit 263f83b it
       fails with both flags unknown on all 30 checked edges, where the
       earlier check passed with both unchecked. It passes on the
       synthesized netlist of the fixed RTL.
   * - P3
     - The 26 free-running registers got two leaf nets from the tree builder
       that each spanned the die. With leaf buffers by place on them (run 08)
       the clock pins were within limits, but those buffers' inputs saw up to
       about 200 ps at SS, and no check read any clock pin but the sinks'.
       On the placed block of the current RTL the same reading showed 137 ps
       at the tree root's input, fed straight from the clock pin, and up to
       248 ps at a clock gate's output.
     - medium
     - Before the tree is built, the free-running registers are grouped by
       place behind buffers of their own, each SRAM clock pin gets a BUFx12f,
       each clock gate an ICGx4 with a BUFx16f at its output, and the clock
       pin a BUFx16f. The builder reaches every one of them from the root
       through its buffered tree and balances their branches, and late
       branches are then moved up the balancer's delay chains. Every clock
       net pin must meet 60 ps at TT and 90 ps at SS (Taupo-DTM Physical
       Implementation, section 5.1).
     - ``make clock-report``, which reads every pin of the clock network at
       SS, TT and FF and fails above the limit, and ``make
       clock-report-fault``, which feeds the free-running group buffer
       farthest from the clock pin straight from the port net and must be
       refused. Both run in ``make signoff``; the figures are in the run
       records.
   * - P4
     - The floorplan check read no scan chain. Chain 3 stitched in netlist
       name order still shifts, so the shift simulation passes it, but it
       has 5,269 um between its pins and flops against 1,270 um in placement
       order. An open chain or a flop moved from one chain to another showed
       only in the shift simulation of the routed block.
     - low
     - The floorplan check traces each chain in the database from
       ``scan_in[i]`` through SI and QN, and through any buffer or inverter,
       to ``scan_out[i]``. It holds eight chains over every scan flop,
       lengths within one flop, both scan pins on the south edge, and each
       stitch length under 1.5 times the expected length of a path through
       the chain's share of the core (3,049 um, Taupo-DTM Physical
       Implementation, section 7.2).
     - ``make check-floorplan`` (every chain at 0.42 to 0.50 of the bound)
       and ``make check-floorplan-fault``, in CI. The fault copy has chain 1
       open at position 500, chain 3 in name order, a flop of chain 6 moved
       into chain 7 and ``scan_out[5]`` on the north edge, and the check
       refuses each by its own FAIL line while the six chains still traced in
       placement order pass their stitch length.
   * - P5
     - ``make ci`` ran the function checks and then the flow through repair
       and detailed placement one after the other, and took 50 minutes with
       ``CI_CORES=3``.
     - low
     - The flow in CI stops after scan stitching, which follows global
       placement, and the floorplan check and ``signoff run --early`` read
       that block. Repair and detailed placement run only in the full flow,
       where the floorplan check still reads the placed block. The function
       checks run beside the flow, with the 15 cores split between them by
       ``CI_FUNCTION_CORES`` (5) and ``CI_FLOW_CORES`` (10), and every tool
       gets its thread count from those two.
     - ``.ci/run`` with an empty environment in a fresh copy of the working
       tree, with 3 and 3 cores: 27 min 20 s, the function checks done after
       4 min and global placement 19 min of the flow. With the default split
       of 5 and 10 cores, in a fresh clone of commit 9647f6f: 22 min 47 s,
       the function checks done after 2 min 52 s.
   * - V1
     - A clean rebuild of release 1.0 with an empty build folder on a
       second machine ended with ``make`` exit 2. ``taupo_dtm-base`` gave
       SIGNOFF PASS and ``taupo_dtm-recovered`` SIGNOFF FAIL on
       ``rebuilt`` alone. The global route's figures equalled run 10's but
       the detailed route did not (22,040 violations in its first
       iteration against 22,080), the ECO changed 108 cells against 83,
       and the committed timing models differed from the rebuilt ones by
       1 to 2 ps in the constraints of ``core_rst_n`` and
       ``m_axis_tready`` and by 1.7% in the capacitance of
       ``s_axis_tready``. The committed LEF differed only in its first
       line, which held the database's hash. Run 11's exit 0 had reused
       run 10's build folder.
     - high
     - The LEF's first line names the generator and the source stage,
       and the hash goes to ``origin.txt`` beside the views. Only the LEF
       abstract, which a clean rebuild repeats, is committed and held by
       ``[[rebuilt]]``. The timing models leave ``views/`` and are built by
       ``make views`` with the GDS, netlists and SPEF they describe
       (Taupo-DTM Integration Datasheet, section 7). What repeats is
       stated in Taupo-DTM Physical Implementation, section 9.1.
     - Run 12 (the detailed route of run 10's global route, repeated
       bit for bit) and run 13 (``make signoff SIGNOFF_ARGS=--record`` of
       commit 41f08cc from a clean checkout with an empty build folder:
       exit 0, SIGNOFF PASS for both variants with ``rebuilt`` passing on
       the committed LEF, and all ten own checks passing).
   * - E1
     - An ECO route that keeps every other wire is not what this router
       does. Run 05's incremental global route was followed by 791,008
       violations in the first detailed-route iteration, and the router
       moves neighbouring wires whatever their wire type, so the signed-off
       block is not the one that was repaired.
     - high
     - The ECO stage starts the incremental global route before the first
       edit, with the global route stage's layer adjustment, removes only
       the wires of nets whose pins changed or moved, and keeps a full
       reroute as the fallback when the round stops or leaves violations.
       Each detailed route runs in a child session; a route stopped on
       DRT-1231 has the wires of every net on the named pins' cells
       removed and runs again. It reports cells added, resized and moved,
       nets rerouted, attempts and the route time.
     - Run 15 (first iteration of the round on run 10's routed block: 348
       violations at 90% against 11,118 for a full reroute). Run 16: the
       round stopped on DRT-1231, and the full reroute in the same session
       ended with 140 violations. Run 17: the first child attempt stopped
       on DRT-1231, the second left 144 violations after two iterations
       and was stopped by memory, and the full reroute in a child session
       routed clean. Run 19 (release 1.1): the first child attempt
       stopped on DRT-1231 in its third iteration, the stage removed the
       wires of the five nets on the named register, and the second
       attempt routed clean (419, 141, 135, 3 and 0 violations), with no
       full reroute; hold fell by 1.96 ps from the repair (Taupo-DTM
       Physical Implementation, section 10). Closed by run 19. The round
       took 3,030 s, longer than a full reroute, and why the router loses
       the pin's access point was not established.
   * - E2
     - Spare scan flip-flops with SE tied would be stitched by the
       placement-order stitcher, which takes every SDFH, and would then
       load D in shift, so the scan shift fails. Left out of the chains,
       they fail the floorplan check's count of scan flops.
     - high
     - Spare flip-flops join the chains with D tied and SE on ``scan_en``.
     - ``make scan-shift`` in runs 17 and 19 (every chain shifts), and
       ``make check-floorplan-fault``, whose planted spare flop taken out
       of chain 2 is refused.
   * - E3
     - A frozen table on the base variant that keeps placement fails on
       every ECO that resizes a cell, since a resized cell may move and a
       removed buffer counts as moved.
     - high
     - The base variant's frozen table against the routed block before the
       ECO keeps logic, clock tree, pins and outline, and not placement.
     - The ``frozen`` check of ``taupo_dtm-base`` in run 19 (4 of 4
       items passed: logic, clock tree, pins and outline). This row gave
       18 of 18 for run 17, which is the count of the recovered variant's
       table; run 17's base count was not kept.
   * - E4
     - The ECO repaired hold only under 1 ps, and the full reroute then
       lost about 6 ps, so no run had ended above 5 ps at FF, while flat
       chip timing reads hold inside an ASAP7 block 4 to 6 ps worse than
       the block alone.
     - high
     - The ECO repairs hold whenever the routed block is under 6 ps
       (``ECO_HOLD_FLOOR``), to 14 ps (``ECO_HOLD_MARGIN``), which covers
       the 6.1 ps that run 10's full reroute lost and 2 ps of spread
       between rebuilds.
     - Sign-off hold at FF in ``func`` and ``shift`` in run 17: +11.2 ps
       base and +11.6 ps recovered (repair +14.00 ps, after the full
       reroute +11.23 ps). Run 19 (release 1.1): +12.05 ps base and
       +12.00 ps recovered (repair +14.01 ps, after the incremental round
       +12.05 ps).
   * - E5
     - Spare cells placed before global placement raise the starting
       utilization by about a point at the frozen outline, past the
       floorplan check's tolerance.
     - medium
     - The spares are created after global placement, 1.5% of the
       standard-cell area, so the starting utilization stays at 56%.
     - ``make check-floorplan`` in runs 17 and 19 (utilization 55.07%
       before the spares and 55.77% after, starting utilization held at
       56%).
