// Two-flop synchronizer for one level signal
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // no reset: the chain settles to the source within two cycles
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
