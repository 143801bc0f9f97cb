// ============================================================================
// txa_sb_bank_queue.sv : reorder queue of one bank
// ============================================================================

module txa_sb_bank_queue
  import txa_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [LANES-1:0][LANES-1:0]           position_lane,
  input  logic [LANES-1:0][INDEX_BITS-1:0]      lane_index,
  input  logic [LANES-1:0][TONE_BITS-1:0]       lane_data,
  input  logic                                  beat_buffer,

  input  logic                                  read_hit,
  input  logic                                  read_buffer,
  input  logic [7:0]                            read_address,

  output logic                                  write_valid,
  output logic                                  write_buffer,
  output logic [7:0]                            write_address,
  output logic [TONE_BITS-1:0]                  write_data,
  output logic                                  overflow
);

  localparam int DEPTH  = REORDER_DEPTH;
  localparam int WRITES = 2;

  // ---------------------------------------------------------------- state
  // Head and tail are one-hot, and occupied marks the entries that hold a write.
  logic [DEPTH-1:0]                   head;
  logic [DEPTH-1:0]                   tail;
  logic [DEPTH-1:0]                   occupied;
  logic [DEPTH-1:0]                   entry_buffer;
  logic [DEPTH-1:0][7:0]              entry_address;
  logic [DEPTH-1:0][TONE_BITS-1:0]    entry_data;

  logic [LANES-1:0]                   position_valid;
  logic                               empty;
  logic                               bypass;
  logic [DEPTH-1:0]                   target;
  logic [DEPTH-1:0]                   load;
  logic [DEPTH-1:0][WRITES-1:0]       load_write;
  logic [DEPTH-1:0]                   head_next;
  logic [DEPTH-1:0]                   tail_next;
  logic [DEPTH-1:0]                   occupied_next;
  logic [DEPTH:0]                     oldest_select;
  logic [LANES-1:0][7:0]              lane_address;
  logic [WRITES-1:0][7:0]             beat_address;
  logic [WRITES-1:0][TONE_BITS-1:0]   beat_data;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      position_valid[k] = |position_lane[k];
    end
  end

  assign empty = ~|occupied;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_address
    assign lane_address[lane] = lane_index[lane][INDEX_BITS-1:2];
  end

  // ---------------------------------------------------------------- writes of the beat
  // A beat's points are consecutive data tones with at most one pilot skip
  // and one run boundary among them, and a generator word writes each bank
  // once, so at most two writes of a beat fall into one bank. The entries
  // therefore load from the first two writes only, which keeps each lane's
  // fan-out to two selectors a bank.
  for (genvar k = 0; k < WRITES; k++) begin : g_write
    logic [LANES-1:0]     write_lane;
    logic [7:0]           address;
    logic [TONE_BITS-1:0] data;

    assign write_lane = position_lane[k];

    always_comb begin
      address = '0;
      data    = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        address = address | ({8{write_lane[lane]}} & lane_address[lane]);
        data    = data    | ({TONE_BITS{write_lane[lane]}} & lane_data[lane]);
      end
    end

    assign beat_address[k] = address;
    assign beat_data[k]    = data;
  end

  // ---------------------------------------------------------------- oldest write
  // With the queue empty the oldest write is the beat's first write to this
  // bank, which then goes straight to the SRAM pins.
  assign oldest_select = empty ? {position_valid[0], {DEPTH{1'b0}}} : {1'b0, head};

  always_comb begin
    write_buffer  = 1'b0;
    write_address = '0;
    write_data    = '0;
    for (int e = 0; e < DEPTH; e++) begin
      write_buffer  = write_buffer  | (oldest_select[e] & entry_buffer[e]);
      write_address = write_address | ({8{oldest_select[e]}} & entry_address[e]);
      write_data    = write_data    | ({TONE_BITS{oldest_select[e]}} & entry_data[e]);
    end
    write_buffer  = write_buffer  | (oldest_select[DEPTH] & beat_buffer);
    write_address = write_address | ({8{oldest_select[DEPTH]}} & beat_address[0]);
    write_data    = write_data    | ({TONE_BITS{oldest_select[DEPTH]}} & beat_data[0]);
  end

  // The read of this bank and buffer in this cycle wins over the write.
  assign write_valid = (!empty || position_valid[0]) && !(read_hit && read_buffer == write_buffer);
  assign bypass      = empty && write_valid;

  // ---------------------------------------------------------------- append
  // The k-th write of the beat targets the entry k places past the tail. It
  // loads there if that entry is free, or if it is the head entry and the
  // head leaves in this cycle. Otherwise it is lost.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      load_write[e] = {tail[(e - 1 + DEPTH) % DEPTH] && position_valid[1], tail[e] && position_valid[0]};
      target[e] = |load_write[e];
      load[e]   = target[e] && (head[e] ? empty ^ write_valid : !occupied[e]);
    end
  end

  // A third write of a beat to this bank has no entry to load, so it counts
  // as lost, like any write beyond the depth
  assign overflow = |(target & ~load & ~({DEPTH{bypass}} & head)) || |position_valid[LANES-1:WRITES];

  // ---------------------------------------------------------------- pointers
  always_comb begin
    head_next     = write_valid ? advance(head, 1) : head;
    occupied_next = (occupied & ~({DEPTH{write_valid}} & head)) | load;
    tail_next     = tail;
    for (int count = 1; count <= WRITES; count++) begin
      if (position_valid[count-1]) begin
        tail_next = advance(tail, count);
      end
    end
    if (overflow) begin
      tail_next = head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head     <= DEPTH'(1);
      tail     <= DEPTH'(1);
      occupied <= '0;
    end else begin
      head     <= head_next;
      tail     <= tail_next;
      occupied <= occupied_next;
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [7:0]           load_address;
    logic [TONE_BITS-1:0] load_data;
    logic                 stored_buffer;
    logic [7:0]           stored_address;
    logic [TONE_BITS-1:0] stored_data;

    always_comb begin
      load_address = '0;
      load_data    = '0;
      for (int k = 0; k < WRITES; k++) begin
        load_address = load_address | ({8{load_write[e][k]}} & beat_address[k]);
        load_data    = load_data    | ({TONE_BITS{load_write[e][k]}} & beat_data[k]);
      end
    end

    // A load enable rather than a clock gate, so that the partition's tree
    // has no gated branches to balance (run P5: gated entry trees up to
    // 1.14 ns late).
    always_ff @(posedge clk) begin
      if (load[e]) begin
        stored_buffer  <= beat_buffer;
        stored_address <= load_address;
        stored_data    <= load_data;
      end
    end

    assign entry_buffer[e]  = stored_buffer;
    assign entry_address[e] = stored_address;
    assign entry_data[e]    = stored_data;
  end

  // ---------------------------------------------------------------- read after write
  // No tone may be read while its write still waits in this queue or in the
  // input register. The check starts with the first reset: before it the
  // state is arbitrary, and a gate-level run from random flop values (seed
  // 3) failed it at 2 ns. reset_seen feeds only the assertion, so synthesis
  // removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  read_after_write : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(read_hit && holds_write(read_buffer, read_address)));

  // The entries take the first two writes of a beat only
  two_writes : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    position_valid[LANES-1:WRITES] == '0);

  function automatic logic holds_write(input logic buffer, input logic [7:0] address);
    logic [LANES-1:0] written;
    written = '0;
    for (int k = 0; k < LANES; k++) begin
      written = written | position_lane[k];
    end
    holds_write = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (occupied[e] && entry_buffer[e] == buffer && entry_address[e] == address) begin
        holds_write = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (written[lane] && beat_buffer == buffer && lane_address[lane] == address) begin
        holds_write = 1'b1;
      end
    end
  endfunction

  function automatic logic [DEPTH-1:0] advance(input logic [DEPTH-1:0] value, input int steps);
    for (int e = 0; e < DEPTH; e++) begin
      advance[(e + steps) % DEPTH] = value[e];
    end
  endfunction

endmodule
