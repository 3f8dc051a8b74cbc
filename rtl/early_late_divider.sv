// Early-late quotient floor(|num| * 32768 / den) by restoring division, one bit per cycle.
// Operations are at least two cycles apart, so each of seven stages takes two bits with one
// subtractor, one in the read slot and one in the write slot, and an eighth takes the last bit.
// With |num| = den every step subtracts and the quotient stops at 32767, which is the clamp.
// The result leaves with the sign of num applied.
module early_late_divider (
  input  logic        clk_every,
  input  logic        clk_even,
  input  logic        clk_odd,
  input  logic        read_slot,
  input  logic [33:0] magnitude,
  input  logic [33:0] denominator,
  input  logic        negative,
  input  logic        zero_power,
  output logic [15:0] delta_base,
  output logic        delta_negative
);

  localparam int STAGES = 7;

  typedef struct packed {
    logic        taken;
    logic [33:0] remainder;
  } step_t;

  function automatic step_t divide_step(input logic [33:0] remainder, input logic [33:0] divisor);
    logic [34:0] doubled;
    logic [35:0] difference;
    step_t       result;

    doubled = {remainder, 1'b0};
    difference = {1'b0, doubled} - {2'b00, divisor};
    result.taken = ~difference[35];
    result.remainder = result.taken ? difference[33:0] : doubled[33:0];
    return result;
  endfunction

  // Divisor and flags, one register per stage after the first
  logic [33:0] divisor [STAGES+1];
  logic [1:0]  flags [STAGES+1];
  logic [33:0] divisor_held [1:STAGES];
  logic [1:0]  flags_held [1:STAGES];

  always_ff @(posedge clk_odd) begin
    divisor_held[1] <= denominator;
    flags_held[1] <= {negative, zero_power};
    for (int stage = 2; stage <= STAGES; stage++) begin
      divisor_held[stage] <= divisor_held[stage-1];
      flags_held[stage] <= flags_held[stage-1];
    end
  end

  always_comb begin
    divisor[0] = denominator;
    flags[0] = {negative, zero_power};
    for (int stage = 1; stage <= STAGES; stage++) begin
      divisor[stage] = divisor_held[stage];
      flags[stage] = flags_held[stage];
    end
  end

  // Two-bit stages
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [33:0]         remainder;
    logic [2*stage+1:0]  bits;
    logic [33:0]         remainder_in;
    logic [2*stage+1:0]  bits_in;
    step_t               step;

    if (stage == 0) begin : g_first
      assign remainder_in = read_slot ? magnitude : remainder;
      assign bits_in = read_slot ? 2'b00 : bits;
    end else begin : g_next
      assign remainder_in = read_slot ? g_stage[stage-1].remainder : remainder;
      assign bits_in = read_slot ? {2'b00, g_stage[stage-1].bits} : bits;
    end

    assign step = divide_step(remainder_in, divisor[stage]);

    always_ff @(posedge clk_every) begin
      remainder <= step.remainder;
      bits <= {bits_in[2*stage:0], step.taken};
    end
  end

  // Last bit, and delta = delta_base + delta_negative. A negative quotient leaves as its ones'
  // complement, so only the last bit passes an extra gate before the register.
  step_t last_step;
  logic  negative_last;
  logic  zero_last;

  assign last_step = divide_step(g_stage[STAGES-1].remainder, divisor[STAGES]);
  assign negative_last = flags[STAGES][1];
  assign zero_last = flags[STAGES][0];

  always_ff @(posedge clk_even) begin
    if (zero_last) begin
      delta_base <= '0;
    end else begin
      delta_base <= {1'b0, g_stage[STAGES-1].bits, last_step.taken} ^ {16{negative_last}};
    end
    delta_negative <= negative_last & ~zero_last;
  end

endmodule
