// One delay tap: rotates each cycle's lane sum by the tap phase and accumulates it.
// The tap phase of a cycle is K2 * (2t - 3), taken from the pass walk four cycles ahead of the
// lane sum so the sine and cosine are ready when the sum arrives. The rotated sum is rounded by
// 13 bits and added into a 28-bit accumulator that restarts on the first cycle of a pass, and the
// total of the last cycle is handed to the output register, which holds it until the next pass ends.
module tap_rotator #(
  parameter int TAP = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // four cycles ahead of the lane sum
  input  logic                                 valid,
  input  logic                                 first,
  input  logic                                 last,
  input  logic [13:0]                          centre,

  input  logic signed [srs_pkg::SUM_WIDTH-1:0] sum_re,
  input  logic signed [srs_pkg::SUM_WIDTH-1:0] sum_im,

  // seven cycles after valid
  output srs_pkg::tap_t                        tap
);

  localparam int SUM_WIDTH = srs_pkg::SUM_WIDTH;
  localparam int TAP_WIDTH = srs_pkg::TAP_WIDTH;
  localparam int PRODUCT_WIDTH = SUM_WIDTH + 12;
  localparam int BUSY_CYCLES = 6;
  localparam int OFFSET = 2 * TAP - 3;

  // Clock gate, open from the tap phase until the accumulation
  logic [2:0] busy;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (valid) begin
      busy <= 3'(BUSY_CYCLES);
    end else if (busy != 0) begin
      busy <= busy - 3'd1;
    end
  end

  assign gate_enable = valid | (busy != 0);

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Tap phase
  logic [15:0] phase;

  always_ff @(posedge gated_clk) begin
    phase <= 16'($signed({2'b00, centre}) * OFFSET);
  end

  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  sine_table u_trig (
    .clk(gated_clk),
    .phase(phase),
    .sine(sine),
    .cosine(cosine)
  );

  // Pass flags alongside the data
  logic [BUSY_CYCLES-1:0] first_delay;
  logic [BUSY_CYCLES-1:0] last_delay;

  always_ff @(posedge gated_clk) begin
    first_delay <= {first_delay[BUSY_CYCLES-2:0], first};
    last_delay <= {last_delay[BUSY_CYCLES-2:0], last};
  end

  // Rotation
  logic [PRODUCT_WIDTH-1:0] real_sum;
  logic [PRODUCT_WIDTH-1:0] real_carry;
  logic [PRODUCT_WIDTH-1:0] imag_sum;
  logic [PRODUCT_WIDTH-1:0] imag_carry;
  logic [PRODUCT_WIDTH-1:0] real_sum_q;
  logic [PRODUCT_WIDTH-1:0] real_carry_q;
  logic [PRODUCT_WIDTH-1:0] imag_sum_q;
  logic [PRODUCT_WIDTH-1:0] imag_carry_q;

  complex_rotate #(.WIDTH(SUM_WIDTH)) u_rotate (
    .x(sum_re),
    .y(sum_im),
    .cosine(cosine),
    .sine(sine),
    .real_sum(real_sum),
    .real_carry(real_carry),
    .imag_sum(imag_sum),
    .imag_carry(imag_carry)
  );

  always_ff @(posedge gated_clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // Final adder and rounding by 13 bits
  logic [PRODUCT_WIDTH-1:0] real_total;
  logic [PRODUCT_WIDTH-1:0] imag_total;
  logic signed [PRODUCT_WIDTH-14:0] real_rounded;
  logic signed [PRODUCT_WIDTH-14:0] imag_rounded;

  assign real_total = real_sum_q + real_carry_q + PRODUCT_WIDTH'(4096);
  assign imag_total = imag_sum_q + imag_carry_q + PRODUCT_WIDTH'(4096);

  always_ff @(posedge gated_clk) begin
    real_rounded <= real_total[PRODUCT_WIDTH-1:13];
    imag_rounded <= imag_total[PRODUCT_WIDTH-1:13];
  end

  // Accumulation and hand-off
  logic signed [TAP_WIDTH-1:0] real_accumulator;
  logic signed [TAP_WIDTH-1:0] imag_accumulator;
  logic signed [TAP_WIDTH-1:0] real_next;
  logic signed [TAP_WIDTH-1:0] imag_next;

  assign real_next = (first_delay[BUSY_CYCLES-1] ? '0 : real_accumulator) + TAP_WIDTH'(real_rounded);
  assign imag_next = (first_delay[BUSY_CYCLES-1] ? '0 : imag_accumulator) + TAP_WIDTH'(imag_rounded);

  always_ff @(posedge gated_clk) begin
    real_accumulator <= real_next;
    imag_accumulator <= imag_next;
    if (last_delay[BUSY_CYCLES-1]) begin
      tap.re <= real_next;
      tap.im <= imag_next;
    end
  end

endmodule
