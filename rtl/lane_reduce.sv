// Sum of the lane products: carry-save, final adder, then one copy per tap
module lane_reduce #(
  parameter int LANES = srs_pkg::LANES,
  parameter int TAPS = srs_pkg::TAPS
) (
  input  logic                                     clk,
  input  logic signed [srs_pkg::PRODUCT_WIDTH-1:0] product_re [LANES],
  input  logic signed [srs_pkg::PRODUCT_WIDTH-1:0] product_im [LANES],
  output logic signed [srs_pkg::SUM_WIDTH-1:0]     sum_re [TAPS],
  output logic signed [srs_pkg::SUM_WIDTH-1:0]     sum_im [TAPS]
);

  localparam int WIDTH = srs_pkg::SUM_WIDTH;

  function automatic logic [2*WIDTH-1:0] carry_save(
    input logic signed [srs_pkg::PRODUCT_WIDTH-1:0] products [LANES]
  );
    logic [WIDTH-1:0] vectors [LANES];
    logic [WIDTH-1:0] next [LANES];
    int count;

    for (int lane = 0; lane < LANES; lane++) begin
      vectors[lane] = WIDTH'(products[lane]);
    end

    count = LANES;
    for (int level = 0; level < LANES; level++) begin
      if (count > 2) begin
        next = vectors;
        for (int group = 0; group < LANES / 3; group++) begin
          if (group < count / 3) begin
            next[2*group] = vectors[3*group] ^ vectors[3*group+1] ^ vectors[3*group+2];
            next[2*group+1] = ((vectors[3*group] & vectors[3*group+1])
                               | (vectors[3*group] & vectors[3*group+2])
                               | (vectors[3*group+1] & vectors[3*group+2])) << 1;
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (rest < count % 3) begin
            next[2*(count/3)+rest] = vectors[3*(count/3)+rest];
          end
        end
        count = 2 * (count / 3) + count % 3;
        vectors = next;
      end
    end

    if (count == 1) begin
      return {{WIDTH{1'b0}}, vectors[0]};
    end
    return {vectors[1], vectors[0]};
  endfunction

  // Carry-save sum
  logic [WIDTH-1:0] re_sum;
  logic [WIDTH-1:0] re_carry;
  logic [WIDTH-1:0] im_sum;
  logic [WIDTH-1:0] im_carry;

  always_ff @(posedge clk) begin
    {re_carry, re_sum} <= carry_save(product_re);
    {im_carry, im_sum} <= carry_save(product_im);
  end

  // Final adder
  logic signed [WIDTH-1:0] re_total;
  logic signed [WIDTH-1:0] im_total;

  always_ff @(posedge clk) begin
    re_total <= re_sum + re_carry;
    im_total <= im_sum + im_carry;
  end

  // One register per tap, so no net fans out across the rotators
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      sum_re[tap] <= re_total;
      sum_im[tap] <= im_total;
    end
  end

endmodule
