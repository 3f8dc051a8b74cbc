// Core reset in scan mode, seen at the ready and valid ports
module scan_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 0.941;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int READY_LIMIT = 20;
  localparam int SYNC_STAGES = 2;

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

  int failures = 0;
  bit checking = 1'b0;

  // No command is ever sent, so a result valid at any time is a fault.
  always @(res_tvalid)
    if (checking && res_tvalid !== 1'b0) begin
      failures++;
      $error("m_axis_res_tvalid is %b at %0.3f ns with no command sent", res_tvalid, $realtime);
    end

  task automatic expect_ports(logic level, string where);
    if (re_tready !== level || cmd_ready !== level || res_tvalid !== 1'b0) begin
      failures++;
      $error("%s: s_axis_re_tready %b cmd_ready %b m_axis_res_tvalid %b, expected %b %b 0",
             where, re_tready, cmd_ready, res_tvalid, level, level);
    end
  endtask

  // a point in the cycle after the next rising edge
  task automatic next_cycle(real phase);
    @(posedge clk);
    #(PERIOD * phase);
  endtask

  // Edges from the release of rst_n (between edges) until both readies are 1,
  // each checked in the middle of the cycle after the edge. The outputs stay 0
  // in the cycle after the core reset ends, which is at the release in scan
  // mode and at the second edge after it otherwise.
  task automatic edges_to_ready(string mode, int minimum, output int edges);
    expect_ports(1'b0, {mode, " release, before the next edge"});
    edges = 0;
    while (edges < READY_LIMIT && !(re_tready === 1'b1 && cmd_ready === 1'b1)) begin
      next_cycle(0.5);
      edges++;
    end
    if (edges == READY_LIMIT) begin
      failures++;
      $error("%s release: readies not back at 1 within %0d edges", mode, READY_LIMIT);
    end
    if (edges < minimum) begin
      failures++;
      $error("%s release: readies at 1 after %0d edges, at least %0d expected", mode, edges, minimum);
    end
    $display("%s release: readies back at 1 after %0d edges", mode, edges);
  endtask

  int functional_edges;
  int functional_again_edges;
  int scan_edges;

  initial begin
    // functional power-up
    repeat (12) @(posedge clk);
    checking = 1'b1;
    @(posedge hclk);
    #0.2 hresetn = 1'b1;
    next_cycle(0.4);
    rst_n = 1'b1;
    #(PERIOD * 0.1);
    edges_to_ready("functional", SYNC_STAGES + 1, functional_edges);
    repeat (20) next_cycle(0.5);
    expect_ports(1'b1, "functional idle");

    // scan mode entered with rst_n high
    next_cycle(0.3);
    scan_mode = 1'b1;
    #(PERIOD * 0.3);
    expect_ports(1'b1, "scan mode entered, same cycle");
    repeat (10) begin
      next_cycle(0.5);
      expect_ports(1'b1, "scan mode idle");
    end

    // rst_n falls in scan mode and must reach the ports at once
    next_cycle(0.3);
    rst_n = 1'b0;
    #(PERIOD * 0.3);
    expect_ports(1'b0, "scan mode, rst_n low, same cycle");
    repeat (CORE_RESET_CYCLES) begin
      next_cycle(0.5);
      expect_ports(1'b0, "scan mode, rst_n held low");
    end

    // release in scan mode
    rst_n = 1'b1;
    #(PERIOD * 0.1);
    edges_to_ready("scan", 1, scan_edges);

    // functional reset again, which must wait for the synchronizer
    repeat (10) next_cycle(0.5);
    scan_mode = 1'b0;
    #(PERIOD * 0.1);
    expect_ports(1'b1, "scan mode left");
    next_cycle(0.3);
    rst_n = 1'b0;
    #(PERIOD * 0.3);
    expect_ports(1'b1, "functional, rst_n low, same cycle");
    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES; edge_count++) begin
      next_cycle(0.5);
      expect_ports(edge_count < SYNC_STAGES ? 1'b1 : 1'b0,
                   $sformatf("functional, rst_n low, %0d edges on", edge_count));
    end
    rst_n = 1'b1;
    #(PERIOD * 0.1);
    edges_to_ready("functional", SYNC_STAGES + 1, functional_again_edges);

    // The bypass must take exactly the synchronizer's stages off the release.
    if (functional_again_edges != functional_edges) begin
      failures++;
      $error("functional releases differ: %0d and %0d edges", functional_edges, functional_again_edges);
    end
    if (scan_edges != functional_edges - SYNC_STAGES) begin
      failures++;
      $error("scan release took %0d edges, %0d expected (functional %0d less %0d synchronizer stages)",
             scan_edges, functional_edges - SYNC_STAGES, functional_edges, SYNC_STAGES);
    end

    if (failures == 0)
      $display("SCAN RESET PASS");
    else
      $error("SCAN RESET FAIL: %0d failed checks", failures);
    $finish;
  end

endmodule
