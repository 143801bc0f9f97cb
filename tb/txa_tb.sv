// ============================================================================
// txa_tb.sv : self-checking top-level testbench of txa_top
// ============================================================================

module txa_tb;
  import txa_tb_pkg::*;

  // ---------------------------------------------------------------- design ports
  logic           clk;
  logic           rst_n;
  logic           ring_clk;
  logic           ring_rst_n;
  logic           map_valid;
  logic           map_ready;
  logic [511:0]   map_data;
  logic [10:0]    map_tag;
  logic           txv_valid;
  logic           txv_ready;
  logic [63:0]    txv_data;
  logic           ring_in_valid;
  logic [63:0]    ring_in_data;
  logic           ring_out_valid;
  logic [63:0]    ring_out_data;
  logic           scan_en;
  logic           test_mode;
  logic [8:0]     scan_in;
  logic [8:0]     scan_out;
  logic [3:0]     sm_valid;
  logic [3:0]     sm_first;
  logic [511:0]   sm_data;
  logic           rx_in_valid;
  logic [255:0]   rx_in_data;
  logic           rx_out_valid;
  logic [255:0]   rx_out_data;

  txa_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .map_data       (map_data),
    .map_tag        (map_tag),
    .txv_valid      (txv_valid),
    .txv_ready      (txv_ready),
    .txv_data       (txv_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sm_valid       (sm_valid),
    .sm_first       (sm_first),
    .sm_data        (sm_data),
    .rx_in_valid    (rx_in_valid),
    .rx_in_data     (rx_in_data),
    .rx_out_valid   (rx_out_valid),
    .rx_out_data    (rx_out_data)
  );

  // ---------------------------------------------------------------- case control
  // resets.hex: 63:60 gate kind, 59:40 gate value, 32 not held, 31:16
  // delay, 15:0 length in cycles.
  logic [31:0]    control [CONTROL_WORDS];
  logic [63:0]    resets [MAX_RESETS];
  string          test;
  real            period_ns;
  real            ring_period_ns;
  int             clk_low_ps;
  int             clk_high_ps;

  initial begin
    for (int n = 0; n < CONTROL_WORDS; n++)
      control[n] = '0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8928;
    $readmemh(case_file("control.hex"), control);
    if (control[CONTROL_RESETS] > 0)
      $readmemh(case_file("resets.hex"), resets, 0, int'(control[CONTROL_RESETS]) - 1);
    if (control[CONTROL_RING_PERIOD] == 0 || control[CONTROL_RING_PERIOD] === 'x) begin
      $display("txa_tb: no case files for %s", case_file("control.hex"));
      $display("BENCH FAIL");
      $finish;
    end
    ring_period_ns = real'(control[CONTROL_RING_PERIOD]) / 1000.0;
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps  = int'(period_ns * 1000.0 + 0.5) - clk_high_ps;
    void'($urandom(int'(control[CONTROL_SEED])));
    $display("txa_tb: case %s, clk %0.4f ns, ring_clk %0.3f ns", test, period_ns, ring_period_ns);
  end

  // ---------------------------------------------------------------- clocks
  initial begin
    clk = 1'b0;
    #1;
    forever begin
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(clk_low_ps) / 1000.0);
    end
  end

  // The ring clock starts off the main clock's grid to stay asynchronous
  initial begin
    ring_clk = 1'b0;
    #1.317;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
    end
  end

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = '0;

  // ---------------------------------------------------------------- progress
  longint         cycle;
  logic           active;
  logic [3:0]     epoch;
  int             resets_asserted;
  int             resets_released;
  logic           resets_done;
  logic           in_reset;
  int             reset_edges;

  int             vectors_taken;
  int             beats_accepted;
  int             flushed_points;
  logic           source_done;
  int             source_errors;
  longint         fill_points;
  longint         fill_cycles;
  int             ppdu_count;
  int             ppdu_ids [MAX_PPDUS];
  longint         ppdu_points [MAX_PPDUS];
  longint         ppdu_cycles [MAX_PPDUS];
  logic           last_event;
  int             last_symbol;
  longint         last_cycle;
  logic           last_consecutive;

  int             symbols_done;
  logic           lanes_done;
  int             lane_errors;
  longint         tones_checked;
  logic           start_event;
  int             start_symbol;
  longint         start_cycle;

  int             ring_ops_done;
  int             ring_releases;
  logic           ring_done;
  int             ring_errors;
  int             ring_responses;

  int             rx_errors;
  int             rx_latency;

  progress_t      progress;
  assign progress = {32'(ring_releases), 32'(beats_accepted), 32'(resets_released),
                     32'(resets_asserted), 32'(symbols_done), 32'(ring_ops_done),
                     32'(vectors_taken), 32'hFFFF_FFFF};

  always @(posedge clk)
    cycle <= cycle + 1;

  txa_tb_source u_source (
    .clk            (clk),
    .active         (active),
    .cycle          (cycle),
    .progress       (progress),
    .epoch          (epoch),
    .map_stall      (int'(control[CONTROL_MAP_STALL])),
    .txv_stall      (int'(control[CONTROL_TXV_STALL])),
    .idle_noise     ((control[CONTROL_FLAGS] & FLAG_IDLE_NOISE) != 0),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .map_data       (map_data),
    .map_tag        (map_tag),
    .txv_valid      (txv_valid),
    .txv_ready      (txv_ready),
    .txv_data       (txv_data),
    .vectors_taken  (vectors_taken),
    .beats_accepted (beats_accepted),
    .flushed_points (flushed_points),
    .done           (source_done),
    .errors         (source_errors),
    .fill_points    (fill_points),
    .fill_cycles    (fill_cycles),
    .ppdu_count     (ppdu_count),
    .ppdu_ids       (ppdu_ids),
    .ppdu_points    (ppdu_points),
    .ppdu_cycles    (ppdu_cycles),
    .last_event     (last_event),
    .last_symbol    (last_symbol),
    .last_cycle     (last_cycle),
    .last_consecutive (last_consecutive)
  );

  txa_tb_lanes u_lanes (
    .clk            (clk),
    .active         (active),
    .in_reset       (in_reset),
    .cycle          (cycle),
    .epoch          (epoch),
    .sm_valid       (sm_valid),
    .sm_first       (sm_first),
    .sm_data        (sm_data),
    .symbols_done   (symbols_done),
    .all_done       (lanes_done),
    .errors         (lane_errors),
    .tones_checked  (tones_checked),
    .start_event    (start_event),
    .start_symbol   (start_symbol),
    .start_cycle    (start_cycle),
    .last_event     (last_event),
    .last_symbol    (last_symbol),
    .last_cycle     (last_cycle),
    .last_consecutive (last_consecutive)
  );

  txa_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .progress       (progress),
    .dynamic_drop   (flushed_points),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ops_done       (ring_ops_done),
    .ring_releases  (ring_releases),
    .done           (ring_done),
    .errors         (ring_errors),
    .responses      (ring_responses)
  );

  txa_tb_rx u_rx (
    .clk            (clk),
    .cycle          (cycle),
    .rx_in_valid    (rx_in_valid),
    .rx_in_data     (rx_in_data),
    .rx_out_valid   (rx_out_valid),
    .rx_out_data    (rx_out_data),
    .errors         (rx_errors),
    .latency        (rx_latency)
  );

  // ---------------------------------------------------------------- main resets
  // Each reset falls just before an edge, at which map_valid and txv_valid
  // are both high unless the case says otherwise, and rises between edges.
  initial begin
    cycle           = 0;
    active          = 1'b0;
    epoch           = '0;
    resets_asserted = 0;
    resets_released = 0;
    resets_done     = 1'b0;
    in_reset        = 1'b1;
    rst_n           = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    in_reset = 1'b0;
    active   = 1'b1;

    for (int n = 0; n < int'(control[CONTROL_RESETS]); n++) begin
      logic [63:0] item;
      item = resets[n];
      @(posedge clk);
      while (!gate_open(progress, item[63:60], item[59:40]))
        @(posedge clk);
      repeat (int'(item[31:16])) @(posedge clk);
      @(negedge clk);
      while (!item[32] && !(map_valid && txv_valid))
        @(negedge clk);
      #(real'(clk_low_ps) / 1000.0 - 0.1);
      rst_n           = 1'b0;
      in_reset        = 1'b1;
      resets_asserted = resets_asserted + 1;
      $display("txa_tb: main reset %0d asserted at cycle %0d", n, cycle);
      repeat (int'(item[15:0])) @(posedge clk);
      @(negedge clk);
      rst_n           = 1'b1;
      in_reset        = 1'b0;
      epoch           = epoch + 1'b1;
      resets_released = resets_released + 1;
    end
    resets_done = 1'b1;
  end

  // No port may take a transfer while the logic behind it is in reset: the
  // domain's reset asserts at the third edge after rst_n falls, and the
  // reset values show from the fourth.
  always @(posedge clk) begin
    if (!active || rst_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 3 && (map_ready || txv_ready))
        report($sformatf("ready during reset: map_ready %0b txv_ready %0b", map_ready, txv_ready));
      if (reset_edges >= 4 && sm_valid != '0)
        report($sformatf("sm_valid %b during reset", sm_valid));
    end
  end

  // ---------------------------------------------------------------- figures
  longint         accepted_at [MAX_SYMBOLS];
  int             tone_latency;
  int             latency_samples;
  int             errors;

  initial begin
    errors          = 0;
    tone_latency    = 0;
    latency_samples = 0;
    reset_edges     = 0;
  end

  task automatic report(string text);
    errors = errors + 1;
    if (errors <= MAX_REPORTS)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    if (last_event)
      accepted_at[last_symbol] = last_cycle;
    if (start_event) begin
      if (accepted_at[start_symbol] < 0) begin
        report($sformatf("symbol %0d started before its last beat was taken", start_symbol));
      end else begin
        int edges;
        edges = int'(start_cycle - accepted_at[start_symbol]);
        if (edges > tone_latency)
          tone_latency = edges;
        if ($test$plusargs("detail"))
          $display("txa_tb: symbol %0d, last beat taken at cycle %0d, first tone at %0d, tone latency %0d",
                   start_symbol, accepted_at[start_symbol], start_cycle, edges);
        latency_samples = latency_samples + 1;
      end
    end
  end

  initial
    for (int s = 0; s < MAX_SYMBOLS; s++)
      accepted_at[s] = -1;

  // ---------------------------------------------------------------- fill floor
  task automatic check_fill_floor();
    int measured;
    measured = 0;
    for (int p = 0; p < ppdu_count; p++) begin
      real fill;
      if (ppdu_cycles[p] == 0)
        continue;
      fill = real'(ppdu_points[p]) / real'(ppdu_cycles[p]);
      measured = measured + 1;
      $display("txa_tb: fill of PPDU %0d %0d points in %0d cycles, %0.3f tones per cycle",
               ppdu_ids[p], ppdu_points[p], ppdu_cycles[p], fill);
      if (fill < FILL_FLOOR) begin
        $display("txa_tb: fill of PPDU %0d below its floor of %0.1f tones per cycle",
                 ppdu_ids[p], FILL_FLOOR);
        errors = errors + 1;
      end
    end
    if (measured == 0) begin
      $display("txa_tb: no PPDU fill to hold to the floor");
      errors = errors + 1;
    end
  endtask

  // ---------------------------------------------------------------- end of run
  initial begin
    longint limit;
    longint idle;
    longint last_progress;
    longint progress_sum;
    int     total;
    @(posedge active);
    limit = longint'(control[CONTROL_WATCHDOG]);
    idle = 0;
    last_progress = -1;
    while (!(source_done && lanes_done && ring_done && resets_done)) begin
      @(posedge clk);
      progress_sum = longint'(beats_accepted) + longint'(vectors_taken) + tones_checked
                     + longint'(ring_responses) + longint'(ring_ops_done) + longint'(resets_released);
      idle = progress_sum == last_progress ? idle + 1 : 0;
      last_progress = progress_sum;
      if (cycle > limit || idle > 50000) begin
        $display("txa_tb: watchdog at cycle %0d: vectors %0d/%0d, beats %0d/%0d, symbols %0d/%0d, ring %0d/%0d, resets %0d/%0d",
                 cycle, vectors_taken, control[CONTROL_VECTORS], beats_accepted,
                 control[CONTROL_MAP_BEATS], symbols_done, control[CONTROL_SYMBOLS],
                 ring_ops_done, control[CONTROL_RING_OPS], resets_released,
                 control[CONTROL_RESETS]);
        $display("txa_tb: map_valid %0b map_ready %0b map_tag %h, txv_valid %0b txv_ready %0b",
                 map_valid, map_ready, map_tag, txv_valid, txv_ready);
        errors = errors + 1;
        break;
      end
    end

    // Later tones, responses or flits would still be caught here
    repeat (2000) @(posedge clk);

    if ((control[CONTROL_FLAGS] & FLAG_FILL_FLOOR) != 0)
      check_fill_floor();

    total = errors + source_errors + lane_errors + ring_errors + rx_errors;
    $display("txa_tb: %0d tones, %0d beats, %0d ring responses checked in %0d cycles",
             tones_checked, beats_accepted, ring_responses, cycle);
    $display("txa_tb: errors: bench %0d, ports %0d, lanes %0d, ring %0d, receive %0d",
             errors, source_errors, lane_errors, ring_errors, rx_errors);
    if ((control[CONTROL_FLAGS] & FLAG_FILL) != 0) begin
      if (fill_cycles > 0)
        $display("FIGURE fill_tones_per_cycle %0.3f", real'(fill_points) / real'(fill_cycles));
      else
        $display("FIGURE fill_tones_per_cycle 0");
    end
    if ((control[CONTROL_FLAGS] & FLAG_LATENCY) != 0) begin
      $display("txa_tb: tone latency over %0d symbols", latency_samples);
      $display("FIGURE tone_latency_cycles %0d", tone_latency);
    end
    $display("FIGURE rx_latency_cycles %0d", rx_latency);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
