// ============================================================================
// txa_regs.sv : main-domain register file
// ============================================================================

module txa_regs
  import txa_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         resp_valid,
  output logic         resp_error,
  output logic [31:0]  resp_rdata,

  input  logic         ev_reject,
  input  logic [2:0]   ev_drop,
  input  logic         ev_short,
  input  logic [3:0]   status_overflow,
  input  logic [3:0]   status_late_start,
  output logic [159:0] rot_table,

  output logic         reg_req,
  output logic         reg_write,
  output logic         reg_sel,
  output logic [7:0]   reg_addr,
  output logic [63:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [63:0]  reg_rdata
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h0001;
  localparam logic [15:0] ADDRESS_DROP_COUNT   = 16'h0002;
  localparam logic [15:0] ADDRESS_SHORT_COUNT  = 16'h0003;
  localparam logic [15:0] ADDRESS_REJECT_COUNT = 16'h0004;
  localparam logic [15:0] ADDRESS_ROT_20       = 16'h0010;
  localparam logic [15:0] ADDRESS_ROT_40       = 16'h0011;
  localparam logic [15:0] ADDRESS_ROT_80       = 16'h0012;
  localparam logic [15:0] ADDRESS_ROT_160      = 16'h0013;
  localparam logic [15:0] ADDRESS_ROT_320      = 16'h0014;
  localparam logic [15:0] ADDRESS_LSEQ_LO      = 16'h0020;

  logic [6:0]       status;
  logic [31:0]      drop_count;
  logic [31:0]      short_count;
  logic [31:0]      reject_count;
  logic [4:0][31:0] rotation;
  logic [31:0]      lseq_low;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [2:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + {30'd0, step};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic        write;
  logic        sram_window;
  logic        sram_access;
  logic        known;
  logic [31:0] read_value;

  // Legacy-sequence windows 0x1000 to 0x13FF, two addresses a word
  assign write       = req_valid && req_write;
  assign sram_window = req_addr[15:10] == 6'b000100;
  assign sram_access = req_valid && sram_window && (!req_write || req_addr[0]);

  always_comb begin
    known      = 1'b1;
    read_value = 32'd0;
    case (req_addr)
      ADDRESS_ID:           read_value = TXA_ID;
      ADDRESS_STATUS:       read_value = {25'd0, status};
      ADDRESS_DROP_COUNT:   read_value = drop_count;
      ADDRESS_SHORT_COUNT:  read_value = short_count;
      ADDRESS_REJECT_COUNT: read_value = reject_count;
      ADDRESS_ROT_20:       read_value = rotation[0];
      ADDRESS_ROT_40:       read_value = rotation[1];
      ADDRESS_ROT_80:       read_value = rotation[2];
      ADDRESS_ROT_160:      read_value = rotation[3];
      ADDRESS_ROT_320:      read_value = rotation[4];
      ADDRESS_LSEQ_LO:      read_value = lseq_low;
      default:              known      = sram_window;
    endcase
  end

  // ==========================================================================
  // Writes and events
  // ==========================================================================

  logic [6:0] status_set;

  // Sticky flags and counters
  assign status_set = {status_overflow | status_late_start, ev_short, ev_drop != 3'd0, ev_reject};

  always_ff @(posedge clk) begin
    if (rst) begin
      status       <= 7'd0;
      drop_count   <= 32'd0;
      short_count  <= 32'd0;
      reject_count <= 32'd0;
    end else begin
      if (write && req_addr == ADDRESS_STATUS)
        status <= (status & ~req_wdata[6:0]) | status_set;
      else
        status <= status | status_set;
      drop_count   <= saturating_add(drop_count, ev_drop);
      short_count  <= saturating_add(short_count, {2'd0, ev_short});
      reject_count <= saturating_add(reject_count, {2'd0, ev_reject});
    end
  end

  // Rotations and staged low half
  always_ff @(posedge clk) begin
    if (rst) begin
      rotation[0] <= 32'h0000_0000;
      rotation[1] <= 32'h0000_0004;
      rotation[2] <= 32'h0000_00A8;
      rotation[3] <= 32'h0000_A8A8;
      rotation[4] <= 32'h0202_A8A8;
      lseq_low    <= 32'd0;
    end else if (write) begin
      for (int i = 0; i < 5; i++) begin
        if (req_addr == ADDRESS_ROT_20 + 16'(i))
          rotation[i] <= req_wdata;
      end
      if (req_addr == ADDRESS_LSEQ_LO || (sram_window && !req_addr[0]))
        lseq_low <= req_wdata;
    end
  end

  assign rot_table = rotation;

  // ==========================================================================
  // Legacy-sequence access and response
  // ==========================================================================

  // A high-half write stores the word with the staged low half
  logic high_half;

  always_ff @(posedge clk) begin
    if (rst)
      reg_req <= 1'b0;
    else
      reg_req <= sram_access;
  end

  always_ff @(posedge clk) begin
    if (sram_access) begin
      reg_write <= req_write;
      reg_sel   <= req_addr[9];
      reg_addr  <= req_addr[8:1];
      reg_wdata <= {req_wdata, lseq_low};
      high_half <= req_addr[0];
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (rst)
      resp_valid <= 1'b0;
    else
      resp_valid <= (req_valid && !sram_access) || reg_ack;
  end

  always_ff @(posedge clk) begin
    if (reg_ack) begin
      resp_error <= 1'b0;
      if (reg_write)
        resp_rdata <= 32'd0;
      else
        resp_rdata <= high_half ? reg_rdata[63:32] : reg_rdata[31:0];
    end else if (req_valid) begin
      resp_error <= !known;
      resp_rdata <= req_write ? 32'd0 : read_value;
    end
  end

endmodule
