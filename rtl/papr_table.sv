// Low-PAPR phase code table, 30 rows of 120 bits in registers
module papr_table (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         table_write,
  input  logic [6:0]   table_word,
  input  logic [31:0]  table_data,
  input  logic         table_read,
  input  logic [6:0]   table_read_word,
  output logic [31:0]  table_read_data,

  input  logic [4:0]   group_ahead,
  output logic [119:0] row,
  output logic         row_borrowed
);

  localparam int ROWS = 30;

  // Packed, so that the per-word clocks do not make the table a memory with
  // 120 write clocks, which equivalence provers cannot model.
  logic [ROWS-1:0][119:0] table_row;

  // Rows are not reset: firmware fills the table before the first short sequence.
  // Each 32-bit word is clocked only by a write to it.
  for (genvar u = 0; u < ROWS; u++) begin : g_row
    for (genvar w = 0; w < 4; w++) begin : g_word
      localparam int LOW = 32 * w;
      localparam int WIDTH = (w == 3) ? 24 : 32;
      logic word_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(table_write & (table_word == 7'(4 * u + w))),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        table_row[u][LOW +: WIDTH] <= table_data[WIDTH-1:0];
      end
    end
  end

  // One row multiplexer serves both the pass setup and the register read. Its
  // select is a register, loaded with the next head's group, or for one cycle
  // with the row of a register read, while the setup waits.
  logic [4:0] row_select;

  always_ff @(posedge clk) begin
    row_select <= table_read ? table_read_word[6:2] : group_ahead;
    row_borrowed <= table_read;
  end

  always_comb begin
    row = '0;
    for (int u = 0; u < ROWS; u++) begin
      if (row_select == 5'(u)) begin
        row = table_row[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_borrowed) begin
      case (table_read_word[1:0])
        2'd0: table_read_data <= row[31:0];
        2'd1: table_read_data <= row[63:32];
        2'd2: table_read_data <= row[95:64];
        default: table_read_data <= {8'h00, row[119:96]};
      endcase
    end
  end

endmodule
