// AHB-Lite register slave on hclk, with the crossing to the core registers
//
// ID, STATUS and unlisted addresses are answered on hclk without a wait state.
// Any other listed address is handed to the core registers by a four-phase
// request and acknowledge through two-flop synchronizers, with hreadyout low
// until the acknowledge returns. While the core is in reset, as STATUS sees
// it on hclk, such an access gets the two-cycle ERROR response instead.
module ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         clk,
  input  logic         rst_n,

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

  localparam logic [31:0] IDENTITY = 32'h53525400 + 32'(LANES);

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_SECOND,
    DATA,
    CLEAR,
    REQUEST
  } slave_state_t;

  // crossings
  logic core_running;
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_seen;

  sync_bit u_core_running (
    .clk (hclk),
    .d   (rst_n),
    .q   (core_running)
  );

  sync_bit u_request (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  sync_bit u_acknowledge (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // address phase decode
  logic [9:0] word;
  logic       transfer;
  logic       core_word;

  assign word = ahb_haddr[11:2];
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_comb begin
    core_word = 1'b0;
    if ((word >= REG_GAIN_DELAY_P[11:2]) & (word <= REG_UPDATE_LATENCY[11:2])) core_word = 1'b1;
    if (word == REG_CONTEXT_COMMAND[11:2]) core_word = 1'b1;
    if (word == REG_CONTEXT_STATUS[11:2]) core_word = 1'b1;
    if (word[9:3] == REG_CONTEXT_DATA[11:5]) core_word = 1'b1;
    if ((word >= REG_PAPR_TABLE[11:2]) & (word < REG_PAPR_TABLE[11:2] + 10'd120)) core_word = 1'b1;
  end

  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (!ahb_hwrite & (word == REG_ID[11:2])) local_data = IDENTITY;
    if (!ahb_hwrite & (word == REG_STATUS[11:2])) local_data = {31'h00000000, !core_running};
  end

  // slave sequence
  slave_state_t state;
  logic [9:0]   request_word;
  logic         request_write;
  logic [31:0]  request_data;
  logic [31:0]  response_data;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        READY, ERROR_SECOND: begin
          ahb_hresp <= 1'b0;
          if (transfer & core_word & !core_running) begin
            state <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (transfer & core_word) begin
            state <= DATA;
            ahb_hreadyout <= 1'b0;
          end else begin
            state <= READY;
            if (transfer) begin
              ahb_hrdata <= local_data;
            end
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        DATA: begin
          state <= CLEAR;
        end
        CLEAR: begin
          if (!acknowledge_seen) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        default: begin
          if (acknowledge_seen) begin
            state <= READY;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= request_write ? 32'h00000000 : response_data;
          end
        end
      endcase
    end
  end

  // Address, write flag and data stay put from the data phase until the
  // acknowledge, covering the whole time the request is up.
  always_ff @(posedge hclk) begin
    if (((state == READY) | (state == ERROR_SECOND)) & transfer & core_word) begin
      request_word <= word;
      request_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == DATA) begin
      request_data <= ahb_hwdata;
    end
  end

  core_regs u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (request_core),
    .request_word        (request_word),
    .request_write       (request_write),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .gain_p              (gain_p),
    .gain_i              (gain_i),
    .gain_f              (gain_f),
    .smooth_window       (smooth_window),
    .smooth_rsrp         (smooth_rsrp),
    .count_late          (count_late),
    .count_field         (count_field),
    .count_symbol        (count_symbol),
    .count_stall         (count_stall),
    .count_pass          (count_pass),
    .count_dropped       (count_dropped),
    .update_latency_max  (update_latency_max),
    .latency_clear       (latency_clear),
    .host_request        (host_request),
    .host_write          (host_write),
    .host_context        (host_context),
    .host_data           (host_data),
    .host_done           (host_done),
    .host_snapshot       (host_snapshot),
    .host_snapshot_valid (host_snapshot_valid),
    .table_write         (table_write),
    .table_word          (table_word),
    .table_data          (table_data),
    .table_read          (table_read),
    .table_read_word     (table_read_word),
    .table_read_data     (table_read_data)
  );

endmodule
