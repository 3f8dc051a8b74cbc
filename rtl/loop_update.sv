// Loop update: one context operation for every set of taps and every register access to a
// context. Operations are at least two cycles apart, so the pipeline advances one stage per read
// and write slot pair, and most stages do two steps with one set of logic. Taps enter at the next
// write slot and read their context seven cycles later, and the write-back and the record follow
// seventeen cycles after the read. A register operation takes any read slot that no pass claims,
// so passes never wait.
module loop_update (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                taps_valid,
  input  srs_pkg::tap_t       taps [4],
  input  srs_pkg::pass_t      taps_pass,

  input  logic [15:0]         gain_p,
  input  logic [15:0]         gain_i,
  input  logic [7:0]          gain_f,
  input  logic [3:0]          smooth_window,
  input  logic [3:0]          smooth_rsrp,

  input  logic [63:0]         inflight,
  output logic                writeback_valid,
  output logic [5:0]          writeback_context,
  output logic [19:0]         writeback_delay,

  input  logic                host_request,
  input  logic                host_write,
  input  logic [5:0]          host_context,
  input  logic [255:0]        host_data,
  output logic                host_pending,
  output logic [5:0]          host_pending_context,
  output logic                host_done,
  output logic [255:0]        host_snapshot,
  output logic                host_snapshot_valid,

  output logic                record_valid,
  output logic [127:0]        record,

  input  logic                latency_clear,
  output logic [7:0]          update_latency_max
);

  localparam int STAGES = 12;

  // operation kinds
  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_HOST_READ = 2'd2;
  localparam logic [1:0] KIND_HOST_WRITE = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [12:0] command_low;
  } tag_t;

  // Error operations use no delay and no taps, so their command word travels in the delay
  // and prompt fields and their error code in the shift field.
  typedef struct packed {
    logic [3:0]  shift;
    logic [19:0] delay;
  } detail_t;

  function automatic logic [5:0] context_of(input logic [12:0] command_low);
    return {command_low[4:0], command_low[5]};
  endfunction

  // Context RAM and its slots
  logic         read_slot;
  logic         write_slot;
  logic         ram_read_enable;
  logic [5:0]   ram_read_address;
  logic         ram_write_enable;
  logic [5:0]   ram_write_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;

  assign write_slot = ~read_slot;

  ctx_ram u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_slot(read_slot),
    .read_enable(ram_read_enable),
    .read_address(ram_read_address),
    .write_enable(ram_write_enable),
    .write_address(ram_write_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // Hand-off register, loaded in the cycle of taps_valid
  logic                  handoff_clk;
  logic                  handoff_pending;
  srs_pkg::tap_t         handoff_taps [4];
  logic [3:0]            handoff_shift;
  srs_pkg::command_t     handoff_command;
  logic                  handoff_error;
  logic [3:0]            handoff_code;
  logic signed [19:0]    handoff_delay;
  logic [3:0]            input_shift;

  tap_normalize u_normalize (
    .taps(taps),
    .shift(input_shift)
  );

  clock_gate u_handoff_gate (
    .clk(clk),
    .enable(taps_valid),
    .test_enable(scan_en),
    .gated_clk(handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    handoff_taps <= taps;
    handoff_shift <= input_shift;
    handoff_command <= taps_pass.command;
    handoff_error <= taps_pass.is_error;
    handoff_code <= taps_pass.error_code;
    handoff_delay <= taps_pass.delay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_pending <= 1'b0;
    end else if (taps_valid) begin
      handoff_pending <= 1'b1;
    end else if (write_slot) begin
      handoff_pending <= 1'b0;
    end
  end

  // Stage occupancy, advanced at the end of every write slot
  logic [STAGES-1:0] occupied;
  logic              host_took;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (write_slot) begin
      for (int stage = STAGES - 1; stage > 0; stage--) begin
        occupied[stage] <= occupied[stage-1];
      end
      occupied[4] <= occupied[3] | host_took;
      occupied[0] <= handoff_pending;
    end
  end

  // Copies of the slot phase for the divider, the CORDIC and the loop arithmetic, which select
  // operands across wide datapaths. They reset and toggle exactly as the RAM's own phase.
  logic [2:0] slot_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= '1;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

  // Pipeline clocks: every cycle, the ends of read slots, and the ends of write slots
  logic busy;
  logic clk_every;
  logic clk_even;
  logic clk_odd;

  assign busy = handoff_pending | (|occupied) | host_pending;

  clock_gate u_every_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(clk_every)
  );

  clock_gate u_even_gate (
    .clk(clk),
    .enable(busy & read_slot),
    .test_enable(scan_en),
    .gated_clk(clk_even)
  );

  clock_gate u_odd_gate (
    .clk(clk),
    .enable(busy & write_slot),
    .test_enable(scan_en),
    .gated_clk(clk_odd)
  );

  // Normalized taps. Taps 0 and 1 go straight to the squarer operands and taps 2 and 3 follow
  // a cycle later.
  logic signed [15:0] normalized_real [4];
  logic signed [15:0] normalized_imag [4];
  logic signed [15:0] later_real [2];
  logic signed [15:0] later_imag [2];
  logic signed [15:0] square_real [2];
  logic signed [15:0] square_imag [2];

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      normalized_real[tap] = 16'(handoff_taps[tap].re >>> handoff_shift);
      normalized_imag[tap] = 16'(handoff_taps[tap].im >>> handoff_shift);
    end
  end

  always_ff @(posedge clk_every) begin
    for (int pair = 0; pair < 2; pair++) begin
      square_real[pair] <= write_slot ? normalized_real[pair] : later_real[pair];
      square_imag[pair] <= write_slot ? normalized_imag[pair] : later_imag[pair];
    end
  end

  // The operation's own fields
  tag_t               tag [STAGES];
  detail_t            detail [STAGES];
  logic [1:0]         command_flags [4];
  logic [33:0]        command_middle [2];

  // Prompt, copied every stage until the write slot
  logic [33:0] prompt [STAGES];

  always_ff @(posedge clk_even) begin
    prompt[0] <= {17'(square_imag[1]) + 17'(later_imag[0]), 17'(square_real[1]) + 17'(later_real[0])};
    prompt[1] <= (tag[1].kind == KIND_ERROR) ? command_middle[1] : prompt[0];
    for (int stage = 2; stage < STAGES; stage++) begin
      prompt[stage] <= prompt[stage-1];
    end
  end

  // Powers, discriminator and window sample
  logic [33:0] magnitude;
  logic [33:0] denominator;
  logic        negative;
  logic        powers_zero;
  logic        powers_clamped;
  logic [7:0]  powers_window [4];
  logic [1:0]  discriminator_flags [3:STAGES-1];
  logic [7:0]  window_sample [3:4][4];

  tap_powers u_powers (
    .clk_every(clk_every),
    .clk_even(clk_even),
    .clk_odd(clk_odd),
    .square_real(square_real),
    .square_imag(square_imag),
    .magnitude(magnitude),
    .denominator(denominator),
    .negative(negative),
    .zero_power(powers_zero),
    .clamped(powers_clamped),
    .window(powers_window)
  );

  logic signed [15:0] delta_base;
  logic               delta_negative;

  early_late_divider u_divider (
    .clk_every(clk_every),
    .clk_even(clk_even),
    .clk_odd(clk_odd),
    .read_slot(slot_phase[0]),
    .magnitude(magnitude),
    .denominator(denominator),
    .negative(negative),
    .zero_power(powers_zero),
    .delta_base(delta_base),
    .delta_negative(delta_negative)
  );

  logic [15:0] angle;
  logic [15:0] angle_held [3];

  prompt_cordic u_cordic (
    .clk_every(clk_every),
    .clk_odd(clk_odd),
    .read_slot(slot_phase[1]),
    .prompt_i(prompt[0][16:0]),
    .prompt_q(prompt[0][33:17]),
    .angle(angle)
  );

  // Read slot, seven cycles after an operation enters. A register operation takes any read slot
  // that no pass claims, once its context is out of flight.
  logic             pass_in_slot;
  logic             host_take;
  logic             host_started;
  logic             host_is_write;
  logic [5:0]       host_target;
  logic [5:0]       pass_context;
  logic [63:0]      context_valid;
  logic [63:0]      context_mark;
  logic             slot_fresh;
  logic             slot_hold;
  logic [5:0]       cycle_count;
  logic [5:0]       slot_stamp;

  assign pass_in_slot = occupied[3] & read_slot;
  assign pass_context = context_of(tag[3].command_low);
  assign host_take = host_pending & ~host_started & read_slot & ~occupied[3]
                   & ~inflight[host_target];

  assign ram_read_enable = (pass_in_slot & (tag[3].kind == KIND_UPDATE))
                         | (host_take & ~host_is_write);
  assign ram_read_address = host_take ? host_target : pass_context;

  always_ff @(posedge clk_even) begin
    if (host_take) begin
      slot_fresh <= ~context_valid[host_target];
    end else begin
      slot_fresh <= command_flags[3][0] | ~context_valid[pass_context];
    end
    slot_hold <= command_flags[3][0] | ~context_valid[pass_context] | context_mark[pass_context]
                 | command_flags[3][1];
    slot_stamp <= cycle_count;
  end

  // The mark is read and changed in the read slot by every kind of operation, so marks follow
  // the order of the slots even where an error overtakes an update still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_mark <= '0;
    end else if (pass_in_slot & (tag[3].kind == KIND_ERROR)) begin
      context_mark[pass_context] <= 1'b1;
    end else if (pass_in_slot & (tag[3].kind == KIND_UPDATE)) begin
      context_mark[pass_context] <= 1'b0;
    end else if (host_take & host_is_write) begin
      context_mark[host_target] <= 1'b0;
    end
  end

  // Register operations
  logic host_done_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_started <= 1'b0;
      host_took <= 1'b0;
      host_done <= 1'b0;
    end else begin
      if (host_done) begin
        host_pending <= 1'b0;
        host_started <= 1'b0;
      end else if (host_request & ~host_pending) begin
        host_pending <= 1'b1;
      end else if (host_take) begin
        host_started <= 1'b1;
      end
      host_took <= host_take;
      host_done <= host_done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (host_request & ~host_pending) begin
      host_target <= host_context;
      host_is_write <= host_write;
    end
  end

  assign host_pending_context = host_target;

  // Fields from the read slot on
  logic [1:0] slot_flags [4:STAGES-1];
  logic [5:0] stamp [4:STAGES-1];

  // Write-slot registers, one per stage
  always_ff @(posedge clk_odd) begin
    for (int pair = 0; pair < 2; pair++) begin
      later_real[pair] <= normalized_real[pair+2];
      later_imag[pair] <= normalized_imag[pair+2];
    end

    tag[0].kind <= handoff_error ? KIND_ERROR : KIND_UPDATE;
    tag[0].command_low <= handoff_command[12:0];
    detail[0].shift <= handoff_error ? handoff_code : handoff_shift;
    detail[0].delay <= handoff_error ? {3'b000, handoff_command[63:47]} : handoff_delay;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag[stage] <= tag[stage-1];
      detail[stage] <= detail[stage-1];
    end
    if (host_took) begin
      tag[4].kind <= host_is_write ? KIND_HOST_WRITE : KIND_HOST_READ;
      tag[4].command_low <= {7'd0, host_target[0], host_target[5:1]};
    end

    command_flags[0] <= {handoff_command.irregular, handoff_command.restart};
    for (int stage = 1; stage < 4; stage++) begin
      command_flags[stage] <= command_flags[stage-1];
    end
    command_middle[0] <= handoff_command[46:13];
    command_middle[1] <= command_middle[0];

    discriminator_flags[3] <= {powers_zero, powers_clamped};
    for (int stage = 4; stage < STAGES; stage++) begin
      discriminator_flags[stage] <= discriminator_flags[stage-1];
    end
    window_sample[3] <= powers_window;
    window_sample[4] <= window_sample[3];

    slot_flags[4] <= {slot_hold, slot_fresh};
    stamp[4] <= slot_stamp;
    for (int stage = 5; stage < STAGES; stage++) begin
      slot_flags[stage] <= slot_flags[stage-1];
      stamp[stage] <= stamp[stage-1];
    end

    angle_held[0] <= angle;
    angle_held[1] <= angle_held[0];
    angle_held[2] <= angle_held[1];
  end

  // Snapshot of a register read, three cycles after its read slot
  logic snapshot_load;
  logic snapshot_clk;

  assign snapshot_load = occupied[4] & write_slot & (tag[4].kind == KIND_HOST_READ);

  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    host_snapshot <= ram_read_data & {256{rst_n & ~slot_flags[4][0]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_snapshot_valid <= 1'b0;
    end else if (snapshot_load) begin
      host_snapshot_valid <= ~slot_flags[4][0];
    end
  end

  // Loop arithmetic, with local copies of the gains so that the route from the register block
  // has a cycle of its own
  logic [15:0]        delay_p_gain;
  logic [15:0]        delay_i_gain;
  logic [7:0]         frequency_gain;
  logic [3:0]         window_shift;
  logic [3:0]         rsrp_shift;
  logic signed [19:0] new_delay;
  logic signed [15:0] new_doppler;
  logic signed [27:0] new_integrator;
  logic [11:0]        new_window [4];
  logic [47:0]        new_rsrp;
  logic [15:0]        new_rsrp_code;
  logic [15:0]        new_count;

  always_ff @(posedge clk) begin
    delay_p_gain <= gain_p;
    delay_i_gain <= gain_i;
    frequency_gain <= gain_f;
    window_shift <= smooth_window;
    rsrp_shift <= smooth_rsrp;
  end

  loop_filter u_filter (
    .clk_every(clk_every),
    .clk_even(clk_even),
    .clk_odd(clk_odd),
    .read_slot(slot_phase[2]),
    .prompt_i(prompt[2][16:0]),
    .prompt_q(prompt[2][33:17]),
    .shift(detail[4].shift),
    .context_word(ram_read_data),
    .fresh(slot_flags[4][0]),
    .window_sample(window_sample[4]),
    .window_shift(window_shift),
    .rsrp_shift(rsrp_shift),
    .angle(angle),
    .frequency_gain(frequency_gain),
    .hold(slot_flags[10][1]),
    .delta_base(delta_base),
    .delta_negative(delta_negative),
    .delay_p_gain(delay_p_gain),
    .delay_i_gain(delay_i_gain),
    .delay_start(detail[11].delay),
    .delay(new_delay),
    .doppler(new_doppler),
    .integrator(new_integrator),
    .window(new_window),
    .rsrp(new_rsrp),
    .rsrp_code(new_rsrp_code),
    .count(new_count)
  );

  // Write slot, seventeen cycles after the read slot
  tag_t              last_tag;
  logic              last_stage;
  logic              write_back;
  srs_pkg::context_t new_context;

  assign last_tag = tag[STAGES-1];
  assign last_stage = occupied[STAGES-1] & write_slot;
  assign write_back = last_stage
                      & ((last_tag.kind == KIND_UPDATE) | (last_tag.kind == KIND_HOST_WRITE));

  always_comb begin
    new_context = '0;
    new_context.delay = new_delay;
    new_context.doppler = new_doppler;
    new_context.integrator = new_integrator;
    new_context.last_i = prompt[STAGES-1][16:0];
    new_context.last_q = prompt[STAGES-1][33:17];
    new_context.last_angle = angle_held[2];
    for (int tap = 0; tap < 4; tap++) begin
      new_context.window[tap] = new_window[tap];
    end
    new_context.rsrp = new_rsrp;
    new_context.count = new_count;
  end

  assign ram_write_enable = write_back;
  assign ram_write_address = context_of(last_tag.command_low);
  assign ram_write_data = (last_tag.kind == KIND_HOST_WRITE) ? host_data : 256'(new_context);

  assign writeback_valid = write_back;
  assign writeback_context = ram_write_address;
  assign writeback_delay = (last_tag.kind == KIND_HOST_WRITE) ? host_data[19:0] : new_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else if (write_back) begin
      context_valid[ram_write_address] <= 1'b1;
    end
  end

  assign host_done_next = snapshot_load | (last_stage & (last_tag.kind == KIND_HOST_WRITE));

  // Records
  assign record_valid = last_stage
                        & ((last_tag.kind == KIND_UPDATE) | (last_tag.kind == KIND_ERROR));

  record_format u_record (
    .is_error(last_tag.kind == KIND_ERROR),
    .command_low(last_tag.command_low),
    .command_high({detail[STAGES-1].delay[16:0], prompt[STAGES-1]}),
    .error_code(detail[STAGES-1].shift),
    .status({discriminator_flags[STAGES-1], slot_flags[STAGES-1]}),
    .count(new_count),
    .delay(new_delay),
    .shift(detail[STAGES-1].shift),
    .doppler(new_doppler),
    .window(new_window),
    .rsrp_code(new_rsrp_code),
    .record(record)
  );

  // Read-to-write-back distance, from a stamp taken in the read slot
  logic [5:0] latency;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 6'd1;
    end
  end

  assign latency = cycle_count - stamp[STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_latency_max <= '0;
    end else if (latency_clear) begin
      update_latency_max <= write_back ? 8'(latency) : '0;
    end else if (write_back & (8'(latency) > update_latency_max)) begin
      update_latency_max <= 8'(latency);
    end
  end

endmodule
