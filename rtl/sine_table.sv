// Sine and cosine of a 16-bit phase from the 257-entry quarter-wave table
module sine_table (
  input  logic                    clk,
  input  logic [15:0]             phase,
  output logic signed [11:0]      sine,
  output logic signed [11:0]      cosine
);

  localparam real PI = 3.14159265358979323846;

  // Entries past 256 are never addressed and stay zero.
  function automatic logic [511:0][10:0] quarter_wave();
    logic [511:0][10:0] table_entries;
    table_entries = '0;
    for (int j = 0; j <= 256; j++) begin
      table_entries[j] = 11'($rtoi(2047.0 * $sin(2.0 * PI * j / 1024.0) + 0.5));
    end
    return table_entries;
  endfunction

  localparam logic [511:0][10:0] QUARTER = quarter_wave();

  // Table index and mirroring
  logic [15:0] rounded;
  logic [9:0] index;
  logic [8:0] forward;
  logic [8:0] mirrored;
  logic [8:0] sine_address;
  logic [8:0] cosine_address;
  logic sine_negate;
  logic cosine_negate;

  assign rounded = phase + 16'd32;
  assign index = rounded[15:6];
  assign forward = {1'b0, index[7:0]};
  assign mirrored = 9'd256 - forward;

  always_ff @(posedge clk) begin
    sine_address <= index[8] ? mirrored : forward;
    cosine_address <= index[8] ? forward : mirrored;
    sine_negate <= index[9];
    cosine_negate <= index[9] ^ index[8];
  end

  // Lookup
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic sine_negate_late;
  logic cosine_negate_late;

  always_ff @(posedge clk) begin
    sine_magnitude <= QUARTER[sine_address];
    cosine_magnitude <= QUARTER[cosine_address];
    sine_negate_late <= sine_negate;
    cosine_negate_late <= cosine_negate;
  end

  // Sign
  always_ff @(posedge clk) begin
    sine <= sine_negate_late ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine <= cosine_negate_late ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

endmodule
