// Reset synchronizer: both edges of rst_n reach the core on clk edges
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized too, so the reset never reaches a data input
  // or a port's ready or valid between clock edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // scan mode hands the reset to the tester
  assign rst_n_sync = scan_mode ? rst_n : stage2;

endmodule
