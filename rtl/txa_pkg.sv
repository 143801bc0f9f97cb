// ============================================================================
// txa_pkg.sv : shared sizes and tone-plan functions
// ============================================================================

package txa_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int REORDER_DEPTH   = 6;
  localparam int LANES           = 4;
  localparam int TONE_BITS       = 128;
  localparam int INDEX_BITS      = 10;
  localparam int SLOTS           = 37;
  localparam int RU_MAP_BITS     = 3 * SLOTS;
  localparam int RUN_WORDS       = 256;

  // ---------------------------------------------------------------- constants
  localparam logic [4:0]  RING_NODE_ID    = 5'h0A;
  localparam logic [31:0] TXA_ID          = 32'h5458_4101;
  localparam logic [15:0] PILOT_AMPLITUDE = 16'sd16384;

  // ---------------------------------------------------------------- bandwidth codes
  localparam logic [2:0] BW_20  = 3'd0;
  localparam logic [2:0] BW_40  = 3'd1;
  localparam logic [2:0] BW_80  = 3'd2;
  localparam logic [2:0] BW_160 = 3'd3;
  localparam logic [2:0] BW_320 = 3'd4;

  // ---------------------------------------------------------------- RU size codes
  localparam logic [2:0] RU_26    = 3'd0;
  localparam logic [2:0] RU_52    = 3'd1;
  localparam logic [2:0] RU_106   = 3'd2;
  localparam logic [2:0] RU_242   = 3'd3;
  localparam logic [2:0] RU_484   = 3'd4;
  localparam logic [2:0] RU_996   = 3'd5;
  localparam logic [2:0] RU_2X996 = 3'd6;
  localparam logic [2:0] RU_4X996 = 3'd7;

  // ---------------------------------------------------------------- pilot sets
  // Magnitudes of k80 (80 MHz segment) or of k (20 and 40 MHz).

  function automatic logic pilot_26(input logic [8:0] mag);
    case (mag)
      9'd10,  9'd24,  9'd38,  9'd50,  9'd64,  9'd78,  9'd92,  9'd104,
      9'd118, 9'd130, 9'd144, 9'd158, 9'd172, 9'd184, 9'd198, 9'd212,
      9'd226, 9'd238, 9'd252, 9'd266, 9'd280, 9'd292, 9'd306, 9'd320,
      9'd334, 9'd346, 9'd360, 9'd372, 9'd386, 9'd400, 9'd414, 9'd426,
      9'd440, 9'd454, 9'd468, 9'd480, 9'd494: pilot_26 = 1'b1;
      default:                                 pilot_26 = 1'b0;
    endcase
  endfunction

  function automatic logic pilot_242(input logic [8:0] mag);
    case (mag)
      9'd24,  9'd50,  9'd92,  9'd118, 9'd158, 9'd184, 9'd226, 9'd252,
      9'd266, 9'd292, 9'd334, 9'd360, 9'd400, 9'd426, 9'd468, 9'd494: pilot_242 = 1'b1;
      default:                                                         pilot_242 = 1'b0;
    endcase
  endfunction

  function automatic logic pilot_996(input logic [8:0] mag);
    case (mag)
      9'd24, 9'd92, 9'd158, 9'd226, 9'd266, 9'd334, 9'd400, 9'd468: pilot_996 = 1'b1;
      default:                                                       pilot_996 = 1'b0;
    endcase
  endfunction

  function automatic logic pilot_20(input logic [8:0] mag);
    case (mag)
      9'd22, 9'd48, 9'd90, 9'd116: pilot_20 = 1'b1;
      default:                     pilot_20 = 1'b0;
    endcase
  endfunction

  function automatic logic pilot_40(input logic [8:0] mag);
    case (mag)
      9'd10, 9'd36, 9'd78, 9'd104, 9'd144, 9'd170, 9'd212, 9'd238: pilot_40 = 1'b1;
      default:                                                       pilot_40 = 1'b0;
    endcase
  endfunction

  // Pilot test by RU size code, for 80 MHz segments
  function automatic logic pilot_80(input logic [8:0] mag, input logic [2:0] size);
    if (size <= RU_52)
      pilot_80 = pilot_26(mag);
    else if (size <= RU_484)
      pilot_80 = pilot_242(mag);
    else
      pilot_80 = pilot_996(mag);
  endfunction

endpackage
