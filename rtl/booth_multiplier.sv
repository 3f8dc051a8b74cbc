// Radix-4 Booth multiplier that stops at a carry-save pair, so the caller can register the pair
// and add it in the next stage. Every row has its sign bit inverted, and one correction constant
// stands in for the sign extension of all rows. The rows are reduced three vectors to two per
// level, as in the reference document on Booth-recoded multiply-accumulate with double carry-save
// multioperand addition (section II, "Hybrid MAC architecture").
module booth_multiplier #(
  parameter int A_WIDTH,
  parameter int B_WIDTH,
  parameter bit B_SIGNED = 1
) (
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic        [B_WIDTH-1:0]         b,
  output logic        [A_WIDTH+B_WIDTH-1:0] sum,
  output logic        [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = B_SIGNED ? (B_WIDTH + 1) / 2 : (B_WIDTH + 2) / 2;
  localparam int ADDENDS = DIGITS + 2;
  localparam int B_EXTENDED = 2 * DIGITS + 1;

  function automatic int tree_depth(input int addends);
    int count;
    int levels;
    count = addends;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (A_WIDTH + 2 * digit < WIDTH) begin
        total = total + (WIDTH'(1) << (A_WIDTH + 2 * digit));
      end
    end
    return ~total + WIDTH'(1);
  endfunction

  localparam int LEVELS = tree_depth(ADDENDS);
  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  // Multiplier with a zero below bit 0
  logic [B_EXTENDED-1:0] b_extended;
  logic [A_WIDTH:0] a_single;
  logic [A_WIDTH:0] a_double;

  always_comb begin
    for (int bit_index = 0; bit_index < B_EXTENDED; bit_index++) begin
      if (bit_index == 0) begin
        b_extended[bit_index] = 1'b0;
      end else if (bit_index - 1 < B_WIDTH) begin
        b_extended[bit_index] = b[bit_index-1];
      end else begin
        b_extended[bit_index] = B_SIGNED ? b[B_WIDTH-1] : 1'b0;
      end
    end
  end

  assign a_single = {a[A_WIDTH-1], a};
  assign a_double = {a, 1'b0};

  // Partial product rows
  logic [WIDTH-1:0] rows [ADDENDS];

  always_comb begin
    logic [2:0] triplet;
    logic [A_WIDTH:0] row;
    logic negate;
    logic [WIDTH-1:0] negate_bits;

    negate_bits = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      triplet = b_extended[2*digit +: 3];
      case (triplet)
        3'b001, 3'b010: row = a_single;
        3'b101, 3'b110: row = ~a_single;
        3'b011: row = a_double;
        3'b100: row = ~a_double;
        default: row = '0;
      endcase
      negate = triplet[2] & ~(triplet[1] & triplet[0]);
      row[A_WIDTH] = ~row[A_WIDTH];
      rows[digit] = WIDTH'(row) << (2 * digit);
      negate_bits[2*digit] = negate;
    end
    rows[DIGITS] = negate_bits;
    rows[DIGITS+1] = CORRECTION;
  end

  // Carry-save reduction, three vectors to two per level
  always_comb begin
    logic [WIDTH-1:0] current [ADDENDS];
    logic [WIDTH-1:0] next [ADDENDS];
    int count;

    current = rows;
    count = ADDENDS;
    for (int level = 0; level < LEVELS; level++) begin
      next = '{default: '0};
      for (int group = 0; group < ADDENDS / 3; group++) begin
        if (group < count / 3) begin
          next[2*group] = current[3*group] ^ current[3*group+1] ^ current[3*group+2];
          next[2*group+1] = ((current[3*group] & current[3*group+1])
                             | (current[3*group] & current[3*group+2])
                             | (current[3*group+1] & current[3*group+2])) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < count % 3) begin
          next[2*(count/3)+rest] = current[3*(count/3)+rest];
        end
      end
      current = next;
      count = 2 * (count / 3) + count % 3;
    end

    sum = current[0];
    carry = current[1];
  end

endmodule
