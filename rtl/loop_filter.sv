// Loop arithmetic around the context read: RSRP sample, window and RSRP smoothing, and the
// frequency and delay loops. Each input is used in a fixed cycle counted from the read slot R,
// and every result is held until the write slot R+17. A fresh context is read as zeros with
// smoothing shifts of zero, which gives the fresh value of every field. The proportional and
// integral gains share one multiplier, KI in a write slot and KP in the next read slot.
module loop_filter (
  input  logic               clk_every,
  input  logic               clk_even,
  input  logic               clk_odd,
  input  logic               read_slot,

  // RSRP sample
  input  logic signed [16:0] prompt_i,            // R-1
  input  logic signed [16:0] prompt_q,            // R
  input  logic [3:0]         shift,               // R+2

  // read data and smoothing
  input  logic [255:0]       context_word,        // R+3 and R+4
  input  logic               fresh,               // R+3
  input  logic [7:0]         window_sample [4],   // R+3
  input  logic [3:0]         window_shift,        // R+3
  input  logic [3:0]         rsrp_shift,          // R+4

  // frequency loop
  input  logic [15:0]        angle,               // R+11
  input  logic [7:0]         frequency_gain,      // R+12
  input  logic               hold,                // R+15

  // delay loop
  input  logic signed [15:0] delta_base,          // R+13 and R+14
  input  logic               delta_negative,      // R+13 and R+14
  input  logic [15:0]        delay_i_gain,        // R+12
  input  logic [15:0]        delay_p_gain,        // R+13
  input  logic signed [19:0] delay_start,         // R+16

  // new context, in the write slot
  output logic signed [19:0] delay,
  output logic signed [15:0] doppler,
  output logic signed [27:0] integrator,
  output logic [11:0]        window [4],
  output logic [47:0]        rsrp,
  output logic [15:0]        rsrp_code,
  output logic [15:0]        count
);

  srs_pkg::context_t old_context;

  assign old_context = srs_pkg::context_t'(context_word);

  // RSRP sample, Pr squared in the write slot and Pq squared in the read slot
  logic signed [16:0] square_in;
  logic [33:0]        square_sum;
  logic [33:0]        square_carry;
  logic [33:0]        tree_sum;
  logic [33:0]        tree_carry;

  assign square_in = read_slot ? prompt_q : prompt_i;

  booth_multiplier #(.A_WIDTH(17), .B_WIDTH(17), .B_SIGNED(1)) u_prompt_square (
    .a(square_in),
    .b(square_in),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk_every) begin
    square_sum <= tree_sum;
    square_carry <= tree_carry;
  end

  logic [33:0] real_square;
  logic [33:0] power_sum;
  logic [33:0] power_carry;
  logic [33:0] prompt_power;

  always_ff @(posedge clk_even) begin
    real_square <= square_sum + square_carry;
  end

  carry_save_adder #(.WIDTH(34)) u_power_add (
    .x(square_sum),
    .y(square_carry),
    .z(real_square),
    .sum(power_sum),
    .carry(power_carry)
  );

  always_ff @(posedge clk_odd) begin
    prompt_power <= power_sum + power_carry;
  end

  logic [47:0] rsrp_sample;
  logic [57:0] scaled_power;

  assign scaled_power = 58'(prompt_power) << {shift, 1'b0};

  always_ff @(posedge clk_even) begin
    rsrp_sample <= scaled_power[57:10];
  end

  // Fields of the old context, zero when fresh
  logic             fresh_late;
  logic [15:0]      old_count;
  logic [47:0]      old_rsrp;
  logic [3:0][11:0] old_window;
  logic [3:0]       window_step_shift;
  logic [3:0]       rsrp_step_shift;

  always_ff @(posedge clk_odd) begin
    fresh_late <= fresh;
  end

  assign old_count = fresh ? '0 : old_context.count;
  assign old_rsrp = fresh_late ? '0 : old_context.rsrp;
  assign old_window = fresh ? '0 : old_context.window;
  assign window_step_shift = fresh ? '0 : window_shift;
  assign rsrp_step_shift = fresh_late ? '0 : rsrp_shift;

  // Window and count, from the read data
  logic signed [12:0] window_step [4];
  logic [11:0]        window_new [7][4];
  logic [15:0]        count_new [7];

  always_ff @(posedge clk_odd) begin
    for (int tap = 0; tap < 4; tap++) begin
      window_step[tap] <= ($signed({1'b0, window_sample[tap], 4'b0000})
                           - $signed({1'b0, old_window[tap]})) >>> window_step_shift;
    end
    count_new[0] <= old_count + 16'd1;
    for (int stage = 1; stage < 7; stage++) begin
      count_new[stage] <= count_new[stage-1];
    end
  end

  logic [3:0][11:0] window_old_late;

  assign window_old_late = fresh_late ? '0 : old_context.window;

  always_ff @(posedge clk_even) begin
    for (int tap = 0; tap < 4; tap++) begin
      window_new[0][tap] <= 12'($signed({1'b0, window_old_late[tap]}) + window_step[tap]);
    end
    for (int stage = 1; stage < 7; stage++) begin
      window_new[stage] <= window_new[stage-1];
    end
  end

  // RSRP smoothing, with the 48-bit sum split over two cycles
  logic signed [48:0] rsrp_difference;
  logic signed [48:0] rsrp_step;
  logic [24:0]        rsrp_low;
  logic [23:0]        rsrp_step_high;
  logic [23:0]        rsrp_old_high;
  logic [47:0]        rsrp_new [6];

  always_ff @(posedge clk_odd) begin
    rsrp_difference <= $signed({1'b0, rsrp_sample})
                       - $signed({1'b0, fresh ? 48'd0 : old_context.rsrp});
  end

  assign rsrp_step = rsrp_difference >>> rsrp_step_shift;

  always_ff @(posedge clk_even) begin
    rsrp_low <= 25'(old_rsrp[23:0]) + 25'(rsrp_step[23:0]);
    rsrp_step_high <= rsrp_step[47:24];
    rsrp_old_high <= old_rsrp[47:24];
  end

  always_ff @(posedge clk_odd) begin
    rsrp_new[0] <= {rsrp_old_high + rsrp_step_high + 24'(rsrp_low[24]), rsrp_low[23:0]};
    for (int stage = 1; stage < 6; stage++) begin
      rsrp_new[stage] <= rsrp_new[stage-1];
    end
  end

  // RSRP code from a late copy, e = max(0, bitlength - 10) and the ten bits below the leading one
  logic [5:0] exponent;
  logic [5:0] rsrp_exponent;

  always_comb begin
    exponent = '0;
    for (int position = 10; position < 48; position++) begin
      if (rsrp_new[4][position]) begin
        exponent = 6'(position - 9);
      end
    end
  end

  always_ff @(posedge clk_even) begin
    rsrp_exponent <= exponent;
  end

  always_ff @(posedge clk_odd) begin
    rsrp_code <= {rsrp_exponent, 10'(rsrp_new[4] >> rsrp_exponent)};
  end

  // Old angle, Doppler and integrator, held until they are used
  logic [15:0]        angle_old [4];
  logic signed [15:0] doppler_old [6];
  logic signed [27:0] integrator_old [6];

  always_ff @(posedge clk_odd) begin
    angle_old[0] <= fresh ? '0 : old_context.last_angle;
    doppler_old[0] <= fresh ? '0 : old_context.doppler;
    integrator_old[0] <= fresh ? '0 : old_context.integrator;
    for (int stage = 1; stage < 4; stage++) begin
      angle_old[stage] <= angle_old[stage-1];
    end
    for (int stage = 1; stage < 6; stage++) begin
      doppler_old[stage] <= doppler_old[stage-1];
      integrator_old[stage] <= integrator_old[stage-1];
    end
  end

  // Frequency loop
  logic signed [15:0] frequency_error;
  logic [23:0]        frequency_sum;
  logic [23:0]        frequency_carry;
  logic [23:0]        frequency_tree_sum;
  logic [23:0]        frequency_tree_carry;
  logic signed [15:0] frequency_step;

  always_ff @(posedge clk_odd) begin
    frequency_error <= angle - angle_old[3] - doppler_old[3];
  end

  booth_multiplier #(.A_WIDTH(16), .B_WIDTH(8), .B_SIGNED(0)) u_frequency_gain (
    .a(frequency_error),
    .b(frequency_gain),
    .sum(frequency_tree_sum),
    .carry(frequency_tree_carry)
  );

  always_ff @(posedge clk_every) begin
    frequency_sum <= frequency_tree_sum;
    frequency_carry <= frequency_tree_carry;
  end

  always_ff @(posedge clk_odd) begin
    frequency_step <= 16'((frequency_sum + frequency_carry) >> 8);
  end

  logic signed [16:0] doppler_sum;

  assign doppler_sum = 17'(doppler_old[5]) + 17'(frequency_step);

  always_ff @(posedge clk_odd) begin
    if (hold) begin
      doppler <= doppler_old[5];
    end else if (doppler_sum[16] != doppler_sum[15]) begin
      doppler <= doppler_sum[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      doppler <= doppler_sum[15:0];
    end
  end

  // Delay loop gains, KI in the write slot and KP in the read slot. A negative delta arrives as
  // its ones' complement, and the gain is added once more to complete the negation.
  logic [15:0] gain_in;
  logic [31:0] gain_tree_sum;
  logic [31:0] gain_tree_carry;
  logic [31:0] gain_sum;
  logic [31:0] gain_carry;
  logic [31:0] gain_correction;

  always_ff @(posedge clk_every) begin
    gain_in <= read_slot ? delay_i_gain : delay_p_gain;
  end

  booth_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(0)) u_delay_gain (
    .a(delta_base),
    .b(gain_in),
    .sum(gain_tree_sum),
    .carry(gain_tree_carry)
  );

  always_ff @(posedge clk_every) begin
    gain_sum <= gain_tree_sum;
    gain_carry <= gain_tree_carry;
    gain_correction <= delta_negative ? 32'(gain_in) : '0;
  end

  logic [31:0]        product_sum;
  logic [31:0]        product_carry;
  logic [31:0]        gain_product;
  logic signed [23:0] integrator_step;
  logic signed [15:0] delay_step;

  carry_save_adder #(.WIDTH(32)) u_product_add (
    .x(gain_sum),
    .y(gain_carry),
    .z(gain_correction),
    .sum(product_sum),
    .carry(product_carry)
  );

  assign gain_product = product_sum + product_carry;

  always_ff @(posedge clk_even) begin
    integrator_step <= gain_product[31:8];
  end

  always_ff @(posedge clk_odd) begin
    delay_step <= gain_product[31:16];
  end

  // I' = sat28(I + ((delta * KI) >>> 8))
  logic signed [28:0] integrator_sum;

  assign integrator_sum = 29'(integrator_old[5]) + 29'(integrator_step);

  always_ff @(posedge clk_odd) begin
    if (integrator_sum[28] != integrator_sum[27]) begin
      integrator <= integrator_sum[28] ? {1'b1, 27'd0} : {1'b0, {27{1'b1}}};
    end else begin
      integrator <= integrator_sum[27:0];
    end
  end

  // tau' = sat20(tau0 + ((delta * KP) >>> 16) + (I' >>> 10))
  logic [21:0] delay_add_sum;
  logic [21:0] delay_add_carry;
  logic [21:0] delay_sum;

  carry_save_adder #(.WIDTH(22)) u_delay_add (
    .x(22'(delay_start)),
    .y(22'(delay_step)),
    .z(22'($signed(integrator[27:10]))),
    .sum(delay_add_sum),
    .carry(delay_add_carry)
  );

  assign delay_sum = delay_add_sum + delay_add_carry;

  always_ff @(posedge clk_even) begin
    if (delay_sum[21:19] != 3'b000 && delay_sum[21:19] != 3'b111) begin
      delay <= delay_sum[21] ? {1'b1, 19'd0} : {1'b0, {19{1'b1}}};
    end else begin
      delay <= delay_sum[19:0];
    end
  end

  // Results, held until the write slot
  assign window = window_new[6];
  assign count = count_new[6];
  assign rsrp = rsrp_new[5];

endmodule
