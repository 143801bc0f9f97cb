// ============================================================================
// txa_return.sv : return registers to the spatial mapper
// ============================================================================

module txa_return
  import txa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic [LANES-1:0]                 out_valid,
  input  logic [LANES-1:0]                 out_first,
  input  logic [LANES-1:0][TONE_BITS-1:0]  out_data,

  output logic [LANES-1:0]                 sm_valid,
  output logic [LANES-1:0]                 sm_first,
  output logic [LANES*TONE_BITS-1:0]       sm_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      sm_valid <= '0;
      sm_first <= '0;
    end else begin
      sm_valid <= out_valid;
      sm_first <= out_valid & out_first;
    end
  end

  always_ff @(posedge clk) begin
    sm_data <= out_data;
  end

endmodule
