// ============================================================================
// txa_ingress.sv : mapper port register with skid entry
// ============================================================================

module txa_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_en,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         map_valid,
  output logic         map_ready,
  input  logic [511:0] map_data,
  input  logic [10:0]  map_tag,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [6:0]   beat_tag,
  output logic         beat_match,
  input  logic         beat_take,
  input  logic [3:0]   ppdu_id,
  input  logic         ppdu_open,
  input  logic         release_symbol
);

  logic         ready;
  logic         accept;
  logic         spare_valid;
  logic [511:0] spare_data;
  logic [6:0]   spare_tag;
  logic         spare_match;
  logic         spare_open;
  logic         map_match;
  logic         head_load;
  logic         spare_load;
  logic         head_from_map;
  logic         spare_valid_next;
  logic         closing;
  logic         closing_next;
  logic         head_clock;
  logic         spare_clock;

  // Registered ready with one spare entry
  assign map_ready = ready && port_en;
  assign accept    = map_valid && map_ready;

  // The PPDU match is taken as the beat is accepted, against the identifier
  // and open state of the next cycle. A rejected vector closes its PPDU while
  // beats wait for it, so a held beat keeps its match only while the PPDU
  // stays open, in flops outside the head and spare clock gates.
  assign map_match = ppdu_open && map_tag[10:7] == ppdu_id;

  assign head_load        = (!beat_valid || beat_take) && (spare_valid || accept);
  assign head_from_map    = head_load && !spare_valid;
  assign spare_load       = accept && beat_valid && !beat_take;
  assign spare_valid_next = spare_load || (spare_valid && beat_valid && !beat_take);

  // After a beat with the last flag the port stays closed until that symbol
  // has started. The next symbol then waits outside while both buffers are
  // taken.
  assign closing_next = (accept && map_tag[6]) || (closing && !release_symbol);

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid  <= 1'b0;
      spare_valid <= 1'b0;
      closing     <= 1'b0;
      ready       <= 1'b0;
    end else begin
      beat_valid  <= spare_valid || accept || (beat_valid && !beat_take);
      spare_valid <= spare_valid_next;
      closing     <= closing_next;
      ready       <= !spare_valid_next && !closing_next;
    end
  end

  // Both are read only with a valid beat, so they need no reset
  always_ff @(posedge clk) begin
    beat_match <= head_from_map ? map_match : ppdu_open && (head_load ? spare_match && spare_open : beat_match);
    spare_open <= spare_load || (spare_open && ppdu_open);
  end

  // ---------------------------------------------------------------- beat registers
  txa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en || test_mode),
    .gated_clk   (head_clock)
  );

  txa_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en || test_mode),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    beat_data  <= spare_valid ? spare_data : map_data;
    beat_tag   <= spare_valid ? spare_tag : map_tag[6:0];
  end

  always_ff @(posedge spare_clock) begin
    spare_data  <= map_data;
    spare_tag   <= map_tag[6:0];
    spare_match <= map_match;
  end

endmodule
