// Carry-save products of a complex value and a cosine and sine pair
module complex_rotate #(
  parameter int WIDTH,
  parameter int TRIG_WIDTH = 12
) (
  input  logic signed [WIDTH-1:0]            x,
  input  logic signed [WIDTH-1:0]            y,
  input  logic signed [TRIG_WIDTH-1:0]       cosine,
  input  logic signed [TRIG_WIDTH-1:0]       sine,
  output logic [WIDTH+TRIG_WIDTH-1:0]        real_sum,
  output logic [WIDTH+TRIG_WIDTH-1:0]        real_carry,
  output logic [WIDTH+TRIG_WIDTH-1:0]        imag_sum,
  output logic [WIDTH+TRIG_WIDTH-1:0]        imag_carry
);

  localparam int PRODUCT_WIDTH = WIDTH + TRIG_WIDTH;

  logic [PRODUCT_WIDTH-1:0] xc_sum;
  logic [PRODUCT_WIDTH-1:0] xc_carry;
  logic [PRODUCT_WIDTH-1:0] ys_sum;
  logic [PRODUCT_WIDTH-1:0] ys_carry;
  logic [PRODUCT_WIDTH-1:0] xs_sum;
  logic [PRODUCT_WIDTH-1:0] xs_carry;
  logic [PRODUCT_WIDTH-1:0] yc_sum;
  logic [PRODUCT_WIDTH-1:0] yc_carry;

  booth_multiplier #(.A_WIDTH(WIDTH), .B_WIDTH(TRIG_WIDTH)) u_xc (
    .a(x), .b(cosine), .sum(xc_sum), .carry(xc_carry)
  );

  booth_multiplier #(.A_WIDTH(WIDTH), .B_WIDTH(TRIG_WIDTH)) u_ys (
    .a(y), .b(sine), .sum(ys_sum), .carry(ys_carry)
  );

  booth_multiplier #(.A_WIDTH(WIDTH), .B_WIDTH(TRIG_WIDTH)) u_xs (
    .a(x), .b(sine), .sum(xs_sum), .carry(xs_carry)
  );

  booth_multiplier #(.A_WIDTH(WIDTH), .B_WIDTH(TRIG_WIDTH)) u_yc (
    .a(y), .b(cosine), .sum(yc_sum), .carry(yc_carry)
  );

  // Four vectors to two for each part
  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(
    input logic [PRODUCT_WIDTH-1:0] vector_a,
    input logic [PRODUCT_WIDTH-1:0] vector_b,
    input logic [PRODUCT_WIDTH-1:0] vector_c,
    input logic [PRODUCT_WIDTH-1:0] vector_d,
    input logic                     carry_in
  );
    logic [PRODUCT_WIDTH-1:0] sum_a;
    logic [PRODUCT_WIDTH-1:0] carry_a;
    logic [PRODUCT_WIDTH-1:0] sum_b;
    logic [PRODUCT_WIDTH-1:0] carry_b;

    sum_a = vector_a ^ vector_b ^ vector_c;
    carry_a = ((vector_a & vector_b) | (vector_a & vector_c) | (vector_b & vector_c)) << 1;
    carry_a[0] = carry_in;
    sum_b = sum_a ^ carry_a ^ vector_d;
    carry_b = ((sum_a & carry_a) | (sum_a & vector_d) | (carry_a & vector_d)) << 1;
    carry_b[0] = carry_in;
    return {carry_b, sum_b};
  endfunction

  // The two ones that complete -(ys_sum + ys_carry) go into the free low bits of the carries.
  assign {real_carry, real_sum} = compress(xc_sum, xc_carry, ~ys_sum, ~ys_carry, 1'b1);
  assign {imag_carry, imag_sum} = compress(xs_sum, xs_carry, yc_sum, yc_carry, 1'b0);

endmodule
