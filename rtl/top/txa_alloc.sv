// ============================================================================
// txa_alloc.sv : allocation unit, TX vector to runs and RU maps
// ============================================================================

module txa_alloc
  import txa_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_en,

  input  logic         txv_valid,
  output logic         txv_ready,
  input  logic [63:0]  txv_data,

  input  logic         tag_busy,
  output logic         desc_valid,
  input  logic         desc_take,
  output logic [3:0]   desc_ppdu_id,
  output logic [2:0]   desc_bw,
  output logic [15:0]  desc_puncture,
  output logic [3:0]   desc_n_sig,
  output logic [11:0]  desc_n_data,
  output logic [8:0]   desc_n_runs,
  output logic [443:0] desc_ru_map,

  input  logic         run_rd_en,
  input  logic [7:0]   run_rd_addr,
  output logic [31:0]  run_rd_data,

  output logic         ev_reject
);

  // ==========================================================================
  // Vector sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE   = 2'd0,
    STATE_DECODE = 2'd1,
    STATE_OFFER  = 2'd2
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       ready;
  logic       ready_next;
  logic       header_take;
  logic       entry_take;
  logic       header_taken;
  logic [7:0] entries_left;
  logic [7:0] entries_left_next;
  logic       vector_bad;
  logic       decode_done;
  logic       pipeline_empty;

  // Beat transfers
  assign txv_ready   = ready && port_en;
  assign header_take = txv_valid && txv_ready && state == STATE_IDLE;
  assign entry_take  = txv_valid && txv_ready && state == STATE_DECODE;
  assign decode_done = entries_left == 8'd0 && pipeline_empty;

  // Next state
  always_comb begin
    state_next = state;
    if (state == STATE_IDLE) begin
      if (header_take)
        state_next = STATE_DECODE;
    end else if (state == STATE_DECODE) begin
      if (decode_done && vector_bad)
        state_next = STATE_IDLE;
      else if (decode_done)
        state_next = STATE_OFFER;
    end else if (desc_take) begin
      state_next = STATE_IDLE;
    end
  end

  // Entries still to take
  always_comb begin
    if (header_take)
      entries_left_next = txv_data[34:27];
    else if (entry_take)
      entries_left_next = entries_left - 8'd1;
    else
      entries_left_next = entries_left;
  end

  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;

  // Ready is registered, so it is raised only when the next cycle has room
  // for a beat even if the decode pipeline stalls in it. A header waits one
  // idle cycle after a descriptor is taken, for tag_busy to rise.
  always_comb begin
    ready_next = 1'b0;
    if (state == STATE_IDLE && !header_take)
      ready_next = !tag_busy;
    else if (state_next == STATE_DECODE)
      ready_next = entries_left_next != 8'd0 && !fifo_count_next[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= STATE_IDLE;
      ready        <= 1'b0;
      header_taken <= 1'b0;
      ev_reject    <= 1'b0;
    end else begin
      state        <= state_next;
      ready        <= ready_next;
      header_taken <= header_take;
      ev_reject    <= state == STATE_DECODE && decode_done && vector_bad;
    end
  end

  assign desc_valid = state == STATE_OFFER;

  // Header fields
  always_ff @(posedge clk) begin
    if (header_take) begin
      desc_ppdu_id  <= txv_data[3:0];
      desc_bw       <= txv_data[6:4];
      desc_puncture <= txv_data[22:7];
      desc_n_sig    <= txv_data[26:23];
      desc_n_data   <= txv_data[46:35];
    end
  end

  always_ff @(posedge clk) begin
    entries_left <= entries_left_next;
  end

  // ==========================================================================
  // Entry queue
  // ==========================================================================

  logic             advance;
  logic             fifo_pop;
  logic             fifo_write_pointer;
  logic             fifo_read_pointer;
  logic [1:0][10:0] fifo_entry;
  logic [10:0]      fifo_head;

  assign fifo_pop        = advance && fifo_count != 2'd0;
  assign fifo_count_next = fifo_count + {1'b0, entry_take} - {1'b0, fifo_pop};
  assign fifo_head       = fifo_entry[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count         <= 2'd0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer  <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      if (entry_take)
        fifo_write_pointer <= !fifo_write_pointer;
      if (fifo_pop)
        fifo_read_pointer <= !fifo_read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take)
      fifo_entry[fifo_write_pointer] <= txv_data[10:0];
  end

  // ==========================================================================
  // Decode, check and commit
  // ==========================================================================

  logic        decode_busy;
  logic        check_valid;
  logic [2:0]  check_size;
  logic [7:0]  check_index;
  logic        check_legal;
  logic [2:0]  check_class;
  logic [3:0]  check_segment_mask;
  logic [36:0] check_slot_mask;
  logic [3:0]  check_chunk_mask;
  logic [1:0]  check_segment_base;
  logic [3:0]  check_run_count;
  logic [9:0]  check_start_first;
  logic [9:0]  check_start_second;
  logic [9:0]  check_run_length;

  txa_alloc_decode u_decode (
    .clk                (clk),
    .rst                (rst),
    .advance            (advance),
    .bandwidth          (desc_bw),
    .entry_valid        (fifo_count != 2'd0),
    .entry_size         (fifo_head[2:0]),
    .entry_index        (fifo_head[10:3]),
    .busy               (decode_busy),
    .check_valid        (check_valid),
    .check_size         (check_size),
    .check_index        (check_index),
    .check_legal        (check_legal),
    .check_class        (check_class),
    .check_segment_mask (check_segment_mask),
    .check_slot_mask    (check_slot_mask),
    .check_chunk_mask   (check_chunk_mask),
    .check_segment_base (check_segment_base),
    .check_run_count    (check_run_count),
    .check_start_first  (check_start_first),
    .check_start_second (check_start_second),
    .check_run_length   (check_run_length)
  );

  logic map_busy;
  logic entry_bad;
  logic accept;

  txa_alloc_map u_map (
    .clk                (clk),
    .rst                (rst),
    .clear              (header_taken),
    .advance            (advance),
    .vector_bad         (vector_bad),
    .puncture           (desc_puncture),
    .check_valid        (check_valid),
    .check_size         (check_size),
    .check_index        (check_index),
    .check_legal        (check_legal),
    .check_class        (check_class),
    .check_segment_mask (check_segment_mask),
    .check_slot_mask    (check_slot_mask),
    .check_chunk_mask   (check_chunk_mask),
    .busy               (map_busy),
    .entry_bad          (entry_bad),
    .accept             (accept),
    .ru_map             (desc_ru_map)
  );

  // Run fields beside the commit stage
  logic [2:0] commit_size;
  logic [1:0] commit_segment_base;
  logic [3:0] commit_run_count;
  logic [9:0] commit_start_first;
  logic [9:0] commit_start_second;
  logic [9:0] commit_run_length;

  always_ff @(posedge clk) begin
    if (advance) begin
      commit_size         <= check_size;
      commit_segment_base <= check_segment_base;
      commit_run_count    <= check_run_count;
      commit_start_first  <= check_start_first;
      commit_start_second <= check_start_second;
      commit_run_length   <= check_run_length;
    end
  end

  // ==========================================================================
  // Run writer
  // ==========================================================================

  logic       writer_load;
  logic [3:0] writer_left;
  logic [2:0] writer_run;
  logic [2:0] writer_size;
  logic [1:0] writer_segment_base;
  logic [9:0] writer_start_first;
  logic [9:0] writer_start_second;
  logic [9:0] writer_run_length;
  logic [9:0] run_sum;
  logic       run_overflow;

  assign advance      = writer_left[3:1] == 3'd0;
  assign writer_load  = advance && accept;
  assign run_sum      = {1'b0, desc_n_runs} + {6'd0, commit_run_count};
  assign run_overflow = run_sum > 10'd256;

  // The overlap check bounds a vector at 152 runs, so the 256-run limit only
  // guards the run address against wrapping.
  always_ff @(posedge clk) begin
    if (header_take)
      vector_bad <= txv_data[6:4] > BW_320 || txv_data[34:27] == 8'd0 || txv_data[46:35] == 12'd0;
    else if ((advance && entry_bad) || (writer_load && run_overflow))
      vector_bad <= 1'b1;
  end

  // Runs of the vector
  always_ff @(posedge clk) begin
    if (header_taken)
      desc_n_runs <= 9'd0;
    else if (writer_load)
      desc_n_runs <= run_sum[8:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      writer_left <= 4'd0;
    else if (writer_load)
      writer_left <= commit_run_count;
    else if (writer_left != 4'd0)
      writer_left <= writer_left - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (writer_load) begin
      writer_run          <= 3'd0;
      writer_size         <= commit_size;
      writer_segment_base <= commit_segment_base;
      writer_start_first  <= commit_start_first;
      writer_start_second <= commit_start_second;
      writer_run_length   <= commit_run_length;
    end else if (writer_left != 4'd0) begin
      writer_run <= writer_run + 3'd1;
    end
  end

  // Next run word, two runs a segment for the wide RUs
  logic [1:0]  run_segment;
  logic [9:0]  run_start;
  logic [31:0] run_word;

  assign run_segment = writer_segment_base + writer_run[2:1];
  assign run_start   = writer_run[0] ? writer_start_second : writer_start_first;
  assign run_word    = {7'd0, writer_size, writer_run_length, run_segment, run_start};

  // ==========================================================================
  // Tone-run SRAM
  // ==========================================================================

  logic        sram_write;
  logic [7:0]  sram_write_address;
  logic [31:0] sram_write_data;
  logic [7:0]  write_address;

  // SRAM write register
  always_ff @(posedge clk) begin
    if (rst)
      sram_write <= 1'b0;
    else
      sram_write <= writer_left != 4'd0;
  end

  always_ff @(posedge clk) begin
    sram_write_address <= write_address;
    sram_write_data    <= run_word;
    if (header_taken)
      write_address <= 8'd0;
    else if (writer_left != 4'd0)
      write_address <= write_address + 8'd1;
  end

  assign pipeline_empty = fifo_count == 2'd0 && !decode_busy && !map_busy && writer_left == 4'd0 && !sram_write;

  // The tagger reads only while tag_busy is 1 and the writer runs only
  // while it is 0, so the port needs no arbiter.
  txa_sram_256x32 u_run_sram (
    .clk          (clk),
    .enable       (sram_write || run_rd_en),
    .write_enable (sram_write),
    .address      (sram_write ? sram_write_address : run_rd_addr),
    .write_data   (sram_write_data),
    .read_data    (run_rd_data)
  );

endmodule
