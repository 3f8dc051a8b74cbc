LAST_ERROR register of version 1.5, a metal-only change of release 1.4

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -36,6 +36,8 @@
   input  logic         count_dropped,
   input  logic [7:0]   update_latency_max,
   output logic         latency_clear,
+  output logic         last_error_clear,
+  input  logic [7:0]   last_error,
 
   output logic         host_request,
   output logic         host_write,
@@ -101,7 +103,7 @@
 
   always_comb begin
     core_word = 1'b0;
-    if ((word >= REG_GAIN_DELAY_P[11:2]) & (word <= REG_UPDATE_LATENCY[11:2])) core_word = 1'b1;
+    if ((word >= REG_GAIN_DELAY_P[11:2]) & (word <= REG_LAST_ERROR[11:2])) core_word = 1'b1;
     if (word == REG_CONTEXT_COMMAND[11:2]) core_word = 1'b1;
     if (word == REG_CONTEXT_STATUS[11:2]) core_word = 1'b1;
     if (word[9:3] == REG_CONTEXT_DATA[11:5]) core_word = 1'b1;
@@ -210,6 +212,8 @@
     .count_dropped       (count_dropped),
     .update_latency_max  (update_latency_max),
     .latency_clear       (latency_clear),
+    .last_error_clear    (last_error_clear),
+    .last_error          (last_error),
     .host_request        (host_request),
     .host_write          (host_write),
     .host_context        (host_context),
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -31,6 +31,8 @@
   input  logic         count_dropped,
   input  logic [7:0]   update_latency_max,
   output logic         latency_clear,
+  output logic         last_error_clear,
+  input  logic [7:0]   last_error,
 
   output logic         host_request,
   output logic         host_write,
@@ -67,6 +69,7 @@
   localparam logic [9:0] WORD_SMOOTHING = REG_SMOOTHING[11:2];
   localparam logic [9:0] WORD_COUNT_LATE = REG_COUNT_LATE[11:2];
   localparam logic [9:0] WORD_UPDATE_LATENCY = REG_UPDATE_LATENCY[11:2];
+  localparam logic [9:0] WORD_LAST_ERROR = REG_LAST_ERROR[11:2];
   localparam logic [9:0] WORD_CONTEXT_COMMAND = REG_CONTEXT_COMMAND[11:2];
   localparam logic [9:0] WORD_CONTEXT_STATUS = REG_CONTEXT_STATUS[11:2];
   localparam logic [9:0] WORD_CONTEXT_DATA = REG_CONTEXT_DATA[11:2];
@@ -217,6 +220,9 @@
     end
   end
 
+  // A write to LAST_ERROR clears it in the pass sequencer, which holds it.
+  assign last_error_clear = execute_write & (word == WORD_LAST_ERROR);
+
   // context operations
   logic start_operation;
 
@@ -306,6 +312,8 @@
       default: begin
       end
     endcase
+    // No other source answers at LAST_ERROR's word, so it is ORed in.
+    read_value[7:0] = read_value[7:0] | ({8{word == WORD_LAST_ERROR}} & last_error);
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/pass_sequencer.sv
+++ b/rtl/pass_sequencer.sv
@@ -53,7 +53,10 @@
   output logic                         count_late,
   output logic                         count_field,
   output logic                         count_symbol,
-  output logic                         count_pass
+  output logic                         count_pass,
+
+  input  logic                         last_error_clear,
+  output logic [7:0]                   last_error
 );
 
   import srs_pkg::*;
@@ -312,4 +315,18 @@
     end
   end
 
+  // last error record, read as LAST_ERROR
+  // Each error record loads its code, aggressor and antenna as it issues. A
+  // clearing write empties the register, except in the cycle in which a
+  // record issues: the record is then kept, so that no error goes unseen.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_error <= '0;
+    end else if (issue & is_error) begin
+      last_error <= {setup_command.antenna, setup_command.aggressor, error_code[1:0]};
+    end else if (last_error_clear) begin
+      last_error <= '0;
+    end
+  end
+
 endmodule
--- a/rtl/srs_pkg.sv
+++ b/rtl/srs_pkg.sv
@@ -99,6 +99,7 @@
   localparam logic [11:0] REG_COUNT_PASSES = 12'h030;
   localparam logic [11:0] REG_COUNT_DROPPED = 12'h034;
   localparam logic [11:0] REG_UPDATE_LATENCY = 12'h038;
+  localparam logic [11:0] REG_LAST_ERROR = 12'h03C;
   localparam logic [11:0] REG_CONTEXT_COMMAND = 12'h040;
   localparam logic [11:0] REG_CONTEXT_STATUS = 12'h044;
   localparam logic [11:0] REG_CONTEXT_DATA = 12'h080;
--- a/rtl/srs_tracker.sv
+++ b/rtl/srs_tracker.sv
@@ -140,6 +140,8 @@
   logic        count_field;
   logic        count_symbol;
   logic        count_pass;
+  logic        last_error_clear;
+  logic [7:0]  last_error;
 
   pass_sequencer u_sequencer (
     .clk                  (clk),
@@ -180,7 +182,9 @@
     .count_late           (count_late),
     .count_field          (count_field),
     .count_symbol         (count_symbol),
-    .count_pass           (count_pass)
+    .count_pass           (count_pass),
+    .last_error_clear     (last_error_clear),
+    .last_error           (last_error)
   );
 
   // correlator
@@ -296,6 +300,8 @@
     .count_dropped       (count_dropped),
     .update_latency_max  (update_latency_max),
     .latency_clear       (latency_clear),
+    .last_error_clear    (last_error_clear),
+    .last_error          (last_error),
     .host_request        (host_request),
     .host_write          (host_write),
     .host_context        (host_context),
