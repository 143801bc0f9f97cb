// ============================================================================
// txa_sb_read_sequencer.sv : read order of one symbol
// ============================================================================

module txa_sb_read_sequencer
  import txa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  input  logic                    start_buffer,
  input  logic                    start_kind,
  input  logic [1:0]              start_bandwidth,
  input  logic [3:0]              start_puncture,
  input  logic [7:0]              start_rotation,
  input  logic                    start_pilot_polarity,

  output logic                    read_valid,
  output logic [INDEX_BITS-1:0]   read_index,
  output logic [1:0]              read_bank,
  output logic [7:0]              read_address,
  output logic                    read_buffer,
  output logic                    read_kind,
  output logic [1:0]              read_bandwidth,
  output logic [3:0]              read_puncture,
  output logic [7:0]              read_rotation,
  output logic                    read_pilot_polarity,
  output logic                    late_start
);

  logic                    final_read;
  logic                    start_taken;
  logic [INDEX_BITS-1:0]   final_index;

  // A start in the input register in cycle s makes read index r read its bank
  // in cycle s + 1 + r. A start is taken while the last index is read, so
  // back-to-back symbols leave without a gap.
  assign final_read  = read_valid && read_index == final_index;
  assign start_taken = start && (!read_valid || final_read);

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      late_start <= 1'b0;
    end else begin
      if (start_taken) begin
        read_valid <= 1'b1;
      end else if (final_read) begin
        read_valid <= 1'b0;
      end
      if (start && !start_taken) begin
        late_start <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- index and symbol fields
  always_ff @(posedge clk) begin
    if (start_taken) begin
      read_index          <= '0;
      final_index         <= last_index(start_kind, start_bandwidth);
      read_buffer         <= start_buffer;
      read_kind           <= start_kind;
      read_bandwidth      <= start_bandwidth;
      read_puncture       <= start_puncture;
      read_rotation       <= start_rotation;
      read_pilot_polarity <= start_pilot_polarity;
    end else if (read_valid) begin
      read_index <= read_index + 1'b1;
    end
  end

  // ---------------------------------------------------------------- bank and address
  // EHT tones are interleaved over the banks, and each pre-EHT subchannel fills one bank.
  assign read_bank    = read_kind ? read_index[7:6] : read_index[1:0];
  assign read_address = read_kind ? {2'b00, read_index[5:0]} : read_index[9:2];

  // Last read index for each kind of symbol and bandwidth code
  function automatic logic [INDEX_BITS-1:0] last_index(input logic kind, input logic [1:0] bandwidth);
    logic [INDEX_BITS-1:0] eht_last;
    case (bandwidth)
      2'd0:    eht_last = INDEX_BITS'(255);
      2'd1:    eht_last = INDEX_BITS'(511);
      default: eht_last = INDEX_BITS'(1023);
    endcase
    last_index = kind ? eht_last >> 2 : eht_last;
  endfunction

endmodule
