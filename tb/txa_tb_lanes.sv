// ============================================================================
// txa_tb_lanes.sv : tone-by-tone check of the spatial-mapper lanes
// ============================================================================

module txa_tb_lanes
  import txa_tb_pkg::*;
(
  input  logic             clk,
  input  logic             active,
  input  logic             in_reset,
  input  longint           cycle,
  input  logic [3:0]       epoch,
  input  logic [3:0]       sm_valid,
  input  logic [3:0]       sm_first,
  input  logic [511:0]     sm_data,

  output int               symbols_done,
  output logic             all_done,
  output int               errors,
  output longint           tones_checked,
  output logic             start_event,
  output int               start_symbol,
  output longint           start_cycle,

  input  logic             last_event,
  input  int               last_symbol,
  input  longint           last_cycle,
  input  logic             last_consecutive
);

  // symbols.hex: 39:32 start latency of a timed symbol, 31:28 epoch,
  // 25 abortable, 24 EHT data, 23:20 lanes, 15:0 tones. Lane files leave
  // out zero tones, so the arrays are cleared first.
  logic [39:0]  symbols [MAX_SYMBOLS];
  logic [127:0] expected0 [MAX_TONES];
  logic [127:0] expected1 [MAX_TONES];
  logic [127:0] expected2 [MAX_TONES];
  logic [127:0] expected3 [MAX_TONES];
  int           symbol_count;
  int           lane_count [4];

  // Per lane: the next symbol that holds the lane, its first tone in the
  // lane's file, and the tones of it already seen.
  int           current [4];
  int           base [4];
  int           position [4];
  logic [3:0]   seen_epoch;

  // Last beat and first tone of each symbol
  longint       accepted [MAX_SYMBOLS];
  logic         consecutive [MAX_SYMBOLS];
  longint       first_tone [MAX_SYMBOLS];

  function automatic logic [3:0] symbol_mask(int s);
    return symbols[s][23:20];
  endfunction

  function automatic int symbol_tones(int s);
    return int'(symbols[s][15:0]);
  endfunction

  function automatic logic [127:0] expected(int lane, int index);
    case (lane)
      0:       return expected0[index];
      1:       return expected1[index];
      2:       return expected2[index];
      default: return expected3[index];
    endcase
  endfunction

  function automatic int next_symbol(int lane, int from);
    int s;
    s = from;
    while (s < symbol_count && !symbol_mask(s)[lane])
      s = s + 1;
    return s;
  endfunction

  // ---------------------------------------------------------------- case files
  initial begin
    logic [31:0] control [CONTROL_WORDS];
    $readmemh(case_file("control.hex"), control);
    symbol_count = int'(control[CONTROL_SYMBOLS]);
    if (symbol_count > 0)
      $readmemh(case_file("symbols.hex"), symbols, 0, symbol_count - 1);
    for (int t = 0; t < MAX_TONES; t++) begin
      expected0[t] = '0;
      expected1[t] = '0;
      expected2[t] = '0;
      expected3[t] = '0;
    end
    for (int n = 0; n < 4; n++)
      lane_count[n] = int'(control[CONTROL_LANE_TONES + n]);
    if (lane_count[0] > 0)
      $readmemh(case_file("lane0.hex"), expected0, 0, lane_count[0] - 1);
    if (lane_count[1] > 0)
      $readmemh(case_file("lane1.hex"), expected1, 0, lane_count[1] - 1);
    if (lane_count[2] > 0)
      $readmemh(case_file("lane2.hex"), expected2, 0, lane_count[2] - 1);
    if (lane_count[3] > 0)
      $readmemh(case_file("lane3.hex"), expected3, 0, lane_count[3] - 1);
    for (int n = 0; n < 4; n++) begin
      current[n]  = next_symbol(n, 0);
      base[n]     = 0;
      position[n] = 0;
    end
    for (int s = 0; s < MAX_SYMBOLS; s++) begin
      accepted[s]    = -1;
      consecutive[s] = 1'b0;
      first_tone[s]  = -1;
    end
    seen_epoch    = '0;
    symbols_done  = 0;
    errors        = 0;
    tones_checked = 0;
    start_event   = 1'b0;
    start_symbol  = 0;
    start_cycle   = 0;
  end

  assign all_done = symbols_done == symbol_count;

  task automatic report(string text);
    errors = errors + 1;
    if (errors <= MAX_REPORTS)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  // ---------------------------------------------------------------- start timing
  // The first tone of a timed symbol comes at the model's latency after its
  // last beat, or at the end of the read before it if that is later. The
  // model's figure holds only for beats taken in consecutive cycles.
  task automatic check_start(int s);
    longint want;
    longint read_end;
    first_tone[s] = cycle;
    if (symbols[s][39:32] == '0 || accepted[s] < 0)
      return;
    if (!consecutive[s]) begin
      report($sformatf("symbol %0d: beats not taken in consecutive cycles, start not timed", s));
      return;
    end
    want = accepted[s] + longint'(symbols[s][39:32]);
    read_end = -1;
    if (s > 0 && symbols[s-1][31:28] == symbols[s][31:28] && symbol_mask(s - 1) == symbol_mask(s)) begin
      if (first_tone[s-1] < 0)
        report($sformatf("symbol %0d: started before symbol %0d", s, s - 1));
      read_end = first_tone[s-1] + longint'(symbol_tones(s - 1));
      if (read_end > want)
        want = read_end;
    end
    if (cycle != want)
      report($sformatf("symbol %0d: first tone at cycle %0d, expected %0d (last beat taken at %0d, start latency %0d, previous read ends at %0d)",
                       s, cycle, want, accepted[s], symbols[s][39:32], read_end));
  endtask

  always @(posedge clk)
    if (last_event) begin
      accepted[last_symbol]    = last_cycle;
      consecutive[last_symbol] = last_consecutive;
    end

  // ---------------------------------------------------------------- epoch change
  // A main reset aborts the PPDU in flight, so each lane moves on to the
  // first symbol of the new epoch. Only the aborted PPDU may be cut short.
  task automatic change_epoch();
    for (int n = 0; n < 4; n++) begin
      while (current[n] < symbol_count && symbols[current[n]][31:28] != epoch) begin
        if (!symbols[current[n]][25])
          report($sformatf("lane %0d: symbol %0d not read out before the reset", n, current[n]));
        base[n] = base[n] + symbol_tones(current[n]);
        current[n] = next_symbol(n, current[n] + 1);
      end
      position[n] = 0;
    end
    seen_epoch = epoch;
  endtask

  // ---------------------------------------------------------------- tone check
  always @(posedge clk) begin
    bit started [4];
    int started_symbol [4];

    int lowest;

    start_event <= 1'b0;
    if (active && epoch != seen_epoch)
      change_epoch();

    for (int n = 0; n < 4; n++) begin
      started[n] = 1'b0;
      started_symbol[n] = -1;
      if (!active) begin
      end else if (sm_valid[n]) begin
        if (current[n] >= symbol_count) begin
          report($sformatf("lane %0d: tone after the last expected symbol, data %h",
                           n, sm_data[128*n +: 128]));
        end else begin
          logic [127:0] want;
          want = expected(n, base[n] + position[n]);
          if (sm_first[n] != (position[n] == 0))
            report($sformatf("lane %0d symbol %0d tone %0d: sm_first %0b, expected %0b",
                             n, current[n], position[n], sm_first[n], position[n] == 0));
          if (sm_data[128*n +: 128] !== want)
            report($sformatf("lane %0d symbol %0d tone %0d: data %h, expected %h",
                             n, current[n], position[n], sm_data[128*n +: 128], want));
          tones_checked = tones_checked + 1;
          if (position[n] == 0) begin
            started[n] = 1'b1;
            started_symbol[n] = current[n];
          end
          position[n] = position[n] + 1;
          if (position[n] == symbol_tones(current[n])) begin
            base[n] = base[n] + position[n];
            position[n] = 0;
            current[n] = next_symbol(n, current[n] + 1);
          end
        end
      end else begin
        if (position[n] != 0 && !in_reset)
          report($sformatf("lane %0d symbol %0d: gap after tone %0d", n, current[n], position[n] - 1));
        if (sm_first[n])
          report($sformatf("lane %0d: sm_first without sm_valid", n));
      end
    end

    // Every live lane of a symbol starts in the same cycle
    for (int n = 0; n < 4; n++) begin
      if (started[n]) begin
        if (first_tone[started_symbol[n]] < 0)
          check_start(started_symbol[n]);
        for (int m = 0; m < 4; m++)
          if (symbol_mask(started_symbol[n])[m] && started_symbol[m] != started_symbol[n])
            report($sformatf("symbol %0d: lane %0d started, lane %0d did not",
                             started_symbol[n], n, m));
        if (symbols[started_symbol[n]][24]) begin
          start_event  <= 1'b1;
          start_symbol <= started_symbol[n];
          start_cycle  <= cycle;
        end
      end
    end

    lowest = symbol_count;
    for (int n = 0; n < 4; n++)
      if (current[n] < lowest)
        lowest = current[n];
    symbols_done <= lowest;
  end

endmodule
