// Reset synchronizer: both edges of rst_n reach the core on clk edges
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync,
  output logic port_rst_n
);

  logic stage1;
  logic stage2;
  logic functional;

  // Assertion is synchronized too, so the reset never reaches a data input
  // or a port's ready or valid between clock edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // scan mode hands the reset to the tester
  // The select is built from kit cells, because a mapped multiplexer may keep
  // a consensus term from rst_n that the scan_mode = 0 case analysis cannot
  // block, which leaves the raw reset timed into the whole core.
  INVx1_ASAP7_75t_L u_select_invert (
    .A(scan_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1(stage2),
    .A2(functional),
    .B1(rst_n),
    .B2(scan_mode),
    .Y(rst_n_sync)
  );

  // A copy of the select drives only the gates of the ready and valid outputs.
  // Tapped from the core reset's buffer tree, those outputs left five buffers
  // deep and gave up to 50 ps of their budget away.
  AO22x1_ASAP7_75t_L u_port_select (
    .A1(stage2),
    .A2(functional),
    .B1(rst_n),
    .B2(scan_mode),
    .Y(port_rst_n)
  );

endmodule
