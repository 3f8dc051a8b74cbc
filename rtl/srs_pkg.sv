// Shared sizes, command and record layouts, and register map
package srs_pkg;

  // sizing
  localparam int LANES = 3;
  localparam int TAPS = 4;
  localparam int BANKS = 8;
  localparam int CONTEXTS = 64;
  localparam int RES_PER_WORD = 4;
  localparam int SYMBOL_WORDS = 819;
  localparam int SYMBOL_BEATS = 819;
  localparam int SUBCARRIERS = 3276;
  localparam int SYMBOLS_PER_SLOT = 14;
  localparam int QUEUE_DEPTH = 32;
  localparam int RESULT_RECORDS = 8;

  // number formats
  localparam int RE_WIDTH = 16;
  localparam int PHASE_WIDTH = 16;
  localparam int TRIG_WIDTH = 12;
  localparam int PRODUCT_WIDTH = 18;
  localparam int SUM_WIDTH = 21;
  localparam int TAP_WIDTH = 28;
  localparam int DELAY_WIDTH = 20;
  localparam int DOPPLER_WIDTH = 16;
  localparam int INTEGRATOR_WIDTH = 28;
  localparam int PROMPT_WIDTH = 17;
  localparam int WINDOW_WIDTH = 12;
  localparam int RSRP_WIDTH = 48;
  localparam int DISCRIMINATOR_WIDTH = 16;

  // occasion command word
  typedef struct packed {
    logic signed [15:0] restart_delay;
    logic               irregular;
    logic               restart;
    logic [3:0]         cyclic_shift;
    logic               sequence_v;
    logic [4:0]         group_u;
    logic [8:0]         rb_count;
    logic [8:0]         rb_start;
    logic [2:0]         comb_offset;
    logic [1:0]         comb_code;
    logic [3:0]         symbol;
    logic [2:0]         slot;
    logic               antenna;
    logic [4:0]         aggressor;
  } command_t;

  // error codes of an error record
  localparam logic [3:0] ERROR_LATE = 4'd1;
  localparam logic [3:0] ERROR_FIELD = 4'd2;
  localparam logic [3:0] ERROR_SYMBOL = 4'd3;

  // record types
  localparam logic [1:0] RECORD_MEASUREMENT = 2'd1;
  localparam logic [1:0] RECORD_ERROR = 2'd2;

  // one operation from the sequencer, through the lanes, to the update
  typedef struct packed {
    command_t                         command;
    logic                             is_error;
    logic [3:0]                       error_code;
    logic signed [DELAY_WIDTH-1:0]    delay;
    logic [47:0]                      papr_row;
  } pass_t;

  // the four taps of a finished pass
  typedef struct packed {
    logic signed [TAP_WIDTH-1:0] re;
    logic signed [TAP_WIDTH-1:0] im;
  } tap_t;

  // context word in the 64x256 RAM
  typedef struct packed {
    logic [29:0]                        reserved;
    logic [15:0]                        count;
    logic [RSRP_WIDTH-1:0]              rsrp;
    logic [3:0][WINDOW_WIDTH-1:0]       window;
    logic [15:0]                        last_angle;
    logic signed [PROMPT_WIDTH-1:0]     last_q;
    logic signed [PROMPT_WIDTH-1:0]     last_i;
    logic signed [INTEGRATOR_WIDTH-1:0] integrator;
    logic signed [DOPPLER_WIDTH-1:0]    doppler;
    logic signed [DELAY_WIDTH-1:0]      delay;
  } context_t;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_GAIN_DELAY_P = 12'h010;
  localparam logic [11:0] REG_GAIN_DELAY_I = 12'h014;
  localparam logic [11:0] REG_GAIN_FREQUENCY = 12'h018;
  localparam logic [11:0] REG_SMOOTHING = 12'h01C;
  localparam logic [11:0] REG_COUNT_LATE = 12'h020;
  localparam logic [11:0] REG_COUNT_FIELD = 12'h024;
  localparam logic [11:0] REG_COUNT_SYMBOL = 12'h028;
  localparam logic [11:0] REG_COUNT_STALL = 12'h02C;
  localparam logic [11:0] REG_COUNT_PASSES = 12'h030;
  localparam logic [11:0] REG_COUNT_DROPPED = 12'h034;
  localparam logic [11:0] REG_UPDATE_LATENCY = 12'h038;
  localparam logic [11:0] REG_CONTEXT_COMMAND = 12'h040;
  localparam logic [11:0] REG_CONTEXT_STATUS = 12'h044;
  localparam logic [11:0] REG_CONTEXT_DATA = 12'h080;
  localparam logic [11:0] REG_PAPR_TABLE = 12'h400;

endpackage
