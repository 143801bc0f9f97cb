// ============================================================================
// txa_alloc_decode.sv : RU entry to runs, slots and chunks
// ============================================================================

module txa_alloc_decode
  import txa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic [2:0]  bandwidth,

  input  logic        entry_valid,
  input  logic [2:0]  entry_size,
  input  logic [7:0]  entry_index,

  output logic        busy,
  output logic        check_valid,
  output logic [2:0]  check_size,
  output logic [7:0]  check_index,
  output logic        check_legal,
  output logic [2:0]  check_class,
  output logic [3:0]  check_segment_mask,
  output logic [36:0] check_slot_mask,
  output logic [3:0]  check_chunk_mask,
  output logic [1:0]  check_segment_base,
  output logic [3:0]  check_run_count,
  output logic [9:0]  check_start_first,
  output logic [9:0]  check_start_second,
  output logic [9:0]  check_run_length
);

  // ==========================================================================
  // Split stage
  // ==========================================================================

  logic [8:0] index_limit;
  logic       split_legal;
  logic [1:0] split_segment;
  logic [5:0] split_ru;

  // RUs of each size in the bandwidth
  always_comb begin
    index_limit = 9'd0;
    case (bandwidth)
      BW_20: begin
        if (entry_size == RU_242)
          index_limit = 9'd1;
      end
      BW_40: begin
        if (entry_size == RU_484)
          index_limit = 9'd1;
      end
      BW_80: begin
        case (entry_size)
          RU_26:    index_limit = 9'd37;
          RU_52:    index_limit = 9'd16;
          RU_106:   index_limit = 9'd8;
          RU_242:   index_limit = 9'd4;
          RU_484:   index_limit = 9'd2;
          RU_996:   index_limit = 9'd1;
          RU_2X996: index_limit = 9'd0;
          RU_4X996: index_limit = 9'd0;
        endcase
      end
      BW_160: begin
        case (entry_size)
          RU_26:    index_limit = 9'd74;
          RU_52:    index_limit = 9'd32;
          RU_106:   index_limit = 9'd16;
          RU_242:   index_limit = 9'd8;
          RU_484:   index_limit = 9'd4;
          RU_996:   index_limit = 9'd2;
          RU_2X996: index_limit = 9'd1;
          RU_4X996: index_limit = 9'd0;
        endcase
      end
      BW_320: begin
        case (entry_size)
          RU_26:    index_limit = 9'd148;
          RU_52:    index_limit = 9'd64;
          RU_106:   index_limit = 9'd32;
          RU_242:   index_limit = 9'd16;
          RU_484:   index_limit = 9'd8;
          RU_996:   index_limit = 9'd4;
          RU_2X996: index_limit = 9'd2;
          RU_4X996: index_limit = 9'd1;
        endcase
      end
      default: index_limit = 9'd0;
    endcase
  end

  assign split_legal = {1'b0, entry_index} < index_limit;

  // Segment and RU index
  always_comb begin
    split_segment = 2'd0;
    split_ru      = 6'd0;
    case (entry_size)
      RU_26: begin
        if (entry_index >= 8'd111) begin
          split_segment = 2'd3;
          split_ru      = 6'(entry_index - 8'd111);
        end else if (entry_index >= 8'd74) begin
          split_segment = 2'd2;
          split_ru      = 6'(entry_index - 8'd74);
        end else if (entry_index >= 8'd37) begin
          split_segment = 2'd1;
          split_ru      = 6'(entry_index - 8'd37);
        end else begin
          split_ru      = entry_index[5:0];
        end
      end
      RU_52: begin
        split_segment = entry_index[5:4];
        split_ru      = {2'b00, entry_index[3:0]};
      end
      RU_106: begin
        split_segment = entry_index[4:3];
        split_ru      = {3'b000, entry_index[2:0]};
      end
      RU_242: begin
        split_segment = entry_index[3:2];
        split_ru      = {4'b0000, entry_index[1:0]};
      end
      RU_484: begin
        split_segment = entry_index[2:1];
        split_ru      = {5'b00000, entry_index[0]};
      end
      RU_996: begin
        split_segment = entry_index[1:0];
      end
      RU_2X996: begin
        split_segment = {entry_index[0], 1'b0};
      end
      RU_4X996: begin
        split_segment = 2'd0;
      end
    endcase
  end

  logic       table_valid;
  logic [2:0] table_size;
  logic [7:0] table_index;
  logic       table_legal;
  logic [1:0] table_segment;
  logic [5:0] table_ru;

  always_ff @(posedge clk) begin
    if (rst)
      table_valid <= 1'b0;
    else if (advance)
      table_valid <= entry_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      table_size    <= entry_size;
      table_index   <= entry_index;
      table_legal   <= split_legal;
      table_segment <= split_segment;
      table_ru      <= split_ru;
    end
  end

  // ==========================================================================
  // Table stage
  // ==========================================================================

  logic       upper;
  logic [4:0] lower_index;

  // An upper-half RU n of N covers the negated range of RU N-1-n
  always_comb begin
    upper       = 1'b0;
    lower_index = 5'd0;
    case (table_size)
      RU_26: begin
        upper = table_ru > 6'd18;
        if (upper)
          lower_index = 5'(6'd36 - table_ru);
        else
          lower_index = table_ru[4:0];
      end
      RU_52: begin
        upper       = table_ru[3];
        lower_index = {2'b00, table_ru[2:0] ^ {3{table_ru[3]}}};
      end
      RU_106: begin
        upper       = table_ru[2];
        lower_index = {3'b000, table_ru[1:0] ^ {2{table_ru[2]}}};
      end
      RU_242: begin
        upper       = table_ru[1];
        lower_index = {4'b0000, table_ru[0] ^ table_ru[1]};
      end
      RU_484: begin
        upper       = table_ru[0];
      end
      RU_996, RU_2X996, RU_4X996: begin
        upper       = 1'b0;
      end
    endcase
  end

  // Lower-half segment plan in local tones l = k80 + 512:
  // {low start, high start, first slot, last slot, chunks}
  logic [35:0] plan;

  always_comb begin
    plan = 36'd0;
    case (table_size)
      RU_26: begin
        case (lower_index)
          5'd0:    plan = {10'd13,  10'd986, 6'd0,  6'd0,  4'b0001};
          5'd1:    plan = {10'd39,  10'd960, 6'd1,  6'd1,  4'b0001};
          5'd2:    plan = {10'd67,  10'd932, 6'd2,  6'd2,  4'b0001};
          5'd3:    plan = {10'd93,  10'd906, 6'd3,  6'd3,  4'b0001};
          5'd4:    plan = {10'd120, 10'd879, 6'd4,  6'd4,  4'b0001};
          5'd5:    plan = {10'd147, 10'd852, 6'd5,  6'd5,  4'b0001};
          5'd6:    plan = {10'd173, 10'd826, 6'd6,  6'd6,  4'b0001};
          5'd7:    plan = {10'd201, 10'd798, 6'd7,  6'd7,  4'b0001};
          5'd8:    plan = {10'd227, 10'd772, 6'd8,  6'd8,  4'b0001};
          5'd9:    plan = {10'd255, 10'd744, 6'd9,  6'd9,  4'b0010};
          5'd10:   plan = {10'd281, 10'd718, 6'd10, 6'd10, 4'b0010};
          5'd11:   plan = {10'd309, 10'd690, 6'd11, 6'd11, 4'b0010};
          5'd12:   plan = {10'd335, 10'd664, 6'd12, 6'd12, 4'b0010};
          5'd13:   plan = {10'd362, 10'd637, 6'd13, 6'd13, 4'b0010};
          5'd14:   plan = {10'd389, 10'd610, 6'd14, 6'd14, 4'b0010};
          5'd15:   plan = {10'd415, 10'd584, 6'd15, 6'd15, 4'b0010};
          5'd16:   plan = {10'd443, 10'd556, 6'd16, 6'd16, 4'b0010};
          5'd17:   plan = {10'd469, 10'd530, 6'd17, 6'd17, 4'b0010};
          default: plan = {10'd496, 10'd516, 6'd18, 6'd18, 4'b0110};
        endcase
      end
      RU_52: begin
        case (lower_index)
          5'd0:    plan = {10'd13,  10'd960, 6'd0,  6'd1,  4'b0001};
          5'd1:    plan = {10'd67,  10'd906, 6'd2,  6'd3,  4'b0001};
          5'd2:    plan = {10'd147, 10'd826, 6'd5,  6'd6,  4'b0001};
          5'd3:    plan = {10'd201, 10'd772, 6'd7,  6'd8,  4'b0001};
          5'd4:    plan = {10'd255, 10'd718, 6'd9,  6'd10, 4'b0010};
          5'd5:    plan = {10'd309, 10'd664, 6'd11, 6'd12, 4'b0010};
          5'd6:    plan = {10'd389, 10'd584, 6'd14, 6'd15, 4'b0010};
          default: plan = {10'd443, 10'd530, 6'd16, 6'd17, 4'b0010};
        endcase
      end
      RU_106: begin
        case (lower_index)
          5'd0:    plan = {10'd13,  10'd906, 6'd0,  6'd3,  4'b0001};
          5'd1:    plan = {10'd147, 10'd772, 6'd5,  6'd8,  4'b0001};
          5'd2:    plan = {10'd255, 10'd664, 6'd9,  6'd12, 4'b0010};
          default: plan = {10'd389, 10'd530, 6'd14, 6'd17, 4'b0010};
        endcase
      end
      RU_242: begin
        if (lower_index[0])
          plan = {10'd254, 10'd529, 6'd9,  6'd17, 4'b0010};
        else
          plan = {10'd12,  10'd771, 6'd0,  6'd8,  4'b0001};
      end
      RU_484: begin
        plan = {10'd12,  10'd529, 6'd0,  6'd17, 4'b0011};
      end
      RU_996, RU_2X996, RU_4X996: begin
        plan = {10'd12,  10'd515, 6'd0,  6'd36, 4'b1111};
      end
    endcase
  end

  logic [9:0] low_start;
  logic [9:0] high_start;
  logic [5:0] slot_first;
  logic [5:0] slot_last;
  logic [3:0] lower_chunks;
  logic [9:0] run_length;
  logic [3:0] run_count;
  logic [2:0] class_code;
  logic [3:0] segment_mask;

  // Run length and count
  always_comb begin
    {low_start, high_start, slot_first, slot_last, lower_chunks} = plan;
    run_length = 10'd0;
    run_count  = 4'd1;
    case (table_size)
      RU_26: begin
        if (lower_index == 5'd18) begin
          run_length = 10'd13;
          run_count  = 4'd2;
        end else begin
          run_length = 10'd26;
        end
      end
      RU_52:    run_length = 10'd52;
      RU_106:   run_length = 10'd106;
      RU_242:   run_length = 10'd242;
      RU_484:   run_length = 10'd484;
      RU_996: begin
        run_length = 10'd498;
        run_count  = 4'd2;
      end
      RU_2X996: begin
        run_length = 10'd498;
        run_count  = 4'd4;
      end
      RU_4X996: begin
        run_length = 10'd498;
        run_count  = 4'd8;
      end
    endcase

    // 20 and 40 MHz have one RU split by DC, and slot 0 alone holds its class
    if (bandwidth == BW_20) begin
      low_start  = 10'd6;
      high_start = 10'd130;
      slot_last  = 6'd0;
      run_length = 10'd121;
      run_count  = 4'd2;
    end else if (bandwidth == BW_40) begin
      low_start  = 10'd12;
      high_start = 10'd259;
      slot_last  = 6'd0;
      run_length = 10'd242;
      run_count  = 4'd2;
    end
  end

  // Partition class
  always_comb begin
    case (table_size)
      RU_26:   class_code = 3'd1;
      RU_52:   class_code = 3'd2;
      RU_106:  class_code = 3'd3;
      RU_242:  class_code = 3'd4;
      RU_484:  class_code = 3'd5;
      default: class_code = 3'd6;
    endcase
  end

  // Segments covered
  always_comb begin
    if (table_size == RU_4X996)
      segment_mask = 4'b1111;
    else if (table_size == RU_2X996)
      segment_mask = table_segment[1] ? 4'b1100 : 4'b0011;
    else
      segment_mask = 4'b0001 << table_segment;
  end

  logic       mask_valid;
  logic [2:0] mask_size;
  logic [7:0] mask_index;
  logic       mask_legal;
  logic [2:0] mask_class;
  logic [3:0] mask_segment_mask;
  logic       mask_upper;
  logic [5:0] mask_slot_first;
  logic [5:0] mask_slot_last;
  logic [3:0] mask_chunk_mask;
  logic [1:0] mask_segment_base;
  logic [3:0] mask_run_count;
  logic [9:0] mask_start_first;
  logic [9:0] mask_start_second;
  logic [9:0] mask_run_length;

  always_ff @(posedge clk) begin
    if (rst)
      mask_valid <= 1'b0;
    else if (advance)
      mask_valid <= table_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      mask_size         <= table_size;
      mask_index        <= table_index;
      mask_legal        <= table_legal;
      mask_class        <= class_code;
      mask_segment_mask <= segment_mask;
      mask_upper        <= upper;
      mask_slot_first   <= slot_first;
      mask_slot_last    <= slot_last;
      mask_chunk_mask   <= upper ? {lower_chunks[0], lower_chunks[1], lower_chunks[2], lower_chunks[3]} : lower_chunks;
      mask_segment_base <= table_segment;
      mask_run_count    <= run_count;
      mask_start_first  <= upper ? high_start : low_start;
      mask_start_second <= high_start;
      mask_run_length   <= run_length;
    end
  end

  // ==========================================================================
  // Mask stage
  // ==========================================================================

  logic [36:0] lower_slots;
  logic [36:0] slot_mask;

  // Slots covered in each segment
  always_comb begin
    for (int n = 0; n < SLOTS; n++) begin
      lower_slots[n] = (6'(n) >= mask_slot_first) && (6'(n) <= mask_slot_last);
    end
    for (int n = 0; n < SLOTS; n++) begin
      slot_mask[n] = mask_upper ? lower_slots[SLOTS-1-n] : lower_slots[n];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else if (advance)
      check_valid <= mask_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      check_size         <= mask_size;
      check_index        <= mask_index;
      check_legal        <= mask_legal;
      check_class        <= mask_class;
      check_segment_mask <= mask_segment_mask;
      check_slot_mask    <= slot_mask;
      check_chunk_mask   <= mask_chunk_mask;
      check_segment_base <= mask_segment_base;
      check_run_count    <= mask_run_count;
      check_start_first  <= mask_start_first;
      check_start_second <= mask_start_second;
      check_run_length   <= mask_run_length;
    end
  end

  assign busy = table_valid || mask_valid || check_valid;

endmodule
