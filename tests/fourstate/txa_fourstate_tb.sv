// ============================================================================
// txa_fourstate_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ps/100fs

module txa_fourstate_tb;

  localparam realtime CLK_PERIOD    = 892.8;
  localparam realtime RING_PERIOD   = 10000.0;
  localparam int      RESET_CYCLES  = 8;
  localparam int      RUN_CYCLES    = 400;
  localparam int      SETTLE_EDGES  = 4;

  // ---------------------------------------------------------------- stimulus
  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;

  logic         map_valid      = 1'b0;
  logic [511:0] map_data       = '0;
  logic [10:0]  map_tag        = '0;
  logic         txv_valid      = 1'b0;
  logic [63:0]  txv_data       = '0;
  logic         ring_in_valid  = 1'b0;
  logic [63:0]  ring_in_data   = '0;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [8:0]   scan_in        = '0;
  logic         rx_in_valid    = 1'b0;
  logic [255:0] rx_in_data     = '0;

  logic         map_ready;
  logic         txv_ready;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [8:0]   scan_out;
  logic [3:0]   sm_valid;
  logic [3:0]   sm_first;
  logic [511:0] sm_data;
  logic         rx_out_valid;
  logic [255:0] rx_out_data;

  always #(CLK_PERIOD / 2)  clk      = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  txa_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .map_data       (map_data),
    .map_tag        (map_tag),
    .txv_valid      (txv_valid),
    .txv_ready      (txv_ready),
    .txv_data       (txv_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sm_valid       (sm_valid),
    .sm_first       (sm_first),
    .sm_data        (sm_data),
    .rx_in_valid    (rx_in_valid),
    .rx_in_data     (rx_in_data),
    .rx_out_valid   (rx_out_valid),
    .rx_out_data    (rx_out_data)
  );

  // ---------------------------------------------------------------- edge counts
  // Both resets are low from time 0, so the counts start at their fall.
  int clk_edges  = 0;
  int ring_edges = 0;

  always @(posedge clk)      clk_edges  <= clk_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  // ---------------------------------------------------------------- checks
  // Outputs are sampled mid-cycle, on the falling edge of their own clock.
  // Only the first unknown output is reported
  bit failed = 1'b0;

  task automatic fail(input string name, input string value, input string clock_name, input int cycle);
    if (!failed) begin
      failed = 1'b1;
      $display("FOURSTATE FAIL %s = %s at %s cycle %0d (%0t)", name, value, clock_name, cycle, $realtime);
      $finish;
    end
  endtask

  always @(negedge clk) begin
    if (clk_edges >= SETTLE_EDGES) begin
      if ($isunknown(map_ready))    fail("map_ready",    $sformatf("%b", map_ready),    "clk", clk_edges);
      if ($isunknown(txv_ready))    fail("txv_ready",    $sformatf("%b", txv_ready),    "clk", clk_edges);
      if ($isunknown(sm_valid))     fail("sm_valid",     $sformatf("%b", sm_valid),     "clk", clk_edges);
      if ($isunknown(sm_first))     fail("sm_first",     $sformatf("%b", sm_first),     "clk", clk_edges);
      if ($isunknown(rx_out_valid)) fail("rx_out_valid", $sformatf("%b", rx_out_valid), "clk", clk_edges);
      if ($isunknown(scan_out))     fail("scan_out",     $sformatf("%b", scan_out),     "clk", clk_edges);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid", $sformatf("%b", ring_out_valid), "ring_clk", ring_edges);
    end
  end

  // ---------------------------------------------------------------- sequence
  int release_edge;

  initial begin
    $timeformat(-12, 1, " ps", 0);
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n        = 1'b1;
    release_edge = clk_edges;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    if (!failed) begin
      $display("FOURSTATE PASS clk cycles %0d to %0d (reset released after %0d), ring_clk cycles %0d to %0d",
               SETTLE_EDGES, clk_edges, release_edge, SETTLE_EDGES, ring_edges);
    end
    $finish;
  end

endmodule
