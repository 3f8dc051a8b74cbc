// Tap powers, early-late numerator and denominator, and the window sample.
// Operations arrive at most every second cycle, so four squarers take the operands of taps 0
// and 1 in a read slot and those of taps 2 and 3 in the following write slot. The results leave
// two cycles later as |L - E|, L + E, the discriminator flags and the four window samples.
module tap_powers (
  input  logic               clk_every,
  input  logic               clk_even,
  input  logic               clk_odd,
  input  logic signed [15:0] square_real [2],
  input  logic signed [15:0] square_imag [2],
  output logic [33:0]        magnitude,
  output logic [33:0]        denominator,
  output logic               negative,
  output logic               zero_power,
  output logic               clamped,
  output logic [7:0]         window [4]
);

  // Squares, two taps per cycle
  logic [31:0] power_sum [2];
  logic [31:0] power_carry [2];

  for (genvar pair = 0; pair < 2; pair++) begin : g_square
    logic [31:0] re_sum;
    logic [31:0] re_carry;
    logic [31:0] im_sum;
    logic [31:0] im_carry;

    booth_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1)) u_re_square (
      .a(square_real[pair]),
      .b(square_real[pair]),
      .sum(re_sum),
      .carry(re_carry)
    );

    booth_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1)) u_im_square (
      .a(square_imag[pair]),
      .b(square_imag[pair]),
      .sum(im_sum),
      .carry(im_carry)
    );

    // four to two
    logic [31:0] first_sum;
    logic [31:0] first_carry;
    logic [31:0] second_sum;
    logic [31:0] second_carry;

    carry_save_adder #(.WIDTH(32)) u_first (
      .x(re_sum),
      .y(re_carry),
      .z(im_sum),
      .sum(first_sum),
      .carry(first_carry)
    );

    carry_save_adder #(.WIDTH(32)) u_second (
      .x(first_sum),
      .y(first_carry),
      .z(im_carry),
      .sum(second_sum),
      .carry(second_carry)
    );

    always_ff @(posedge clk_every) begin
      power_sum[pair] <= second_sum;
      power_carry[pair] <= second_carry;
    end
  end

  // Final adders, taps 0 and 1 into the write-slot register, 2 and 3 into the read-slot one
  logic [31:0] power [2];
  logic [31:0] early_power [2];
  logic [31:0] late_power [2];

  assign power[0] = power_sum[0] + power_carry[0];
  assign power[1] = power_sum[1] + power_carry[1];

  always_ff @(posedge clk_odd) begin
    early_power <= power;
  end

  always_ff @(posedge clk_even) begin
    late_power <= power;
  end

  logic [32:0] early;

  always_ff @(posedge clk_even) begin
    early <= 33'(early_power[0]) + 33'(early_power[1]);
  end

  // Numerator and denominator as three-input sums. Bit 0 of the carry word and the carry in
  // give the +1 and +2 of the complements.
  logic [34:0] p2;
  logic [34:0] p3;
  logic [34:0] e;
  logic [34:0] difference_sum [2];
  logic [34:0] difference_carry [2];
  logic [34:0] total_sum;
  logic [34:0] total_carry;
  logic [34:0] late_minus_early;
  logic [34:0] early_minus_late;
  logic [34:0] late_plus_early;

  assign p2 = 35'(late_power[0]);
  assign p3 = 35'(late_power[1]);
  assign e = 35'(early);

  carry_save_adder #(.WIDTH(35)) u_late_minus_early (
    .x(p2),
    .y(p3),
    .z(~e),
    .sum(difference_sum[0]),
    .carry(difference_carry[0])
  );

  carry_save_adder #(.WIDTH(35)) u_early_minus_late (
    .x(e),
    .y(~p2),
    .z(~p3),
    .sum(difference_sum[1]),
    .carry(difference_carry[1])
  );

  carry_save_adder #(.WIDTH(35)) u_late_plus_early (
    .x(p2),
    .y(p3),
    .z(e),
    .sum(total_sum),
    .carry(total_carry)
  );

  assign late_minus_early = difference_sum[0] + (difference_carry[0] | 35'd1);
  assign early_minus_late = difference_sum[1] + (difference_carry[1] | 35'd1) + 35'd1;
  assign late_plus_early = total_sum + total_carry;

  logic early_zero;
  logic late_zero;

  assign early_zero = early == '0;
  assign late_zero = (late_power[0] == '0) & (late_power[1] == '0);

  always_ff @(posedge clk_odd) begin
    negative <= late_minus_early[34];
    magnitude <= late_minus_early[34] ? early_minus_late[33:0] : late_minus_early[33:0];
    denominator <= late_plus_early[33:0];
    zero_power <= early_zero & late_zero;
    clamped <= early_zero ^ late_zero;
  end

  // Window sample: each power's top eight bits below the largest power's leading one
  logic [31:0] all_powers;
  logic [5:0]  leading_zeros;

  assign all_powers = early_power[0] | early_power[1] | late_power[0] | late_power[1];

  always_comb begin
    leading_zeros = 6'd32;
    for (int position = 0; position < 32; position++) begin
      if (all_powers[position]) begin
        leading_zeros = 6'(31 - position);
      end
    end
  end

  always_ff @(posedge clk_odd) begin
    window[0] <= 8'((early_power[0] << leading_zeros) >> 24);
    window[1] <= 8'((early_power[1] << leading_zeros) >> 24);
    window[2] <= 8'((late_power[0] << leading_zeros) >> 24);
    window[3] <= 8'((late_power[1] << leading_zeros) >> 24);
  end

endmodule
