// ============================================================================
// txa_reset_sync.sv : reset synchronizer with port enable
// ============================================================================

module txa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_en,
  output logic rst
);

  // Assertion is synchronous as well as release, so every flop of the
  // domain sees the reset only on a clock edge. The pulse on rst_n must
  // therefore last at least three cycles.
  txa_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (port_en)
  );

  always_ff @(posedge clk) begin
    rst <= !port_en;
  end

endmodule
