// ============================================================================
// txa_shadow.sv : shadow bank queues, beat send and start
// ============================================================================

module txa_shadow
  import txa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 cand_valid,
  input  logic                 cand_start,
  input  logic [3:0][3:0][2:0] cand_append,
  input  logic [3:0][3:0][2:0] cand_early,
  output logic                 cand_send,

  input  logic                 map_loaded,
  input  logic                 start_kind,
  input  logic [1:0]           start_bw,
  output logic                 start_fire,
  output logic                 reads_drained
);

  // The model runs in trunk time. A word in the trunk register in cycle n
  // stands in the partition input register in cycle n + 2, and the queue
  // rule of that cycle is applied to it. The room of each queue for the next
  // word is worked out for both outcomes of this cycle's send, so the send
  // loop holds only the fit test, the AND and one multiplexer.

  localparam logic [3:0] LIMIT = 4'(REORDER_DEPTH + 1);

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  logic       near_active;
  logic       near_final;
  logic [3:0] near_bank;
  logic       far_active;
  logic       far_final;
  logic [9:0] far_index;
  logic [3:0] far_bank;
  logic [9:0] far_next_index;
  logic [9:0] read_final_index;
  logic       read_kind;
  logic [2:0] idle_count;
  logic       read_allows_start;

  // near_ is the read in the next cycle, and far_ the one after it unless a
  // start fires now.
  assign far_next_index    = far_index + 10'd1;
  assign read_allows_start = !near_active || near_final;
  assign reads_drained     = idle_count == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      near_active <= 1'b0;
      far_active  <= 1'b0;
      idle_count  <= 3'd0;
    end else begin
      if (start_fire) begin
        near_active <= 1'b1;
        far_active  <= 1'b1;
      end else begin
        near_active <= far_active;
        far_active  <= far_active && !far_final;
      end
      if (near_active)
        idle_count <= 3'd0;
      else if (!reads_drained)
        idle_count <= idle_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_fire) begin
      near_final       <= 1'b0;
      near_bank        <= 4'b0001;
      far_final        <= 1'b0;
      far_index        <= 10'd1;
      far_bank         <= start_kind ? 4'b0001 : 4'b0010;
      read_kind        <= start_kind;
      read_final_index <= final_index(start_kind, start_bw);
    end else begin
      near_final <= far_final;
      near_bank  <= far_bank;
      far_final  <= far_next_index == read_final_index;
      far_index  <= far_next_index;
      far_bank   <= 4'b0001 << (read_kind ? far_next_index[7:6] : far_next_index[1:0]);
    end
  end

  function automatic logic [9:0] final_index(input logic kind, input logic [1:0] bandwidth);
    logic [9:0] eht_final;
    case (bandwidth)
      2'd0:    eht_final = 10'd255;
      2'd1:    eht_final = 10'd511;
      default: eht_final = 10'd1023;
    endcase
    final_index = kind ? eht_final >> 2 : eht_final;
  endfunction

  function automatic logic [3:0] at_least(input logic [3:0] room);
    for (int k = 0; k < 4; k++) begin
      at_least[k] = room > 4'(k);
    end
  endfunction

  // ==========================================================================
  // Queue model, one per partition and bank
  // ==========================================================================

  logic [3:0][3:0][3:0] count;
  logic [3:0][3:0][3:0] older;
  logic [3:0][3:0][3:0] early;
  logic [3:0][3:0][3:0] room_at_least;
  logic [3:0][3:0]      fits;
  logic [3:0][3:0]      early_left_hold;
  logic [3:0][3:0]      early_left_send;
  logic                 start_pending;
  logic                 early_queued;
  logic                 start_ok;
  logic                 start_alone;
  logic                 start_with_beat;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    for (genvar j = 0; j < 4; j++) begin : g_bank
      logic       blocked_near;
      logic [3:0] total;
      logic       write_hold;
      logic       write_send;
      logic [3:0] count_hold;
      logic [3:0] count_send;
      logic [3:0] older_kept;
      logic       blocked_far;
      logic [3:0] room_hold_run;
      logic [3:0] room_send_run;
      logic [3:0] room_hold_start;
      logic [3:0] room_send_start;
      logic [3:0] room_hold;
      logic [3:0] room_send;
      logic [3:0] older_hold;
      logic [3:0] older_send;
      logic [3:0] early_appended;
      logic [3:0] early_hold;
      logic [3:0] early_send;

      // Append, then the oldest entry writes unless the read takes this bank
      // in its buffer. Entries of the symbol under read (older) always sit
      // ahead of the others, so only they can be blocked.
      assign blocked_near = near_active && near_bank[j] && older[p][j] != 4'd0;
      assign total        = count[p][j] + {1'b0, cand_append[p][j]};
      assign write_hold   = count[p][j] != 4'd0 && !blocked_near;
      assign write_send   = total != 4'd0 && !blocked_near;
      assign count_hold   = count[p][j] - {3'd0, write_hold};
      assign count_send   = total - {3'd0, write_send};
      assign older_kept   = older[p][j] - {3'd0, older[p][j] != 4'd0 && !blocked_near};

      // Room for the next word
      assign blocked_far     = far_active && far_bank[j] && older_kept != 4'd0;
      assign room_hold_run   = LIMIT - {3'd0, blocked_far} - count_hold;
      assign room_send_run   = LIMIT - {3'd0, blocked_far} - count_send;
      assign room_hold_start = LIMIT - {3'd0, j == 0 && count_hold != 4'd0} - count_hold;
      assign room_send_start = LIMIT - {3'd0, j == 0 && count_send != 4'd0} - count_send;

      assign room_hold  = start_alone ? room_hold_start : room_hold_run;
      assign room_send  = start_with_beat ? room_send_start : room_send_run;
      assign older_hold = start_alone ? count_hold : older_kept;
      assign older_send = start_with_beat ? count_send : older_kept;

      // Depth of the youngest early tone, 1 at the head and 0 for none. An
      // early tone lies no deeper than the count, so a queue holding one
      // writes in both outcomes alike.
      assign early_appended = count[p][j] + {1'b0, cand_early[p][j]};
      assign early_hold     = early[p][j] - {3'd0, early[p][j] != 4'd0 && write_hold};
      assign early_send     = cand_early[p][j] != 3'd0 ? early_appended - {3'd0, write_send} : early_hold;

      // Early tone left after this cycle, decided without the subtraction
      assign early_left_hold[p][j] = early[p][j] > 4'd1 || (early[p][j] == 4'd1 && blocked_near);
      assign early_left_send[p][j] = cand_early[p][j] != 3'd0 ? count[p][j] != 4'd0 || cand_early[p][j] > 3'd1 : early_left_hold[p][j];

      // Fit test, room_at_least[k] is room above k
      always_comb begin
        case (cand_append[p][j])
          3'd0:    fits[p][j] = 1'b1;
          3'd1:    fits[p][j] = room_at_least[p][j][0];
          3'd2:    fits[p][j] = room_at_least[p][j][1];
          3'd3:    fits[p][j] = room_at_least[p][j][2];
          3'd4:    fits[p][j] = room_at_least[p][j][3];
          default: fits[p][j] = 1'b0;
        endcase
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          count[p][j]         <= 4'd0;
          older[p][j]         <= 4'd0;
          early[p][j]         <= 4'd0;
          room_at_least[p][j] <= 4'b1111;
        end else begin
          count[p][j]         <= cand_send ? count_send : count_hold;
          older[p][j]         <= cand_send ? older_send : older_hold;
          early[p][j]         <= cand_send ? early_send : early_hold;
          room_at_least[p][j] <= cand_send ? at_least(room_send) : at_least(room_hold);
        end
      end
    end
  end

  // ==========================================================================
  // Send and start
  // ==========================================================================

  // The start waits while a queue holds an early tone, and early_queued
  // gives that state for this cycle from a flop. Every pre-EHT tone counts
  // as early, so a pre-EHT start finds its queues empty and the last word
  // passes straight to the SRAMs. An EHT start whose last word carries an
  // early tone lets the word go and follows on an empty word. Both outcomes
  // are known before the send itself.
  assign start_ok        = map_loaded && read_allows_start && !early_queued;
  assign start_alone     = start_pending && start_ok;
  assign start_with_beat = cand_start && start_ok && (start_kind || !(|cand_early));
  assign cand_send       = cand_valid && !start_pending && &fits;
  assign start_fire      = start_alone || (cand_send && start_with_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      early_queued  <= 1'b0;
    end else begin
      early_queued  <= cand_send ? |early_left_send : |early_left_hold;
      start_pending <= (start_pending && !start_ok) || (cand_send && cand_start && !start_with_beat);
    end
  end

endmodule