--- /dev/null
+++ b/tests/last_error/last_error_tb.sv
@@ -0,0 +1,1135 @@
+// LAST_ERROR register (from version 1.5), checked at the ports
+module last_error_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // register map
+  localparam logic [11:0] STATUS = 12'h004;
+  localparam logic [11:0] COUNT_FIELD = 12'h024;
+  localparam logic [11:0] LAST_ERROR = 12'h03c;
+
+  // error codes
+  localparam int LATE = 1;
+  localparam int FIELD = 2;
+  localparam int SYMBOL = 3;
+
+  localparam int SYMBOL_BEATS = 819;
+  localparam int CORE_RESET_CYCLES = 8;
+  localparam int FABRIC_RESET_CYCLES = 4;
+  localparam int PROGRESS_LIMIT = 20000;
+  localparam int POLL_LIMIT = 2000;
+  localparam real DRIVE_DELAY = 0.2;
+  localparam logic [2:0] WORD = 3'b010;
+
+  // transfer outcomes of the AHB-Lite master
+  localparam int OKAY = 0;
+  localparam int ERROR = 1;
+  localparam int ABANDONED = 2;
+
+  // Sweep window in clk cycles, as the offset of the command's handshake from
+  // the first clk edge after the hclk edge that starts the swept access. The
+  // window spans both orders of the record and the access with room on each
+  // side, and the checks below fail if it does not.
+  localparam int OFFSET_FIRST = -6;
+  localparam int OFFSET_LAST = 22;
+  localparam int OFFSETS = OFFSET_LAST - OFFSET_FIRST + 1;
+
+  // Offset at which LAST_ERROR first keeps a record that meets its clearing
+  // write, less the offset at which COUNT_FIELD first counts one that meets
+  // its own. Characterised on the 1.5 RTL at 0.833 ns. A value of -1 would
+  // follow if both writes took effect in the same core cycle.
+  localparam int KEPT_AFTER_COUNTED = 0;
+
+  // Planned hclk edges keep this far from every clk edge, over this many hclk
+  // cycles, so that each crossing of the swept access resolves the same way
+  // in every trial.
+  localparam longint EDGE_MARGIN_PS = 60;
+  localparam int CLEAN_HCLK_EDGES = 14;
+
+  // clocks
+  real period_ns = 0.941;
+  logic clk = 1'b0;
+  logic hclk = 1'b0;
+  logic [63:0] cycle = '0;
+
+  initial begin
+    real high_ns;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
+    forever begin
+      #(period_ns - high_ns) clk = 1'b1;
+      #(high_ns) clk = 1'b0;
+    end
+  end
+
+  initial begin
+    #0.37;
+    forever #1.25 hclk = ~hclk;
+  end
+
+  always @(posedge clk)
+    cycle <= cycle + 1;
+
+  // design
+  logic rst_n = 1'b0;
+  logic hresetn = 1'b0;
+  logic [127:0] re_tdata;
+  logic [7:0] re_tuser;
+  logic re_tvalid;
+  logic re_tlast;
+  logic re_tready;
+  logic [63:0] cmd_data;
+  logic cmd_valid;
+  logic cmd_ready;
+  logic [63:0] res_tdata;
+  logic res_tvalid;
+  logic res_tlast;
+  logic res_tready;
+  logic ahb_hsel;
+  logic [11:0] ahb_haddr;
+  logic [1:0] ahb_htrans;
+  logic ahb_hwrite;
+  logic [2:0] ahb_hsize;
+  logic [2:0] ahb_hburst;
+  logic [3:0] ahb_hprot;
+  logic [31:0] ahb_hwdata;
+  logic ahb_hready;
+  logic ahb_hreadyout;
+  logic [31:0] ahb_hrdata;
+  logic ahb_hresp;
+  logic [7:0] scan_out;
+
+  srs_tracker dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .hclk(hclk),
+    .hresetn(hresetn),
+    .s_axis_re_tdata(re_tdata),
+    .s_axis_re_tuser(re_tuser),
+    .s_axis_re_tvalid(re_tvalid),
+    .s_axis_re_tlast(re_tlast),
+    .s_axis_re_tready(re_tready),
+    .cmd_data(cmd_data),
+    .cmd_valid(cmd_valid),
+    .cmd_ready(cmd_ready),
+    .m_axis_res_tdata(res_tdata),
+    .m_axis_res_tvalid(res_tvalid),
+    .m_axis_res_tlast(res_tlast),
+    .m_axis_res_tready(res_tready),
+    .ahb_hsel(ahb_hsel),
+    .ahb_haddr(ahb_haddr),
+    .ahb_htrans(ahb_htrans),
+    .ahb_hwrite(ahb_hwrite),
+    .ahb_hsize(ahb_hsize),
+    .ahb_hburst(ahb_hburst),
+    .ahb_hprot(ahb_hprot),
+    .ahb_hwdata(ahb_hwdata),
+    .ahb_hready(ahb_hready),
+    .ahb_hreadyout(ahb_hreadyout),
+    .ahb_hrdata(ahb_hrdata),
+    .ahb_hresp(ahb_hresp),
+    .scan_en(1'b0),
+    .scan_mode(1'b0),
+    .scan_in(8'h00),
+    .scan_out(scan_out)
+  );
+
+  // bench parts
+  logic checking = 1'b0;
+  logic port_reset;
+
+  stream_source u_source (
+    .clk(clk),
+    .cycle(cycle),
+    .re_tdata(re_tdata),
+    .re_tuser(re_tuser),
+    .re_tvalid(re_tvalid),
+    .re_tlast(re_tlast),
+    .re_tready(re_tready),
+    .cmd_data(cmd_data),
+    .cmd_valid(cmd_valid),
+    .cmd_ready(cmd_ready)
+  );
+
+  result_monitor u_results (
+    .clk(clk),
+    .cycle(cycle),
+    .checking(checking),
+    .port_reset(port_reset),
+    .tdata(res_tdata),
+    .tvalid(res_tvalid),
+    .tlast(res_tlast),
+    .tready(res_tready)
+  );
+
+  ahb_master u_ahb (
+    .hclk(hclk),
+    .hresetn(hresetn),
+    .checking(checking),
+    .hsel(ahb_hsel),
+    .haddr(ahb_haddr),
+    .htrans(ahb_htrans),
+    .hwrite(ahb_hwrite),
+    .hsize(ahb_hsize),
+    .hburst(ahb_hburst),
+    .hprot(ahb_hprot),
+    .hwdata(ahb_hwdata),
+    .hready(ahb_hready),
+    .hreadyout(ahb_hreadyout),
+    .hrdata(ahb_hrdata),
+    .hresp(ahb_hresp)
+  );
+
+  context_model u_model ();
+
+  function automatic void fail(string why);
+    $display("BENCH FAIL %s", why);
+    $error("%s", why);
+    $finish;
+  endfunction
+
+  // Core reset as the design sees it: rst_n through two flops
+  logic reset_stage1 = 1'b0;
+  logic reset_stage2 = 1'b0;
+  logic reset_stage2_before = 1'b0;
+  assign port_reset = !reset_stage2 || !reset_stage2_before;
+
+  always @(posedge clk) begin
+    if (checking) begin
+      if ($isunknown({re_tready, cmd_ready, res_tvalid}))
+        fail("s_axis_re_tready, cmd_ready or m_axis_res_tvalid is unknown");
+      if (port_reset && (re_tready || cmd_ready || res_tvalid))
+        fail($sformatf("ready or valid high while the core is in reset (tready %b cmd_ready %b tvalid %b)",
+                       re_tready, cmd_ready, res_tvalid));
+    end
+    reset_stage2_before <= reset_stage2;
+    reset_stage2 <= reset_stage1;
+    reset_stage1 <= rst_n;
+  end
+
+  // watchdog
+  longint cycle_limit = 200000;
+  longint ahb_completed = 0;
+  longint ahb_progress = 0;
+
+  always @(posedge clk) begin
+    longint last;
+    if (u_ahb.completed != ahb_completed) begin
+      ahb_completed = u_ahb.completed;
+      ahb_progress = longint'(cycle);
+    end
+    last = ahb_progress;
+    if (u_source.last_progress > last)
+      last = u_source.last_progress;
+    if (u_results.last_progress > last)
+      last = u_results.last_progress;
+    if (checking && longint'(cycle) - last > PROGRESS_LIMIT)
+      fail($sformatf("watchdog: no transfer on any port for %0d cycles", PROGRESS_LIMIT));
+    if (longint'(cycle) > cycle_limit)
+      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
+  end
+
+  // Case checks
+  // A failed check is reported and the run goes on to the next case, so that
+  // one run names every case that fails. The run ends in BENCH FAIL.
+  string case_name = "";
+  int checks_passed = 0;
+  int checks_failed = 0;
+  bit case_failed [string];
+
+  function automatic void check(bit ok, string what);
+    if (ok) begin
+      checks_passed++;
+    end else begin
+      checks_failed++;
+      case_failed[case_name] = 1'b1;
+      $display("BENCH FAIL case %s: %s", case_name, what);
+    end
+  endfunction
+
+  // Clock edges in ps. Read them only between clk edges.
+  longint clk_edge_ps = 0;
+  longint clk_period_ps = 0;
+  longint clk_edge_cycle = 0;
+  longint hclk_edge_ps = 0;
+  longint hclk_period_ps = 0;
+
+  last_error_time u_time ();
+
+  function automatic longint now_ps();
+    return u_time.now_ps();
+  endfunction
+
+  always @(posedge clk) begin
+    longint edge_ps;
+    edge_ps = now_ps();
+    if (clk_edge_ps > 0)
+      clk_period_ps = edge_ps - clk_edge_ps;
+    clk_edge_ps = edge_ps;
+    clk_edge_cycle = longint'(cycle);
+  end
+
+  always @(posedge hclk) begin
+    longint edge_ps;
+    edge_ps = now_ps();
+    if (hclk_edge_ps > 0)
+      hclk_period_ps = edge_ps - hclk_edge_ps;
+    hclk_edge_ps = edge_ps;
+  end
+
+  // Register access
+
+  function automatic longint clk_phase_ps(longint time_ps);
+    return ((time_ps - clk_edge_ps) % clk_period_ps + clk_period_ps) % clk_period_ps;
+  endfunction
+
+  function automatic string response_name(int response);
+    case (response)
+      OKAY: return "OKAY";
+      ERROR: return "ERROR";
+      default: return "abandoned";
+    endcase
+  endfunction
+
+  // A single transfer that starts at this hclk edge; waits counts the wait
+  // states of its data phase
+  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
+                        output logic [31:0] rdata, output int response, output int waits);
+    longint start_ps;
+    start_ps = now_ps();
+    u_ahb.transfer(write, address, wdata, WORD, 1'b1, rdata, response);
+    waits = int'((now_ps() - start_ps + hclk_period_ps / 2) / hclk_period_ps) - 2;
+  endtask
+
+  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
+    int response;
+    u_ahb.transfer(1'b0, address, '0, WORD, 1'b0, data, response);
+    if (response != OKAY)
+      fail($sformatf("read of 0x%03h answered %s", address, response_name(response)));
+  endtask
+
+  task automatic wait_core_status(input bit in_reset);
+    logic [31:0] status;
+    int polls;
+    polls = 0;
+    do begin
+      reg_read(STATUS, status);
+      if (++polls > POLL_LIMIT)
+        fail($sformatf("STATUS never showed the core %s", in_reset ? "in reset" : "out of reset"));
+    end while (status[0] !== in_reset);
+  endtask
+
+  task automatic last_error_read(output logic [31:0] value, output int response);
+    int waits;
+    @(posedge hclk);
+    access(1'b0, LAST_ERROR, '0, value, response, waits);
+  endtask
+
+  task automatic last_error_check(input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    int response;
+    last_error_read(value, response);
+    check(response == OKAY && value === expected,
+          $sformatf("%s: LAST_ERROR reads 0x%08h (%s), expected 0x%08h", what, value, response_name(response),
+                    expected));
+  endtask
+
+  task automatic last_error_clear(input logic [31:0] data, input string what);
+    logic [31:0] unused;
+    int response;
+    int waits;
+    @(posedge hclk);
+    access(1'b1, LAST_ERROR, data, unused, response, waits);
+    check(response == OKAY && waits > 0,
+          $sformatf("%s: write of 0x%08h to LAST_ERROR answered %s after %0d wait states, expected OKAY after the core's wait states",
+                    what, data, response_name(response), waits));
+  endtask
+
+  function automatic logic [31:0] error_value(int code, int aggressor, int antenna);
+    return {24'h000000, 1'(antenna), 5'(aggressor), 2'(code)};
+  endfunction
+
+  // Power-up
+
+  task automatic power_up();
+    rst_n = 1'b0;
+    repeat (12) @(posedge clk);
+    checking = 1'b1;
+    @(posedge hclk);
+    #(DRIVE_DELAY) hresetn = 1'b1;
+    @(posedge clk);
+    #(period_ns * 0.4) rst_n = 1'b1;
+    wait_core_status(1'b0);
+
+    // the edge planning below needs both clocks to the ps
+    if (clk_period_ps < longint'(period_ns * 1000.0) - 1 || clk_period_ps > longint'(period_ns * 1000.0) + 1
+        || hclk_period_ps != 2500)
+      fail($sformatf("clock periods measured as %0d ps and %0d ps, expected %0d ps and 2500 ps",
+                     clk_period_ps, hclk_period_ps, longint'(period_ns * 1000.0)));
+  endtask
+
+  // Bench traffic over zero REs
+
+  int next_symbol = 20;
+
+  function automatic int new_symbol();
+    return next_symbol++;
+  endfunction
+
+  function automatic logic [7:0] tuser_of(int symbol_number, int antenna);
+    int number;
+    number = symbol_number % 112;
+    return {3'((number / 14) % 8), 4'(number % 14), 1'(antenna)};
+  endfunction
+
+  function automatic void queue_antenna(int symbol_number, int antenna, int length);
+    for (int w = 0; w < length; w++)
+      u_source.add_beat(tuser_of(symbol_number, antenna), w == length - 1, '0);
+  endfunction
+
+  function automatic void queue_symbol(int symbol_number, int first_antenna);
+    queue_antenna(symbol_number, first_antenna, SYMBOL_BEATS);
+    queue_antenna(symbol_number, 1 - first_antenna, SYMBOL_BEATS);
+  endfunction
+
+  function automatic void queue_measurement(logic [63:0] command);
+    logic [127:0] record;
+    u_source.add_command(command);
+    record = u_model.measure(command);
+    u_results.expect_record(record[63:0], record[127:64]);
+  endfunction
+
+  function automatic void queue_rejected(logic [63:0] command, int code);
+    logic [127:0] record;
+    u_source.add_command(command);
+    record = u_model.reject(command, code);
+    u_results.expect_record(record[63:0], record[127:64]);
+  endfunction
+
+  // comb 2 over 272 resource blocks
+  function automatic logic [63:0] long_command(int aggressor, int antenna, int symbol_number,
+                                               bit restart, int delay);
+    return u_model.make_command(aggressor, antenna, symbol_number, 0, 1, 0, 272,
+                                (3 * aggressor + 1) % 30, aggressor % 2, aggressor % 8,
+                                restart, 1'b0, delay);
+  endfunction
+
+  // Offset 2 at comb 2 is a bad field. The command names the next symbol to
+  // come, so that it is not late as well.
+  function automatic logic [63:0] field_command(int aggressor, int antenna);
+    logic [63:0] command;
+    command = long_command(aggressor, antenna, next_symbol, 1'b0, 0);
+    command[17:15] = 3'd2;
+    return command;
+  endfunction
+
+  // offered as soon as the commands ahead of it are taken
+  function automatic void queue_rejected_now(logic [63:0] command, int code);
+    logic [127:0] record;
+    u_source.add_command_now(command);
+    record = u_model.reject(command, code);
+    u_results.expect_record(record[63:0], record[127:64]);
+  endfunction
+
+  task automatic wait_traffic(input int limit);
+    int waited;
+    waited = 0;
+    while (u_results.expected.size() > 0 || !u_source.idle()) begin
+      @(posedge clk);
+      if (++waited > limit)
+        fail($sformatf("bench traffic not finished after %0d cycles (beats %0d of %0d, commands %0d of %0d, %0d result beats due)",
+                       limit, u_source.next_beat, u_source.beats.size(), u_source.next_command,
+                       u_source.commands.size(), u_results.expected.size()));
+    end
+    // a record beyond the expected ones fails in the monitor
+    repeat (40) @(posedge clk);
+  endtask
+
+  task automatic wait_records(input int count, input int limit);
+    int waited;
+    waited = 0;
+    while (u_results.records.size() < count) begin
+      @(posedge clk);
+      if (++waited > limit)
+        fail($sformatf("%0d records after %0d cycles, expected %0d", u_results.records.size(), limit, count));
+    end
+  endtask
+
+  // Each antenna drops its beats until its first tlast after rst_n
+  task automatic dropped_beats();
+    int symbol_number;
+    symbol_number = new_symbol();
+    @(negedge clk);
+    queue_antenna(symbol_number, 0, 1);
+    queue_antenna(symbol_number, 1, 1);
+    wait_traffic(4000);
+  endtask
+
+  // Error records, one of each code. A late command names a symbol whose
+  // first beat has been taken, and a bad symbol is a capture cut short.
+
+  task automatic late_error(input int aggressor, input int antenna);
+    int symbol_number;
+    symbol_number = new_symbol();
+    @(negedge clk);
+    u_source.add_beat(tuser_of(symbol_number, 0), 1'b0, '0);
+    queue_rejected(long_command(aggressor, antenna, symbol_number, 1'b0, 0), LATE);
+    queue_antenna(symbol_number, 0, 1);
+    queue_antenna(symbol_number, 1, 1);
+    wait_traffic(4000);
+  endtask
+
+  task automatic field_error(input int aggressor, input int antenna);
+    @(negedge clk);
+    queue_rejected(field_command(aggressor, antenna), FIELD);
+    wait_traffic(4000);
+  endtask
+
+  task automatic symbol_error(input int aggressor, input int antenna);
+    int symbol_number;
+    symbol_number = new_symbol();
+    @(negedge clk);
+    queue_rejected(u_model.make_command(aggressor, antenna, symbol_number, 2, 3, 0, 4, 7, 0, 5, 1'b0, 1'b0, 0),
+                   SYMBOL);
+    queue_antenna(symbol_number, 0, 10);
+    queue_antenna(symbol_number, 1, 5);
+    wait_traffic(4000);
+  endtask
+
+  task automatic good_pass(input int aggressor, input int antenna);
+    int symbol_number;
+    symbol_number = new_symbol();
+    @(negedge clk);
+    queue_measurement(long_command(aggressor, antenna, symbol_number, 1'b1, 0));
+    queue_symbol(symbol_number, antenna);
+    wait_traffic(20000);
+  endtask
+
+  // Edge planning
+
+  // Every swept access starts at an hclk edge that meets the clk edges in
+  // the same pattern: the same count of clk edges up to each of the next
+  // CLEAN_HCLK_EDGES hclk edges, so that each crossing of the access lands
+  // in the same clk cycle after the anchor. The pattern of the first plan is
+  // kept for the run. Edges are kept EDGE_MARGIN_PS clear of the clk edges
+  // where the periods allow. Where they are commensurate and no edge is
+  // clear, the cleanest phase is taken, and later plans repeat it exactly.
+  int edge_pattern [CLEAN_HCLK_EDGES];
+  longint edge_phase_ps = -1;
+  bit edge_phase_exact = 1'b0;
+
+  function automatic longint edge_margin(longint candidate_ps);
+    longint gap;
+    longint margin;
+    margin = clk_period_ps;
+    for (int k = 0; k < CLEAN_HCLK_EDGES; k++) begin
+      gap = clk_phase_ps(candidate_ps + longint'(k) * hclk_period_ps);
+      if (gap < margin)
+        margin = gap;
+      if (clk_period_ps - gap < margin)
+        margin = clk_period_ps - gap;
+    end
+    return margin;
+  endfunction
+
+  function automatic bit same_pattern(longint candidate_ps);
+    longint first;
+    first = (candidate_ps - clk_edge_ps) / clk_period_ps;
+    for (int k = 0; k < CLEAN_HCLK_EDGES; k++)
+      if ((candidate_ps + longint'(k) * hclk_period_ps - clk_edge_ps) / clk_period_ps - first != longint'(edge_pattern[k]))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Returns the planned edge and the cycle of the first clk edge after it,
+  // at least lead clk cycles ahead. Call between clk edges.
+  task automatic plan_hclk_edge(input int lead, output longint edge_ps, output longint anchor_cycle);
+    longint first_ps;
+    longint candidate_ps;
+    longint best_ps;
+    longint first;
+    bit found;
+    first_ps = clk_edge_ps + longint'(lead) * clk_period_ps;
+    found = 1'b0;
+    best_ps = -1;
+    for (int j = 1; j < 20000 && !found; j++) begin
+      candidate_ps = hclk_edge_ps + longint'(j) * hclk_period_ps;
+      if (candidate_ps < first_ps)
+        continue;
+      if (edge_phase_ps < 0) begin
+        if (best_ps < 0 || edge_margin(candidate_ps) > edge_margin(best_ps))
+          best_ps = candidate_ps;
+        found = edge_margin(candidate_ps) >= EDGE_MARGIN_PS;
+      end else if (edge_phase_exact) begin
+        found = clk_phase_ps(candidate_ps) == edge_phase_ps;
+      end else begin
+        found = same_pattern(candidate_ps) && edge_margin(candidate_ps) >= EDGE_MARGIN_PS;
+      end
+      if (found)
+        best_ps = candidate_ps;
+    end
+    if (best_ps < 0 || (edge_phase_ps >= 0 && !found))
+      fail($sformatf("no hclk edge found for a swept access (clk period %0d ps, hclk period %0d ps)", clk_period_ps,
+                     hclk_period_ps));
+    edge_ps = best_ps;
+    if (edge_phase_ps < 0) begin
+      edge_phase_ps = clk_phase_ps(edge_ps);
+      edge_phase_exact = edge_margin(edge_ps) < EDGE_MARGIN_PS;
+      first = (edge_ps - clk_edge_ps) / clk_period_ps;
+      for (int k = 0; k < CLEAN_HCLK_EDGES; k++)
+        edge_pattern[k] = int'((edge_ps + longint'(k) * hclk_period_ps - clk_edge_ps) / clk_period_ps - first);
+      $display("swept accesses start %0d ps after a clk edge, %0d ps or more from every clk edge%s", edge_phase_ps,
+               edge_margin(edge_ps), edge_phase_exact ? ", at that phase exactly" : "");
+    end
+    anchor_cycle = clk_edge_cycle + (edge_ps - clk_edge_ps) / clk_period_ps + 1;
+  endtask
+
+  task automatic wait_hclk_edge(input longint edge_ps);
+    do @(posedge hclk);
+    while (now_ps() < edge_ps);
+    if (now_ps() != edge_ps)
+      fail($sformatf("planned hclk edge at %0d ps missed (now %0d ps)", edge_ps, now_ps()));
+  endtask
+
+  // A register access at a planned hclk edge, and a command whose error
+  // record comes offset clk cycles after the first clk edge of that access.
+  // The command is offered after edge anchor + offset - 2, so that cmd_valid
+  // rises at the next edge and the handshake takes place at anchor + offset.
+  longint trial_latency [$];
+  int trial_access_cycles [$];
+
+  task automatic timed_trial(input logic write, input logic [11:0] address, input logic [31:0] wdata,
+                             input int offset, input logic [63:0] command, input int code,
+                             output logic [31:0] rdata, output int response);
+    longint edge_ps;
+    longint anchor;
+    longint target;
+    int records_before;
+    int waits;
+    @(negedge clk);
+    plan_hclk_edge(4 - OFFSET_FIRST, edge_ps, anchor);
+    target = anchor + longint'(offset);
+    records_before = u_results.records.size();
+    fork
+      begin
+        wait_hclk_edge(edge_ps);
+        access(write, address, wdata, rdata, response, waits);
+        trial_access_cycles.push_back(waits);
+      end
+      begin
+        while (clk_edge_cycle < target - 2)
+          @(negedge clk);
+        if (clk_edge_cycle != target - 2)
+          fail($sformatf("command for offset %0d planned after cycle %0d, now past cycle %0d", offset,
+                         target - 2, clk_edge_cycle));
+        queue_rejected_now(command, code);
+      end
+    join
+    wait_traffic(4000);
+    if (u_source.command_cycles.size() == 0 || longint'(u_source.command_cycles[$]) != target)
+      fail($sformatf("command for offset %0d not taken in cycle %0d", offset, target));
+    if (u_results.records.size() != records_before + 1)
+      fail($sformatf("offset %0d: %0d records, expected one", offset, u_results.records.size() - records_before));
+    trial_latency.push_back(longint'(u_results.record_cycles[$]) - target);
+  endtask
+
+  // Every trial of a sweep must see the same access length, or the offsets
+  // would not line up from one trial to the next. The record reaches the
+  // result port one cycle later in some trials than in others, because
+  // records leave only on alternate cycles, so that latency is only logged.
+  task automatic check_sweep_timing(input string sweep);
+    bit steady;
+    longint shortest;
+    longint longest;
+    steady = 1'b1;
+    shortest = trial_latency[0];
+    longest = trial_latency[0];
+    foreach (trial_latency[i]) begin
+      if (trial_access_cycles[i] != trial_access_cycles[0])
+        steady = 1'b0;
+      if (trial_latency[i] < shortest)
+        shortest = trial_latency[i];
+      if (trial_latency[i] > longest)
+        longest = trial_latency[i];
+    end
+    if (!steady) begin
+      string lengths;
+      lengths = "";
+      foreach (trial_access_cycles[i])
+        lengths = {lengths, $sformatf(" %0d", trial_access_cycles[i])};
+      $display("%s: wait states by trial:%s", sweep, lengths);
+    end
+    check(steady, $sformatf("%s: access length varies from trial to trial", sweep));
+    $display("%s: access with %0d wait states, record on the result port %0d to %0d cycles after the command",
+             sweep, trial_access_cycles[0], shortest, longest);
+    trial_latency.delete();
+    trial_access_cycles.delete();
+  endtask
+
+  // Outcome of a sweep over offsets: the offset of the single switch from
+  // before to after, or OFFSET_LAST + 1 if there is none or more than one
+  function automatic int switch_offset(bit after [OFFSETS], output int switches);
+    int at;
+    at = OFFSET_LAST + 1;
+    switches = 0;
+    for (int i = 1; i < OFFSETS; i++)
+      if (after[i] != after[i - 1]) begin
+        switches++;
+        at = OFFSET_FIRST + i;
+      end
+    if (after[0] || !after[OFFSETS - 1] || switches != 1)
+      at = OFFSET_LAST + 1;
+    return at;
+  endfunction
+
+  function automatic string outcome_text(bit after [OFFSETS]);
+    string text;
+    text = "";
+    for (int i = 0; i < OFFSETS; i++)
+      text = {text, after[i] ? "1" : "0"};
+    return text;
+  endfunction
+
+  // Cases
+
+  task automatic case_after_reset();
+    logic [31:0] value;
+    int response;
+    int waits;
+    case_name = "a";
+    @(posedge hclk);
+    access(1'b0, LAST_ERROR, '0, value, response, waits);
+    check(response == OKAY && value === 32'h0,
+          $sformatf("after reset: LAST_ERROR reads 0x%08h (%s), expected 0", value, response_name(response)));
+    check(waits > 0, $sformatf("LAST_ERROR read with %0d wait states, expected a core register's wait states",
+                               waits));
+  endtask
+
+  task automatic case_codes();
+    logic [31:0] value;
+    int response;
+    case_name = "b";
+
+    late_error(21, 0);
+    last_error_read(value, response);
+    check(response == OKAY && value === error_value(LATE, 21, 0),
+          $sformatf("late command, aggressor 21 antenna 0: reads 0x%08h (%s), expected 0x%08h", value,
+                    response_name(response), error_value(LATE, 21, 0)));
+    check(value[31:8] === 24'h0, $sformatf("bits 31:8 read 0x%06h", value[31:8]));
+
+    field_error(10, 1);
+    last_error_read(value, response);
+    check(response == OKAY && value === error_value(FIELD, 10, 1),
+          $sformatf("bad field over a late command, aggressor 10 antenna 1: reads 0x%08h (%s), expected 0x%08h",
+                    value, response_name(response), error_value(FIELD, 10, 1)));
+    check(value[31:8] === 24'h0, $sformatf("bits 31:8 read 0x%06h", value[31:8]));
+
+    symbol_error(31, 1);
+    last_error_read(value, response);
+    check(response == OKAY && value === error_value(SYMBOL, 31, 1),
+          $sformatf("bad symbol over a bad field, aggressor 31 antenna 1: reads 0x%08h (%s), expected 0x%08h",
+                    value, response_name(response), error_value(SYMBOL, 31, 1)));
+    check(value[31:8] === 24'h0, $sformatf("bits 31:8 read 0x%06h", value[31:8]));
+
+    good_pass(4, 0);
+    last_error_check(error_value(SYMBOL, 31, 1), "after a good pass");
+
+    // two records back to back: the second stays
+    @(negedge clk);
+    queue_rejected(field_command(0, 0), FIELD);
+    queue_rejected(field_command(5, 1), FIELD);
+    wait_traffic(4000);
+    last_error_check(error_value(FIELD, 5, 1), "two bad fields back to back");
+  endtask
+
+  task automatic case_clear();
+    case_name = "c";
+    last_error_check(error_value(FIELD, 5, 1), "before the all-ones write");
+    last_error_clear(32'hffffffff, "all ones");
+    last_error_check(32'h0, "after a write of all ones");
+    field_error(26, 0);
+    last_error_check(error_value(FIELD, 26, 0), "loaded again after the clear");
+    last_error_clear(32'h00000000, "zero");
+    last_error_check(32'h0, "after a write of zero");
+  endtask
+
+  // Clearing write against an error record, swept. COUNT_FIELD is swept the
+  // same way with the same bad-field command, which counts at the same event,
+  // and the counter drops the event in the cycle of its clearing write. If
+  // both writes took effect in the same core cycle, LAST_ERROR would keep the
+  // record from one offset before the counter first counts it. Nothing at the
+  // ports ties the two writes' cycles together, so that distance is pinned at
+  // the characterised KEPT_AFTER_COUNTED. Reads of both registers are swept
+  // too, for the cross-check at the end of the read sweep.
+  int counter_write_switch = OFFSET_LAST + 1;
+  int counter_read_switch = OFFSET_LAST + 1;
+  int register_write_switch = OFFSET_LAST + 1;
+
+  task automatic case_clear_meets_record();
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] value;
+    logic [31:0] first;
+    logic [31:0] unused;
+    int response;
+    int switches;
+    bit after [OFFSETS];
+    bit expected_only;
+    case_name = "d";
+    old_value = error_value(LATE, 10, 1);
+    new_value = error_value(FIELD, 21, 0);
+
+    // counter write sweep
+    expected_only = 1'b1;
+    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
+      field_error(3, 1);
+      reg_read(COUNT_FIELD, value);
+      if (value == 0)
+        expected_only = 1'b0;
+      timed_trial(1'b1, COUNT_FIELD, 32'h5a5a5a5a, offset, field_command(21, 0), FIELD, unused, response);
+      if (response != OKAY)
+        expected_only = 1'b0;
+      reg_read(COUNT_FIELD, value);
+      if (value !== 32'd0 && value !== 32'd1)
+        expected_only = 1'b0;
+      after[offset - OFFSET_FIRST] = value === 32'd1;
+    end
+    check(expected_only, "COUNT_FIELD write sweep: zero before the clear, a clear not answered OKAY, or a count other than 0 or 1 after it");
+    check_sweep_timing("COUNT_FIELD write sweep");
+    counter_write_switch = switch_offset(after, switches);
+    $display("COUNT_FIELD write sweep, offsets %0d to %0d: %s", OFFSET_FIRST, OFFSET_LAST, outcome_text(after));
+    check(counter_write_switch <= OFFSET_LAST,
+          $sformatf("COUNT_FIELD write sweep: %0d switches from dropped to counted (%s), expected one inside the window",
+                    switches, outcome_text(after)));
+
+    // counter read sweep
+    expected_only = 1'b1;
+    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
+      field_error(3, 1);
+      reg_read(COUNT_FIELD, value);
+      timed_trial(1'b0, COUNT_FIELD, '0, offset, field_command(21, 0), FIELD, first, response);
+      if (response != OKAY || (first !== value && first !== value + 1))
+        expected_only = 1'b0;
+      after[offset - OFFSET_FIRST] = first === value;
+    end
+    check(expected_only, "COUNT_FIELD read sweep: a read that meets the event is neither the count before nor after it");
+    check_sweep_timing("COUNT_FIELD read sweep");
+    counter_read_switch = switch_offset(after, switches);
+    $display("COUNT_FIELD read sweep, offsets %0d to %0d: %s", OFFSET_FIRST, OFFSET_LAST, outcome_text(after));
+    check(counter_read_switch <= OFFSET_LAST,
+          $sformatf("COUNT_FIELD read sweep: %0d switches from counted to not yet counted (%s), expected one inside the window",
+                    switches, outcome_text(after)));
+
+    // register write sweep
+    expected_only = 1'b1;
+    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
+      late_error(10, 1);
+      last_error_read(value, response);
+      if (response != OKAY || value !== old_value)
+        expected_only = 1'b0;
+      timed_trial(1'b1, LAST_ERROR, 32'hffffffff, offset, field_command(21, 0), FIELD, unused, response);
+      if (response != OKAY)
+        expected_only = 1'b0;
+      last_error_read(value, response);
+      if (response != OKAY || (value !== 32'h0 && value !== new_value))
+        expected_only = 1'b0;
+      after[offset - OFFSET_FIRST] = value === new_value;
+    end
+    check(expected_only,
+          $sformatf("LAST_ERROR write sweep: not 0x%08h before the clear, not 0 or 0x%08h after it, or an access not answered OKAY",
+                    old_value, new_value));
+    check_sweep_timing("LAST_ERROR write sweep");
+    register_write_switch = switch_offset(after, switches);
+    $display("LAST_ERROR write sweep, offsets %0d to %0d: %s", OFFSET_FIRST, OFFSET_LAST, outcome_text(after));
+    check(register_write_switch <= OFFSET_LAST,
+          $sformatf("LAST_ERROR write sweep: %0d switches from cleared to kept (%s), expected one inside the window",
+                    switches, outcome_text(after)));
+    $display("LAST_ERROR keeps the record from offset %0d, COUNT_FIELD counts it from offset %0d",
+             register_write_switch, counter_write_switch);
+    check(counter_write_switch <= OFFSET_LAST && register_write_switch == counter_write_switch + KEPT_AFTER_COUNTED,
+          $sformatf("LAST_ERROR keeps the record from offset %0d, expected %0d (COUNT_FIELD counts from offset %0d)",
+                    register_write_switch, counter_write_switch + KEPT_AFTER_COUNTED, counter_write_switch));
+  endtask
+
+  // A read swept against an error record. Early records are in the value
+  // read, late ones not, and a read after it sees the record in every trial.
+  task automatic case_read_meets_record();
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] value;
+    logic [31:0] first;
+    int response;
+    int register_read_switch;
+    int switches;
+    bit old_seen [OFFSETS];
+    bit preloaded;
+    bit whole;
+    bit kept;
+    case_name = "e";
+    old_value = error_value(LATE, 10, 1);
+    new_value = error_value(FIELD, 21, 0);
+    preloaded = 1'b1;
+    whole = 1'b1;
+    kept = 1'b1;
+    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
+      late_error(10, 1);
+      last_error_read(value, response);
+      if (response != OKAY || value !== old_value)
+        preloaded = 1'b0;
+      timed_trial(1'b0, LAST_ERROR, '0, offset, field_command(21, 0), FIELD, first, response);
+      if (response != OKAY || (first !== old_value && first !== new_value)) begin
+        whole = 1'b0;
+        $display("LAST_ERROR read sweep offset %0d: reads 0x%08h (%s)", offset, first, response_name(response));
+      end
+      last_error_read(value, response);
+      if (response != OKAY || value !== new_value)
+        kept = 1'b0;
+      old_seen[offset - OFFSET_FIRST] = first === old_value;
+    end
+    check(preloaded, $sformatf("LAST_ERROR not 0x%08h before a trial", old_value));
+    check(whole, $sformatf("a read that meets the record returns neither 0x%08h nor 0x%08h", old_value, new_value));
+    check(kept, $sformatf("a later read does not keep 0x%08h", new_value));
+    check_sweep_timing("LAST_ERROR read sweep");
+    register_read_switch = switch_offset(old_seen, switches);
+    $display("LAST_ERROR read sweep, offsets %0d to %0d: %s", OFFSET_FIRST, OFFSET_LAST, outcome_text(old_seen));
+    check(register_read_switch <= OFFSET_LAST,
+          $sformatf("LAST_ERROR read sweep: %0d switches from new to old value (%s), expected one inside the window",
+                    switches, outcome_text(old_seen)));
+
+    // Cross-check of the meeting rule. With the read taken a fixed number of
+    // core cycles after the write takes effect, alike for both registers, and
+    // a counter read that leaves out an event of its own cycle as LAST_ERROR
+    // does, the read sweeps give the distance between the two writes' cycles.
+    // A LAST_ERROR that dropped the record at the meeting would switch one
+    // offset later than this predicts.
+    case_name = "d";
+    $display("reads leave out the record from offset %0d (LAST_ERROR) and %0d (COUNT_FIELD)",
+             register_read_switch, counter_read_switch);
+    check(register_write_switch == counter_write_switch + register_read_switch - counter_read_switch - 1,
+          $sformatf("LAST_ERROR keeps the record from offset %0d, the read sweeps predict %0d", register_write_switch,
+                    counter_write_switch + register_read_switch - counter_read_switch - 1));
+  endtask
+
+  // rst_n rises at a planned point 1 ns before an hclk edge, clear of the clk
+  // edges, so that the access after it starts in the first hclk cycle after
+  // the rise. Returns the time of that hclk edge.
+  task automatic release_core_reset(input longint earliest_ps, input longint match_ps, output longint edge_ps);
+    longint rise_ps;
+    longint gap;
+    longint match_gap;
+    longint drift;
+    bit found;
+    found = 1'b0;
+    match_gap = match_ps > 0 ? clk_phase_ps(match_ps) : 0;
+    for (int j = 1; j < 50000 && !found; j++) begin
+      edge_ps = hclk_edge_ps + longint'(j) * hclk_period_ps;
+      rise_ps = edge_ps - 1000;
+      if (rise_ps < earliest_ps)
+        continue;
+      gap = clk_phase_ps(rise_ps);
+      if (gap < 150 || gap > clk_period_ps - 150)
+        continue;
+      // Match the clk phase of an earlier release, within 40 ps, so that
+      // both releases meet the clk edges in the same order.
+      if (match_ps > 0) begin
+        drift = gap > match_gap ? gap - match_gap : match_gap - gap;
+        if (drift > 40 || (rise_ps - match_ps) % hclk_period_ps != 0)
+          continue;
+      end
+      found = 1'b1;
+    end
+    if (!found)
+      fail("no point found to release rst_n");
+    #((rise_ps - now_ps()) / 1000.0);
+    rst_n = 1'b1;
+    wait_hclk_edge(edge_ps);
+  endtask
+
+  // A core reset in the middle of traffic. The first access after rst_n
+  // rises is judged against STATUS, read at the same point after a second,
+  // quiet core reset released at the same phase of both clocks.
+  task automatic case_core_reset();
+    logic [31:0] value;
+    logic [31:0] status;
+    int response;
+    int first_response;
+    logic [31:0] first_value;
+    int waits;
+    int symbol_number;
+    int records_before;
+    longint first_edge_ps;
+    longint probe_edge_ps;
+    case_name = "f";
+
+    // an error record out, passes running, more errors behind them
+    symbol_number = new_symbol();
+    records_before = u_results.records.size();
+    @(negedge clk);
+    queue_rejected(field_command(7, 0), FIELD);
+    for (int i = 0; i < 4; i++)
+      queue_measurement(long_command(12 + i, i % 2, symbol_number, 1'b1, 3 * i));
+    queue_rejected(field_command(9, 1), FIELD);
+    queue_rejected(field_command(11, 0), FIELD);
+    queue_symbol(symbol_number, 0);
+    wait_records(records_before + 2, 8000);
+
+    @(posedge clk);
+    #(period_ns * 0.3) rst_n = 1'b0;
+    fork
+      begin
+        repeat (3) @(posedge clk);
+        @(negedge clk);
+        u_source.clear();
+        u_source.restart();
+        u_results.flush();
+      end
+      begin
+        wait_core_status(1'b1);
+        @(posedge hclk);
+        access(1'b0, LAST_ERROR, '0, value, response, waits);
+        check(response == ERROR, $sformatf("read of LAST_ERROR in core reset answered %s", response_name(response)));
+        @(posedge hclk);
+        access(1'b1, LAST_ERROR, 32'hffffffff, value, response, waits);
+        check(response == ERROR, $sformatf("write to LAST_ERROR in core reset answered %s", response_name(response)));
+      end
+    join
+    u_model.reset_core();
+    repeat (CORE_RESET_CYCLES) @(posedge clk);
+    @(negedge clk);
+    release_core_reset(now_ps(), 0, first_edge_ps);
+    access(1'b0, LAST_ERROR, '0, first_value, first_response, waits);
+    $display("core reset: LAST_ERROR read in the first hclk cycle after rst_n rises answered %s",
+             response_name(first_response));
+    wait_core_status(1'b0);
+    last_error_check(32'h0, "after the core reset");
+
+    // the same release, quiet, with STATUS read in its first cycle
+    @(posedge clk);
+    #(period_ns * 0.3) rst_n = 1'b0;
+    repeat (FABRIC_RESET_CYCLES + 2) @(posedge hclk);
+    repeat (CORE_RESET_CYCLES) @(posedge clk);
+    @(negedge clk);
+    release_core_reset(now_ps(), first_edge_ps - 1000, probe_edge_ps);
+    access(1'b0, STATUS, '0, status, response, waits);
+    if (response != OKAY)
+      fail($sformatf("STATUS read after rst_n answered %s", response_name(response)));
+    $display("core reset: STATUS reads 0x%08h in the first hclk cycle after rst_n rises", status);
+    if (status[0] === 1'b1)
+      check(first_response == ERROR,
+            $sformatf("access in the first hclk cycle after rst_n, with STATUS showing the core in reset, answered %s (0x%08h)",
+                      response_name(first_response), first_value));
+    else
+      check(first_response == OKAY && first_value === 32'h0,
+            $sformatf("access in the first hclk cycle after rst_n, with STATUS showing the core out of reset, answered %s with 0x%08h",
+                      response_name(first_response), first_value));
+    wait_core_status(1'b0);
+
+    // errors load again
+    dropped_beats();
+    last_error_check(32'h0, "after the core resets and dropped beats");
+    late_error(17, 1);
+    last_error_check(error_value(LATE, 17, 1), "late command after the core reset");
+    symbol_error(14, 0);
+    last_error_check(error_value(SYMBOL, 14, 0), "bad symbol after the core reset");
+  endtask
+
+  // A fabric reset in the middle of traffic, with a LAST_ERROR read in flight
+  // as it falls. A second pulse meets a bad-field record, which the core still
+  // takes while hresetn is low.
+  task automatic case_fabric_reset();
+    logic [31:0] value;
+    logic [31:0] unused;
+    int response;
+    int waits;
+    int symbol_number;
+    int records_before;
+    case_name = "g";
+
+    symbol_error(6, 1);
+    last_error_check(error_value(SYMBOL, 6, 1), "before the fabric reset");
+    symbol_number = new_symbol();
+    @(negedge clk);
+    for (int i = 0; i < 4; i++)
+      queue_measurement(long_command(20 + i, i % 2, symbol_number, 1'b1, -2 * i));
+    queue_symbol(symbol_number, 1);
+    wait_records(u_results.records.size() + 1, 8000);
+
+    @(posedge hclk);
+    fork
+      u_ahb.transfer(1'b0, LAST_ERROR, '0, WORD, 1'b1, unused, response);
+      begin
+        repeat (3) @(posedge hclk);
+        #(DRIVE_DELAY) hresetn = 1'b0;
+        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
+        #(DRIVE_DELAY) hresetn = 1'b1;
+      end
+    join
+    access(1'b0, LAST_ERROR, '0, value, response, waits);
+    check(response == OKAY && value === error_value(SYMBOL, 6, 1),
+          $sformatf("first access after hresetn: LAST_ERROR reads 0x%08h (%s), expected 0x%08h", value,
+                    response_name(response), error_value(SYMBOL, 6, 1)));
+    wait_traffic(20000);
+    last_error_check(error_value(SYMBOL, 6, 1), "after the passes across the fabric reset");
+
+    // a record issued while hresetn is low
+    @(posedge hclk);
+    #(DRIVE_DELAY) hresetn = 1'b0;
+    records_before = u_results.records.size();
+    @(negedge clk);
+    queue_rejected(field_command(27, 0), FIELD);
+    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
+    wait_records(records_before + 1, 400);
+    @(posedge hclk);
+    #(DRIVE_DELAY) hresetn = 1'b1;
+    access(1'b0, LAST_ERROR, '0, value, response, waits);
+    check(response == OKAY && value === error_value(FIELD, 27, 0),
+          $sformatf("record issued while hresetn is low: LAST_ERROR reads 0x%08h (%s), expected 0x%08h", value,
+                    response_name(response), error_value(FIELD, 27, 0)));
+    wait_traffic(4000);
+    late_error(1, 1);
+    last_error_check(error_value(LATE, 1, 1), "late command after the fabric resets");
+  endtask
+
+  initial begin
+    string failed;
+    u_model.reset_core();
+    power_up();
+    dropped_beats();
+
+    case_after_reset();
+    case_codes();
+    case_clear();
+    case_clear_meets_record();
+    case_read_meets_record();
+    case_core_reset();
+    case_fabric_reset();
+
+    $display("last error: %0d checks passed, %0d failed, in %0d cycles", checks_passed, checks_failed, cycle);
+    if (checks_failed > 0) begin
+      failed = "";
+      foreach (case_failed[name])
+        failed = {failed, failed == "" ? "" : " ", name};
+      $display("BENCH FAIL cases failed: %s", failed);
+      $error("cases failed: %s", failed);
+      $finish;
+    end
+    $display("FIGURE last_error_cases %0d", checks_passed);
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
+
+// Simulation time in ps for the edge planning. Verilator gives $realtime
+// only to whole units of the calling module, so the bench asks here.
+module last_error_time;
+
+  timeunit 1ps;
+  timeprecision 1ps;
+
+  function automatic longint now_ps();
+    return longint'($time);
+  endfunction
+
+endmodule
