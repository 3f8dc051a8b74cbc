// Core-side registers: loop settings, counters, context access and table port
//
// An access arrives from the AHB-Lite side as a four-phase request whose word
// address, write flag and data stay stable while the request is up. We copy
// them, carry out the access over a few cycles, then raise the acknowledge
// with the read data held until the request falls. A write to the staging
// words waits while a context operation is busy, so that the word handed to
// the update does not change under it.
module core_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request,
  input  logic [9:0]   request_word,
  input  logic         request_write,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic [31:0]  response_data,

  output logic [15:0]  gain_p,
  output logic [15:0]  gain_i,
  output logic [7:0]   gain_f,
  output logic [3:0]   smooth_window,
  output logic [3:0]   smooth_rsrp,

  input  logic         count_late,
  input  logic         count_field,
  input  logic         count_symbol,
  input  logic         count_stall,
  input  logic         count_pass,
  input  logic         count_dropped,
  input  logic [7:0]   update_latency_max,
  output logic         latency_clear,

  output logic         host_request,
  output logic         host_write,
  output logic [5:0]   host_context,
  output logic [255:0] host_data,
  input  logic         host_done,
  input  logic [255:0] host_snapshot,
  input  logic         host_snapshot_valid,

  output logic         table_write,
  output logic [6:0]   table_word,
  output logic [31:0]  table_data,
  output logic         table_read,
  output logic [6:0]   table_read_word,
  input  logic [31:0]  table_read_data
);

  import srs_pkg::*;

  localparam int COUNTERS = 6;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    RESPOND,
    HOLD
  } access_state_t;

  // word addresses
  localparam logic [9:0] WORD_GAIN_DELAY_P = REG_GAIN_DELAY_P[11:2];
  localparam logic [9:0] WORD_GAIN_DELAY_I = REG_GAIN_DELAY_I[11:2];
  localparam logic [9:0] WORD_GAIN_FREQUENCY = REG_GAIN_FREQUENCY[11:2];
  localparam logic [9:0] WORD_SMOOTHING = REG_SMOOTHING[11:2];
  localparam logic [9:0] WORD_COUNT_LATE = REG_COUNT_LATE[11:2];
  localparam logic [9:0] WORD_UPDATE_LATENCY = REG_UPDATE_LATENCY[11:2];
  localparam logic [9:0] WORD_CONTEXT_COMMAND = REG_CONTEXT_COMMAND[11:2];
  localparam logic [9:0] WORD_CONTEXT_STATUS = REG_CONTEXT_STATUS[11:2];
  localparam logic [9:0] WORD_CONTEXT_DATA = REG_CONTEXT_DATA[11:2];
  localparam logic [9:0] WORD_PAPR_TABLE = REG_PAPR_TABLE[11:2];

  // access sequence
  access_state_t state;
  logic [9:0]    word;
  logic          write;
  logic [31:0]   data;
  logic          busy;

  logic select_counter;
  logic select_context_data;
  logic select_table;
  logic [2:0] counter_index;
  logic [2:0] data_index;

  always_ff @(posedge clk) begin
    if ((state == IDLE) & request) begin
      word <= request_word;
      write <= request_write;
      data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      select_counter <= (word >= WORD_COUNT_LATE) & (word < WORD_COUNT_LATE + 10'(COUNTERS));
      select_context_data <= word[9:3] == WORD_CONTEXT_DATA[9:3];
      select_table <= word[9:7] == WORD_PAPR_TABLE[9:7];
      counter_index <= 3'(word - WORD_COUNT_LATE);
      data_index <= word[2:0];
    end
  end

  logic staging_blocked;

  assign staging_blocked = write & select_context_data & busy;

  // A table read asks for the row one cycle ahead, in the decode cycle, and
  // finds the word in the response cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      table_read <= 1'b0;
    end else begin
      table_read <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
            table_read <= !request_write & (request_word[9:7] == WORD_PAPR_TABLE[9:7]);
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (!staging_blocked) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          state <= HOLD;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  logic execute_write;

  assign execute_write = (state == EXECUTE) & write & !staging_blocked;

  // loop settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_p <= 16'd256;
      gain_i <= 16'd32;
      gain_f <= 8'd64;
      smooth_window <= 4'd2;
      smooth_rsrp <= 4'd3;
    end else if (execute_write) begin
      if (word == WORD_GAIN_DELAY_P) gain_p <= data[15:0];
      if (word == WORD_GAIN_DELAY_I) gain_i <= data[15:0];
      if (word == WORD_GAIN_FREQUENCY) gain_f <= data[7:0];
      if (word == WORD_SMOOTHING) begin
        smooth_window <= data[3:0];
        smooth_rsrp <= data[7:4];
      end
    end
  end

  // counters, in register order
  // Each counter steps in four byte segments. A segment steps when every
  // segment below it is all ones, which registered flags tell, so no carry
  // runs through more than one byte in a cycle. A counter whose four flags
  // are all set holds at all ones until it is written.
  localparam int SEGMENTS = 4;

  logic [COUNTERS-1:0] count_pulse;
  logic [7:0]          count_byte [COUNTERS][SEGMENTS];
  logic                byte_full [COUNTERS][SEGMENTS];

  assign count_pulse = {count_dropped, count_pass, count_stall, count_symbol, count_field, count_late};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        for (int k = 0; k < SEGMENTS; k++) begin
          count_byte[i][k] <= '0;
          byte_full[i][k] <= 1'b0;
        end
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        logic carry;
        logic counter_full;
        counter_full = byte_full[i][0] & byte_full[i][1] & byte_full[i][2] & byte_full[i][3];
        carry = count_pulse[i] & !counter_full;
        for (int k = 0; k < SEGMENTS; k++) begin
          if (execute_write & select_counter & (counter_index == 3'(i))) begin
            count_byte[i][k] <= '0;
            byte_full[i][k] <= 1'b0;
          end else if (carry) begin
            count_byte[i][k] <= count_byte[i][k] + 8'd1;
            byte_full[i][k] <= count_byte[i][k] == 8'hFE;
          end
          carry = carry & byte_full[i][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_clear <= 1'b0;
    end else begin
      latency_clear <= execute_write & (word == WORD_UPDATE_LATENCY);
    end
  end

  // context operations
  logic start_operation;

  assign start_operation = execute_write & (word == WORD_CONTEXT_COMMAND) & !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      host_request <= 1'b0;
    end else begin
      host_request <= start_operation;
      if (start_operation) begin
        busy <= 1'b1;
      end else if (host_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_operation) begin
      host_context <= data[5:0];
      host_write <= data[8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_data <= '0;
    end else if (execute_write & select_context_data) begin
      // Each word is written under its own index compare, not through a
      // variable part-select, which the mutation front end's netlist
      // simulates as a write to word 0 only.
      for (int i = 0; i < 8; i++) begin
        if (data_index == 3'(i)) begin
          host_data[32*i +: 32] <= data;
        end
      end
    end
  end

  // table port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= execute_write & select_table;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      table_word <= word[6:0];
      table_data <= data;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & request) begin
      table_read_word <= request_word[6:0];
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (select_counter & (counter_index == 3'(i))) begin
        read_value = {count_byte[i][3], count_byte[i][2], count_byte[i][1], count_byte[i][0]};
      end
    end
    if (select_context_data) begin
      read_value = host_snapshot[32*data_index +: 32];
    end
    if (select_table) begin
      read_value = table_read_data;
    end
    case (word)
      WORD_GAIN_DELAY_P: read_value = {16'h0000, gain_p};
      WORD_GAIN_DELAY_I: read_value = {16'h0000, gain_i};
      WORD_GAIN_FREQUENCY: read_value = {24'h000000, gain_f};
      WORD_SMOOTHING: read_value = {24'h000000, smooth_rsrp, smooth_window};
      WORD_UPDATE_LATENCY: read_value = {24'h000000, update_latency_max};
      WORD_CONTEXT_STATUS: read_value = {30'h00000000, host_snapshot_valid, busy};
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      response_data <= write ? 32'h00000000 : read_value;
    end
  end

endmodule
