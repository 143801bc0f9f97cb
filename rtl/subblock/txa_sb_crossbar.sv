// ============================================================================
// txa_sb_crossbar.sv : lane steering to the four banks
// ============================================================================

module txa_sb_crossbar
  import txa_pkg::*;
(
  input  logic [LANES-1:0]                       lane_valid,
  input  logic [LANES-1:0][INDEX_BITS-1:0]       lane_index,
  output logic [3:0][LANES-1:0][LANES-1:0]       position_lane
);

  // position_lane[bank][k] is the one-hot lane holding the k-th write of the
  // beat to that bank, in lane order, or zero when the bank has fewer writes.
  logic [3:0][LANES-1:0] bank_lanes;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign bank_lanes[bank][lane] = lane_valid[lane] && lane_index[lane][1:0] == 2'(bank);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_position
    for (genvar k = 0; k < LANES; k++) begin : g_write
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign position_lane[bank][k][lane] = bank_lanes[bank][lane] && ones_below(bank_lanes[bank], lane) == k;
      end
    end
  end

  function automatic int ones_below(input logic [LANES-1:0] lanes, input int lane);
    ones_below = 0;
    for (int i = 0; i < lane; i++) begin
      ones_below = ones_below + int'(lanes[i]);
    end
  endfunction

endmodule
