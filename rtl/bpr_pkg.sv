package bpr_pkg;

  // Datapath sizes
  localparam int ROW_W = 8;
  localparam int PRED_W = 17;
  localparam int TAG_W = 33;
  localparam int COST_W = 24;

  // Pipeline latencies shared by the sequencer and the datapath
  localparam int INTERP_LATENCY = 8;
  localparam int COST_LATENCY = 8;

  // Row tag carried through the interpolator to the cost engine
  localparam int TAG_FIRST = 0;
  localparam int TAG_LAST = 1;
  localparam int TAG_BI = 2;
  localparam int TAG_COST = 3;
  localparam int TAG_EVAL_LSB = 4;
  localparam int TAG_EVAL_W = 5;
  localparam int TAG_RATE_LSB = 9;
  localparam int TAG_RATE_W = 8;
  localparam int TAG_LAMBDA_LSB = 17;
  localparam int TAG_LAMBDA_W = 16;

  // Item kinds and result statuses
  localparam logic [7:0] KIND_WINDOW = 8'h57;
  localparam logic [7:0] KIND_SOURCE = 8'h53;
  localparam logic [7:0] KIND_JOB = 8'h4A;
  localparam logic [7:0] KIND_RESULT = 8'h52;

  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_FORMAT = 8'd1;
  localparam logic [7:0] STATUS_SHAPE = 8'd2;
  localparam logic [7:0] STATUS_BANK = 8'd3;
  localparam logic [7:0] STATUS_WINDOW_TAG = 8'd4;
  localparam logic [7:0] STATUS_SOURCE_TAG = 8'd5;
  localparam logic [7:0] STATUS_NO_CANDIDATE = 8'd6;

  localparam logic [1:0] MODE_MERGE = 2'd0;
  localparam logic [1:0] MODE_L0 = 2'd1;
  localparam logic [1:0] MODE_L1 = 2'd2;
  localparam logic [1:0] MODE_BI = 2'd3;

endpackage
