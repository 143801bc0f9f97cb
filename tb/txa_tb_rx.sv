// ============================================================================
// txa_tb_rx.sv : receive pass-through traffic and latency check
// ============================================================================

module txa_tb_rx
  import txa_tb_pkg::*;
(
  input  logic             clk,
  input  longint           cycle,

  output logic             rx_in_valid,
  output logic [255:0]     rx_in_data,
  input  logic             rx_out_valid,
  input  logic [255:0]     rx_out_data,

  output int               errors,
  output int               latency
);

  localparam int DEPTH   = 8;
  localparam int LATENCY = 3;

  int           valid_percent;
  logic         seen_valid [DEPTH];
  logic [255:0] seen_data [DEPTH];
  int           filled;

  initial begin
    logic [31:0] control [CONTROL_WORDS];
    $readmemh(case_file("control.hex"), control);
    valid_percent = int'(control[CONTROL_RX_PERCENT]);
    rx_in_valid = 1'b0;
    rx_in_data  = '0;
    errors      = 0;
    latency     = 0;
    filled      = 0;
    for (int d = 0; d < DEPTH; d++) begin
      seen_valid[d] = 1'b0;
      seen_data[d]  = '0;
    end
  end

  task automatic report(string text);
    errors = errors + 1;
    if (errors <= MAX_REPORTS)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  // The bus has no reset, so it is checked from the first cycle in which the
  // three stages hold driven values, and through every main reset.
  always @(posedge clk) begin
    logic [255:0] data;

    for (int d = DEPTH - 1; d > 0; d--) begin
      seen_valid[d] = seen_valid[d - 1];
      seen_data[d]  = seen_data[d - 1];
    end
    seen_valid[0] = rx_in_valid;
    seen_data[0]  = rx_in_data;
    if (filled < DEPTH)
      filled = filled + 1;

    if (filled == DEPTH) begin
      int found;
      found = -1;
      for (int d = DEPTH - 1; d >= 1; d--)
        if (seen_valid[d] === rx_out_valid && seen_data[d] === rx_out_data)
          found = d;
      if (found > latency)
        latency = found;
      if (rx_out_valid !== seen_valid[LATENCY] || rx_out_data !== seen_data[LATENCY])
        report($sformatf("rx_out_ %0b %h, expected rx_in_ of %0d cycles before, %0b %h",
                         rx_out_valid, rx_out_data, LATENCY, seen_valid[LATENCY],
                         seen_data[LATENCY]));
    end

    for (int w = 0; w < 8; w++)
      data[32*w +: 32] = $urandom;
    rx_in_valid <= ($urandom % 100) < valid_percent;
    rx_in_data  <= data;
  end

endmodule
