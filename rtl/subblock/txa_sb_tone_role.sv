// ============================================================================
// txa_sb_tone_role.sv : null and pilot classifier of read tones
// ============================================================================

module txa_sb_tone_role
  import txa_pkg::*;
(
  input  logic                      clk,

  input  logic [INDEX_BITS-1:0]     read_index,
  input  logic                      read_kind,
  input  logic [1:0]                read_bandwidth,
  input  logic [3:0]                read_puncture,
  input  logic [RU_MAP_BITS-1:0]    ru_map,

  output logic                      tone_null,
  output logic                      tone_pilot
);

  // Place of a tone in the lower half of an 80 MHz segment
  typedef struct packed {
    logic       blank;
    logic [2:0] minimum_class;
    logic [4:0] slot;
  } place_t;

  // ---------------------------------------------------------------- address stage
  // Tone magnitude from the read index, relative to the centre of the band
  logic [INDEX_BITS-1:0]   centre;
  logic [INDEX_BITS-1:0]   address_magnitude;
  logic                    address_negative;
  logic                    address_kind;
  logic [1:0]              address_bandwidth;
  logic                    address_punctured;

  always_comb begin
    case (read_bandwidth)
      2'd0:    centre = INDEX_BITS'(128);
      2'd1:    centre = INDEX_BITS'(256);
      default: centre = INDEX_BITS'(512);
    endcase
  end

  always_ff @(posedge clk) begin
    address_negative  <= read_index < centre;
    address_magnitude <= read_index < centre ? centre - read_index : read_index - centre;
    address_kind      <= read_kind;
    address_bandwidth <= read_bandwidth;
    address_punctured <= read_puncture[read_index[7:6]];
  end

  // ---------------------------------------------------------------- array stage
  // Slot, smallest allowed class and pilot tests by RU size group
  place_t                  place;
  logic [8:0]              magnitude;
  logic [5:0]              slot;
  logic [2:0]              minimum_class;
  logic                    blank;
  logic [2:0]              pilot_group;
  logic [5:0]              array_slot;
  logic [2:0]              array_minimum_class;
  logic                    array_blank;
  logic [2:0]              array_pilot_group;

  assign place     = segment_place(address_magnitude);
  assign magnitude = address_magnitude[8:0];

  always_comb begin
    slot          = '0;
    minimum_class = 3'd1;
    blank         = 1'b0;
    pilot_group   = '0;
    if (address_kind) begin
      minimum_class = 3'd0;
      blank         = address_punctured;
    end else if (address_bandwidth == 2'd0) begin
      blank       = address_magnitude < 10'd2 || address_magnitude > 10'd122;
      pilot_group = {3{pilot_20(magnitude)}};
    end else if (address_bandwidth == 2'd1) begin
      blank       = address_magnitude < 10'd3 || address_magnitude > 10'd244;
      pilot_group = {3{pilot_40(magnitude)}};
    end else begin
      slot          = address_negative ? 6'(place.slot) : 6'd36 - 6'(place.slot);
      minimum_class = place.minimum_class;
      blank         = place.blank;
      pilot_group   = {pilot_996(magnitude), pilot_242(magnitude), pilot_26(magnitude)};
    end
  end

  always_ff @(posedge clk) begin
    array_slot          <= slot;
    array_minimum_class <= minimum_class;
    array_blank         <= blank;
    array_pilot_group   <= pilot_group;
  end

  // ---------------------------------------------------------------- role stage
  // Class 0 is an unassigned slot, and classes 1 to 6 are RUs of 26 to 996 tones or more.
  logic [SLOTS-1:0][2:0]   slot_class;
  logic [2:0]              class_read;
  logic                    null_next;
  logic                    pilot_next;

  assign slot_class = ru_map;
  assign class_read = slot_class[array_slot];
  assign null_next  = array_blank || class_read < array_minimum_class;

  always_comb begin
    if (class_read <= 3'd2) begin
      pilot_next = array_pilot_group[0];
    end else if (class_read <= 3'd5) begin
      pilot_next = array_pilot_group[1];
    end else begin
      pilot_next = array_pilot_group[2];
    end
  end

  always_ff @(posedge clk) begin
    tone_null  <= null_next;
    tone_pilot <= pilot_next && !null_next;
  end

  // ---------------------------------------------------------------- segment tone plan
  // Lower half of the 80 MHz plan by abs(k80). Gap tones carry the smallest RU
  // that holds them and their reference slot.
  function automatic place_t segment_place(input logic [INDEX_BITS-1:0] distance);
    case (1'b1)
      distance <= 10'd2:                         segment_place = '{1'b1, 3'd0, 5'd0};
      distance == 10'd3:                          segment_place = '{1'b0, 3'd6, 5'd0};
      distance >= 10'd4 && distance <= 10'd16:    segment_place = '{1'b0, 3'd1, 5'd18};
      distance == 10'd17:                         segment_place = '{1'b0, 3'd4, 5'd9};
      distance >= 10'd18 && distance <= 10'd43:   segment_place = '{1'b0, 3'd1, 5'd17};
      distance >= 10'd44 && distance <= 10'd69:   segment_place = '{1'b0, 3'd1, 5'd16};
      distance >= 10'd70 && distance <= 10'd71:   segment_place = '{1'b0, 3'd3, 5'd14};
      distance >= 10'd72 && distance <= 10'd97:   segment_place = '{1'b0, 3'd1, 5'd15};
      distance >= 10'd98 && distance <= 10'd123:  segment_place = '{1'b0, 3'd1, 5'd14};
      distance == 10'd124:                        segment_place = '{1'b0, 3'd4, 5'd9};
      distance >= 10'd125 && distance <= 10'd150: segment_place = '{1'b0, 3'd1, 5'd13};
      distance == 10'd151:                        segment_place = '{1'b0, 3'd4, 5'd9};
      distance >= 10'd152 && distance <= 10'd177: segment_place = '{1'b0, 3'd1, 5'd12};
      distance >= 10'd178 && distance <= 10'd203: segment_place = '{1'b0, 3'd1, 5'd11};
      distance >= 10'd204 && distance <= 10'd205: segment_place = '{1'b0, 3'd3, 5'd9};
      distance >= 10'd206 && distance <= 10'd231: segment_place = '{1'b0, 3'd1, 5'd10};
      distance >= 10'd232 && distance <= 10'd257: segment_place = '{1'b0, 3'd1, 5'd9};
      distance == 10'd258:                        segment_place = '{1'b0, 3'd4, 5'd9};
      distance == 10'd259:                        segment_place = '{1'b0, 3'd4, 5'd0};
      distance >= 10'd260 && distance <= 10'd285: segment_place = '{1'b0, 3'd1, 5'd8};
      distance >= 10'd286 && distance <= 10'd311: segment_place = '{1'b0, 3'd1, 5'd7};
      distance >= 10'd312 && distance <= 10'd313: segment_place = '{1'b0, 3'd3, 5'd5};
      distance >= 10'd314 && distance <= 10'd339: segment_place = '{1'b0, 3'd1, 5'd6};
      distance >= 10'd340 && distance <= 10'd365: segment_place = '{1'b0, 3'd1, 5'd5};
      distance == 10'd366:                        segment_place = '{1'b0, 3'd4, 5'd0};
      distance >= 10'd367 && distance <= 10'd392: segment_place = '{1'b0, 3'd1, 5'd4};
      distance == 10'd393:                        segment_place = '{1'b0, 3'd4, 5'd0};
      distance >= 10'd394 && distance <= 10'd419: segment_place = '{1'b0, 3'd1, 5'd3};
      distance >= 10'd420 && distance <= 10'd445: segment_place = '{1'b0, 3'd1, 5'd2};
      distance >= 10'd446 && distance <= 10'd447: segment_place = '{1'b0, 3'd3, 5'd0};
      distance >= 10'd448 && distance <= 10'd473: segment_place = '{1'b0, 3'd1, 5'd1};
      distance >= 10'd474 && distance <= 10'd499: segment_place = '{1'b0, 3'd1, 5'd0};
      distance == 10'd500:                        segment_place = '{1'b0, 3'd4, 5'd0};
      default:                                    segment_place = '{1'b1, 3'd0, 5'd0};
    endcase
  endfunction

endmodule
