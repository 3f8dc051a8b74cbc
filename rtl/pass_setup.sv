// Pass setup and pass walk for the correlator lanes.
// A job takes an accepted pass through a short sequence of states that derives its length, the
// Zadoff-Chu prime and root, the reciprocal, and each lane's exact start residues, and leaves
// them in a slot. The walker takes the slot on the cycle after the current pass ends, so passes
// issue back to back whenever the setup of one is shorter than the pass before it. Each issue
// cycle it presents the lanes' activity, codes, banks and word positions, the bank reads and K2.
module pass_setup #(
  parameter int LANES = srs_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                accept,
  output logic                ready,
  input  srs_pkg::pass_t      pass,
  output logic                reading,

  // cycle before the first issue of a pass
  output logic                load,

  // issue cycle
  output logic                issue,
  output logic                first,
  output logic                last,
  output logic [LANES-1:0]    lane_active,
  output logic [1:0]          lane_code [LANES],
  output logic [2:0]          lane_bank [LANES],
  output logic [1:0]          lane_position [LANES],
  output logic [7:0]          bank_read_enable,
  output logic [7:0]          bank_read_row [8],
  output logic [13:0]         centre,

  // held for the whole pass
  output logic                residue_phase,
  output logic [1:0]          comb_code,
  output logic [26:0]         reciprocal,
  output logic [11:0]         modulus,
  output logic [11:0]         residue_step_increment,
  output logic [3:0]          shift_step,
  output logic [21:0]         ramp_step,

  // valid with load
  output logic [11:0]         start_residue [LANES],
  output logic [11:0]         start_residue_step [LANES],
  output logic [3:0]          start_shift [LANES],
  output logic [21:0]         start_ramp [LANES]
);

  localparam int TABLE_SIZE = 512;
  localparam int WALK_VALUES = 2 * LANES + 1;

  function automatic bit is_prime(input int value);
    for (int divisor = 2; divisor * divisor <= value; divisor++) begin
      if (value % divisor == 0) begin
        return 1'b0;
      end
    end
    return value > 1;
  endfunction

  // Tables indexed by B / (K / 2), that is M / 6, and zero past 272 for rejected commands
  function automatic logic [TABLE_SIZE-1:0][10:0] prime_table();
    logic [TABLE_SIZE-1:0][10:0] primes;
    int candidate;
    for (int index = 0; index < TABLE_SIZE; index++) begin
      primes[index] = '0;
      if (index == 5) begin
        primes[index] = 11'd31;
      end else if (index > 5 && index <= 272) begin
        candidate = 6 * index - 1;
        while (!is_prime(candidate)) begin
          candidate--;
        end
        primes[index] = 11'(candidate);
      end
    end
    return primes;
  endfunction

  localparam logic [TABLE_SIZE-1:0][10:0] PRIME = prime_table();

  function automatic logic [TABLE_SIZE-1:0][26:0] reciprocal_table();
    logic [TABLE_SIZE-1:0][26:0] values;
    longint prime;
    for (int index = 0; index < TABLE_SIZE; index++) begin
      prime = longint'(PRIME[index]);
      values[index] = prime == 0 ? '0 : 27'(((64'd1 << 32) + prime) / (2 * prime));
    end
    return values;
  endfunction

  localparam logic [TABLE_SIZE-1:0][26:0] RECIPROCAL = reciprocal_table();

  // Cyclic shift residues n_cs * n mod n_cs_max, by comb code and n_cs
  function automatic int shift_maximum(input int code);
    return code == 0 ? 8 : (code == 1 ? 12 : 6);
  endfunction

  function automatic logic [3:0][15:0][LANES:0][3:0] shift_table();
    logic [3:0][15:0][LANES:0][3:0] values;
    values = '0;
    for (int code = 0; code < 3; code++) begin
      for (int shift = 0; shift < 16; shift++) begin
        for (int lane = 0; lane <= LANES; lane++) begin
          values[code][shift][lane] = 4'((shift * lane) % shift_maximum(code));
        end
      end
    end
    return values;
  endfunction

  localparam logic [3:0][15:0][LANES:0][3:0] SHIFT_RESIDUE = shift_table();

  function automatic logic [11:0] add_modulo(input logic [11:0] value, input logic [11:0] step,
                                            input logic [11:0] limit);
    logic [12:0] total;
    logic [12:0] reduced;
    total = {1'b0, value} + {1'b0, step};
    reduced = total - {1'b0, limit};
    return reduced[12] ? total[11:0] : reduced[11:0];
  endfunction

  function automatic logic [11:0] subtract_modulo(input logic [11:0] value, input logic [11:0] step,
                                                 input logic [11:0] limit);
    logic [12:0] difference;
    difference = {1'b0, value} - {1'b0, step};
    return difference[12] ? difference[11:0] + limit : difference[11:0];
  endfunction

  // Job registers
  typedef enum logic [3:0] {
    IDLE,
    LOOKUP,
    PRODUCT,
    QUOTIENT,
    ROOT,
    WALK,
    FINISH,
    INCREMENT
  } job_state_t;

  job_state_t state;
  srs_pkg::command_t command;
  logic job_error;
  logic signed [19:0] delay;
  logic [47:0] papr_row;

  logic slot_full;
  logic walking;

  assign ready = state == IDLE && !slot_full;

  always_ff @(posedge clk) begin
    if (accept) begin
      command <= pass.command;
      job_error <= pass.is_error;
      delay <= pass.delay;
      papr_row <= pass.papr_row;
    end
  end

  // Slot contents
  logic slot_error;
  logic slot_residue_phase;
  logic [1:0] slot_comb_code;
  logic slot_antenna;
  logic [10:0] slot_length;
  logic [11:0] slot_first_subcarrier;
  logic [47:0] slot_papr_row;
  logic [26:0] slot_reciprocal;
  logic [11:0] slot_modulus;
  logic [11:0] slot_residue_step_increment;
  logic [3:0] slot_shift_step;
  logic [21:0] slot_ramp_step;

  // Lookup
  logic [1:0] job_comb_code;
  logic [8:0] table_index;
  logic [10:0] length;
  logic length_30;
  logic [10:0] prime;
  logic [4:0] group;

  assign job_comb_code = command.comb_code;
  assign table_index = command.rb_count >> job_comb_code;
  assign length = 11'(({2'b00, command.rb_count} * 11'd6) >> job_comb_code);
  assign group = command.group_u;

  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      slot_error <= job_error;
      slot_residue_phase <= table_index > 9'd4;
      slot_comb_code <= job_comb_code;
      slot_antenna <= command.antenna;
      slot_length <= length;
      slot_first_subcarrier <= 12'(command.rb_start * 12 + command.comb_offset);
      slot_papr_row <= papr_row;
      slot_reciprocal <= RECIPROCAL[table_index];
      slot_modulus <= {PRIME[table_index], 1'b0};
      slot_shift_step <= SHIFT_RESIDUE[job_comb_code][command.cyclic_shift][LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        start_shift[lane] <= SHIFT_RESIDUE[job_comb_code][command.cyclic_shift][lane];
      end
      prime <= PRIME[table_index];
      length_30 <= table_index == 9'd5;
    end
  end

  // Root product and the ramp start product
  logic [15:0] root_product;
  logic [31:0] ramp_sum;
  logic [31:0] ramp_carry;
  logic [31:0] ramp_sum_q;
  logic [31:0] ramp_carry_q;
  logic [21:0] ramp_per_lane;

  booth_multiplier #(.A_WIDTH(20), .B_WIDTH(12), .B_SIGNED(0)) u_ramp (
    .a(delay),
    .b(slot_first_subcarrier),
    .sum(ramp_sum),
    .carry(ramp_carry)
  );

  always_ff @(posedge clk) begin
    if (state == PRODUCT) begin
      root_product <= 16'(prime) * (16'(group) + 16'd1);
      ramp_sum_q <= ramp_sum;
      ramp_carry_q <= ramp_carry;
      ramp_per_lane <= 22'(delay) << (slot_comb_code + 2'd1);
    end
  end

  // Division by 31 as a multiplication, exact below 155,371
  localparam logic [17:0] INVERSE_31 = 18'd135301;

  logic [39:0] rounded_quotient;
  logic [40:0] double_quotient;
  logic [10:0] nearest_root;
  logic root_odd;
  logic [21:0] ramp_start;
  logic [21:0] ramp_multiple [1:LANES-1];

  assign rounded_quotient = 40'(root_product + 16'd15) * INVERSE_31;
  assign double_quotient = 41'({root_product, 1'b0}) * INVERSE_31;

  always_ff @(posedge clk) begin
    if (state == QUOTIENT) begin
      nearest_root <= rounded_quotient[32:22];
      root_odd <= double_quotient[22];
      ramp_start <= 22'(ramp_sum_q + ramp_carry_q);
      for (int lane = 1; lane < LANES; lane++) begin
        ramp_multiple[lane] <= 22'(ramp_per_lane * lane);
      end
      slot_ramp_step <= 22'(ramp_per_lane * LANES);
    end
  end

  // Root q and the residue walk
  // The walk forms e(m) = q m (m + 1) mod 2N from e(0) = 0 by adding 2q (m + 1), which itself
  // steps by 2q, so no division is needed. 2q needs no reduction, because q < N for every legal
  // command. The window keeps the last 2L + 1 values, from e(m0) on, with m0 = 1 at length 30.
  logic [10:0] root;
  logic [11:0] root_twice;
  logic [11:0] walk_residue;
  logic [11:0] walk_increment;
  logic [3:0] walk_count;
  logic [11:0] walk_values [WALK_VALUES];

  always_comb begin
    if (length_30) begin
      root = 11'(group) + 11'd1;
    end else if (!command.sequence_v) begin
      root = nearest_root;
    end else begin
      root = root_odd ? nearest_root - 11'd1 : nearest_root + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROOT) begin
      root_twice <= {root, 1'b0};
      walk_residue <= '0;
      walk_increment <= {root, 1'b0};
      walk_count <= '0;
      start_ramp[0] <= ramp_start;
      for (int lane = 1; lane < LANES; lane++) begin
        start_ramp[lane] <= ramp_start + ramp_multiple[lane];
      end
    end else if (state == WALK) begin
      walk_residue <= add_modulo(walk_residue, walk_increment, slot_modulus);
      walk_increment <= add_modulo(walk_increment, root_twice, slot_modulus);
      walk_count <= walk_count + 4'd1;
      for (int index = 0; index < WALK_VALUES - 1; index++) begin
        walk_values[index] <= walk_values[index+1];
      end
      walk_values[WALK_VALUES-1] <= walk_residue;
    end
  end

  // Lane start residues and steps
  logic [11:0] late_step;

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      for (int lane = 0; lane < LANES; lane++) begin
        start_residue[lane] <= walk_values[lane];
        start_residue_step[lane] <= subtract_modulo(walk_values[lane+LANES], walk_values[lane], slot_modulus);
      end
      late_step <= subtract_modulo(walk_values[2*LANES], walk_values[LANES], slot_modulus);
    end
    if (state == INCREMENT) begin
      slot_residue_step_increment <= subtract_modulo(late_step, start_residue_step[0], slot_modulus);
    end
  end

  // Job sequence
  logic walk_done;

  assign walk_done = walk_count == 4'(2 * LANES) + 4'(length_30);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: state <= accept ? LOOKUP : IDLE;
        LOOKUP: state <= job_error ? IDLE : PRODUCT;
        PRODUCT: state <= QUOTIENT;
        QUOTIENT: state <= ROOT;
        ROOT: state <= slot_residue_phase ? WALK : IDLE;
        WALK: state <= walk_done ? FINISH : WALK;
        FINISH: state <= INCREMENT;
        INCREMENT: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  logic job_done;

  assign job_done = (state == LOOKUP && job_error)
                    || (state == ROOT && !slot_residue_phase)
                    || state == INCREMENT;

  // Walk position of the next issue cycle
  logic walk_error;
  logic [1:0] walk_comb_code;
  logic walk_antenna;
  logic [10:0] walk_length;
  logic [11:0] walk_base;
  logic [11:0] walk_subcarrier;
  logic [47:0] walk_codes;

  logic current_error;
  logic [1:0] current_comb_code;
  logic current_antenna;
  logic [10:0] current_length;
  logic [11:0] current_base;
  logic [11:0] current_subcarrier;
  logic [47:0] current_codes;
  logic issue_now;
  logic last_now;

  assign current_error = walking ? walk_error : slot_error;
  assign current_comb_code = walking ? walk_comb_code : slot_comb_code;
  assign current_antenna = walking ? walk_antenna : slot_antenna;
  assign current_length = walking ? walk_length : slot_length;
  assign current_base = walking ? walk_base : '0;
  assign current_subcarrier = walking ? walk_subcarrier : slot_first_subcarrier;
  assign current_codes = walking ? walk_codes : slot_papr_row;

  assign issue_now = walking || slot_full;
  assign load = slot_full && !walking;
  assign last_now = walking && (current_error || current_base + 12'(LANES) >= {1'b0, current_length});

  // Lanes of the next issue cycle
  logic [LANES-1:0] next_active;
  logic [2:0] next_bank [LANES];
  logic [1:0] next_position [LANES];
  logic [7:0] next_row [LANES];

  always_comb begin
    logic [11:0] subcarrier;
    logic [9:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      subcarrier = current_subcarrier + (12'(lane) << (current_comb_code + 2'd1));
      word = subcarrier[11:2];
      next_active[lane] = !current_error && current_base + 12'(lane) < {1'b0, current_length};
      next_position[lane] = subcarrier[1:0];
      next_bank[lane] = word[2:0] + word[5:3];
      next_row[lane] = {current_antenna, word[9:3]};
    end
  end

  // Issue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      bank_read_enable <= '0;
    end else begin
      issue <= issue_now;
      first <= issue_now && !walking;
      last <= last_now;
      for (int bank = 0; bank < 8; bank++) begin
        bank_read_enable[bank] <= 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (issue_now && next_active[lane] && next_bank[lane] == 3'(bank)) begin
            bank_read_enable[bank] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_active <= next_active;
    lane_bank <= next_bank;
    lane_position <= next_position;
    centre <= 14'({current_subcarrier, 1'b0} + (14'(LANES - 1) << (current_comb_code + 2'd1)));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_code[lane] <= current_codes[2*lane +: 2];
    end
    for (int bank = 0; bank < 8; bank++) begin
      bank_read_row[bank] <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (next_active[lane] && next_bank[lane] == 3'(bank)) begin
          bank_read_row[bank] <= next_row[lane];
        end
      end
    end
  end

  // Walker and slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      slot_full <= 1'b0;
    end else begin
      if (issue_now) begin
        walking <= !last_now;
      end
      if (job_done) begin
        slot_full <= 1'b1;
      end else if (load) begin
        slot_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      walk_base <= current_base + 12'(LANES);
      walk_subcarrier <= current_subcarrier + (12'(LANES) << (current_comb_code + 2'd1));
      walk_codes <= current_codes >> (2 * LANES);
    end
    if (load) begin
      walk_error <= slot_error;
      walk_comb_code <= slot_comb_code;
      walk_antenna <= slot_antenna;
      walk_length <= slot_length;
      residue_phase <= slot_residue_phase;
      comb_code <= slot_comb_code;
      reciprocal <= slot_reciprocal;
      modulus <= slot_modulus;
      residue_step_increment <= slot_residue_step_increment;
      shift_step <= slot_shift_step;
      ramp_step <= slot_ramp_step;
    end
  end

  // Reads stay outstanding for three cycles after issue
  logic [2:0] read_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[1:0], issue};
    end
  end

  assign reading = state != IDLE || slot_full || walking || issue || (read_delay != 0);

endmodule
