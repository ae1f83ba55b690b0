package ahm_pkg;

  // sizing
  localparam int RANKS_PER_CYCLE = 1;
  localparam int LANES = 8;
  localparam int ELEMENTS = 64;
  localparam int RANKS = 4;
  localparam int LOCAL_SUBBANDS = 8;
  localparam int RING_SLOTS = 4;
  localparam int BEATS = 16;

  // lane schedule, in clk edges
  localparam int PASS_EDGES = 256 / RANKS_PER_CYCLE + 21;
  localparam int COMMIT_EDGES = 4;
  localparam int TOKEN_EDGES = 4;
  localparam int REPORT_EDGES = 272;
  localparam int FREE_EDGES = 262;
  localparam int SAMPLE_EDGES = 260;
  localparam int INIT_EDGES = 130;
  localparam int HEALTH_READ_EDGES = 3;

  // queue depths
  localparam int LANE_OUT_DEPTH = 4;
  localparam int LANE_IN_DEPTH = 2;
  localparam int COLUMN_DEPTH = 2;
  localparam int FAULT_DEPTH = 2;
  localparam int REPORT_DEPTH = 2;
  localparam int INGRESS_DEPTH = 2;

  // report kinds, m_axis_tdata[63:62]
  localparam logic [1:0] KIND_SNAPSHOT = 2'b01;
  localparam logic [1:0] KIND_FAULT = 2'b10;
  localparam logic [1:0] KIND_SUMMARY = 2'b11;

endpackage
