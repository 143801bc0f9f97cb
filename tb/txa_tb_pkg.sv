// ============================================================================
// txa_tb_pkg.sv : testbench case formats and stream gates
// ============================================================================

package txa_tb_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int MAX_TXV     = 8192;
  localparam int MAX_BEATS   = 65536;
  localparam int MAX_RING    = 4096;
  localparam int MAX_RESETS  = 16;
  localparam int MAX_SYMBOLS = 4096;
  localparam int MAX_TONES   = 131072;
  localparam int MAX_REPORTS = 20;
  localparam int MAX_PPDUS   = 256;

  // ---------------------------------------------------------------- gates
  localparam int GATE_NONE          = 0;
  localparam int GATE_VECTORS       = 1;
  localparam int GATE_RING          = 2;
  localparam int GATE_SYMBOLS       = 3;
  localparam int GATE_RESETS        = 4;
  localparam int GATE_RELEASES      = 5;
  localparam int GATE_BEATS         = 6;
  localparam int GATE_RING_RELEASES = 7;

  typedef logic [7:0][31:0] progress_t;

  // ---------------------------------------------------------------- ring operations
  localparam int OP_ACCESS     = 0;
  localparam int OP_RING_RESET = 1;
  localparam int OP_COLLIDE    = 2;
  localparam int OP_WAIT       = 3;

  // Expectation flags: bit 0 error, 1 read data, 2 data plus the points
  // flushed since the last main reset, 3 response may be lost, 4 error or
  // read data

  localparam logic [4:0] NODE_ID = 5'h0A;

  // ---------------------------------------------------------------- mapper beats
  localparam int BEAT_FIRST = 1;
  localparam int BEAT_LAST  = 2;
  localparam int BEAT_FILL  = 4;
  localparam int BEAT_DATA  = 8;

  localparam int TXV_HEADER = 1;
  localparam int TXV_LAST   = 2;

  // ---------------------------------------------------------------- control words
  localparam int CONTROL_RING_PERIOD   = 0;
  localparam int CONTROL_MAP_STALL     = 1;
  localparam int CONTROL_TXV_STALL     = 2;
  localparam int CONTROL_SEED          = 3;
  localparam int CONTROL_FLAGS         = 4;
  localparam int CONTROL_TXV_BEATS     = 5;
  localparam int CONTROL_MAP_BEATS     = 6;
  localparam int CONTROL_RING_OPS      = 7;
  localparam int CONTROL_RESETS        = 8;
  localparam int CONTROL_SYMBOLS       = 9;
  localparam int CONTROL_LANE_TONES    = 10;
  localparam int CONTROL_WATCHDOG      = 14;
  localparam int CONTROL_PASS_PERCENT  = 15;
  localparam int CONTROL_RX_PERCENT    = 16;
  localparam int CONTROL_VECTORS       = 17;
  localparam int CONTROL_WORDS         = 32;

  localparam int FLAG_FILL       = 1;
  localparam int FLAG_LATENCY    = 2;
  localparam int FLAG_IDLE_NOISE = 4;
  localparam int FLAG_FILL_FLOOR = 8;

  localparam real FILL_FLOOR = 3.6;

  // ---------------------------------------------------------------- functions

  function automatic bit gate_open(progress_t progress, logic [3:0] kind,
                                   logic [19:0] value);
    if (kind == 4'(GATE_NONE))
      return 1'b1;
    return progress[kind[2:0]] >= 32'(value);
  endfunction

  function automatic string case_file(string name);
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    return $sformatf("tests/cases/%s/%s", test, name);
  endfunction

  function automatic int count_lanes(logic [3:0] lanes);
    return int'(lanes[0]) + int'(lanes[1]) + int'(lanes[2]) + int'(lanes[3]);
  endfunction

endpackage
