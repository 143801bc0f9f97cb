// ============================================================================
// txa_tb_source.sv : TX vector and constellation mapper drivers
// ============================================================================

module txa_tb_source
  import txa_tb_pkg::*;
(
  input  logic             clk,
  input  logic             active,
  input  longint           cycle,
  input  progress_t        progress,
  input  logic [3:0]       epoch,
  input  int               map_stall,
  input  int               txv_stall,
  input  logic             idle_noise,

  output logic             map_valid,
  input  logic             map_ready,
  output logic [511:0]     map_data,
  output logic [10:0]      map_tag,
  output logic             txv_valid,
  input  logic             txv_ready,
  output logic [63:0]      txv_data,

  output int               vectors_taken,
  output int               beats_accepted,
  output int               flushed_points,
  output logic             done,
  output int               errors,
  output longint           fill_points,
  output longint           fill_cycles,
  output int               ppdu_count,
  output int               ppdu_ids [MAX_PPDUS],
  output longint           ppdu_points [MAX_PPDUS],
  output longint           ppdu_cycles [MAX_PPDUS],
  output logic             last_event,
  output int               last_symbol,
  output longint           last_cycle,
  output logic             last_consecutive
);

  // txv.hex: 159:128 beats that must precede a header, 127:124 gate kind,
  // 123:104 gate value, 95:80 delay, 73 last beat, 72 header, 63:0 beat.
  // map.hex: 599:596 gate kind, 595:576 gate value, 567:552 delay,
  // 551:544 flags, 543:540 epoch, 539:528 symbol, 522:512 tag, 511:0 data.
  logic [159:0] txv_items [MAX_TXV];
  logic [599:0] map_items [MAX_BEATS];
  int           txv_count;
  int           map_count;

  int           txv_index;
  int           map_index;
  bit           txv_gate_seen;
  bit           map_gate_seen;
  int           txv_delay;
  int           map_delay;
  longint       window_start;
  longint       window_points;
  longint       window_beats;
  logic [3:0]   flush_epoch;
  bit           fill_detail;

  // ---------------------------------------------------------------- case files
  initial begin
    logic [31:0] control [CONTROL_WORDS];
    $readmemh(case_file("control.hex"), control);
    txv_count = int'(control[CONTROL_TXV_BEATS]);
    map_count = int'(control[CONTROL_MAP_BEATS]);
    if (txv_count > 0)
      $readmemh(case_file("txv.hex"), txv_items, 0, txv_count - 1);
    if (map_count > 0)
      $readmemh(case_file("map.hex"), map_items, 0, map_count - 1);
    fill_detail    = $test$plusargs("detail");
    txv_index      = 0;
    map_index      = 0;
    txv_gate_seen  = 1'b0;
    map_gate_seen  = 1'b0;
    txv_delay      = 0;
    map_delay      = 0;
    window_start   = 0;
    window_points  = 0;
    window_beats   = 0;
    vectors_taken  = 0;
    errors         = 0;
    beats_accepted = 0;
    flushed_points = 0;
    flush_epoch    = '0;
    fill_points    = 0;
    fill_cycles    = 0;
    ppdu_count     = 0;
    for (int p = 0; p < MAX_PPDUS; p++) begin
      ppdu_ids[p]    = 0;
      ppdu_points[p] = 0;
      ppdu_cycles[p] = 0;
    end
    last_event     = 1'b0;
    last_symbol    = 0;
    last_cycle     = 0;
    last_consecutive = 1'b0;
    map_valid      = 1'b0;
    map_data       = '0;
    map_tag        = '0;
    txv_valid      = 1'b0;
    txv_data       = '0;
  end

  assign done = (txv_index == txv_count) && (map_index == map_count)
                && !txv_valid && !map_valid;

  task automatic report(string text);
    errors = errors + 1;
    if (errors <= MAX_REPORTS)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  // ---------------------------------------------------------------- item readiness
  // An item is offered once its gate has opened and its delay has run out.
  // A random stall then holds it back for whole cycles, never once offered.
  // With idle_noise, data and tags change while valid is low.

  function automatic bit stalled(int percent);
    return percent > 0 && ($urandom % 100) < percent;
  endfunction

  // ---------------------------------------------------------------- TX vector port
  always @(posedge clk) begin
    logic [159:0] item;
    bit           offer;

    if (txv_valid && txv_ready) begin
      if (txv_items[txv_index][72] && beats_accepted < int'(txv_items[txv_index][159:128]))
        report($sformatf("TX vector header taken after %0d beats, before the last beat %0d of the PPDU before",
                         beats_accepted, txv_items[txv_index][159:128]));
      if (txv_items[txv_index][73])
        vectors_taken <= vectors_taken + 1;
      txv_index = txv_index + 1;
      txv_gate_seen = 1'b0;
    end

    offer = 1'b0;
    if (active && txv_index < txv_count) begin
      item = txv_items[txv_index];
      if (!item[72]) begin
        offer = !stalled(txv_stall);
      end else begin
        if (!txv_gate_seen && gate_open(progress, item[127:124], item[123:104])) begin
          txv_gate_seen = 1'b1;
          txv_delay = int'(item[95:80]);
        end
        if (txv_gate_seen) begin
          if (txv_delay > 0)
            txv_delay = txv_delay - 1;
          else
            offer = 1'b1;
        end
      end
      if (txv_valid && !txv_ready)
        offer = 1'b1;
    end

    txv_valid <= offer;
    if (offer)
      txv_data <= item[63:0];
    else if (idle_noise)
      txv_data <= {$urandom, $urandom};
  end

  // ---------------------------------------------------------------- mapper port
  // Fill is summed over the symbols whose beats carry BEAT_FILL, for the
  // run and for each PPDU. A PPDU's entry opens with its first data symbol,
  // which is never counted.
  always @(posedge clk) begin
    logic [599:0] item;
    logic [7:0]   flags;
    int           points;
    bit           offer;

    // Points flushed since the last main reset ended
    last_event <= 1'b0;
    if (epoch != flush_epoch) begin
      flushed_points = 0;
      flush_epoch = epoch;
    end
    if (map_valid && map_ready) begin
      item   = map_items[map_index];
      flags  = item[551:544];
      points = count_lanes(item[515:512]);
      beats_accepted <= beats_accepted + 1;
      if (item[543:540] != epoch) begin
        flushed_points = flushed_points + points;
      end else if (flags[3]) begin
        if (flags[0]) begin
          window_start  = cycle;
          window_points = 0;
          window_beats  = 0;
          if (!flags[2] && ppdu_count < MAX_PPDUS) begin
            ppdu_ids[ppdu_count] = int'(item[522:519]);
            ppdu_count = ppdu_count + 1;
          end
        end
        window_points = window_points + longint'(points);
        window_beats  = window_beats + 1;
        if (flags[1]) begin
          if (fill_detail)
            $display("txa_tb: symbol %0d, %0d points in %0d cycles", item[539:528],
                     window_points, cycle - window_start + 1);
          if (flags[2]) begin
            fill_points <= fill_points + window_points;
            fill_cycles <= fill_cycles + (cycle - window_start + 1);
            if (ppdu_count > 0) begin
              ppdu_points[ppdu_count - 1] = ppdu_points[ppdu_count - 1] + window_points;
              ppdu_cycles[ppdu_count - 1] = ppdu_cycles[ppdu_count - 1] + (cycle - window_start + 1);
            end
          end
          last_event  <= 1'b1;
          last_symbol <= int'(item[539:528]);
          last_cycle  <= cycle;
          last_consecutive <= cycle - window_start + 1 == window_beats;
        end
      end
      map_index = map_index + 1;
      map_gate_seen = 1'b0;
    end

    offer = 1'b0;
    if (map_valid && !map_ready) begin
      offer = 1'b1;
    end else if (active && map_index < map_count) begin
      item = map_items[map_index];
      if (!map_gate_seen && gate_open(progress, item[599:596], item[595:576])) begin
        map_gate_seen = 1'b1;
        map_delay = int'(item[567:552]);
      end
      if (map_gate_seen) begin
        if (map_delay > 0)
          map_delay = map_delay - 1;
        else
          offer = !stalled(map_stall);
      end
    end

    map_valid <= offer;
    if (offer && !(map_valid && !map_ready)) begin
      map_data <= item[511:0];
      map_tag  <= item[522:512];
    end else if (!offer && idle_noise) begin
      for (int w = 0; w < 16; w++)
        map_data[32*w +: 32] <= $urandom;
      map_tag <= 11'($urandom);
    end
  end

endmodule
