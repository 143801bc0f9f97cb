// ============================================================================
// txa_lseq.sv : legacy-sequence SRAMs and their port arbiter
// ============================================================================

module txa_lseq (
  input  logic        clk,
  input  logic        rst,

  input  logic        gen_busy,
  input  logic        gen_rd_en,
  input  logic        gen_rd_sel,
  input  logic [7:0]  gen_rd_addr,
  output logic [63:0] gen_rd_data,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic        reg_sel,
  input  logic [7:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata
);

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        pending;
  logic        pending_write;
  logic        pending_sel;
  logic [7:0]  pending_addr;
  logic [63:0] pending_wdata;
  logic        issue;
  logic        issued;
  logic        issued_sel;

  // The generator has the port whenever it is busy or reads
  assign issue = pending && !gen_busy && !gen_rd_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      issued  <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (reg_req)
        pending <= 1'b1;
      else if (issue)
        pending <= 1'b0;
      issued  <= issue;
      reg_ack <= issued;
    end
  end

  // Held request
  always_ff @(posedge clk) begin
    if (reg_req) begin
      pending_write <= reg_write;
      pending_sel   <= reg_sel;
      pending_addr  <= reg_addr;
      pending_wdata <= reg_wdata;
    end
    if (issue)
      issued_sel <= pending_sel;
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  logic [1:0][63:0] read_data;
  logic [7:0]       address;
  logic             gen_sel;

  assign address = gen_rd_en ? gen_rd_addr : pending_addr;

  for (genvar i = 0; i < 2; i++) begin : g_sram
    txa_sram_256x64 u_sram (
      .clk          (clk),
      .enable       ((gen_rd_en && gen_rd_sel == 1'(i)) || (issue && pending_sel == 1'(i))),
      .write_enable (issue && pending_write),
      .address      (address),
      .write_data   (pending_wdata),
      .read_data    (read_data[i])
    );
  end

  // Read data
  always_ff @(posedge clk) begin
    gen_sel <= gen_rd_sel;
    if (issued)
      reg_rdata <= read_data[issued_sel];
  end

  assign gen_rd_data = read_data[gen_sel];

endmodule
