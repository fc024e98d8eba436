.. ----------------------------------------------------------------------------
.. interface.rst
.. Behaviour seen at the ports of Taupo-DTM
.. ----------------------------------------------------------------------------

================================
Taupo-DTM Interface Description
================================

1. Input stream
===============

``s_axis`` follows AXI4-Stream. A beat is accepted on a rising edge of
``core_clk`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
``s_axis_tready`` is driven by a flip-flop. Its value for the next cycle is
computed from the beat on the pins in the current cycle, so the block can
refuse the beat that follows a packet's last beat. The source may present a
beat at any time and must hold it until it is accepted.

``s_axis_tready`` is low in the cases listed below and high otherwise.

=========================================================================  ==============================
Condition                                                                  Beats held off
=========================================================================  ==============================
Reset at the pin, in the trunk or in a leaf                                every beat
A packet's last beat accepted at edge L                                    every beat at edges L + 1 to
                                                                           L + 4
A packet has ended and its build has not finished                          every beat
The builder busy                                                           every beat
The input register holds a pixel beat and the lane advance is low          every beat
=========================================================================  ==============================

The hold-off after a last beat applies to every packet. A packet that is
built is then held off by its build without a gap. When no pixel beat is in
the input register, the pixel pipe, the output register or the skid buffer
at edge L, the build takes exactly the cycle count B given in section 7.2
of the specification, every beat at edges L + 1 to L + 4 + B is held off,
and ``s_axis_tready`` is high at edge L + 5 + B, where a beat can be
accepted. With pixel beats in flight the builder first waits for them
(section 8.3 of the specification), and the hold-off is longer by an amount
that depends on the output.

There is no input skid buffer. The next value of ``s_axis_tready`` takes
into account whether the lanes will advance in the next cycle, so the input
register never holds two beats. A configuration beat leaves it one cycle
after it is accepted, and a pixel beat leaves it in the first cycle in which
the lanes advance.

Configuration beats are consumed by the packet decoder. Pixel beats enter
the pipeline in the order accepted.

2. Output stream
================

``m_axis`` follows AXI4-Stream. ``m_axis_tvalid``, ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` are driven by flip-flops at the pins.
A beat leaves on an edge at which ``m_axis_tvalid`` and ``m_axis_tready`` are
both high, and a beat that is not taken stays on the bus unchanged. The
receiver may hold ``m_axis_tready`` low until it sees ``m_axis_tvalid``.

``m_axis_tready`` is used before it is captured, as is ``core_rst_n``
(section 4). It selects directly whether the output register loads the next
beat, from the pipeline or the two-entry skid buffer. The lane advance is a
flip-flop. It is high in a cycle when the output register and the skid
buffer held at most two beats in the cycle before, counting a beat that the
pipeline delivered in that cycle and not counting off a beat taken at the
port. It stops the pipeline before the three places can overflow and keeps
the pipeline moving while the output is empty, whatever ``m_axis_tready``
does. During a long output stall the block therefore takes 19 pixel beats,
one for each of the output register, the two skid entries, the 15 stages
and the input register.

Output beats leave in the order of the accepted pixel beats, one output beat
for each input pixel beat, with the same start-of-frame and end-of-line
flags.

With the output never back-pressured, a pixel beat accepted at edge n is on
``m_axis`` with ``m_axis_tvalid`` high from edge n + PIPE_DEPTH + 1 and
leaves at edge n + PIPE_DEPTH + 2, where PIPE_DEPTH is the depth of the
pixel pipe, 15, so the latency is 17 cycles. The two further cycles are the
input register and the output register.

3. Requests on one resource
===========================

The cases where two requests meet on one resource, and the outcome of each,
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A packet's last beat and the start-of-frame beat in the next cycle
     - The start of frame is refused until the rebuild has finished. It is then
       accepted and applies the new parameters.
   * - A packet while the builder is busy with the previous one
     - Configuration beats are held off until the build ends. Both packets are
       built in turn and the second applies to the next frame.
   * - A packet whose first beat arrives while a frame is in progress
     - The packet is accepted and dropped. The metadata SRAM and the tables are
       not written. If the packet is well formed, its frame height is latched
       at the next start of frame.
   * - A malformed packet
     - Accepted and dropped. No rebuild starts. Words already written to the
       pending bank are never used.
   * - A pixel beat between the beats of a packet
     - The packet is malformed and dropped. The pixel beat is processed.
   * - A pixel beat beyond the frame height, during a rebuild
     - Held off until the rebuild has finished, then processed with the new
       tables and the parameters latched at its frame's start.
   * - Decoder write and builder read of the metadata SRAM
     - Never in the same cycle. The decoder writes only while the builder is
       idle.
   * - Builder table write and lane table read
     - Never in the same cycle. The builder writes only while no beat is at or
       ahead of the SRAM output stage, and pixel beats are held off during the
       rebuild.
   * - Output stall while beats are in flight
     - The lane advance stops the pipeline, the skid buffer takes the beats
       already committed, and no beat is lost, repeated or reordered. The curve
       SRAMs are clocked only when the lanes advance or the builder writes.
   * - Output stall with the last beat of a frame at the SRAM output, and a
       packet ready to build
     - The builder waits until the read registers have captured the last
       beat's words before it writes.
   * - Reset during any of the above
     - See section 4.

4. Reset
========

``core_rst_n`` is sampled by a pin register and distributed by a trunk
register and one leaf register for each unit. The ``s_axis_tready`` and
``m_axis_tvalid`` flip-flops take the pin directly as well as the pin
register, the trunk and the stream control leaf, so both handshakes drop at
the first edge at which ``core_rst_n`` is sampled low and stay low until
every leaf has left reset. This holds for every pulse width from one cycle,
and there is no minimum pulse. Like ``m_axis_tready``, ``core_rst_n`` is
therefore used before it is captured.

The table below gives the behaviour for a pulse in which ``core_rst_n`` is
first sampled low at edge k and last sampled low at edge k + w - 1, with
w >= 1. Each row gives what is seen at the edges listed.

=========================  ==========================================================
Edge                       Behaviour
=========================  ==========================================================
k                          last edge at which a beat can be accepted or can leave
k + 1 to k + w + 3         ``s_axis_tready`` and ``m_axis_tvalid`` are low
k + 3 to k + w + 2         every unit is in reset and all beats in flight are discarded
from k + 4                 ``m_axis_tuser`` and ``m_axis_tlast`` are low until the
                           first beat after reset
from k + w + 4             ``s_axis_tready`` is high unless a cause of section 1
                           holds it low, and the block is in bypass
=========================  ==========================================================

A beat offered in the first cycle after the pulse is held off until
``s_axis_tready`` rises, and is accepted at edge k + w + 4.
After every reset, output beats come only from beats accepted after the
reset. The start-of-frame and last flags of the output register are reset
by the stream control leaf, so no control output is unknown after reset.
``m_axis_tdata`` is not reset and has no meaning while ``m_axis_tvalid`` is
low.

5. Scan
=======

With ``scan_en`` high the block shifts its eight scan chains from
``scan_in[7:0]`` to ``scan_out[7:0]`` at up to 200 MHz. The clock gates pass
the clock while ``scan_en`` is high. In functional operation ``scan_en`` must
be low and ``scan_in`` is ignored.
