// Correlation passes: setup and walk, RE gather, lanes, lane sum and the four delay taps.
// Every accepted pass is queued here until its taps are handed off, so taps_pass leaves with
// its own taps and in accept order. The datapath has a fixed latency from issue: bank data after
// 3 cycles, lane REs after 6, products after 9, the lane sum after 12 and the taps after 15.
module correlator (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 pass_valid,
  output logic                 pass_ready,
  input  srs_pkg::pass_t       pass,

  output logic                 reading,

  output logic [7:0]           bank_read_enable,
  output logic [7:0]           bank_read_row [8],
  input  logic [127:0]         bank_read_data [8],

  output logic                 taps_valid,
  output srs_pkg::tap_t        taps [4],
  output srs_pkg::pass_t       taps_pass
);

  import srs_pkg::*;

  localparam int QUEUE_SLOTS = 4;
  localparam int TAP_LEAD = 8;
  localparam int HANDOFF = 14;

  // Passes waiting for their taps
  // Four slots hold every pass in flight except in a burst of error passes, which then waits
  // a few cycles at pass_ready.
  pass_t queue [QUEUE_SLOTS];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queued;
  logic setup_ready;
  logic accept;
  logic handoff;

  assign pass_ready = setup_ready && queued < 3'(QUEUE_SLOTS);
  assign accept = pass_valid && pass_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (handoff) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queued <= queued + 3'(accept) - 3'(handoff);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue[write_pointer] <= pass;
    end
  end

  // Setup and walk
  logic load;
  logic issue;
  logic first;
  logic last;
  logic [LANES-1:0] lane_active;
  logic [1:0] lane_code [LANES];
  logic [2:0] lane_bank [LANES];
  logic [1:0] lane_position [LANES];
  logic [13:0] centre;
  logic residue_phase;
  logic [1:0] comb_code;
  logic [26:0] reciprocal;
  logic [11:0] modulus;
  logic [11:0] residue_step_increment;
  logic [3:0] shift_step;
  logic [21:0] ramp_step;
  logic [11:0] start_residue [LANES];
  logic [11:0] start_residue_step [LANES];
  logic [3:0] start_shift [LANES];
  logic [21:0] start_ramp [LANES];

  pass_setup u_setup (
    .clk(clk),
    .rst_n(rst_n),
    .accept(accept),
    .ready(setup_ready),
    .pass(pass),
    .reading(reading),
    .load(load),
    .issue(issue),
    .first(first),
    .last(last),
    .lane_active(lane_active),
    .lane_code(lane_code),
    .lane_bank(lane_bank),
    .lane_position(lane_position),
    .bank_read_enable(bank_read_enable),
    .bank_read_row(bank_read_row),
    .centre(centre),
    .residue_phase(residue_phase),
    .comb_code(comb_code),
    .reciprocal(reciprocal),
    .modulus(modulus),
    .residue_step_increment(residue_step_increment),
    .shift_step(shift_step),
    .ramp_step(ramp_step),
    .start_residue(start_residue),
    .start_residue_step(start_residue_step),
    .start_shift(start_shift),
    .start_ramp(start_ramp)
  );

  // Gather
  logic signed [15:0] lane_i [LANES];
  logic signed [15:0] lane_q [LANES];

  comb_gather u_gather (
    .clk(clk),
    .lane_bank(lane_bank),
    .lane_position(lane_position),
    .bank_read_data(bank_read_data),
    .lane_i(lane_i),
    .lane_q(lane_q)
  );

  // Lanes
  logic signed [PRODUCT_WIDTH-1:0] product_re [LANES];
  logic signed [PRODUCT_WIDTH-1:0] product_im [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    srs_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(load),
      .issue(issue),
      .active(lane_active[lane]),
      .residue_phase(residue_phase),
      .papr_code(lane_code[lane]),
      .comb_code(comb_code),
      .reciprocal(reciprocal),
      .modulus(modulus),
      .residue_step_increment(residue_step_increment),
      .shift_step(shift_step),
      .ramp_step(ramp_step),
      .start_residue(start_residue[lane]),
      .start_residue_step(start_residue_step[lane]),
      .start_shift(start_shift[lane]),
      .start_ramp(start_ramp[lane]),
      .re_i(lane_i[lane]),
      .re_q(lane_q[lane]),
      .product_re(product_re[lane]),
      .product_im(product_im[lane])
    );
  end

  // Lane sum
  logic signed [SUM_WIDTH-1:0] sum_re [TAPS];
  logic signed [SUM_WIDTH-1:0] sum_im [TAPS];

  lane_reduce u_reduce (
    .clk(clk),
    .product_re(product_re),
    .product_im(product_im),
    .sum_re(sum_re),
    .sum_im(sum_im)
  );

  // Pass flags and K2 on their way to the taps
  logic [TAP_LEAD:1] valid_delay;
  logic [TAP_LEAD:1] first_delay;
  logic [HANDOFF:1] last_delay;
  logic [13:0] centre_delay [TAP_LEAD];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      last_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[TAP_LEAD-1:1], issue};
      last_delay <= {last_delay[HANDOFF-1:1], issue && last};
    end
  end

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[TAP_LEAD-1:1], first};
    centre_delay[0] <= centre;
    for (int stage = 1; stage < TAP_LEAD; stage++) begin
      centre_delay[stage] <= centre_delay[stage-1];
    end
  end

  // Taps
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    tap_rotator #(.TAP(tap)) u_tap (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .valid(valid_delay[TAP_LEAD]),
      .first(first_delay[TAP_LEAD]),
      .last(last_delay[TAP_LEAD]),
      .centre(centre_delay[TAP_LEAD-1]),
      .sum_re(sum_re[tap]),
      .sum_im(sum_im[tap]),
      .tap(taps[tap])
    );
  end

  // Hand-off, in the cycle the taps load their outputs
  assign handoff = last_delay[HANDOFF];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
    end else begin
      taps_valid <= handoff;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      taps_pass <= queue[read_pointer];
    end
  end

endmodule
