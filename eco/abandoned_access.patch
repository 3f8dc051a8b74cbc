Abandoned access of version 1.6, a metal-only change of release 1.5

--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -5,7 +5,10 @@
 // them, carry out the access over a few cycles, then raise the acknowledge
 // with the read data held until the request falls. A write to the staging
 // words waits while a context operation is busy, so that the word handed to
-// the update does not change under it.
+// the update does not change under it. A request that falls before its
+// acknowledge was abandoned by an AHB-Lite reset. A write of that access not
+// yet made is dropped and the access ends within a few cycles, so that its
+// acknowledge is gone before the next request can rise.
 module core_regs (
   input  logic         clk,
   input  logic         rst_n,
@@ -106,9 +109,17 @@
     end
   end
 
+  // abandoned access
+  // The write flag counts only while the request is up. A write held on a
+  // busy context operation is then let go as soon as hresetn drops the
+  // request, rather than made when the operation ends.
+  logic write_requested;
+
+  assign write_requested = write & request;
+
   logic staging_blocked;
 
-  assign staging_blocked = write & select_context_data & busy;
+  assign staging_blocked = write_requested & select_context_data & busy;
 
   // A table read asks for the row one cycle ahead, in the decode cycle, and
   // finds the word in the response cycle.
@@ -150,7 +161,7 @@
 
   logic execute_write;
 
-  assign execute_write = (state == EXECUTE) & write & !staging_blocked;
+  assign execute_write = (state == EXECUTE) & write_requested & !staging_blocked;
 
   // loop settings
   always_ff @(posedge clk) begin
@@ -318,7 +329,7 @@
 
   always_ff @(posedge clk) begin
     if (state == RESPOND) begin
-      response_data <= write ? 32'h00000000 : read_value;
+      response_data <= write_requested ? 32'h00000000 : read_value;
     end
   end
 
--- a/tests/fabric_reset/fabric_reset_tb.sv
+++ b/tests/fabric_reset/fabric_reset_tb.sv
@@ -0,0 +1,777 @@
+// First AHB-Lite access after a fabric reset (hresetn), checked at the ports
+module fabric_reset_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // register map
+  localparam logic [11:0] STATUS = 12'h004;
+  localparam logic [11:0] GAIN_DELAY_P = 12'h010;
+  localparam logic [11:0] GAIN_DELAY_I = 12'h014;
+  localparam logic [11:0] GAIN_FREQUENCY = 12'h018;
+  localparam logic [11:0] CONTEXT_COMMAND = 12'h040;
+  localparam logic [11:0] CONTEXT_STATUS = 12'h044;
+  localparam logic [11:0] CONTEXT_DATA = 12'h080;
+  localparam logic [11:0] PAPR_TABLE = 12'h400;
+
+  localparam int SYMBOL_BEATS = 819;
+  localparam int PAPR_WORDS = 120;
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
+  // Wait states allowed to an access after the reset, twice the six hclk
+  // cycles of one register handshake
+  localparam int WAIT_LIMIT = 12;
+
+  // pass on the held context: aggressor 4, antenna 1
+  localparam int HELD_AGGRESSOR = 4;
+  localparam int HELD_ANTENNA = 1;
+  localparam int HELD_CONTEXT = 2 * HELD_AGGRESSOR + HELD_ANTENNA;
+  localparam int PASS_GAP_CYCLES = 40;
+  localparam int HOLD_RESET_OFFSET = 30;
+
+  // written and read back through the staging word, never commanded
+  localparam int SPARE_CONTEXT = 62;
+
+  // hclk cycles into the held write for the swept resets
+  localparam int HOLD_OFFSETS [5] = '{5, 10, 20, 40, 80};
+
+  // clocks
+  real period_ns = 0.941;
+  real hclk_offset_ns = 0.37;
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
+    void'($value$plusargs("hclk_offset_ns=%f", hclk_offset_ns));
+    #(hclk_offset_ns);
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
+  // A failed check is reported and the run goes on, so that one run names
+  // every case that fails. The run then ends in BENCH FAIL.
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
+  // clock edges in ps
+  longint clk_edge_ps = 0;
+  longint hclk_edge_ps = 0;
+  longint hclk_period_ps = 0;
+
+  fabric_reset_time u_time ();
+
+  function automatic longint now_ps();
+    return u_time.now_ps();
+  endfunction
+
+  always @(posedge clk)
+    clk_edge_ps = now_ps();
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
+  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    int response;
+    u_ahb.transfer(1'b1, address, data, WORD, 1'b0, unused, response);
+    if (response != OKAY)
+      fail($sformatf("write of 0x%08h to 0x%03h answered %s", data, address, response_name(response)));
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
+  task automatic wait_context_idle(output logic [31:0] status);
+    int polls;
+    polls = 0;
+    do begin
+      reg_read(CONTEXT_STATUS, status);
+      if (++polls > POLL_LIMIT)
+        fail("CONTEXT_STATUS stayed busy");
+    end while (status[0] !== 1'b0);
+  endtask
+
+  // Values written in the sweeps. Each is new to the run and never zero, so
+  // that a response left over from another access does not pass for it. The
+  // odd step keeps 256 values in a row distinct in the 8-bit GAIN_FREQUENCY.
+  int value_serial = 0;
+
+  function automatic logic [31:0] fresh_value(logic [31:0] mask);
+    logic [31:0] value;
+    do begin
+      value_serial++;
+      value = (32'(value_serial) * 32'h0000a7b5 + 32'h00003c1d) & mask;
+    end while (value == 0);
+    return value;
+  endfunction
+
+  function automatic logic [31:0] register_mask(logic [11:0] address);
+    return address == GAIN_FREQUENCY ? 32'h000000ff : 32'h0000ffff;
+  endfunction
+
+  function automatic string register_name(logic [11:0] address);
+    case (address)
+      GAIN_DELAY_P: return "GAIN_DELAY_P";
+      GAIN_DELAY_I: return "GAIN_DELAY_I";
+      GAIN_FREQUENCY: return "GAIN_FREQUENCY";
+      CONTEXT_DATA: return "CONTEXT_DATA 0";
+      default: return $sformatf("0x%03h", address);
+    endcase
+  endfunction
+
+  // Resets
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
+  endtask
+
+  // both resets again, with the ports idle
+  task automatic reset_both();
+    @(posedge hclk);
+    #(DRIVE_DELAY) hresetn = 1'b0;
+    @(posedge clk);
+    #(period_ns * 0.3) rst_n = 1'b0;
+    repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
+    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
+    #(DRIVE_DELAY) hresetn = 1'b1;
+    u_model.reset_core();
+    @(posedge clk);
+    #(period_ns * 0.4) rst_n = 1'b1;
+    wait_core_status(1'b0);
+  endtask
+
+  // The passes of this bench are over 1,632 REs and never read the table,
+  // so a pattern stands in for the TS 38.211 codes.
+  task automatic write_papr_table();
+    logic [31:0] value;
+    for (int i = 0; i < PAPR_WORDS; i++) begin
+      value = 32'(i) * 32'h9e3779b1 ^ 32'h5bd1e995;
+      if (i % 4 == 3)
+        value &= 32'h00ffffff;
+      reg_write(PAPR_TABLE + 12'(4 * i), value);
+    end
+  endtask
+
+  // Fabric reset beside an access. The access starts its address phase at
+  // an hclk edge and triggers the pulse there. hresetn then falls just after
+  // the edge that ends cycle reset_offset of the access (cycle 0 is the
+  // address phase), stays low for exactly four hclk edges and rises just
+  // after the fourth, as a reset controller drives it.
+  event fabric_reset_start;
+  int reset_offset = 0;
+  bit reset_done = 1'b0;
+  logic readyout_at_reset = 1'b1;
+  longint release_ps = 0;
+
+  always @(fabric_reset_start) begin
+    repeat (reset_offset) @(posedge hclk);
+    #(DRIVE_DELAY);
+    readyout_at_reset = ahb_hreadyout;
+    hresetn = 1'b0;
+    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
+    #(DRIVE_DELAY) hresetn = 1'b1;
+    release_ps = now_ps();
+    reset_done = 1'b1;
+  end
+
+  longint start_phase_ps = 0;
+
+  // Returns at the release, so that the next access has its address phase in
+  // the first hclk cycle with hresetn high
+  task automatic access_across_reset(input logic write, input logic [11:0] address, input logic [31:0] wdata,
+                                     input int offset, output logic [31:0] rdata, output int response,
+                                     output int waits);
+    @(posedge hclk);
+    start_phase_ps = now_ps() - clk_edge_ps;
+    reset_offset = offset;
+    reset_done = 1'b0;
+    -> fabric_reset_start;
+    access(write, address, wdata, rdata, response, waits);
+    wait (reset_done);
+    if (now_ps() != release_ps)
+      fail("access after the fabric reset not started at the release");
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
+  function automatic void queue_measurement(logic [63:0] command);
+    logic [127:0] record;
+    u_source.add_command(command);
+    record = u_model.measure(command);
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
+  // Each antenna drops its beats until its first tlast after rst_n
+  task automatic synchronize_capture();
+    int symbol_number;
+    symbol_number = new_symbol();
+    @(negedge clk);
+    queue_antenna(symbol_number, 0, 1);
+    queue_antenna(symbol_number, 1, 1);
+    wait_traffic(4000);
+  endtask
+
+  // A 544-cycle pass (comb 2 over 272 resource blocks at three lanes) on the
+  // held context. Returns PASS_GAP_CYCLES clk cycles after the last beat.
+  task automatic start_long_pass(input bit restart);
+    int symbol_number;
+    int waited;
+    symbol_number = new_symbol();
+    @(negedge clk);
+    queue_measurement(u_model.make_command(HELD_AGGRESSOR, HELD_ANTENNA, symbol_number, 0, 0, 0, 272, 4, 0, 0,
+                                           restart, 1'b0, 0));
+    queue_antenna(symbol_number, 0, SYMBOL_BEATS);
+    queue_antenna(symbol_number, 1, SYMBOL_BEATS);
+    waited = 0;
+    do begin
+      @(negedge clk);
+      if (++waited > 8000)
+        fail("symbol of the long pass not taken");
+    end while (!u_source.idle());
+    repeat (PASS_GAP_CYCLES) @(posedge clk);
+  endtask
+
+  // Starts a read operation on the held context and checks that the pass
+  // keeps it busy
+  task automatic start_held_operation();
+    logic [31:0] value;
+    int response;
+    int waits;
+    @(posedge hclk);
+    access(1'b1, CONTEXT_COMMAND, 32'(HELD_CONTEXT), value, response, waits);
+    check(response == OKAY, $sformatf("read operation on context %0d answered %s", HELD_CONTEXT,
+                                      response_name(response)));
+    @(posedge hclk);
+    access(1'b0, CONTEXT_STATUS, '0, value, response, waits);
+    check(response == OKAY && value[0] === 1'b1,
+          $sformatf("CONTEXT_STATUS reads 0x%08h (%s) during the pass, expected busy", value,
+                    response_name(response)));
+  endtask
+
+  // CONTEXT_DATA 0 reads the snapshot, so the staging word is seen through a
+  // write and a read operation on the spare context
+  task automatic read_staging_word(output logic [31:0] word);
+    logic [31:0] status;
+    reg_write(CONTEXT_COMMAND, 32'h100 | 32'(SPARE_CONTEXT));
+    wait_context_idle(status);
+    reg_write(CONTEXT_COMMAND, 32'(SPARE_CONTEXT));
+    wait_context_idle(status);
+    if (status[1] !== 1'b1)
+      fail($sformatf("read of context %0d not valid after its write", SPARE_CONTEXT));
+    reg_read(CONTEXT_DATA, word);
+  endtask
+
+  // Held write across the reset
+
+  task automatic case_held_write(input bit read_variant);
+    logic [31:0] value;
+    logic [31:0] status;
+    int response;
+    int waits;
+    int first_waits;
+    string waits_text;
+    case_name = read_variant ? "held_write_read" : "held_write_write";
+
+    write_papr_table();
+    reg_write(GAIN_DELAY_I, 32'h2222);
+    synchronize_capture();
+    start_long_pass(1'b0);
+    start_held_operation();
+
+    access_across_reset(1'b1, CONTEXT_DATA, 32'h12345678, HOLD_RESET_OFFSET, value, response, waits);
+    check(response == ABANDONED && readyout_at_reset === 1'b0,
+          $sformatf("CONTEXT_DATA 0 write %s, ahb_hreadyout %b when hresetn fell %0d cycles into it, expected held",
+                    response_name(response), readyout_at_reset, HOLD_RESET_OFFSET));
+
+    if (!read_variant) begin
+      access(1'b1, GAIN_DELAY_P, 32'h4321, value, response, first_waits);
+      check(response == OKAY, $sformatf("first write after hresetn, GAIN_DELAY_P = 0x4321, answered %s",
+                                        response_name(response)));
+      waits_text = $sformatf("%0d", first_waits);
+      for (int i = 0; i < 3; i++) begin
+        access(1'b0, GAIN_DELAY_P, '0, value, response, waits);
+        waits_text = {waits_text, $sformatf(" %0d", waits)};
+        check(response == OKAY && value === 32'h4321,
+              $sformatf("read %0d of GAIN_DELAY_P after the reset: 0x%08h (%s), expected 0x00004321", i + 1, value,
+                        response_name(response)));
+      end
+    end else begin
+      for (int i = 0; i < 2; i++) begin
+        access(1'b0, GAIN_DELAY_I, '0, value, response, waits);
+        if (i == 0) begin
+          first_waits = waits;
+          waits_text = $sformatf("%0d", waits);
+        end else begin
+          waits_text = {waits_text, $sformatf(" %0d", waits)};
+        end
+        check(response == OKAY && value === 32'h2222,
+              $sformatf("read %0d of GAIN_DELAY_I after the reset: 0x%08h (%s), expected 0x00002222", i + 1, value,
+                        response_name(response)));
+      end
+    end
+    $display("%s: first access after hresetn took %0d wait states (each access: %s)", case_name, first_waits,
+             waits_text);
+    check(first_waits <= WAIT_LIMIT,
+          $sformatf("first access after hresetn took %0d wait states, limit %0d", first_waits, WAIT_LIMIT));
+
+    wait_context_idle(status);
+    wait_traffic(20000);
+  endtask
+
+  // Reset swept over an access
+  // Every trial ends with check accesses from the first hclk cycle after the
+  // release: a fresh value written to another gain and read back, then a
+  // read of a register whose value is known. The swept register is read last.
+
+  int trial_count = 0;
+  int check_waits_most = 0;
+
+  task automatic checks_after_reset(input logic [11:0] check_address, input logic [11:0] known_address,
+                                    input logic [31:0] known_value, input string trial);
+    logic [31:0] written;
+    logic [31:0] value;
+    int response;
+    int waits [3];
+
+    written = fresh_value(register_mask(check_address));
+    access(1'b1, check_address, written, value, response, waits[0]);
+    check(response == OKAY && waits[0] <= WAIT_LIMIT,
+          $sformatf("%s: first write after hresetn, %s = 0x%08h, answered %s after %0d wait states", trial,
+                    register_name(check_address), written, response_name(response), waits[0]));
+    access(1'b0, check_address, '0, value, response, waits[1]);
+    check(response == OKAY && waits[1] <= WAIT_LIMIT && value === written,
+          $sformatf("%s: %s reads 0x%08h (%s, %0d wait states) after the reset, expected 0x%08h", trial,
+                    register_name(check_address), value, response_name(response), waits[1], written));
+    access(1'b0, known_address, '0, value, response, waits[2]);
+    check(response == OKAY && waits[2] <= WAIT_LIMIT && value === known_value,
+          $sformatf("%s: %s reads 0x%08h (%s, %0d wait states) after the reset, expected 0x%08h", trial,
+                    register_name(known_address), value, response_name(response), waits[2], known_value));
+    for (int i = 0; i < 3; i++)
+      if (waits[i] > check_waits_most)
+        check_waits_most = waits[i];
+    $display("%s: checks after the reset took %0d %0d %0d wait states", trial, waits[0], waits[1], waits[2]);
+  endtask
+
+  // One access swept against a fabric reset over every cycle it takes
+  task automatic case_sweep(input string name, input logic write, input logic [11:0] address,
+                            input logic [11:0] check_address, input logic [11:0] known_address);
+    logic [31:0] value;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] known_value;
+    int response;
+    int waits;
+    int normal_waits;
+    int last_offset;
+    string trial;
+    string outcome;
+    case_name = name;
+
+    // Undisturbed length, the longest of several tries. The handshake can
+    // take one cycle more or less with the phase of clk to hclk.
+    normal_waits = 0;
+    for (int i = 0; i < 8; i++) begin
+      @(posedge hclk);
+      access(write, address, fresh_value(register_mask(address)), value, response, waits);
+      if (response != OKAY)
+        fail($sformatf("%s without a reset answered %s", register_name(address), response_name(response)));
+      if (waits > normal_waits)
+        normal_waits = waits;
+    end
+    last_offset = normal_waits + 1 + 2;
+    $display("%s: %s %s completes with %0d wait states, in cycle %0d; reset swept from cycle 0 to %0d", name,
+             write ? "write to" : "read of", register_name(address), normal_waits, normal_waits + 1, last_offset);
+
+    check_waits_most = 0;
+    for (int offset = 0; offset <= last_offset; offset++) begin
+      trial = $sformatf("%s offset %0d", name, offset);
+      trial_count++;
+      old_value = fresh_value(register_mask(address));
+      known_value = fresh_value(register_mask(known_address));
+      reg_write(address, old_value);
+      reg_write(known_address, known_value);
+      new_value = write ? fresh_value(register_mask(address)) : old_value;
+
+      access_across_reset(write, address, new_value, offset, value, response, waits);
+      check(response == ABANDONED || (response == OKAY && (write || value === old_value)),
+            $sformatf("%s: swept %s answered %s with 0x%08h", trial, write ? "write" : "read",
+                      response_name(response), value));
+      checks_after_reset(check_address, known_address, known_value, trial);
+
+      reg_read(address, value);
+      if (write) begin
+        check(value === old_value || value === new_value,
+              $sformatf("%s: %s reads 0x%08h after a write of 0x%08h over 0x%08h met the reset", trial,
+                        register_name(address), value, new_value, old_value));
+        outcome = value === new_value ? "took effect" : value === old_value ? "dropped" : "corrupted";
+      end else begin
+        check(value === old_value, $sformatf("%s: %s reads 0x%08h after a swept read, expected 0x%08h", trial,
+                                             register_name(address), value, old_value));
+        outcome = "read";
+      end
+      $display("%s: swept access %s, %s (started %0d ps after a clk edge)", trial, response_name(response),
+               outcome, start_phase_ps);
+    end
+    $display("%s: check accesses took at most %0d wait states", name, check_waits_most);
+  endtask
+
+  // The held CONTEXT_DATA write, with the reset at a few points of its hold
+  task automatic case_sweep_held();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] old_word;
+    logic [31:0] new_word;
+    logic [31:0] known_value;
+    int response;
+    int waits;
+    string trial;
+    string outcome;
+    case_name = "sweep_held";
+
+    check_waits_most = 0;
+    foreach (HOLD_OFFSETS[i]) begin
+      trial = $sformatf("sweep_held offset %0d", HOLD_OFFSETS[i]);
+      trial_count++;
+      old_word = fresh_value(32'hffffffff);
+      new_word = fresh_value(32'hffffffff);
+      known_value = fresh_value(register_mask(GAIN_DELAY_I));
+      reg_write(CONTEXT_DATA, old_word);
+      reg_write(GAIN_DELAY_I, known_value);
+      start_long_pass(1'b1);
+      start_held_operation();
+
+      access_across_reset(1'b1, CONTEXT_DATA, new_word, HOLD_OFFSETS[i], value, response, waits);
+      check(response == ABANDONED && readyout_at_reset === 1'b0,
+            $sformatf("%s: CONTEXT_DATA 0 write %s, ahb_hreadyout %b when hresetn fell, expected held", trial,
+                      response_name(response), readyout_at_reset));
+      checks_after_reset(GAIN_DELAY_P, GAIN_DELAY_I, known_value, trial);
+
+      wait_context_idle(status);
+      wait_traffic(20000);
+      read_staging_word(value);
+      check(value === old_word || value === new_word,
+            $sformatf("%s: staging word 0 is 0x%08h after an abandoned write of 0x%08h over 0x%08h", trial, value,
+                      new_word, old_word));
+      outcome = value === new_word ? "took effect" : value === old_word ? "dropped" : "corrupted";
+      $display("%s: held write %s", trial, outcome);
+    end
+    $display("sweep_held: check accesses took at most %0d wait states", check_waits_most);
+  endtask
+
+  initial begin
+    string failed;
+    u_model.reset_core();
+    power_up();
+
+    case_held_write(1'b0);
+    reset_both();
+    case_held_write(1'b1);
+
+    reset_both();
+    synchronize_capture();
+    case_sweep("sweep_write_p", 1'b1, GAIN_DELAY_P, GAIN_DELAY_I, GAIN_FREQUENCY);
+    case_sweep("sweep_read_i", 1'b0, GAIN_DELAY_I, GAIN_DELAY_P, GAIN_FREQUENCY);
+    case_sweep("sweep_write_f", 1'b1, GAIN_FREQUENCY, GAIN_DELAY_P, GAIN_DELAY_I);
+    case_sweep_held();
+
+    $display("fabric reset: %0d checks passed, %0d failed, %0d swept trials, in %0d cycles", checks_passed,
+             checks_failed, trial_count, cycle);
+    $display("FIGURE fabric_reset_cases %0d", checks_passed);
+    if (checks_failed > 0) begin
+      failed = "";
+      foreach (case_failed[name])
+        failed = {failed, failed == "" ? "" : " ", name};
+      $display("BENCH FAIL cases failed: %s", failed);
+      $error("cases failed: %s", failed);
+      $finish;
+    end
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
+
+// Simulation time in ps, asked of a module whose unit is the ps
+module fabric_reset_time;
+
+  timeunit 1ps;
+  timeprecision 1ps;
+
+  function automatic longint now_ps();
+    return longint'($time);
+  endfunction
+
+endmodule
