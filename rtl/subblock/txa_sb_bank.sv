// ============================================================================
// txa_sb_bank.sv : two tone buffers of one bank
// ============================================================================

module txa_sb_bank
  import txa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        read_hit,
  input  logic                        read_buffer,
  input  logic [7:0]                  read_address,

  input  logic                        write_valid,
  input  logic                        write_buffer,
  input  logic [7:0]                  write_address,
  input  logic [TONE_BITS-1:0]        write_data,

  output logic [1:0][TONE_BITS-1:0]   read_data
);

  logic [1:0]                 read_request;
  logic [1:0]                 write_request;
  logic [1:0]                 chip_enable;
  logic [1:0]                 write_enable;
  logic [1:0][7:0]            address;
  logic [TONE_BITS-1:0]       data;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      read_request[buffer]  = read_hit && read_buffer == 1'(buffer);
      write_request[buffer] = write_valid && write_buffer == 1'(buffer);
    end
  end

  // ---------------------------------------------------------------- SRAM pins
  // Requests of cycle n load the pins at its closing edge, and the macro acts
  // on the edge after.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable  <= '0;
      write_enable <= '0;
    end else begin
      chip_enable  <= read_request | write_request;
      write_enable <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      address[buffer] <= read_request[buffer] ? read_address : write_address;
    end
    data <= write_data;
  end

  // ---------------------------------------------------------------- buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    txa_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[buffer]),
      .write_enable (write_enable[buffer]),
      .address      (address[buffer]),
      .write_data   (data),
      .read_data    (read_data[buffer])
    );
  end

endmodule
