// Pass sequencer: issues one pass or error for every queued command, in order
//
// The queue head is set up in a pass register, with its delay from the delay
// copy or the restart delay and the low-PAPR codes of its length. It waits
// there for a record credit, a context that is neither in flight nor held by
// a register operation, and, unless it is already an error, the capture of
// its symbol, whose batch turns into errors if the symbol was bad. A pass
// marks its context in flight until the update writes it back, and the
// write-back also refreshes the delay copy.
module pass_sequencer (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,
  input  logic                         scan_en,

  input  logic [63:0]                  cmd_data,
  input  logic                         cmd_valid,
  output logic                         cmd_ready,

  input  logic                         now_valid,
  input  logic [6:0]                   now_symbol,
  input  logic                         capture_start,
  input  logic [6:0]                   capture_symbol,
  input  logic                         passed_start,
  input  logic [6:0]                   passed_symbol,
  input  logic                         capture_done,
  input  logic                         capture_bad,
  output logic                         target_valid,
  output logic [6:0]                   target_symbol,
  output logic                         buffer_free,

  output logic                         pass_valid,
  input  logic                         pass_ready,
  output srs_pkg::pass_t               pass,
  input  logic                         reading,

  output logic [63:0]                  inflight,
  input  logic                         writeback_valid,
  input  logic [5:0]                   writeback_context,
  input  logic [19:0]                  writeback_delay,
  input  logic                         host_pending,
  input  logic [5:0]                   host_pending_context,

  input  logic                         record_done,

  input  logic                         table_write,
  input  logic [6:0]                   table_word,
  input  logic [31:0]                  table_data,
  input  logic                         table_read,
  input  logic [6:0]                   table_read_word,
  output logic [31:0]                  table_read_data,

  output logic                         count_late,
  output logic                         count_field,
  output logic                         count_symbol,
  output logic                         count_pass
);

  import srs_pkg::*;

  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [3:0] CREDITS = 4'(RESULT_RECORDS);

  logic      head_valid;
  command_t  head_command;
  logic [4:0] group_ahead;
  logic [5:0] head_context;
  logic [2:0] head_length;
  logic [1:0] head_status;
  logic      head_bound;
  logic      any_bound;
  logic      issue;

  command_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .now_valid      (now_valid),
    .now_symbol     (now_symbol),
    .capture_start  (capture_start),
    .capture_symbol (capture_symbol),
    .passed_start   (passed_start),
    .passed_symbol  (passed_symbol),
    .target_valid   (target_valid),
    .target_symbol  (target_symbol),
    .any_bound      (any_bound),
    .head_valid     (head_valid),
    .head_command   (head_command),
    .group_ahead    (group_ahead),
    .head_context   (head_context),
    .head_length    (head_length),
    .head_status    (head_status),
    .head_bound     (head_bound),
    .pop            (issue)
  );

  // low-PAPR row of the head's group
  logic [119:0] papr_row;
  logic         row_borrowed;

  papr_table u_papr (
    .clk             (clk),
    .scan_en         (scan_en),
    .table_write     (table_write),
    .table_word      (table_word),
    .table_data      (table_data),
    .table_read      (table_read),
    .table_read_word (table_read_word),
    .table_read_data (table_read_data),
    .group_ahead     (group_ahead),
    .row             (papr_row),
    .row_borrowed    (row_borrowed)
  );

  // codes of the pass's length (classes 1 to 4 for 6, 12, 18 and 24), zero-extended
  logic [47:0] papr_codes;

  always_comb begin
    case (head_length)
      3'd1: papr_codes = 48'(papr_row[11:0]);
      3'd2: papr_codes = 48'(papr_row[35:12]);
      3'd3: papr_codes = 48'(papr_row[71:36]);
      3'd4: papr_codes = papr_row[119:72];
      default: papr_codes = '0;
    endcase
  end

  // delay copies
  // Packed, so that the per-copy clocks do not make the copies a memory with
  // 64 write clocks, which equivalence provers cannot model.
  logic [CONTEXTS-1:0][19:0] delay_copy;
  logic [19:0] copy_read;
  logic [19:0] head_delay;

  // Each copy is clocked only by a write-back of its context, or in reset,
  // which clears it.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_copy
    logic copy_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(~rst_n | (writeback_valid & (writeback_context == 6'(c)))),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!rst_n) begin
        delay_copy[c] <= '0;
      end else begin
        delay_copy[c] <= writeback_delay;
      end
    end
  end

  assign copy_read = (writeback_valid & (writeback_context == head_context))
                   ? writeback_delay : delay_copy[head_context];
  assign head_delay = head_command.restart ? 20'($signed(head_command.restart_delay)) : copy_read;

  // pass register
  logic        setup_valid;
  command_t    setup_command;
  logic [5:0]  setup_context;
  logic [19:0] setup_delay;
  logic [47:0] setup_codes;
  logic        setup_load;

  assign setup_load = !setup_valid & head_valid & !row_borrowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
    end else if (issue) begin
      setup_valid <= 1'b0;
    end else if (setup_load) begin
      setup_valid <= 1'b1;
    end
  end

  // A waiting pass follows write-backs of its context, so it leaves with the
  // delay of the latest update.
  always_ff @(posedge clk) begin
    if (setup_load) begin
      setup_command <= head_command;
      setup_context <= head_context;
      setup_delay <= head_delay;
      setup_codes <= papr_codes;
    end else if (setup_valid & writeback_valid & (writeback_context == setup_context)
                 & !setup_command.restart) begin
      setup_delay <= writeback_delay;
    end
  end

  // The waiting pass keeps its context's in-flight mark in a register: it is
  // looked up at load and then only cleared by a write-back, because no other
  // pass can issue ahead of it.
  logic setup_inflight;

  always_ff @(posedge clk) begin
    if (setup_load) begin
      setup_inflight <= inflight[head_context]
                      & !(writeback_valid & (writeback_context == head_context));
    end else if (writeback_valid & (writeback_context == setup_context)) begin
      setup_inflight <= 1'b0;
    end
  end

  // batch of the captured symbol
  logic batch_ready;
  logic batch_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_ready <= 1'b0;
      batch_bad <= 1'b0;
    end else if (capture_start) begin
      batch_ready <= 1'b0;
      batch_bad <= 1'b0;
    end else if (capture_done) begin
      batch_ready <= 1'b1;
      batch_bad <= capture_bad;
    end
  end

  // issue
  logic [3:0] credits;
  logic       context_busy;
  logic       head_error;
  logic       is_error;
  logic [3:0] error_code;

  assign context_busy = setup_inflight | (host_pending & (host_pending_context == setup_context));
  assign head_error = head_status != STATUS_GOOD;
  assign is_error = head_error | batch_bad;
  localparam logic [1:0] STATUS_FIELD = ERROR_FIELD[1:0];

  always_comb begin
    if (head_error) begin
      error_code = (head_status == STATUS_FIELD) ? ERROR_FIELD : ERROR_LATE;
    end else if (batch_bad) begin
      error_code = ERROR_SYMBOL;
    end else begin
      error_code = 4'd0;
    end
  end

  assign pass_valid = setup_valid & (credits != 4'd0) & !context_busy
                    & (head_error | (head_bound & batch_ready));
  assign issue = pass_valid & pass_ready;

  assign pass.command = setup_command;
  assign pass.is_error = is_error;
  assign pass.error_code = error_code;
  assign pass.delay = setup_delay;
  assign pass.papr_row = setup_codes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits - 4'(issue) + 4'(record_done);
    end
  end

  // in-flight contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      if (writeback_valid) begin
        inflight[writeback_context] <= 1'b0;
      end
      if (issue & !is_error) begin
        inflight[setup_context] <= 1'b1;
      end
    end
  end

  // Buffer release waits a few cycles after the last pass issue, so that the
  // correlator's reading flag has risen before it is trusted.
  logic [1:0] issue_guard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_guard <= '0;
      buffer_free <= 1'b0;
    end else begin
      if (issue & !is_error) begin
        issue_guard <= 2'd3;
      end else if (issue_guard != 2'd0) begin
        issue_guard <= issue_guard - 2'd1;
      end
      buffer_free <= !any_bound & !reading & (issue_guard == 2'd0) & !capture_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_late <= 1'b0;
      count_field <= 1'b0;
      count_symbol <= 1'b0;
      count_pass <= 1'b0;
    end else begin
      count_late <= issue & is_error & (error_code == ERROR_LATE);
      count_field <= issue & is_error & (error_code == ERROR_FIELD);
      count_symbol <= capture_done & capture_bad;
      count_pass <= issue & !is_error;
    end
  end

endmodule
