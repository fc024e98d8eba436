// ----------------------------------------------------------------------------
// tb_taupo_dtm_records.svh
// Layout of the generated stimulus and expected records
// ----------------------------------------------------------------------------

// Depths
localparam int STIM_DEPTH    = 1 << 16;
localparam int EXPECT_DEPTH  = 1 << 16;
localparam int PATTERN_DEPTH = 1 << 12;

// Stimulus record kinds
localparam logic [1:0] KIND_BEAT  = 2'd0;
localparam logic [1:0] KIND_RESET = 2'd1;
localparam logic [1:0] KIND_END   = 2'd2;

// Receiver modes
localparam logic [1:0] READY_ALWAYS      = 2'd0;
localparam logic [1:0] READY_PATTERN     = 2'd1;
localparam logic [1:0] READY_AFTER_VALID = 2'd2;

// Stimulus record fields
typedef struct packed {
  logic [31:0] count;      // reset: first expected index of the new segment; end: expected total;
                           // built packet's last beat: cycles until s_axis_tready is high again
  logic [15:0] length;     // stall length
  logic [15:0] delay;      // stall delay after acceptance; reset: width
  logic [15:0] gap;        // idle cycles before the record acts
  logic [3:0]  spare;
  logic        figures;
  logic        complete;
  logic        release_stall;
  logic        mark;
  logic [1:0]  ready;
  logic [1:0]  kind;
  logic        build;
  logic        last;
  logic [1:0]  user;
  logic [95:0] data;
} stimulus_t;

// Expected output fields
typedef struct packed {
  logic [7:0]  segment;
  logic [3:0]  spare;
  logic        present;
  logic        measure;
  logic        last;
  logic        user;
  logic [95:0] data;
} expected_t;
