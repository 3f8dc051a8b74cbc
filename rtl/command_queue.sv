// Occasion command queue: port, acceptance checks and capture target
//
// A command is registered at the port, checked for bad fields, then checked
// against `now` one cycle later, which is exactly when every beat accepted up
// to the command's own edge has reached the symbol tracker. It then takes its
// place in a 32-entry ring with its status (good, late or bad field). At a
// capture start every good entry naming the captured symbol is bound to the
// buffer, and the capture target is the oldest good entry not yet bound.
module command_queue (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  input  logic [63:0]           cmd_data,
  input  logic                  cmd_valid,
  output logic                  cmd_ready,

  input  logic                  now_valid,
  input  logic [6:0]            now_symbol,
  input  logic                  capture_start,
  input  logic [6:0]            capture_symbol,
  input  logic                  passed_start,
  input  logic [6:0]            passed_symbol,
  output logic                  target_valid,
  output logic [6:0]            target_symbol,
  output logic                  any_bound,

  output logic                  head_valid,
  output srs_pkg::command_t     head_command,
  output logic [4:0]            group_ahead,
  output logic [5:0]            head_context,
  output logic [2:0]            head_length,
  output logic [1:0]            head_status,
  output logic                  head_bound,
  input  logic                  pop
);

  import srs_pkg::*;

  localparam int DEPTH = QUEUE_DEPTH;
  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_LATE = ERROR_LATE[1:0];
  localparam logic [1:0] STATUS_FIELD = ERROR_FIELD[1:0];
  localparam logic [1:0] STATUS_PASSED = 2'd3;
  localparam logic signed [7:0] NEAREST = 8'sd1;
  localparam logic signed [7:0] FARTHEST = 8'sd55;
  localparam logic signed [7:0] WRAPPED = -8'sd57;

  // short sequence lengths, which take their phases from the low-PAPR table
  localparam logic [2:0] LENGTH_OTHER = 3'd0;
  localparam logic [2:0] LENGTH_6 = 3'd1;
  localparam logic [2:0] LENGTH_12 = 3'd2;
  localparam logic [2:0] LENGTH_18 = 3'd3;
  localparam logic [2:0] LENGTH_24 = 3'd4;

  // port registers
  logic      ready_q;
  logic      ready_shown;
  logic      port_valid;
  command_t  port_command;
  logic      accepted;

  assign cmd_ready = ready_q & port_rst_n;
  assign accepted = port_valid & ready_shown;

  always_ff @(posedge clk) begin
    port_command <= cmd_data;
    port_valid <= cmd_valid;
    ready_shown <= cmd_ready;
  end

  // field checks
  logic [3:0] comb;
  logic [3:0] shift_limit;
  logic [9:0] rb_end;
  logic       long_enough;
  logic       fields_bad;

  always_comb begin
    case (port_command.comb_code)
      2'd0: begin
        comb = 4'd2;
        shift_limit = 4'd8;
        long_enough = port_command.rb_count >= 9'd12;
      end
      2'd1: begin
        comb = 4'd4;
        shift_limit = 4'd12;
        long_enough = port_command.rb_count >= 9'd24;
      end
      default: begin
        comb = 4'd8;
        shift_limit = 4'd6;
        long_enough = port_command.rb_count >= 9'd48;
      end
    endcase
  end

  assign rb_end = 10'(port_command.rb_start) + 10'(port_command.rb_count);

  // length 12 * B / K
  logic [2:0] port_length;

  always_comb begin
    port_length = LENGTH_OTHER;
    case (port_command.comb_code)
      2'd0: begin
        if (port_command.rb_count == 9'd4) port_length = LENGTH_24;
      end
      2'd1: begin
        if (port_command.rb_count == 9'd4) port_length = LENGTH_12;
        if (port_command.rb_count == 9'd8) port_length = LENGTH_24;
      end
      2'd2: begin
        if (port_command.rb_count == 9'd4) port_length = LENGTH_6;
        if (port_command.rb_count == 9'd8) port_length = LENGTH_12;
        if (port_command.rb_count == 9'd12) port_length = LENGTH_18;
        if (port_command.rb_count == 9'd16) port_length = LENGTH_24;
      end
      default: begin
      end
    endcase
  end

  assign fields_bad = (port_command.symbol > 4'd13)
                    | (port_command.comb_code == 2'd3)
                    | ({1'b0, port_command.comb_offset} >= comb)
                    | (port_command.rb_count < 9'd4)
                    | (port_command.rb_count > 9'd272)
                    | (port_command.rb_count[1:0] != 2'b00)
                    | (rb_end > 10'd273)
                    | (port_command.group_u > 5'd29)
                    | (port_command.sequence_v & !long_enough)
                    | (port_command.cyclic_shift >= shift_limit);

  // check stage
  logic      check_valid;
  command_t  check_command;
  logic [6:0] check_symbol;
  logic [2:0] check_length;
  logic      check_field_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    check_command <= port_command;
    check_symbol <= 7'(port_command.slot) * 7'd14 + 7'(port_command.symbol);
    check_length <= port_length;
    check_field_bad <= fields_bad;
  end

  // The symbol is in the future when (command - now) mod 112 is 1 to 55.
  logic signed [7:0] distance;
  logic              in_future;
  logic [1:0]        check_status;

  assign distance = $signed({1'b0, check_symbol}) - $signed({1'b0, now_symbol});
  assign in_future = ((distance >= NEAREST) & (distance <= FARTHEST)) | (distance <= WRAPPED);

  always_comb begin
    if (check_field_bad) begin
      check_status = STATUS_FIELD;
    end else if (now_valid & !in_future) begin
      check_status = STATUS_LATE;
    end else begin
      check_status = STATUS_GOOD;
    end
  end

  // ring
  // The gated entry fields are packed, so that their per-entry clocks do not
  // make them a memory with 32 write clocks, which equivalence provers cannot
  // model.
  command_t [DEPTH-1:0] entry_command;
  logic [DEPTH-1:0][6:0] entry_symbol;
  logic [DEPTH-1:0][2:0] entry_length;
  logic [1:0] entry_status [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_bound;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [5:0] held;

  // A waiting command whose symbol goes by without being captured is late
  // from then on. Otherwise it would be captured eight slots later.
  logic [DEPTH-1:0] passed_by;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic signed [7:0] gap;
      logic              ahead;
      gap = $signed({1'b0, entry_symbol[i]}) - $signed({1'b0, passed_symbol});
      ahead = ((gap >= NEAREST) & (gap <= FARTHEST)) | (gap <= WRAPPED);
      passed_by[i] = passed_start & entry_valid[i] & !entry_bound[i]
                   & (entry_status[i] == STATUS_GOOD) & !ahead
                   & !(capture_start & (entry_symbol[i] == capture_symbol));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (passed_by[i]) begin
        entry_status[i] <= STATUS_PASSED;
      end
    end
    if (check_valid) begin
      entry_status[write_pointer] <= check_status;
    end
  end

  // Entry fields, each entry clocked only by a push into it
  // The status stays on the free clock above, because a symbol passing by
  // also writes it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(check_valid & (write_pointer == 5'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_command[i] <= check_command;
      entry_symbol[i] <= check_symbol;
      entry_length[i] <= check_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_bound <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (capture_start & entry_valid[i] & (entry_status[i] == STATUS_GOOD)
            & (entry_symbol[i] == capture_symbol)) begin
          entry_bound[i] <= 1'b1;
        end
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        entry_bound[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 5'd1;
      end
      if (check_valid) begin
        entry_valid[write_pointer] <= 1'b1;
        entry_bound[write_pointer] <= 1'b0;
        write_pointer <= write_pointer + 5'd1;
      end
    end
  end

  // Ready counts every command taken and not yet popped, plus one that may
  // arrive while ready is still shown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      ready_q <= 1'b0;
    end else begin
      held <= held + 6'(accepted) - 6'(pop);
      ready_q <= (7'(held) + 7'(accepted) + 7'(ready_q)) < 7'(DEPTH);
    end
  end

  // capture target, oldest from the read pointer
  // Two halving trees pick the lowest candidate at or above the read pointer
  // and the lowest of all, side by side, so the wrap is decided last.
  localparam int LEVELS = $clog2(DEPTH);

  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] upper;
  logic             upper_found [LEVELS+1][DEPTH];
  logic [6:0]       upper_symbol [LEVELS+1][DEPTH];
  logic             any_found [LEVELS+1][DEPTH];
  logic [6:0]       any_symbol [LEVELS+1][DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      candidate[i] = entry_valid[i] & !entry_bound[i] & (entry_status[i] == STATUS_GOOD);
      upper[i] = candidate[i] & (5'(i) >= read_pointer);
    end
    for (int l = 0; l <= LEVELS; l++) begin
      for (int i = 0; i < DEPTH; i++) begin
        upper_found[l][i] = 1'b0;
        upper_symbol[l][i] = '0;
        any_found[l][i] = 1'b0;
        any_symbol[l][i] = '0;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      upper_found[0][i] = upper[i];
      upper_symbol[0][i] = entry_symbol[i];
      any_found[0][i] = candidate[i];
      any_symbol[0][i] = entry_symbol[i];
    end
    for (int l = 1; l <= LEVELS; l++) begin
      for (int i = 0; i < (DEPTH >> l); i++) begin
        upper_found[l][i] = upper_found[l-1][2*i] | upper_found[l-1][2*i+1];
        upper_symbol[l][i] = upper_found[l-1][2*i] ? upper_symbol[l-1][2*i] : upper_symbol[l-1][2*i+1];
        any_found[l][i] = any_found[l-1][2*i] | any_found[l-1][2*i+1];
        any_symbol[l][i] = any_found[l-1][2*i] ? any_symbol[l-1][2*i] : any_symbol[l-1][2*i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else begin
      target_valid <= any_found[LEVELS][0];
    end
  end

  always_ff @(posedge clk) begin
    target_symbol <= upper_found[LEVELS][0] ? upper_symbol[LEVELS][0] : any_symbol[LEVELS][0];
  end

  assign any_bound = (entry_valid & entry_bound) != '0;

  // head
  logic [4:0] following;
  command_t   stay_command;
  logic [4:0] next_group;
  logic [5:0] next_context;
  logic [2:0] next_length;
  logic       stay_written;
  logic       next_written;
  logic       take_incoming;

  assign stay_command = entry_command[read_pointer];
  assign head_valid = entry_valid[read_pointer];
  assign head_command = stay_command;

  // The group, context and length of the next cycle's head are looked up here,
  // because they steer the wide table and delay-copy multiplexers from
  // registers. Both candidates are read before the late pop decides.
  assign following = read_pointer + 5'd1;
  assign next_group = entry_command[following].group_u;
  assign next_context = {entry_command[following].aggressor, entry_command[following].antenna};
  assign next_length = entry_length[following];
  assign stay_written = check_valid & (write_pointer == read_pointer);
  assign next_written = check_valid & (write_pointer == following);
  assign take_incoming = pop ? next_written : stay_written;

  always_comb begin
    if (take_incoming) begin
      group_ahead = check_command.group_u;
    end else if (pop) begin
      group_ahead = next_group;
    end else begin
      group_ahead = stay_command.group_u;
    end
  end

  always_ff @(posedge clk) begin
    if (take_incoming) begin
      head_context <= {check_command.aggressor, check_command.antenna};
      head_length <= check_length;
    end else if (pop) begin
      head_context <= next_context;
      head_length <= next_length;
    end else begin
      head_context <= {stay_command.aggressor, stay_command.antenna};
      head_length <= entry_length[read_pointer];
    end
  end

  // The flags reach the issue decision a cycle late. That is safe because a
  // pop empties the pass register for that cycle, and binding precedes the
  // end of its capture by a whole symbol.
  always_ff @(posedge clk) begin
    head_status <= entry_status[read_pointer];
    head_bound <= entry_bound[read_pointer];
  end

endmodule
