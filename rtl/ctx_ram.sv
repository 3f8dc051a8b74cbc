// Context RAM: registered macro inputs, read slots in even cycles, write slots in odd cycles
module ctx_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         read_slot,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b1;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // Input registers at the macro pins
  logic       chip_enable;
  logic       write_select;
  logic [5:0] address;
  logic       request;

  assign request = read_slot ? read_enable : write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= 1'b0;
      write_select <= 1'b0;
    end else begin
      chip_enable <= request;
      write_select <= ~read_slot & write_enable;
    end
  end

  // The address holds between requests, so the macro never sees an unknown one.
  always_ff @(posedge clk) begin
    if (request) begin
      address <= read_slot ? read_address : write_address;
    end
  end

  logic         data_clk;
  logic [255:0] data_in;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(~read_slot & write_enable),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_in <= write_data;
  end

  // SRAM clock, an edge only at the end of a cycle with the chip enabled
  logic sram_clk;

  clock_gate u_sram_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  logic [255:0] data_out;

  fakeram7_64x256 u_sram (
    .clk(sram_clk),
    .ce_in(chip_enable),
    .we_in(write_select),
    .addr_in(address),
    .wd_in(data_in),
    .rd_out(data_out)
  );

  // Output register, clocked only in the cycle the word leaves the macro
  logic read_done;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= chip_enable & ~write_select;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= data_out;
  end

endmodule
