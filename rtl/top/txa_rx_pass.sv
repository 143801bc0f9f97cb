// ============================================================================
// txa_rx_pass.sv : three receive bus stages without reset
// ============================================================================

module txa_rx_pass (
  input  logic         clk,

  input  logic         rx_in_valid,
  input  logic [255:0] rx_in_data,

  output logic         rx_out_valid,
  output logic [255:0] rx_out_data
);

  // No reset, to run through a main-domain reset
  logic [1:0]         stage_valid;
  logic [1:0][255:0]  stage_data;

  always_ff @(posedge clk) begin
    stage_valid[0] <= rx_in_valid;
    stage_data[0]  <= rx_in_data;
    stage_valid[1] <= stage_valid[0];
    stage_data[1]  <= stage_data[0];
    rx_out_valid   <= stage_valid[1];
    rx_out_data    <= stage_data[1];
  end

endmodule
