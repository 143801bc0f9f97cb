// ============================================================================
// txa_alloc_map.sv : slot map, overlap and puncture checks
// ============================================================================

module txa_alloc_map
  import txa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        advance,
  input  logic        vector_bad,
  input  logic [15:0] puncture,

  input  logic        check_valid,
  input  logic [2:0]  check_size,
  input  logic [7:0]  check_index,
  input  logic        check_legal,
  input  logic [2:0]  check_class,
  input  logic [3:0]  check_segment_mask,
  input  logic [36:0] check_slot_mask,
  input  logic [3:0]  check_chunk_mask,

  output logic        busy,
  output logic        entry_bad,
  output logic        accept,
  output logic [4*RU_MAP_BITS-1:0] ru_map
);

  logic        commit_valid;
  logic [2:0]  commit_size;
  logic [7:0]  commit_index;
  logic        commit_legal;
  logic [2:0]  commit_class;
  logic [3:0]  commit_segment_mask;
  logic [36:0] commit_slot_mask;
  logic [3:0]  commit_segment_taken;
  logic [3:0]  commit_segment_same;
  logic        commit_punctured;
  logic        commit_follow_overlap;
  logic        commit_follow_equal;
  logic        write_enable;

  // ==========================================================================
  // Slot map and check stage
  // ==========================================================================

  logic [3:0] segment_taken;
  logic [3:0] segment_same;
  logic [3:0] segment_punctured;
  logic       punctured;

  for (genvar s = 0; s < 4; s++) begin : g_segment
    logic [SLOTS-1:0] slot_taken;
    logic [SLOTS-1:0] slot_same;

    // Size code of the segment's 996-class RU, to tell 996 from 2x996 and
    // 4x996, which share class 6
    logic [1:0] wide_size;

    // Slot classes
    for (genvar n = 0; n < SLOTS; n++) begin : g_slot
      logic [2:0] slot_class;

      always_ff @(posedge clk) begin
        if (clear)
          slot_class <= 3'd0;
        else if (write_enable && commit_segment_mask[s] && commit_slot_mask[n])
          slot_class <= commit_class;
      end

      assign slot_taken[n] = slot_class != 3'd0;
      assign slot_same[n]  = slot_class == check_class;
      assign ru_map[RU_MAP_BITS*s + 3*n +: 3] = slot_class;
    end

    always_ff @(posedge clk) begin
      if (write_enable && commit_segment_mask[s] && commit_class == 3'd6)
        wide_size <= commit_size[1:0];
    end

    // Segment results
    assign segment_taken[s]     = |(slot_taken & check_slot_mask);
    assign segment_same[s]      = &(slot_same | ~check_slot_mask) && (check_class != 3'd6 || wide_size == check_size[1:0]);
    assign segment_punctured[s] = |(puncture[4*s +: 4] & check_chunk_mask);
  end

  // The puncture test needs only the header and the masks, so it is reduced
  // here to keep the commit stage short.
  assign punctured = |(segment_punctured & check_segment_mask);

  // The entry ahead commits in the same edge that this one is checked, so
  // its slots are compared here directly rather than read from the map.
  logic overlap_ahead;
  logic equal_ahead;

  assign overlap_ahead = |(check_segment_mask & commit_segment_mask) && |(check_slot_mask & commit_slot_mask);
  assign equal_ahead   = check_size == commit_size && check_index == commit_index;

  // ==========================================================================
  // Commit stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      commit_valid <= 1'b0;
    else if (advance)
      commit_valid <= check_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      commit_size              <= check_size;
      commit_index             <= check_index;
      commit_legal             <= check_legal;
      commit_class             <= check_class;
      commit_segment_mask      <= check_segment_mask;
      commit_slot_mask         <= check_slot_mask;
      commit_segment_taken     <= segment_taken;
      commit_segment_same      <= segment_same;
      commit_punctured         <= punctured;
      commit_follow_overlap    <= accept && overlap_ahead;
      commit_follow_equal      <= accept && equal_ahead;
    end
  end

  logic merge;
  logic overlap;

  // Equal size and index shares the earlier RU (MU-MIMO) and adds no runs
  assign merge   = &(commit_segment_same | ~commit_segment_mask) || commit_follow_equal;
  assign overlap = |(commit_segment_taken & commit_segment_mask) || commit_follow_overlap;

  assign entry_bad    = commit_valid && (!commit_legal || commit_punctured || (overlap && !merge));
  assign accept       = commit_valid && !vector_bad && commit_legal && !commit_punctured && !overlap;
  assign write_enable = advance && accept;
  assign busy         = commit_valid;

endmodule
