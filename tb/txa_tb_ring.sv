// ============================================================================
// txa_tb_ring.sv : register ring agent with pass-through traffic
// ============================================================================

module txa_tb_ring
  import txa_tb_pkg::*;
(
  input  logic             ring_clk,
  input  progress_t        progress,
  input  int               dynamic_drop,

  output logic             ring_rst_n,
  output logic             ring_in_valid,
  output logic [63:0]      ring_in_data,
  input  logic             ring_out_valid,
  input  logic [63:0]      ring_out_data,

  output int               ops_done,
  output int               ring_releases,
  output logic             done,
  output int               errors,
  output int               responses
);

  // ring.hex: 191:188 gate kind, 187:168 gate value, 159:144 delay,
  // 143:136 operation, 135:128 expectation flags, 127:64 request flit,
  // 63:32 read data, 31:0 ring reset length.
  logic [191:0] ops [MAX_RING];
  int           op_count;
  int           pass_percent;
  real          ring_period_ns;

  int           op_index;
  bit           gate_seen;
  int           delay_left;
  int           pending [256];
  longint       issued_at [256];
  int           outstanding;
  bit           collide_next;
  bit           finished;
  longint       ring_cycle;

  // Flits driven in the last two cycles: the one driven two edges ago is
  // sampled by the node one edge ago and must leave on ring_out_ now.
  logic         driven_valid [2];
  logic [63:0]  driven_data [2];
  logic         drive_valid;
  logic [63:0]  drive_data;

  // ---------------------------------------------------------------- case files
  initial begin
    logic [31:0] control [CONTROL_WORDS];
    $readmemh(case_file("control.hex"), control);
    op_count     = int'(control[CONTROL_RING_OPS]);
    pass_percent = int'(control[CONTROL_PASS_PERCENT]);
    ring_period_ns = real'(control[CONTROL_RING_PERIOD]) / 1000.0;
    if (op_count > 0)
      $readmemh(case_file("ring.hex"), ops, 0, op_count - 1);
  end

  task automatic report(string text);
    errors = errors + 1;
    if (errors <= MAX_REPORTS)
      $display("MISMATCH ring cycle %0d: %s", ring_cycle, text);
  endtask

  // ---------------------------------------------------------------- response check
  task automatic observe(bit silent);
    logic [63:0] flit;
    flit = ring_out_data;
    if (silent) begin
      if (ring_out_valid)
        report($sformatf("flit %h while the node is in reset", flit));
    end else if (driven_valid[1] && driven_data[1][60:56] != NODE_ID) begin
      if (!ring_out_valid || ring_out_data !== driven_data[1])
        report($sformatf("pass-through flit %h left as %0b %h",
                         driven_data[1], ring_out_valid, ring_out_data));
    end else if (ring_out_valid) begin
      int op;
      logic [191:0] item;
      logic [7:0] flags;
      logic [31:0] want;
      op = pending[flit[55:48]];
      if (flit[60:56] != NODE_ID || !flit[62] || op < 0) begin
        report($sformatf("unexpected flit %h", flit));
      end else begin
        item  = ops[op];
        flags = item[135:128];
        want  = item[63:32];
        if (flags[2])
          want = want + 32'(dynamic_drop);
        if (flit[47:32] != item[111:96])
          report($sformatf("operation %0d: response address %h, expected %h",
                           op, flit[47:32], item[111:96]));
        if (flags[4] && flit[61])
          ;
        else if (flit[61] != flags[0])
          report($sformatf("operation %0d (%s 0x%04h): error %0b, expected %0b",
                           op, item[127] ? "write" : "read", item[111:96], flit[61], flags[0]));
        else if (flags[1] && flit[31:0] !== want)
          report($sformatf("operation %0d (read 0x%04h): data %h, expected %h",
                           op, item[111:96], flit[31:0], want));
        // A write's response and an error response carry data 0, whatever
        // the response before them carried.
        if ((flit[63] || flit[61]) && flit[31:0] !== 32'd0)
          report($sformatf("operation %0d (%s 0x%04h): %s response with data %h, expected 0",
                           op, item[127] ? "write" : "read", item[111:96],
                           flit[61] ? "error" : "write", flit[31:0]));
        pending[flit[55:48]] = -1;
        outstanding = outstanding - 1;
        ops_done = ops_done + 1;
        responses = responses + 1;
      end
    end
  endtask

  // ---------------------------------------------------------------- one ring cycle
  task automatic cycle(bit quiet, bit silent = 1'b0);
    @(posedge ring_clk);
    ring_cycle = ring_cycle + 1;
    observe(silent);
    driven_valid[1] = driven_valid[0];
    driven_data[1]  = driven_data[0];
    drive_valid = 1'b0;
    drive_data  = ring_in_data;
    if (!quiet && pass_percent > 0 && ($urandom % 100) < pass_percent) begin
      logic [63:0] flit;
      flit = {$urandom, $urandom};
      if (flit[60:56] == NODE_ID)
        flit[56] = !flit[56];
      drive_valid = 1'b1;
      drive_data  = flit;
    end
  endtask

  // Flits change on the falling edge, half a cycle clear of the node's edge
  task automatic finish_cycle();
    driven_valid[0] = drive_valid;
    driven_data[0]  = drive_data;
    @(negedge ring_clk);
    ring_in_valid = drive_valid;
    ring_in_data  = drive_data;
  endtask

  task automatic send(int op);
    logic [63:0] flit;
    flit = ops[op][127:64];
    if (pending[flit[55:48]] >= 0)
      report($sformatf("operation %0d reuses tag %0d", op, flit[55:48]));
    pending[flit[55:48]] = op;
    issued_at[flit[55:48]] = ring_cycle;
    outstanding = outstanding + 1;
    drive_valid = 1'b1;
    drive_data  = flit;
  endtask

  // ---------------------------------------------------------------- ring reset
  // The access sent in this cycle is in flight when the reset arrives. Its
  // response may still leave before the reset acts, else it is lost. The
  // node's outputs hold their reset values from the fifth edge after
  // ring_rst_n falls until its reset is released.
  task automatic reset_in_flight(int op);
    logic [63:0] flit;
    flit = ops[op][127:64];
    finish_cycle();
    cycle(1'b1);
    finish_cycle();
    #(ring_period_ns / 2.0 - 0.1);
    ring_rst_n = 1'b0;
    for (int k = 1; k <= int'(ops[op][31:0]); k++) begin
      cycle(1'b1, k >= 5);
      finish_cycle();
    end
    ring_rst_n = 1'b1;
    if (pending[flit[55:48]] == op) begin
      pending[flit[55:48]] = -1;
      outstanding = outstanding - 1;
      ops_done = ops_done + 1;
    end
    // Two quiet cycles: the third edge releases the node's reset, so the
    // next flit, driven at that edge, is taken in the first cycle after.
    repeat (2) begin
      cycle(1'b1, int'(ops[op][31:0]) >= 4);
      finish_cycle();
    end
    ring_releases = ring_releases + 1;
  endtask

  // ---------------------------------------------------------------- operations
  initial begin
    progress_t own;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ops_done      = 0;
    ring_releases = 0;
    errors        = 0;
    responses     = 0;
    op_index      = 0;
    gate_seen     = 1'b0;
    delay_left    = 0;
    outstanding   = 0;
    collide_next  = 1'b0;
    finished      = 1'b0;
    ring_cycle    = 0;
    driven_valid  = '{1'b0, 1'b0};
    driven_data   = '{64'd0, 64'd0};
    drive_valid   = 1'b0;
    drive_data    = '0;
    for (int t = 0; t < 256; t++) begin
      pending[t]   = -1;
      issued_at[t] = 0;
    end

    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);

    forever begin
      cycle(1'b0);
      own = progress;
      own[GATE_RING] = 32'(ops_done);
      own[GATE_RING_RELEASES] = 32'(ring_releases);

      if (collide_next) begin
        // Sent one cycle after the previous request, which is still served
        send(op_index);
        op_index = op_index + 1;
        collide_next = 1'b0;
      end else if (op_index < op_count && outstanding == 0) begin
        logic [191:0] item;
        item = ops[op_index];
        if (!gate_seen && gate_open(own, item[191:188], item[187:168])) begin
          gate_seen  = 1'b1;
          delay_left = int'(item[159:144]);
        end
        if (gate_seen && delay_left > 0) begin
          delay_left = delay_left - 1;
        end else if (gate_seen) begin
          gate_seen = 1'b0;
          case (int'(item[143:136]))
            OP_WAIT: begin
              ops_done = ops_done + 1;
              op_index = op_index + 1;
            end
            OP_RING_RESET: begin
              send(op_index);
              op_index = op_index + 1;
              reset_in_flight(op_index - 1);
              continue;
            end
            default: begin
              send(op_index);
              op_index = op_index + 1;
              if (op_index < op_count && int'(ops[op_index][143:136]) == OP_COLLIDE)
                collide_next = 1'b1;
            end
          endcase
        end
      end

      finish_cycle();
      finished = op_index == op_count && outstanding == 0;
    end
  end

  assign done = finished;

  // ---------------------------------------------------------------- response time
  // The ring must never wait for ever, even for an access during a reset.
  always @(posedge ring_clk) begin
    for (int t = 0; t < 256; t++)
      if (pending[t] >= 0 && ring_cycle - issued_at[t] == 20000)
        report($sformatf("operation %0d: no response after 20000 ring cycles", pending[t]));
  end

endmodule
