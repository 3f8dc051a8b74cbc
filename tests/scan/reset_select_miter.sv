// Reset synchronizer against a modified copy, with the ready and valid output registers
module reset_select_miter #(
  // 0: functional mode, 1: scan mode, 2: scan_mode free to change at any time
  parameter int MODE = 2,
  // every reset after power-up as long as the power-up reset
  parameter bit RESET_BOUND = 1'b1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_mode,
  input logic [2:0] next_output
);

  localparam int MINIMUM_LOW_EDGES = 8;

  logic core_rst_n;
  logic port_rst_n;
  logic candidate_core_rst_n;
  logic candidate_port_rst_n;

  reset_sync u_golden (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  reset_sync_candidate u_candidate (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (candidate_core_rst_n),
    .port_rst_n (candidate_port_rst_n)
  );

  // Output registers of cmd_ready, s_axis_re_tready and m_axis_res_tvalid
  // Each is cleared by the core reset and otherwise loads a free value, which
  // stands for whatever the rest of the core can give it.
  logic [2:0] output_register;

  always_ff @(posedge clk) begin
    output_register <= core_rst_n ? next_output : 3'b000;
  end

  // rst_n as the specification allows it
  // It is low from power-up for at least 8 clk edges, and with RESET_BOUND
  // every later reset lasts as long. The ports are compared from the second
  // edge on, when both synchronizers have taken the power-up reset, because
  // before it each design shows its flops' power-up values.
  logic [3:0] powered_edges = '0;
  logic [3:0] low_edges = '0;
  logic       rst_n_at_edge = 1'b0;

  always_ff @(posedge clk) begin
    if (powered_edges != 4'hf) begin
      powered_edges <= powered_edges + 4'd1;
    end
    rst_n_at_edge <= rst_n;
    if (rst_n) begin
      low_edges <= '0;
    end else if (low_edges != 4'hf) begin
      low_edges <= low_edges + 4'd1;
    end
  end

  always_comb begin
    if (MODE == 0) begin
      assume (!scan_mode);
    end
    if (MODE == 1) begin
      assume (scan_mode);
    end
    if (powered_edges < 4'(MINIMUM_LOW_EDGES)) begin
      assume (!rst_n);
    end
    if (RESET_BOUND && rst_n && !rst_n_at_edge) begin
      assume (low_edges >= 4'(MINIMUM_LOW_EDGES));
    end
  end

  // A reset after power-up and the ports open again after it, to show that
  // the assumptions leave such runs
  logic reset_again = 1'b0;

  always_ff @(posedge clk) begin
    if (powered_edges >= 4'(MINIMUM_LOW_EDGES) && rst_n_at_edge && !rst_n) begin
      reset_again <= 1'b1;
    end
  end

  always_comb begin
    ports_open_again: cover (reset_again && rst_n && (output_register & {3{port_rst_n}}) == 3'b111);
  end

  // the core reset, and the three ports as the output gates make them
  always_comb begin
    if (powered_edges >= 4'd2) begin
      core_reset_equal: assert (candidate_core_rst_n == core_rst_n);
      ports_equal: assert ((output_register & {3{candidate_port_rst_n}}) == (output_register & {3{port_rst_n}}));
    end
  end

endmodule
