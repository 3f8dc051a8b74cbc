// One correlation lane: derotation phase, sine and cosine, complex product and rounding.
// The lane keeps its own exact residues (base sequence, cyclic shift and delay ramp product),
// loads them just before the first cycle of a pass and steps them by LANES REs per issue cycle,
// so the phase never drifts. The RE arrives from the gather six cycles after issue, and the rounded
// and saturated product leaves nine cycles after issue, or zero when the lane was inactive.
module srs_lane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // cycle before the first issue of a pass
  input  logic                load,

  // issue cycle
  input  logic                issue,
  input  logic                active,
  input  logic                residue_phase,
  input  logic [1:0]          papr_code,
  input  logic [1:0]          comb_code,
  input  logic [26:0]         reciprocal,
  input  logic [11:0]         modulus,
  input  logic [11:0]         residue_step_increment,
  input  logic [3:0]          shift_step,
  input  logic [21:0]         ramp_step,
  input  logic [11:0]         start_residue,
  input  logic [11:0]         start_residue_step,
  input  logic [3:0]          start_shift,
  input  logic [21:0]         start_ramp,

  // six cycles after issue
  input  logic signed [15:0]  re_i,
  input  logic signed [15:0]  re_q,

  // nine cycles after issue
  output logic signed [17:0]  product_re,
  output logic signed [17:0]  product_im
);

  localparam int BUSY_CYCLES = 8;

  function automatic logic [3:0][15:0][15:0] shift_phases();
    logic [3:0][15:0][15:0] phases;
    int shift_max;
    for (int code = 0; code < 4; code++) begin
      shift_max = code == 0 ? 8 : (code == 1 ? 12 : 6);
      for (int shift = 0; shift < 16; shift++) begin
        phases[code][shift] = shift < shift_max ? 16'(-((2 * shift * 65536 + shift_max) / (2 * shift_max))) : 16'd0;
      end
    end
    return phases;
  endfunction

  localparam logic [3:0][15:0][15:0] SHIFT_PHASE = shift_phases();

  // Phases of the low-PAPR codes 0 to 3, (3 - 2c) / 8 turn
  localparam logic [3:0][15:0] PAPR_PHASE = {16'hA000, 16'hE000, 16'h2000, 16'h6000};

  function automatic logic [11:0] add_modulo(input logic [11:0] value, input logic [11:0] step,
                                            input logic [11:0] limit);
    logic [12:0] total;
    logic [12:0] reduced;
    total = {1'b0, value} + {1'b0, step};
    reduced = total - {1'b0, limit};
    return reduced[12] ? total[11:0] : reduced[11:0];
  endfunction

  // Clock gate, open from issue until the product is registered
  logic [3:0] busy;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (issue) begin
      busy <= 4'(BUSY_CYCLES);
    end else if (busy != 0) begin
      busy <= busy - 4'd1;
    end
  end

  assign gate_enable = load | issue | (busy != 0);

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Residues of this issue cycle
  logic [11:0] residue;
  logic [11:0] residue_step;
  logic [3:0] shift;
  logic [21:0] ramp;
  logic [3:0] shift_max;
  logic [4:0] shift_total;

  assign shift_max = comb_code == 2'd0 ? 4'd8 : (comb_code == 2'd1 ? 4'd12 : 4'd6);
  assign shift_total = {1'b0, shift} + {1'b0, shift_step};

  always_ff @(posedge gated_clk) begin
    if (load) begin
      residue <= start_residue;
      residue_step <= start_residue_step;
      shift <= start_shift;
      ramp <= start_ramp;
    end else if (issue) begin
      residue <= add_modulo(residue, residue_step, modulus);
      residue_step <= add_modulo(residue_step, residue_step_increment, modulus);
      shift <= shift_total >= {1'b0, shift_max} ? 4'(shift_total - {1'b0, shift_max}) : shift_total[3:0];
      ramp <= ramp + ramp_step;
    end
  end

  // Base sequence product, shift phase and delay ramp
  logic [39:0] beta_sum;
  logic [39:0] beta_carry;
  logic [31:0] beta_sum_q;
  logic [31:0] beta_carry_q;
  logic [3:0] shift_q;
  logic [1:0] comb_code_q;
  logic [15:0] ramp_phase_q;
  logic [1:0] papr_code_q;
  logic residue_phase_q;
  logic [21:0] ramp_rounded;

  booth_multiplier #(.A_WIDTH(28), .B_WIDTH(12), .B_SIGNED(0)) u_beta (
    .a({1'b0, reciprocal}),
    .b(residue),
    .sum(beta_sum),
    .carry(beta_carry)
  );

  assign ramp_rounded = ramp + 22'd32;

  always_ff @(posedge gated_clk) begin
    beta_sum_q <= beta_sum[31:0];
    beta_carry_q <= beta_carry[31:0];
    shift_q <= shift;
    comb_code_q <= comb_code;
    ramp_phase_q <= ramp_rounded[21:6];
    papr_code_q <= papr_code;
    residue_phase_q <= residue_phase;
  end

  // Phase sum
  logic [31:0] beta_total;
  logic [15:0] beta_phase;
  logic [15:0] partial_phase;
  logic [15:0] phase;

  assign beta_total = beta_sum_q + beta_carry_q + 32'd32768;

  always_ff @(posedge gated_clk) begin
    beta_phase <= residue_phase_q ? beta_total[31:16] : PAPR_PHASE[papr_code_q];
    partial_phase <= SHIFT_PHASE[comb_code_q][shift_q] + ramp_phase_q;
  end

  always_ff @(posedge gated_clk) begin
    phase <= beta_phase + partial_phase;
  end

  // Sine and cosine, ready with the RE
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  sine_table u_trig (
    .clk(gated_clk),
    .phase(phase),
    .sine(sine),
    .cosine(cosine)
  );

  // Active flag alongside the data
  logic [BUSY_CYCLES-1:0] active_delay;

  always_ff @(posedge gated_clk) begin
    active_delay <= {active_delay[BUSY_CYCLES-2:0], active};
  end

  // Derotation
  logic [27:0] real_sum;
  logic [27:0] real_carry;
  logic [27:0] imag_sum;
  logic [27:0] imag_carry;
  logic [27:0] real_sum_q;
  logic [27:0] real_carry_q;
  logic [27:0] imag_sum_q;
  logic [27:0] imag_carry_q;

  complex_rotate #(.WIDTH(16)) u_rotate (
    .x(re_i),
    .y(re_q),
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

  // With both trig values within 2047, the exact products fit in 28 bits.
  logic signed [27:0] real_exact;
  logic signed [27:0] imag_exact;

  always_ff @(posedge gated_clk) begin
    real_exact <= real_sum_q + real_carry_q;
    imag_exact <= imag_sum_q + imag_carry_q;
  end

  // Round half to even by 9 bits, saturate to 18 bits
  function automatic logic signed [17:0] round_saturate(input logic signed [27:0] value);
    logic round_up;
    logic signed [19:0] rounded;
    round_up = value[8] & ((|value[7:0]) | value[9]);
    rounded = 20'($signed(value[27:9])) + 20'(round_up);
    if (rounded > 20'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -20'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    product_re <= active_delay[BUSY_CYCLES-1] ? round_saturate(real_exact) : '0;
    product_im <= active_delay[BUSY_CYCLES-1] ? round_saturate(imag_exact) : '0;
  end

endmodule
