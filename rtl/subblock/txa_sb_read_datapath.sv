// ============================================================================
// txa_sb_read_datapath.sv : tone select, pilots, zeroing and rotation
// ============================================================================

module txa_sb_read_datapath
  import txa_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               read_valid,
  input  logic [INDEX_BITS-1:0]              read_index,
  input  logic [1:0]                         read_bank,
  input  logic                               read_buffer,
  input  logic                               read_kind,
  input  logic [1:0]                         read_bandwidth,
  input  logic [3:0]                         read_puncture,
  input  logic [7:0]                         read_rotation,
  input  logic                               read_pilot_polarity,
  input  logic [RU_MAP_BITS-1:0]             ru_map,
  input  logic [3:0][1:0][TONE_BITS-1:0]     bank_read_data,

  output logic                               out_valid,
  output logic                               out_first,
  output logic [TONE_BITS-1:0]               out_data
);

  // The read of cycle t loads the output register at the end of cycle t + 4,
  // through the stages address (SRAM pins), array (SRAM read), data (word
  // selected) and value (zero or pilot).

  logic [1:0]              subchannel;
  logic                    tone_null;
  logic                    tone_pilot;

  logic                    address_valid;
  logic                    address_first;
  logic [2:0]              address_macro;
  logic [1:0]              address_rotation;
  logic                    address_pilot_polarity;

  logic                    array_valid;
  logic                    array_first;
  logic [7:0]              array_select;
  logic [1:0]              array_rotation;
  logic                    array_pilot_polarity;

  logic                    data_valid;
  logic                    data_first;
  logic [TONE_BITS-1:0]    data_word;
  logic [1:0]              data_rotation;
  logic                    data_pilot_polarity;

  logic                    value_valid;
  logic                    value_first;
  logic [TONE_BITS-1:0]    value_word;
  logic [1:0]              value_rotation;

  logic [TONE_BITS-1:0]    selected_word;
  logic [7:0][TONE_BITS-1:0] bank_words;
  logic [TONE_BITS-1:0]    pilot_word;
  logic [TONE_BITS-1:0]    rotated_word;

  // ---------------------------------------------------------------- valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      array_valid   <= 1'b0;
      data_valid    <= 1'b0;
      value_valid   <= 1'b0;
      out_valid     <= 1'b0;
      address_first <= 1'b0;
      array_first   <= 1'b0;
      data_first    <= 1'b0;
      value_first   <= 1'b0;
      out_first     <= 1'b0;
    end else begin
      address_valid <= read_valid;
      array_valid   <= address_valid;
      data_valid    <= array_valid;
      value_valid   <= data_valid;
      out_valid     <= value_valid;
      address_first <= read_valid && read_index == '0;
      array_first   <= address_first;
      data_first    <= array_first;
      value_first   <= data_first;
      out_first     <= value_first;
    end
  end

  // ---------------------------------------------------------------- role
  txa_sb_tone_role u_tone_role (
    .clk            (clk),
    .read_index     (read_index),
    .read_kind      (read_kind),
    .read_bandwidth (read_bandwidth),
    .read_puncture  (read_puncture),
    .ru_map         (ru_map),
    .tone_null      (tone_null),
    .tone_pilot     (tone_pilot)
  );

  // ---------------------------------------------------------------- address stage
  assign subchannel = read_kind ? read_index[7:6] : read_index[9:8];

  always_ff @(posedge clk) begin
    address_macro          <= {read_bank, read_buffer};
    address_rotation       <= read_rotation[2*subchannel +: 2];
    address_pilot_polarity <= read_pilot_polarity;
  end

  // ---------------------------------------------------------------- array stage
  always_ff @(posedge clk) begin
    array_select         <= address_valid ? 8'(1) << address_macro : '0;
    array_rotation       <= address_rotation;
    array_pilot_polarity <= address_pilot_polarity;
  end

  // ---------------------------------------------------------------- data stage
  assign bank_words = bank_read_data;

  // The select is zero for idle cycles, so an idle word reads as zero.
  always_comb begin
    selected_word = '0;
    for (int word = 0; word < 8; word++) begin
      selected_word = selected_word | ({TONE_BITS{array_select[word]}} & bank_words[word]);
    end
  end

  always_ff @(posedge clk) begin
    data_word           <= selected_word;
    data_rotation       <= array_rotation;
    data_pilot_polarity <= array_pilot_polarity;
  end

  // ---------------------------------------------------------------- value stage
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      pilot_word[32*stream+16 +: 16] = data_pilot_polarity ? -PILOT_AMPLITUDE : PILOT_AMPLITUDE;
      pilot_word[32*stream    +: 16] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!data_valid || tone_null) begin
      value_word <= '0;
    end else if (tone_pilot) begin
      value_word <= pilot_word;
    end else begin
      value_word <= data_word;
    end
    value_rotation <= data_rotation;
  end

  // ---------------------------------------------------------------- rotation stage
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      logic [15:0] in_phase;
      logic [15:0] quadrature;
      in_phase   = value_word[32*stream+16 +: 16];
      quadrature = value_word[32*stream    +: 16];
      case (value_rotation)
        2'd0: rotated_word[32*stream +: 32] = {in_phase, quadrature};
        2'd1: rotated_word[32*stream +: 32] = {negate(quadrature), in_phase};
        2'd2: rotated_word[32*stream +: 32] = {negate(in_phase), negate(quadrature)};
        2'd3: rotated_word[32*stream +: 32] = {quadrature, negate(in_phase)};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    out_data <= rotated_word;
  end

  // Negating -32768 gives 32767.
  function automatic logic [15:0] negate(input logic [15:0] value);
    negate = value == 16'h8000 ? 16'h7FFF : -value;
  endfunction

endmodule
