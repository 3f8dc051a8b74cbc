// Normalization shift: the smallest s that brings all eight tap components into 16 bits
module tap_normalize (
  input  srs_pkg::tap_t taps [4],
  output logic [3:0]    shift
);

  localparam int WIDTH = srs_pkg::TAP_WIDTH;

  // A component fits after a shift by s when its bits WIDTH-1 down to 15+s all agree.
  logic [12:0] fits;

  always_comb begin
    logic [WIDTH-1:0] parts [8];
    for (int tap = 0; tap < 4; tap++) begin
      parts[2*tap] = taps[tap].re;
      parts[2*tap+1] = taps[tap].im;
    end

    fits = '1;
    for (int part = 0; part < 8; part++) begin
      for (int s = 0; s < 12; s++) begin
        logic [WIDTH-1:0] top;
        top = parts[part] >> (15 + s);
        if (top != '0 && top != ({WIDTH{1'b1}} >> (15 + s))) begin
          fits[s] = 1'b0;
        end
      end
    end
  end

  // first fitting shift
  always_comb begin
    shift = 4'd12;
    for (int s = 11; s >= 0; s--) begin
      if (fits[s]) begin
        shift = 4'(s);
      end
    end
  end

endmodule
