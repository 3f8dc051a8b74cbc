// Lane RE selection from the read of all eight banks: transport, bank, then RE in the word
module comb_gather #(
  parameter int LANES = srs_pkg::LANES
) (
  input  logic               clk,

  // issue cycle
  input  logic [2:0]         lane_bank [LANES],
  input  logic [1:0]         lane_position [LANES],

  // three cycles after issue
  input  logic [127:0]       bank_read_data [8],

  // six cycles after issue
  output logic signed [15:0] lane_i [LANES],
  output logic signed [15:0] lane_q [LANES]
);

  // Selects wait for the read
  logic [2:0] bank_delay [4][LANES];
  logic [1:0] position_delay [5][LANES];

  always_ff @(posedge clk) begin
    bank_delay[0] <= lane_bank;
    position_delay[0] <= lane_position;
    for (int stage = 1; stage < 4; stage++) begin
      bank_delay[stage] <= bank_delay[stage-1];
    end
    for (int stage = 1; stage < 5; stage++) begin
      position_delay[stage] <= position_delay[stage-1];
    end
  end

  // Transport to the centre
  logic [127:0] transport [8];

  always_ff @(posedge clk) begin
    transport <= bank_read_data;
  end

  // Bank select
  logic [127:0] lane_word [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] <= transport[bank_delay[3][lane]];
    end
  end

  // RE select
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_i[lane] <= lane_word[lane][32*position_delay[4][lane] +: 16];
      lane_q[lane] <= lane_word[lane][32*position_delay[4][lane]+16 +: 16];
    end
  end

endmodule
