// Simulation model of the 256 x 128 RE buffer macro
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] mem [0:255];
  integer row;

  // An unknown enable, write enable or address may have written anywhere, so the
  // whole array is made unknown rather than a guessed row.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      for (row = 0; row < 256; row = row + 1) begin
        mem[row] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
