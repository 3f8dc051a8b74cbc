// One RE buffer bank: registered SRAM inputs, the SRAM on a gated clock, and a gated output register
module re_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data
);

  // Input registers at the macro pins
  logic chip_enable;
  logic write_select;
  logic [7:0] address;
  logic [127:0] data_in;

  always_ff @(posedge clk) begin
    chip_enable <= write_enable | read_enable;
    write_select <= write_enable;
    address <= write_enable ? write_row : read_row;
    data_in <= write_data;
  end

  // SRAM clock, an edge only at the end of a cycle with the chip enabled
  // chip_enable has no reset. It is unknown only until the core reset has
  // cleared both requests, and the unknown macro clock of those first cycles
  // can spoil only words that have not been written yet.
  logic sram_clk;

  clock_gate u_sram_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  logic [127:0] data_out;

  fakeram_256x128 u_sram (
    .clk(sram_clk),
    .ce_in(chip_enable),
    .we_in(write_select),
    .addr_in(address),
    .wd_in(data_in),
    .rd_out(data_out)
  );

  // Output register, clocked only in the cycle the word leaves the macro
  logic read_done;
  logic gated_clk;

  always_ff @(posedge clk) begin
    read_done <= chip_enable & ~write_select;
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    read_data <= data_out;
  end

endmodule
