// ============================================================================
// txa_ring_node.sv : register ring node and main-domain crossing
// ============================================================================

module txa_ring_node
  import txa_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  input  logic        clk,
  input  logic        rst,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  typedef enum logic [1:0] {
    RING_IDLE  = 2'd0,
    RING_HOLD  = 2'd1,
    RING_WAIT  = 2'd2,
    RING_REPLY = 2'd3
  } ring_state_t;

  ring_state_t ring_state;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        main_reset_seen;
  logic        hold_write;
  logic [7:0]  hold_tag;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        reply_error;
  logic [31:0] reply_data;
  logic [31:0] response_data;
  logic        response_error;

  // Crossing synchronizers
  txa_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  txa_sync #(
    .WIDTH (1)
  ) u_main_reset_sync (
    .clk (ring_clk),
    .d   (rst),
    .q   (main_reset_seen)
  );

  logic in_request;
  logic take_request;
  logic send_reply;

  // Requests to this node
  assign in_request   = ring_in_valid && !ring_in_data[62] && ring_in_data[60:56] == RING_NODE_ID;
  assign take_request = in_request && ring_state == RING_IDLE;
  assign send_reply   = !ring_in_valid && ring_state == RING_REPLY;

  // A main-domain reset seen here ends the access with an error, so the
  // node never waits on a domain that will not answer.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state <= RING_IDLE;
      request    <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (take_request)
            ring_state <= RING_HOLD;
        end
        RING_HOLD: begin
          if (main_reset_seen) begin
            ring_state <= RING_REPLY;
          end else if (!acknowledge_seen) begin
            ring_state <= RING_WAIT;
            request    <= 1'b1;
          end
        end
        RING_WAIT: begin
          if (main_reset_seen || acknowledge_seen) begin
            ring_state <= RING_REPLY;
            request    <= 1'b0;
          end
        end
        RING_REPLY: begin
          if (send_reply)
            ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Held request and reply
  always_ff @(posedge ring_clk) begin
    if (take_request) begin
      hold_write <= ring_in_data[63];
      hold_tag   <= ring_in_data[55:48];
      hold_addr  <= ring_in_data[47:32];
      hold_wdata <= ring_in_data[31:0];
    end
    if (main_reset_seen && (ring_state == RING_HOLD || ring_state == RING_WAIT)) begin
      reply_error <= 1'b1;
      reply_data  <= 32'd0;
    end else if (acknowledge_seen && ring_state == RING_WAIT) begin
      reply_error <= response_error;
      reply_data  <= response_data;
    end
  end

  // Flits pass with one cycle of delay. A request taken off leaves its slot
  // empty, and one that arrives while another is served gets its error
  // response in that same slot.
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= (ring_in_valid && !take_request) || send_reply;
  end

  always_ff @(posedge ring_clk) begin
    if (in_request)
      ring_out_data <= {ring_in_data[63], 2'b11, ring_in_data[60:32], 32'd0};
    else if (ring_in_valid)
      ring_out_data <= ring_in_data;
    else
      ring_out_data <= {hold_write, 1'b1, reply_error, RING_NODE_ID, hold_tag, hold_addr, reply_data};
  end

  // ==========================================================================
  // Main domain
  // ==========================================================================

  logic request_seen;
  logic serving;
  logic abandoned;
  logic take;

  txa_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign take = request_seen && !serving && !acknowledge;

  // The acknowledge holds the response until the request falls, so each
  // request level is served exactly once. A request that falls while it is
  // served was cut off by a ring reset, so its response is dropped and a new
  // request waits until the access ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      serving     <= 1'b0;
      abandoned   <= 1'b0;
      acknowledge <= 1'b0;
      req_valid   <= 1'b0;
    end else begin
      req_valid <= take;
      if (take)
        serving <= 1'b1;
      else if (resp_valid)
        serving <= 1'b0;
      if (resp_valid)
        abandoned <= 1'b0;
      else if (serving && !request_seen)
        abandoned <= 1'b1;
      if (serving && resp_valid && request_seen && !abandoned)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  // Request and response fields
  always_ff @(posedge clk) begin
    if (take) begin
      req_write <= hold_write;
      req_addr  <= hold_addr;
      req_wdata <= hold_wdata;
    end
    if (serving && resp_valid) begin
      response_error <= resp_error;
      response_data  <= resp_rdata;
    end
  end

endmodule
