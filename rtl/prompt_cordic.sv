// Angle of the prompt by a fourteen-step vectoring CORDIC.
// The prompt is first turned into the right half plane, then each of seven stages runs two
// iterations with one set of adders, the even one in the read slot and the odd one in the
// write slot. The angle leaves fifteen cycles after the prompt and is zero for a zero prompt.
module prompt_cordic (
  input  logic               clk_every,
  input  logic               clk_odd,
  input  logic               read_slot,
  input  logic signed [16:0] prompt_i,
  input  logic signed [16:0] prompt_q,
  output logic [15:0]        angle
);

  localparam int STAGES = 7;
  localparam logic [15:0] ATAN_STEP [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  typedef struct packed {
    logic               zero;
    logic signed [21:0] x;
    logic signed [21:0] y;
    logic [15:0]        z;
  } vector_t;

  // One iteration, with the operands already shifted by the step. Each sum is a single adder
  // with an inverted operand and a carry in, rather than an adder and a subtractor.
  function automatic vector_t rotate(input vector_t v, input logic signed [21:0] x_shifted,
                                     input logic signed [21:0] y_shifted, input logic [15:0] step);
    vector_t result;
    logic    down;

    down = v.y[21];
    result.zero = v.zero;
    result.x = v.x + (y_shifted ^ {22{down}}) + {21'd0, down};
    result.y = v.y + (x_shifted ^ {22{~down}}) + {21'd0, ~down};
    result.z = v.z + (step ^ {16{down}}) + {15'd0, down};
    return result;
  endfunction

  // Right half plane, scaled by four
  vector_t start;

  always_ff @(posedge clk_odd) begin
    start.zero <= (prompt_i == '0) & (prompt_q == '0);
    if (prompt_i[16]) begin
      start.x <= -22'(prompt_i) <<< 2;
      start.y <= -22'(prompt_q) <<< 2;
      start.z <= 16'h8000;
    end else begin
      start.x <= 22'(prompt_i) <<< 2;
      start.y <= 22'(prompt_q) <<< 2;
      start.z <= 16'h0000;
    end
  end

  // Two iterations per stage
  vector_t stage_result [STAGES];
  vector_t last_out;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    vector_t            stage_in;
    vector_t            stage_out;
    logic signed [21:0] x_shifted;
    logic signed [21:0] y_shifted;
    logic [15:0]        step;

    if (stage == 0) begin : g_first
      assign stage_in = read_slot ? start : stage_result[0];
    end else begin : g_next
      assign stage_in = read_slot ? stage_result[stage-1] : stage_result[stage];
    end

    assign x_shifted = read_slot ? stage_in.x >>> (2 * stage) : stage_in.x >>> (2 * stage + 1);
    assign y_shifted = read_slot ? stage_in.y >>> (2 * stage) : stage_in.y >>> (2 * stage + 1);
    assign step = read_slot ? ATAN_STEP[2*stage] : ATAN_STEP[2*stage+1];
    assign stage_out = rotate(stage_in, x_shifted, y_shifted, step);

    always_ff @(posedge clk_every) begin
      stage_result[stage] <= stage_out;
    end
  end

  assign last_out = g_stage[STAGES-1].stage_out;

  always_ff @(posedge clk_odd) begin
    angle <= last_out.zero ? 16'h0000 : last_out.z;
  end

endmodule
