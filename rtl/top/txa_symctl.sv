// ============================================================================
// txa_symctl.sv : symbol sequence, buffers, starts and beat routing
// ============================================================================

module txa_symctl
  import txa_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         txv_valid,
  input  logic         txv_ready,
  input  logic [3:0]   txv_ppdu_id,

  input  logic         desc_valid,
  output logic         desc_take,
  input  logic [3:0]   desc_ppdu_id,
  input  logic [2:0]   desc_bw,
  input  logic [15:0]  desc_puncture,
  input  logic [3:0]   desc_n_sig,
  input  logic [11:0]  desc_n_data,
  input  logic [8:0]   desc_n_runs,
  input  logic         ev_reject,
  output logic         tag_busy,

  output logic [3:0]   ppdu_id_next,
  output logic         ppdu_open_next,
  output logic [2:0]   ppdu_bw,
  output logic [8:0]   ppdu_n_runs,
  output logic [3:0]   ppdu_live,

  input  logic         beat_valid,
  input  logic [3:0]   beat_lanes,
  input  logic [1:0]   beat_kind,
  input  logic         beat_match,
  input  logic         beat_last,
  output logic         beat_take,
  output logic         release_symbol,
  output logic         beat_to_tagger,
  output logic         beat_to_generator,
  input  logic         tagger_take,
  input  logic         generator_take,

  output logic         write_training,
  output logic         write_long_training,
  output logic         write_signal,
  output logic         write_preamble,
  output logic [3:0]   write_field,
  input  logic         tagger_done,
  input  logic         generator_done,

  input  logic         start_fire,
  input  logic         reads_drained,
  input  logic [159:0] rot_table,
  output logic         wr_buf,
  output logic         start_kind,
  output logic [1:0]   start_bw,
  output logic [15:0]  start_puncture,
  output logic [31:0]  start_rotation,
  output logic         start_pilot_pol,
  output logic         map_load,
  output logic         map_loaded,

  input  logic [2:0]   tagger_drops,
  input  logic         tagger_short,
  input  logic [2:0]   generator_drops,
  input  logic         generator_short,
  output logic [2:0]   ev_drop,
  output logic         ev_short
);

  typedef enum logic [2:0] {
    WRITE_IDLE     = 3'd0,
    WRITE_DECODE   = 3'd1,
    WRITE_TRAINING = 3'd2,
    WRITE_SIGNAL   = 3'd3,
    WRITE_DATA     = 3'd4
  } write_state_t;

  write_state_t write_state;
  write_state_t write_state_next;
  logic [3:0]   write_ppdu_id;
  logic [11:0]  write_data_left;
  logic [3:0]   ppdu_n_sig;
  logic         header_take;
  logic         ppdu_reject;

  logic [4:0]   start_preamble_left;
  logic [11:0]  start_data_left;
  logic [6:0]   scrambler;
  logic         map_pending;

  // ==========================================================================
  // PPDU descriptor
  // ==========================================================================

  // A header is the first TX vector beat taken while no PPDU is open. Beats
  // of its PPDU wait from then until the descriptor is decoded.
  assign header_take = txv_valid && txv_ready && write_state == WRITE_IDLE;
  assign desc_take   = desc_valid && !tag_busy;

  always_ff @(posedge clk) begin
    if (desc_take) begin
      ppdu_bw        <= desc_bw;
      ppdu_n_runs    <= desc_n_runs;
      ppdu_n_sig     <= desc_n_sig;
      start_puncture <= desc_puncture;
    end
  end

  always_comb begin
    case (ppdu_bw)
      BW_160:  ppdu_live = 4'b0011;
      BW_320:  ppdu_live = 4'b1111;
      default: ppdu_live = 4'b0001;
    endcase
  end

  always_comb begin
    case (ppdu_bw)
      BW_20:   start_bw = 2'd0;
      BW_40:   start_bw = 2'd1;
      default: start_bw = 2'd2;
    endcase
  end

  // ==========================================================================
  // Write side: the symbol whose points are being taken
  // ==========================================================================

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      WRITE_IDLE: begin
        if (desc_take)
          write_state_next = WRITE_TRAINING;
        else if (header_take)
          write_state_next = WRITE_DECODE;
      end
      WRITE_DECODE: begin
        if (desc_take)
          write_state_next = WRITE_TRAINING;
        else if (ev_reject)
          write_state_next = WRITE_IDLE;
      end
      WRITE_TRAINING: begin
        if (generator_done && write_long_training && ppdu_n_sig == 4'd0)
          write_state_next = WRITE_DATA;
        else if (generator_done && write_long_training)
          write_state_next = WRITE_SIGNAL;
      end
      WRITE_SIGNAL: begin
        if (generator_done && write_field == ppdu_n_sig - 4'd1)
          write_state_next = WRITE_DATA;
      end
      WRITE_DATA: begin
        if (tagger_done && write_data_left == 12'd1)
          write_state_next = WRITE_IDLE;
      end
      default: begin
        write_state_next = WRITE_IDLE;
      end
    endcase
  end

  // write_preamble has a flop of its own because it selects the source of
  // every candidate data bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_state    <= WRITE_IDLE;
      write_preamble <= 1'b0;
    end else begin
      write_state    <= write_state_next;
      write_preamble <= write_state_next == WRITE_TRAINING || write_state_next == WRITE_SIGNAL;
    end
  end

  // A beat that arrives while no PPDU is open is dropped whatever opens
  // later. A rejected vector closes its PPDU in the cycle of ev_reject, and
  // the port then clears the match of the beats it holds, because the next
  // header can follow after a single idle cycle. The end of a PPDU needs no
  // such care since the port stays closed after its last beat.
  assign ppdu_reject    = write_state == WRITE_DECODE && ev_reject && !desc_take;
  assign ppdu_open_next = (write_state != WRITE_IDLE && !ppdu_reject) || header_take || desc_take;

  always_comb begin
    if (header_take)
      ppdu_id_next = txv_ppdu_id;
    else if (desc_take)
      ppdu_id_next = desc_ppdu_id;
    else
      ppdu_id_next = write_ppdu_id;
  end

  always_ff @(posedge clk) begin
    write_ppdu_id <= ppdu_id_next;

    if (desc_take) begin
      write_long_training <= 1'b0;
      write_field         <= 4'd0;
      write_data_left     <= desc_n_data;
    end else begin
      if (generator_done && write_state == WRITE_TRAINING)
        write_long_training <= 1'b1;
      if (generator_done && write_state == WRITE_SIGNAL)
        write_field <= write_field + 4'd1;
      if (tagger_done)
        write_data_left <= write_data_left - 12'd1;
    end
  end

  assign write_training = write_state == WRITE_TRAINING;
  assign write_signal   = write_state == WRITE_SIGNAL;

  // ==========================================================================
  // Beat routing
  // ==========================================================================

  logic beat_drop;

  // A signal-field beat waits during the training symbols and is dropped once
  // the PPDU has no signal field left. A data beat waits until the data
  // symbols begin.
  always_comb begin
    beat_drop = 1'b0;
    if (write_state == WRITE_IDLE || !beat_match || beat_kind[1])
      beat_drop = 1'b1;
    else if (beat_kind[0] && write_state == WRITE_DATA)
      beat_drop = 1'b1;
    else if (beat_kind[0] && write_state == WRITE_TRAINING && ppdu_n_sig == 4'd0)
      beat_drop = 1'b1;
  end

  assign beat_to_tagger    = beat_valid && write_state == WRITE_DATA && beat_match && beat_kind == 2'd0;
  assign beat_to_generator = beat_valid && write_state == WRITE_SIGNAL && beat_match && beat_kind == 2'd1;
  assign beat_take         = (beat_valid && beat_drop) || tagger_take || generator_take;
  assign release_symbol    = start_fire || (beat_valid && beat_drop && beat_last);

  // ==========================================================================
  // Start side: starts, buffers and the RU map
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_busy    <= 1'b0;
      wr_buf      <= 1'b0;
      map_pending <= 1'b0;
      map_loaded  <= 1'b0;
    end else begin
      if (desc_take)
        tag_busy <= 1'b1;
      else if (start_fire && !start_kind && start_data_left == 12'd1)
        tag_busy <= 1'b0;

      if (start_fire)
        wr_buf <= !wr_buf;

      if (desc_take)
        map_pending <= 1'b1;
      else if (map_load)
        map_pending <= 1'b0;

      if (desc_take)
        map_loaded <= 1'b0;
      else if (map_load)
        map_loaded <= 1'b1;
    end
  end

  // The new map goes out once the reads of the previous PPDU have left the
  // partitions, and the first start of the PPDU waits for map_loaded.
  assign map_load = map_pending && reads_drained;

  always_ff @(posedge clk) begin
    if (desc_take) begin
      start_preamble_left <= 5'd2 + {1'b0, desc_n_sig};
      start_data_left     <= desc_n_data;
      scrambler           <= 7'h7F;
    end else if (start_fire) begin
      if (start_kind) begin
        start_preamble_left <= start_preamble_left - 5'd1;
      end else begin
        start_data_left <= start_data_left - 12'd1;
        scrambler       <= {scrambler[5:0], start_pilot_pol};
      end
    end
  end

  // Pilot polarity scrambler x^7 + x^4 + 1
  assign start_kind      = start_preamble_left != 5'd0;
  assign start_pilot_pol = scrambler[6] ^ scrambler[3];

  always_ff @(posedge clk) begin
    case (ppdu_bw)
      BW_20:   start_rotation <= rot_table[31:0];
      BW_40:   start_rotation <= rot_table[63:32];
      BW_80:   start_rotation <= rot_table[95:64];
      BW_160:  start_rotation <= rot_table[127:96];
      default: start_rotation <= rot_table[159:128];
    endcase
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  logic [2:0] beat_drops;

  assign beat_drops = (beat_valid && beat_drop) ? 3'(beat_lanes[0]) + 3'(beat_lanes[1]) + 3'(beat_lanes[2]) + 3'(beat_lanes[3]) : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_drop  <= 3'd0;
      ev_short <= 1'b0;
    end else begin
      ev_drop  <= beat_drops + tagger_drops + generator_drops;
      ev_short <= tagger_short || generator_short;
    end
  end

endmodule
