// Cross-link SRS timing and Doppler tracker, top level
module srs_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [127:0] s_axis_re_tdata,
  input  logic [7:0]   s_axis_re_tuser,
  input  logic         s_axis_re_tvalid,
  input  logic         s_axis_re_tlast,
  output logic         s_axis_re_tready,

  input  logic [63:0]  cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,

  output logic [63:0]  m_axis_res_tdata,
  output logic         m_axis_res_tvalid,
  output logic         m_axis_res_tlast,
  input  logic         m_axis_res_tready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import srs_pkg::*;

  // chains are stitched in the layout
  assign scan_out = 8'h00;

  // core reset
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  // ingress and RE banks
  logic       target_valid;
  logic [6:0] target_symbol;
  logic       buffer_free;
  logic       now_valid;
  logic [6:0] now_symbol;
  logic       capture_start;
  logic [6:0] capture_symbol;
  logic       passed_start;
  logic [6:0] passed_symbol;
  logic       capture_done;
  logic       capture_bad;
  logic       count_stall;
  logic       count_dropped;

  logic [7:0]   bank_write_enable;
  logic [7:0]   bank_write_row;
  logic [127:0] bank_write_data;
  logic [7:0]   bank_read_enable;
  logic [7:0]   bank_read_row [BANKS];
  logic [127:0] bank_read_data [BANKS];

  re_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .s_axis_re_tdata   (s_axis_re_tdata),
    .s_axis_re_tuser   (s_axis_re_tuser),
    .s_axis_re_tvalid  (s_axis_re_tvalid),
    .s_axis_re_tlast   (s_axis_re_tlast),
    .s_axis_re_tready  (s_axis_re_tready),
    .bank_write_enable (bank_write_enable),
    .bank_write_row    (bank_write_row),
    .bank_write_data   (bank_write_data),
    .target_valid      (target_valid),
    .target_symbol     (target_symbol),
    .buffer_free       (buffer_free),
    .now_valid         (now_valid),
    .now_symbol        (now_symbol),
    .capture_start     (capture_start),
    .capture_symbol    (capture_symbol),
    .passed_start      (passed_start),
    .passed_symbol     (passed_symbol),
    .capture_done      (capture_done),
    .capture_bad       (capture_bad),
    .count_stall       (count_stall),
    .count_dropped     (count_dropped)
  );

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    re_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (bank_write_enable[i]),
      .write_row    (bank_write_row),
      .write_data   (bank_write_data),
      .read_enable  (bank_read_enable[i]),
      .read_row     (bank_read_row[i]),
      .read_data    (bank_read_data[i])
    );
  end

  // sequencer
  logic        pass_valid;
  logic        pass_ready;
  pass_t       pass;
  logic        reading;
  logic [63:0] inflight;
  logic        writeback_valid;
  logic [5:0]  writeback_context;
  logic [19:0] writeback_delay;
  logic        host_pending;
  logic [5:0]  host_pending_context;
  logic        record_done;
  logic        table_write;
  logic [6:0]  table_word;
  logic [31:0] table_data;
  logic        table_read;
  logic [6:0]  table_read_word;
  logic [31:0] table_read_data;
  logic        count_late;
  logic        count_field;
  logic        count_symbol;
  logic        count_pass;

  pass_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .port_rst_n           (port_rst_n),
    .scan_en              (scan_en),
    .cmd_data             (cmd_data),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .now_valid            (now_valid),
    .now_symbol           (now_symbol),
    .capture_start        (capture_start),
    .capture_symbol       (capture_symbol),
    .passed_start         (passed_start),
    .passed_symbol        (passed_symbol),
    .capture_done         (capture_done),
    .capture_bad          (capture_bad),
    .target_valid         (target_valid),
    .target_symbol        (target_symbol),
    .buffer_free          (buffer_free),
    .pass_valid           (pass_valid),
    .pass_ready           (pass_ready),
    .pass                 (pass),
    .reading              (reading),
    .inflight             (inflight),
    .writeback_valid      (writeback_valid),
    .writeback_context    (writeback_context),
    .writeback_delay      (writeback_delay),
    .host_pending         (host_pending),
    .host_pending_context (host_pending_context),
    .record_done          (record_done),
    .table_write          (table_write),
    .table_word           (table_word),
    .table_data           (table_data),
    .table_read           (table_read),
    .table_read_word      (table_read_word),
    .table_read_data      (table_read_data),
    .count_late           (count_late),
    .count_field          (count_field),
    .count_symbol         (count_symbol),
    .count_pass           (count_pass)
  );

  // correlator
  logic  taps_valid;
  tap_t  taps [TAPS];
  pass_t taps_pass;

  correlator u_correlator (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass             (pass),
    .reading          (reading),
    .bank_read_enable (bank_read_enable),
    .bank_read_row    (bank_read_row),
    .bank_read_data   (bank_read_data),
    .taps_valid       (taps_valid),
    .taps             (taps),
    .taps_pass        (taps_pass)
  );

  // loop update
  logic [15:0]  gain_p;
  logic [15:0]  gain_i;
  logic [7:0]   gain_f;
  logic [3:0]   smooth_window;
  logic [3:0]   smooth_rsrp;
  logic         host_request;
  logic         host_write;
  logic [5:0]   host_context;
  logic [255:0] host_data;
  logic         host_done;
  logic [255:0] host_snapshot;
  logic         host_snapshot_valid;
  logic         record_valid;
  logic [127:0] record;
  logic         latency_clear;
  logic [7:0]   update_latency_max;

  loop_update u_update (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .taps_valid           (taps_valid),
    .taps                 (taps),
    .taps_pass            (taps_pass),
    .gain_p               (gain_p),
    .gain_i               (gain_i),
    .gain_f               (gain_f),
    .smooth_window        (smooth_window),
    .smooth_rsrp          (smooth_rsrp),
    .inflight             (inflight),
    .writeback_valid      (writeback_valid),
    .writeback_context    (writeback_context),
    .writeback_delay      (writeback_delay),
    .host_request         (host_request),
    .host_write           (host_write),
    .host_context         (host_context),
    .host_data            (host_data),
    .host_pending         (host_pending),
    .host_pending_context (host_pending_context),
    .host_done            (host_done),
    .host_snapshot        (host_snapshot),
    .host_snapshot_valid  (host_snapshot_valid),
    .record_valid         (record_valid),
    .record               (record),
    .latency_clear        (latency_clear),
    .update_latency_max   (update_latency_max)
  );

  // results
  result_stream u_results (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record            (record),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tready (m_axis_res_tready),
    .record_done       (record_done)
  );

  // registers
  ahb_regs u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .clk                 (clk),
    .rst_n               (core_rst_n),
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
