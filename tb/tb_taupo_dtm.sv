`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// tb_taupo_dtm.sv
// Self-checking top-level testbench
// ----------------------------------------------------------------------------

module tb_taupo_dtm;

  `include "tb_taupo_dtm_records.svh"

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int     LATENCY_MAX  = 24;
  localparam int     REBUILD_MAX  = 20000;
  localparam longint RESET_PORTS  = 1;
  localparam longint RESET_HOLD   = 4;
  localparam longint RESET_SETTLE = 8;
  localparam longint PACKET_HOLD  = 4;
  localparam int     PIPE_DEPTH   = 15;
  localparam int     FILL_LIMIT   = 2;
  localparam longint WATCHDOG     = 50000;
  localparam int     END_QUIET    = 64;
  localparam longint CYCLE_LIMIT  = 4000000;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [95:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [95:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  taupo_dtm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // ==========================================================================
  // Cases
  // ==========================================================================

  stimulus_t   stimulus [STIM_DEPTH];
  expected_t   expected [EXPECT_DEPTH];
  logic [16:0] pattern  [PATTERN_DEPTH];

  string test;
  real   period_ns;
  real   high_ns;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "directed";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = $floor(period_ns * 500.0) / 1000.0;

    for (int i = 0; i < STIM_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = '0;
    for (int i = 0; i < PATTERN_DEPTH; i++)
      pattern[i] = '0;
    $readmemh({"tests/cases/", test, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/", test, ".expect.hex"}, expected);
    $readmemh({"tests/cases/", test, ".ready.hex"}, pattern);
    if (stimulus[0].kind != KIND_RESET) begin
      $display("BENCH FAIL no cases for test %s", test);
      $finish;
    end
  end

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    #(1.0);
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns)             core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum logic [2:0] {SOURCE_START, SOURCE_GAP, SOURCE_OFFER, SOURCE_RESET_GAP,
                            SOURCE_RESET, SOURCE_DRAIN} source_state_t;

  logic          failed;
  source_state_t source_state;
  stimulus_t     record;
  int            record_index;
  int            gap_left;
  int            reset_left;
  int            drain_quiet;

  longint        now;
  longint        cycle;
  longint        last_progress;

  // input and output positions in the expected list
  int            in_pointer;
  int            out_pointer;
  int            old_in_end;
  int            in_segment;
  int            out_segment;

  // reset tracking
  logic          reset_sampled;
  logic          switch_pending;
  longint        switch_edge;
  longint        low_until;
  longint        release_edge;
  int            reset_base;
  logic          reset_complete;

  // receiver
  logic [1:0]    ready_mode;
  int            pattern_index;
  int            pattern_left;
  logic          pattern_level;
  longint        stall_start;
  longint        stall_end;

  // input register and output side as seen from the ports
  logic          model_input;
  logic          model_advance;
  logic [PIPE_DEPTH:1] model_pipe;
  int            model_fill;

  // output stability
  logic          held_valid;
  logic [95:0]   held_data;
  logic          held_user;
  logic          held_last;

  // latency and throughput
  longint        accept_edge  [EXPECT_DEPTH];
  logic          accept_clean [EXPECT_DEPTH];
  int            accept_epoch [EXPECT_DEPTH];
  logic          clean;
  int            pressure_epoch;
  int            latency_max;
  int            qualified_beats;
  longint        packet_end_edge;
  logic          build_pending;
  logic          build_watch;
  logic          build_exact;
  int            build_expect;
  int            build_timed;
  int            build_untimed;
  int            build_cut;
  int            rebuild_cycles;
  int            rebuild_marks;
  longint        measure_first;
  longint        measure_last;
  int            measure_beats;

  initial begin
    core_rst_n      = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 8'd0;
    s_axis_tvalid   = 1'b0;
    s_axis_tdata    = '0;
    s_axis_tuser    = 2'd0;
    s_axis_tlast    = 1'b0;
    m_axis_tready   = 1'b0;

    failed          = 1'b0;
    source_state    = SOURCE_START;
    record          = '0;
    record_index    = -1;
    gap_left        = 0;
    reset_left      = 0;
    drain_quiet     = 0;
    now             = 0;
    cycle           = 0;
    last_progress   = 0;
    in_pointer      = 0;
    out_pointer     = 0;
    old_in_end      = 0;
    in_segment      = 0;
    out_segment     = 0;
    reset_sampled   = 1'b0;
    switch_pending  = 1'b0;
    switch_edge     = 0;
    low_until       = -1;
    release_edge    = 0;
    reset_base      = 0;
    reset_complete  = 1'b0;
    ready_mode      = READY_ALWAYS;
    pattern_index   = 0;
    pattern_left    = 0;
    pattern_level   = 1'b1;
    stall_start     = 0;
    stall_end       = 0;
    model_input     = 1'b0;
    model_advance   = 1'b1;
    model_pipe      = '0;
    model_fill      = 0;
    held_valid      = 1'b0;
    held_data       = '0;
    held_user       = 1'b0;
    held_last       = 1'b0;
    clean           = 1'b1;
    pressure_epoch  = 0;
    latency_max     = 0;
    qualified_beats = 0;
    packet_end_edge = 0;
    build_pending   = 1'b0;
    build_watch     = 1'b0;
    build_exact     = 1'b0;
    build_expect    = 0;
    build_timed     = 0;
    build_untimed   = 0;
    build_cut       = 0;
    rebuild_cycles  = 0;
    rebuild_marks   = 0;
    measure_first   = -1;
    measure_last    = -1;
    measure_beats   = 0;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // The first failure is the one reported; the edge's remaining checks are
  // skipped until $finish takes effect.
  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL test=%s edge %0d: %s", test, now, message);
    failed = 1'b1;
    $finish;
  endtask

  function automatic int outstanding();
    return (out_segment == in_segment ? in_pointer : old_in_end) - out_pointer;
  endfunction

  task automatic offer();
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= record.data;
    s_axis_tuser  <= record.user;
    s_axis_tlast  <= record.last;
    source_state   = SOURCE_OFFER;
  endtask

  task automatic idle_source();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata  <= '0;
    s_axis_tuser  <= 2'd0;
    s_axis_tlast  <= 1'b0;
  endtask

  // The input side moves to the new segment as the reset starts, since no beat
  // is offered until it ends; the output side moves once the reset has reached
  // the ports, and beats leaving before that belong to the old segment.
  task automatic start_reset();
    core_rst_n    <= 1'b0;
    old_in_end     = in_pointer;
    in_pointer     = record.count;
    in_segment     = in_segment + 1;
    reset_base     = record.count;
    reset_complete = record.complete;
    build_pending  = 1'b0;
    cut_build();
    reset_left     = int'(record.delay);
    source_state   = SOURCE_RESET;
  endtask

  task automatic next_record();
    record_index = record_index + 1;
    record       = stimulus[record_index];
    ready_mode   = record.ready;
    idle_source();
    case (record.kind)
      KIND_BEAT: begin
        if (record.gap == 0)
          offer();
        else begin
          gap_left     = int'(record.gap);
          source_state = SOURCE_GAP;
        end
      end
      KIND_RESET: begin
        if (record.delay == 0)
          fail($sformatf("reset record %0d has no width", record_index));
        if (record.gap == 0)
          start_reset();
        else begin
          gap_left     = int'(record.gap);
          source_state = SOURCE_RESET_GAP;
        end
      end
      KIND_END: begin
        drain_quiet  = 0;
        source_state = SOURCE_DRAIN;
      end
      default:
        fail($sformatf("record %0d has an unknown kind", record_index));
    endcase
  endtask

  task automatic switch_output_segment();
    if (reset_complete && out_pointer != reset_base)
      fail($sformatf("segment %0d: %0d of its beats never left before the reset",
                     out_segment, reset_base - out_pointer));
    out_segment    = in_segment;
    out_pointer    = reset_base;
    held_valid     = 1'b0;
    clean          = 1'b1;
    switch_pending = 1'b0;
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  task automatic check_output();
    expected_t entry;
    int        latency;

    if (switch_pending && now >= switch_edge)
      switch_output_segment();

    // reset state at the ports
    if (now >= switch_edge && now <= low_until) begin
      if (s_axis_tready)
        fail("s_axis_tready high while the block is in reset");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high while the block is in reset");
    end

    if (out_segment == 0)
      return;

    // a beat not taken stays on the bus
    if (held_valid && !switch_pending) begin
      if (!m_axis_tvalid)
        fail($sformatf("beat %0d withdrawn before it was taken", out_pointer));
      if (m_axis_tdata != held_data || m_axis_tuser != held_user || m_axis_tlast != held_last)
        fail($sformatf("beat %0d changed while waiting: was %h user %b last %b, now %h user %b last %b",
                       out_pointer, held_data, held_user, held_last,
                       m_axis_tdata, m_axis_tuser, m_axis_tlast));
    end

    if (m_axis_tvalid && outstanding() <= 0)
      fail($sformatf("m_axis_tvalid high with no accepted pixel beat outstanding (segment %0d, beat %0d)",
                     out_segment, out_pointer));

    // pressure on beats in flight
    if (!m_axis_tready && outstanding() > 0) begin
      clean          = 1'b0;
      pressure_epoch = pressure_epoch + 1;
    end

    if (m_axis_tvalid && m_axis_tready) begin
      entry = expected[out_pointer];
      if (!entry.present || entry.segment != out_segment[7:0])
        fail($sformatf("beat %0d of segment %0d was not expected", out_pointer, out_segment));
      if (m_axis_tdata != entry.data || m_axis_tuser != entry.user || m_axis_tlast != entry.last)
        fail($sformatf("mismatch at beat %0d (segment %0d): expected %h user %b last %b, got %h user %b last %b",
                       out_pointer, out_segment, entry.data, entry.user, entry.last,
                       m_axis_tdata, m_axis_tuser, m_axis_tlast));

      if (accept_clean[out_pointer] && accept_epoch[out_pointer] == pressure_epoch) begin
        latency = int'(now - accept_edge[out_pointer]);
        if (latency > LATENCY_MAX)
          fail($sformatf("beat %0d left %0d cycles after acceptance with the output free",
                         out_pointer, latency));
        if (latency > latency_max)
          latency_max = latency;
        qualified_beats = qualified_beats + 1;
      end

      if (entry.measure) begin
        if (measure_first < 0)
          measure_first = now;
        measure_last  = now;
        measure_beats = measure_beats + 1;
      end

      out_pointer   = out_pointer + 1;
      last_progress = now;
    end

    held_valid = m_axis_tvalid && !m_axis_tready;
    held_data  = m_axis_tdata;
    held_user  = m_axis_tuser;
    held_last  = m_axis_tlast;

    if (outstanding() == 0)
      clean = 1'b1;
  endtask

  // ==========================================================================
  // Input side
  // ==========================================================================

  task automatic accept_input();
    last_progress = now;
    if (!record.user[1]) begin
      if (!expected[in_pointer].present || expected[in_pointer].segment != in_segment[7:0])
        fail($sformatf("pixel beat of record %0d has no expected output", record_index));
      accept_edge[in_pointer]  = now;
      accept_clean[in_pointer] = clean;
      accept_epoch[in_pointer] = pressure_epoch;
      in_pointer               = in_pointer + 1;
      build_pending            = 1'b0;
    end else if (record.last) begin
      packet_end_edge = now;
      if (record.build) begin
        if (record.count == 0)
          fail($sformatf("built packet of record %0d has no expected hold-off", record_index));
        build_pending = 1'b1;
        build_watch   = 1'b1;
        build_expect  = int'(record.count);
        // the model has taken this edge: nothing accepted is left in flight
        build_exact   = !model_input && model_pipe == '0 && model_fill == 0;
      end
    end

    if (record.mark) begin
      rebuild_cycles = int'(now - packet_end_edge);
      rebuild_marks  = rebuild_marks + 1;
      if (rebuild_cycles > REBUILD_MAX)
        fail($sformatf("start of frame accepted %0d cycles after the packet's last beat", rebuild_cycles));
    end

    if (record.length != 0) begin
      stall_start = now + 1 + longint'(record.delay);
      stall_end   = stall_start + longint'(record.length);
    end
    if (record.release_stall && stall_end > now + 1)
      stall_end = now + 1;
  endtask

  // Outside reset and a build, s_axis_tready may be low only in the PACKET_HOLD
  // cycles after a packet's last beat, or while the modelled input register
  // holds a pixel beat that the lanes do not advance.
  task automatic check_ready_free();
    string detail;

    if (s_axis_tready || out_segment != in_segment || switch_pending || !core_rst_n)
      return;
    if (source_state == SOURCE_RESET || build_pending)
      return;
    if (now < release_edge + RESET_SETTLE)
      return;
    if (now > packet_end_edge && now <= packet_end_edge + PACKET_HOLD)
      return;
    if (model_input && !model_advance)
      return;
    detail = $sformatf("packet end at edge %0d, pixel beat in the input register %b, lane advance %b",
                       packet_end_edge, model_input, model_advance);
    fail({"s_axis_tready low with no reset, build, packet end or output stall to hold the input off (",
          detail, ")"});
  endtask

  // A reset ends the build it falls into, and its hold-off is not timed.
  task automatic cut_build();
    if (build_watch)
      build_cut = build_cut + 1;
    build_watch = 1'b0;
  endtask

  // A built packet whose last beat is accepted at edge L with no pixel beat
  // in flight holds every beat off up to edge L + H - 1 and no further, where
  // H is given by the generator from the cycle count of section 7.2 of the
  // specification. With beats in flight the builder also waits for the pipe,
  // by an amount the ports do not give, and the hold-off is not timed.
  task automatic check_build_hold();
    int hold;

    if (!build_watch || !s_axis_tready || now <= packet_end_edge)
      return;
    build_watch = 1'b0;
    if (!build_exact) begin
      build_untimed = build_untimed + 1;
      return;
    end
    build_timed = build_timed + 1;
    hold        = int'(now - packet_end_edge);
    if (hold != build_expect)
      fail($sformatf("s_axis_tready high %0d cycles after a built packet's last beat with no pixel beat in flight, not %0d",
                     hold, build_expect));
  endtask

  // The model holds its reset state up to the last edge at which the ports
  // show reset, because the internal registers leave reset at that edge.
  task automatic step_ready_model();
    logic accept_pixel;
    logic take;
    logic push;
    logic taken;

    if (low_until < 0 || now <= low_until) begin
      model_input   = 1'b0;
      model_advance = 1'b1;
      model_pipe    = '0;
      model_fill    = 0;
      return;
    end

    // model in step with the ports
    if (m_axis_tvalid != (model_fill > 0))
      fail($sformatf("m_axis_tvalid %b with %0d beats in the modelled output register and skid buffer",
                     m_axis_tvalid, model_fill));

    // input register, pipe and output entries
    accept_pixel = s_axis_tvalid && s_axis_tready && !s_axis_tuser[1];
    take         = model_input && model_advance;
    push         = model_advance && model_pipe[PIPE_DEPTH];
    taken        = m_axis_tvalid && m_axis_tready;
    if (s_axis_tvalid && s_axis_tready && model_input && !take)
      fail("beat accepted while the input register holds a pixel beat");

    model_fill    = model_fill + int'(push) - int'(taken);
    model_input   = accept_pixel || (model_input && !take);
    if (model_advance)
      model_pipe  = {model_pipe[PIPE_DEPTH-1:1], take};

    // The lanes see the fill before the port takes its beat, so that beat is
    // added back.
    model_advance = (model_fill + int'(taken) <= FILL_LIMIT);
  endtask

  // ==========================================================================
  // Receiver
  // ==========================================================================

  task automatic drive_ready();
    logic level;

    if (pattern_left == 0) begin
      if (pattern[pattern_index][15:0] == 16'd0)
        pattern_index = 0;
      pattern_level = pattern[pattern_index][16];
      pattern_left  = int'(pattern[pattern_index][15:0]);
      pattern_index = (pattern_index + 1) % PATTERN_DEPTH;
      if (pattern_left == 0) begin
        pattern_level = 1'b1;
        pattern_left  = 1;
      end
    end
    pattern_left = pattern_left - 1;

    case (ready_mode)
      READY_PATTERN:     level = pattern_level;
      READY_AFTER_VALID: level = m_axis_tvalid && !m_axis_tready;
      default:           level = 1'b1;
    endcase
    if (now + 1 >= stall_start && now + 1 < stall_end)
      level = 1'b0;
    m_axis_tready <= level;
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic finish_run();
    real pixels_per_cycle;

    if (failed)
      return;
    if (record.figures) begin
      if (measure_beats == 0 || rebuild_marks == 0 || qualified_beats == 0)
        fail("the measured frame, packet or latency never showed");
      pixels_per_cycle = 2.0 * measure_beats / real'(measure_last - measure_first + 1);
      $display("FIGURE pixels_per_cycle %.4f", pixels_per_cycle);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE rebuild_cycles %0d", rebuild_cycles);
      if (measure_last - measure_first + 1 != longint'(measure_beats))
        fail($sformatf("the sustained frame took %0d cycles for %0d beats",
                       measure_last - measure_first + 1, measure_beats));
    end
    $display("test=%s: %0d records, %0d beats out, %0d segments, %0d cycles, latency %0d, build hold-offs %0d timed, %0d with beats in flight and %0d cut by a reset",
             test, record_index + 1, out_pointer, out_segment, now, latency_max,
             build_timed, build_untimed, build_cut);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Clock edge
  // ==========================================================================

  always @(posedge core_clk) if (!failed) begin
    now   = cycle;
    cycle = cycle + 1;

    // Reset as the design samples it: the ports show reset from the edge
    // after the first low sample to RESET_HOLD edges after the last.
    if (!core_rst_n) begin
      if (!reset_sampled) begin
        switch_pending = 1'b1;
        switch_edge    = now + RESET_PORTS;
      end
      reset_sampled = 1'b1;
      low_until     = now + RESET_HOLD;
      last_progress = now;
    end else begin
      if (reset_sampled)
        release_edge = now;
      reset_sampled = 1'b0;
    end

    if (!core_rst_n)
      cut_build();

    check_output();
    check_ready_free();
    check_build_hold();
    step_ready_model();

    if (now - last_progress > WATCHDOG)
      fail($sformatf("no transfer for %0d cycles (record %0d, beat %0d out)", WATCHDOG,
                     record_index, out_pointer));
    if (now > CYCLE_LIMIT)
      fail("cycle limit reached");

    // source
    case (source_state)
      SOURCE_START:
        next_record();
      SOURCE_GAP: begin
        gap_left = gap_left - 1;
        if (gap_left == 0)
          offer();
      end
      SOURCE_OFFER:
        if (s_axis_tvalid && s_axis_tready) begin
          accept_input();
          next_record();
        end
      SOURCE_RESET_GAP: begin
        gap_left = gap_left - 1;
        if (gap_left == 0)
          start_reset();
      end
      SOURCE_RESET: begin
        reset_left = reset_left - 1;
        if (reset_left == 0) begin
          core_rst_n <= 1'b1;
          next_record();
        end
      end
      SOURCE_DRAIN:
        if (out_pointer >= int'(record.count) && in_pointer >= int'(record.count) && !switch_pending) begin
          drain_quiet = drain_quiet + 1;
          if (drain_quiet >= END_QUIET)
            finish_run();
        end
      default:
        fail("source in an unknown state");
    endcase

    drive_ready();
  end

endmodule
