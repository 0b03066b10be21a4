// Shared constants and types of the timing hub
`default_nettype none
package hub_pkg;

  // Sizes
  localparam int NUM_CRATES   = 8;
  localparam int BITS_PER_TICK = 4;
  localparam int SLOT_TICKS   = 40;
  localparam int FRAME_BITS   = 160;
  localparam int FRAME_SYMBOLS = 16;

  // Link protocol constants
  localparam int T_TA_BITS    = 100;
  localparam int D_RX_BITS    = 380;
  localparam int MERGE_SLOT_OFFSET = 5;
  localparam int MERGE_SLOT_OFFSET_GROUP2 = 6;
  localparam int RESULT_GROUPS = 2;
  localparam int RETURN_DELAY_WIDTH = 9;
  localparam int ALIGN_PERIOD_DEFAULT = 16;
  // At 8, an epoch of 5 can lose twelve slots in a row to windows, merged
  // slots and management slots, more than the trigger lead covers
  localparam int ALIGN_PERIOD_MIN = 9;
  localparam int EPOCH_LENGTH_DEFAULT = 8;
  localparam int EPOCH_LENGTH_MIN = 4;
  localparam int EARLY_EPOCH_LIMIT = 7;

  // Eye tracker constants
  localparam int TAP_COUNT     = 128;
  localparam int TAP_STATIC    = 64;
  localparam int TAPS_PER_BIT_NOMINAL = 80;
  localparam int EYE_CHANGE_HIGH = 112;
  localparam int EYE_CHANGE_LOW  = 16;
  localparam int PROBE_OFFSET_MAX = 18;
  localparam int PROBE_GUARD = 4;

  // Receiver ticks from a comma at the aligner to its decode
  localparam int RX_DECODE_TICKS = 2 + 3;

  // Merged payload source index space
  localparam int SOURCE_BITS   = NUM_CRATES * 48;
  localparam int SOURCE_INDEX_WIDTH = 9;

  // 8b/10b control characters (8-bit value, K flag separate)
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] D21_5 = 8'hB5;

  // Hub to crate frame types
  localparam logic [6:0] HT_IDLE    = 7'h01;
  localparam logic [6:0] HT_SYNC    = 7'h02;
  localparam logic [6:0] HT_TRIGGER = 7'h03;
  localparam logic [6:0] HT_MERGED  = 7'h04;
  localparam logic [6:0] HT_PING    = 7'h05;
  localparam logic [6:0] HT_RETURN_DELAY = 7'h06;
  localparam logic [6:0] HT_CONFIG  = 7'h07;
  localparam logic [6:0] HT_ALIGN   = 7'h08;
  localparam logic [6:0] HT_MERGED_GROUP2 = 7'h09;

  // Crate to hub frame types
  localparam logic [6:0] CT_IDLE    = 7'h41;
  localparam logic [6:0] CT_RESULT  = 7'h42;
  localparam logic [6:0] CT_ECHO    = 7'h43;
  localparam logic [6:0] CT_STATUS  = 7'h44;
  localparam logic [6:0] CT_RESULT_GROUP2 = 7'h45;
  localparam logic [6:0] CT_ALIGN   = 7'h48;

  // Configuration keys
  localparam logic [7:0] CFG_EPOCH_LENGTH = 8'h01;
  localparam logic [7:0] CFG_TRAINING     = 8'h02;
  localparam logic [7:0] CFG_RESULTS      = 8'h03;
  localparam logic [7:0] CFG_ALIGN_PERIOD = 8'h04;

  localparam logic [47:0] ALIGN_FIELD = 48'hB5B5_B5B5_B5B5;

  // Frame contents between comma and CRC
  typedef struct packed {
    logic        align_request;
    logic [6:0]  kind;
    logic [47:0] timestamp;
    logic [47:0] payload;
  } frame_t;

  // Time base view shared by every port (clk_link)
  typedef struct packed {
    logic [47:0] tick;
    logic [39:0] slot;
    logic [5:0]  slot_tick;
    logic [15:0] epoch_length;
    logic [39:0] epoch_origin;
    logic        next_align_request;
    logic        next_hub_align;
    logic        next_result_slot;
    // Group-2 result frame (n + 1), link management slot, and the slot's
    // position in its epoch, all for slot slot + 1
    logic        next_group2_result_slot;
    logic        next_management;
    logic [15:0] next_position;
    // Offset to the parent in force for slot slot + 1: whole bits and
    // sixteenths, with a one-tick pulse when it changes
    logic [47:0] next_offset;
    logic [4:0]  next_offset_fraction;
    logic        offset_changed;
  } time_info_t;

  // The part of the time base that a crate port uses (clk_link). The slot
  // after the current one and its start time with the parent offset are
  // worked out once in the time base instead of in every port.
  typedef struct packed {
    logic [21:0] tick_low;
    logic [5:0]  slot_tick;
    logic [39:0] next_slot;
    // next_slot * 160 + next_offset, settled two ticks after the slot starts
    logic [47:0] next_slot_time;
    logic [15:0] epoch_length;
    logic [39:0] epoch_origin;
    logic        next_align_request;
    logic        next_hub_align;
    logic        next_result_slot;
    logic        next_group2_result_slot;
    logic        next_management;
    logic [15:0] next_position;
    logic [4:0]  next_offset_fraction;
    logic        offset_changed;
  } port_time_t;

  // Register settings for one link (clk_link, quasi-static)
  typedef struct packed {
    logic        enable;
    logic        retrain;
    logic        results_enable;
    logic        group2_enable;
    logic        config_update;
    logic [15:0] asymmetry;
  } link_config_t;

  // Link state codes
  localparam logic [3:0] LS_DISABLED   = 4'd0;
  localparam logic [3:0] LS_TAP_SCAN   = 4'd1;
  localparam logic [3:0] LS_WORD_ALIGN = 4'd2;
  localparam logic [3:0] LS_PING       = 4'd3;
  localparam logic [3:0] LS_SET_DELAY  = 4'd4;
  localparam logic [3:0] LS_GRID_CHECK = 4'd5;
  localparam logic [3:0] LS_SYNC       = 4'd6;
  localparam logic [3:0] LS_UP         = 4'd7;

  // Link status for registers (clk_link); counters saturate at 16 bits
  typedef struct packed {
    logic [3:0]  state;
    logic        up;
    logic [23:0] round_trip;
    logic [23:0] one_way;
    logic [23:0] last_round_trip;
    logic [23:0] last_one_way;
    logic [8:0]  return_delay;
    logic [6:0]  centre_tap;
    logic [7:0]  taps_per_bit;
    logic [7:0]  eye_width;
    logic [15:0] frame_errors;
    logic [15:0] eye_changes;
    logic [15:0] retrains;
    logic [15:0] eye_closures;
    logic [15:0] frames_accepted;
  } link_status_t;

  // One link status word on its way to the registers (clk_link)
  typedef struct packed {
    logic        up;
    logic [3:0]  index;
    logic [31:0] word;
  } link_report_t;

  // Link events for the monitor (clk_link, one-tick pulses). Frame events
  // come at most once per frame, the others at most once per align window.
  typedef struct packed {
    logic accepted;
    logic rejected;
    logic code_error;
    logic disparity_error;
    logic crc_error;
    logic window_error;
    logic down;
    logic eye_change;
    logic eye_closure;
  } link_event_t;

  // Links seen by the monitor: the crates, then the parent link
  localparam int MONITOR_LINKS = NUM_CRATES + 1;
  localparam int PARENT_LINK   = NUM_CRATES;
  localparam int EVENT_KINDS   = $bits(link_event_t);

  // Register targets behind hub_regs, each with its own address ranges
  localparam int TARGET_MERGE     = 0;
  localparam int TARGET_SEQUENCER = 1;
  localparam int TARGET_HISTORY   = 2;
  localparam int TARGET_MONITOR   = 3;
  localparam int TARGET_UPSTREAM  = 4;
  localparam int TARGET_CLOCKS    = 5;
  localparam int TARGET_MDIO      = 6;
  localparam int NUM_TARGETS      = 7;

  // CRC-16/CCITT-FALSE over one byte, MSB first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      if (c[15] ^ data[i])
        c = {c[14:0], 1'b0} ^ 16'h1021;
      else
        c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

  function automatic logic [15:0] frame_crc(input frame_t f);
    logic [103:0] bytes;
    logic [15:0] c;
    bytes = f;
    c = 16'hFFFF;
    for (int i = 12; i >= 0; i--)
      c = crc16_byte(c, bytes[i*8 +: 8]);
    return c;
  endfunction

endpackage

`default_nettype wire
