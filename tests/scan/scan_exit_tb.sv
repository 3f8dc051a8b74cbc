// Scan mode left and entered close to a release of rst_n, seen at the ready and valid ports
module scan_exit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 0.941;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 10;
  localparam int LAST_EDGE = 3;
  localparam int MESSAGE_LIMIT = 10;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(PERIOD / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_mode = 1'b0;
  logic re_tready;
  logic cmd_ready;
  logic res_tvalid;

  srs_tracker dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_re_tdata(128'd0),
    .s_axis_re_tuser(8'd0),
    .s_axis_re_tvalid(1'b0),
    .s_axis_re_tlast(1'b0),
    .s_axis_re_tready(re_tready),
    .cmd_data(64'd0),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .m_axis_res_tdata(),
    .m_axis_res_tvalid(res_tvalid),
    .m_axis_res_tlast(),
    .m_axis_res_tready(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'd0),
    .scan_out()
  );

  // Core reset as the specification gives it
  // In functional mode the core is in reset from the second edge after rst_n
  // falls until the second edge after it rises, and in scan mode it follows
  // rst_n. The readies are registers forced low by that reset, so at idle
  // they are 1 exactly when the core is out of reset now and was out of reset
  // in the cycle that the last edge ended.
  logic stage1 = 1'b0;
  logic stage2 = 1'b0;
  bit cleared_at_edge = 1'b1;

  function automatic bit core_in_reset();
    return scan_mode ? !rst_n : !stage2;
  endfunction

  always @(posedge clk) begin
    cleared_at_edge = core_in_reset();
    stage2 = stage1;
    stage1 = rst_n;
  end

  int failures = 0;
  int checks = 0;
  bit checking = 1'b0;

  // No command is ever sent, so a result valid at any time is a fault.
  always @(res_tvalid)
    if (checking && res_tvalid !== 1'b0) begin
      failures++;
      $error("m_axis_res_tvalid is %b at %0.3f ns with no command sent", res_tvalid, $realtime);
    end

  task automatic expect_ports(string where);
    logic level;
    level = !core_in_reset() && !cleared_at_edge;
    checks++;
    if (re_tready !== level || cmd_ready !== level || res_tvalid !== 1'b0) begin
      failures++;
      if (failures <= MESSAGE_LIMIT)
        $error("%s, %0.3f ns: s_axis_re_tready %b cmd_ready %b m_axis_res_tvalid %b, expected %b %b 0",
               where, $realtime, re_tready, cmd_ready, res_tvalid, level, level);
    end
  endtask

  // a point in the cycle after the next rising edge
  task automatic next_cycle(real phase);
    @(posedge clk);
    #(PERIOD * phase);
  endtask

  // cycles checked in their middle
  task automatic idle(int cycles, string where);
    repeat (cycles) begin
      next_cycle(0.5);
      expect_ports(where);
    end
  endtask

  task automatic set_scan_mode(logic level, string where);
    scan_mode = level;
    #(PERIOD * 0.1);
    expect_ports(where);
  endtask

  task automatic set_reset(logic level, string where);
    rst_n = level;
    #(PERIOD * 0.1);
    expect_ports(where);
  endtask

  // A reset in the mode given, released 0.3 of a period after an edge, then
  // the other mode set 0.3 of a period into the given cycle after the release.
  // Cycle 0 is the release's own, where the change comes 0.3 of a period after
  // the release.
  task automatic change_after_release(logic mode, int edge_number);
    string where;
    where = $sformatf("%s reset, %s in cycle %0d after the release", mode ? "scan" : "functional",
                      mode ? "scan mode left" : "scan mode entered", edge_number);
    set_scan_mode(mode, {where, ", mode set"});
    idle(IDLE_CYCLES, {where, ", idle before"});
    next_cycle(0.3);
    set_reset(1'b0, {where, ", rst_n low"});
    idle(CORE_RESET_CYCLES, {where, ", rst_n held low"});
    next_cycle(0.3);
    set_reset(1'b1, {where, ", release"});
    if (edge_number == 0) begin
      #(PERIOD * 0.2);
    end else begin
      idle(edge_number - 1, {where, ", after the release"});
      next_cycle(0.3);
    end
    set_scan_mode(!mode, {where, ", same cycle"});
    idle(IDLE_CYCLES, {where, ", after the change"});
  endtask

  initial begin
    // functional power-up
    repeat (12) @(posedge clk);
    checking = 1'b1;
    @(posedge hclk);
    #0.2 hresetn = 1'b1;
    next_cycle(0.4);
    set_reset(1'b1, "power-up release");
    idle(IDLE_CYCLES, "power-up");

    for (int edge_number = 0; edge_number <= LAST_EDGE; edge_number++)
      change_after_release(1'b1, edge_number);
    for (int edge_number = 0; edge_number <= LAST_EDGE; edge_number++)
      change_after_release(1'b0, edge_number);

    $display("scan exit: %0d port checks", checks);
    if (failures == 0)
      $display("SCAN EXIT PASS");
    else
      $error("SCAN EXIT FAIL: %0d failed checks", failures);
    $finish;
  end

endmodule
