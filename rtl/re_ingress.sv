// RE ingress: port buffer, symbol tracking and capture into the RE banks
//
// Beats pass through the port register and a one-beat skid into a short
// pipeline, at whose entry each antenna's position in its symbol is tracked
// and the latest symbol start becomes `now`. Two stages later a first beat is
// compared with the capture target. In the last stage it starts a capture if
// the sequencer reports the buffer free, or else holds the pipeline, and
// tready falls once the skid is full.
module re_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic [127:0] s_axis_re_tdata,
  input  logic [7:0]   s_axis_re_tuser,
  input  logic         s_axis_re_tvalid,
  input  logic         s_axis_re_tlast,
  output logic         s_axis_re_tready,

  output logic [7:0]   bank_write_enable,
  output logic [7:0]   bank_write_row,
  output logic [127:0] bank_write_data,

  input  logic         target_valid,
  input  logic [6:0]   target_symbol,
  input  logic         buffer_free,
  output logic         now_valid,
  output logic [6:0]   now_symbol,
  output logic         capture_start,
  output logic [6:0]   capture_symbol,
  output logic         passed_start,
  output logic [6:0]   passed_symbol,
  output logic         capture_done,
  output logic         capture_bad,

  output logic         count_stall,
  output logic         count_dropped
);

  localparam logic [9:0] LAST_BEAT = 10'(srs_pkg::SYMBOL_BEATS - 1);

  typedef enum logic [1:0] {
    WAITING,
    ACTIVE,
    DRAINING,
    FINISHED
  } antenna_state_t;

  // port register and skid
  logic         ready_q;
  logic         ready_port;
  logic         port_valid;
  logic [127:0] port_data;
  logic [7:0]   port_user;
  logic         port_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_antenna;
  logic         skid_last;
  logic [6:0]   skid_symbol;
  logic [6:0]   port_symbol;

  assign s_axis_re_tready = ready_port & port_rst_n;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic [6:0]   head_symbol;

  // symbol number in the eight-slot window, 14 * slot + symbol
  assign port_symbol = 7'(port_user[7:5]) * 7'd14 + 7'(port_user[4:1]);

  assign head_valid = skid_valid | port_valid;
  assign head_data = skid_valid ? skid_data : port_data;
  assign head_last = skid_valid ? skid_last : port_last;
  assign head_symbol = skid_valid ? skid_symbol : port_symbol;

  logic advance;
  logic head_take;
  logic port_moves;
  logic skid_valid_next;
  logic port_valid_kept;

  assign head_take = advance & head_valid;
  assign port_moves = port_valid & !(skid_valid & !head_take);
  assign skid_valid_next = skid_valid ? (!head_take | port_valid) : (port_valid & !head_take);
  assign port_valid_kept = port_valid & !port_moves;

  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_data <= s_axis_re_tdata;
      port_user <= s_axis_re_tuser;
      port_last <= s_axis_re_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (ready_q) begin
      port_valid <= s_axis_re_tvalid;
    end else begin
      port_valid <= port_valid_kept;
    end
  end

  // Ready assumes a beat arrives whenever it is high, so that the port input
  // never reaches this register through logic. The port has its own copy of
  // ready, apart from the one that enables the port registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_port <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= !(skid_valid_next & (ready_q | port_valid_kept));
      ready_port <= !(skid_valid_next & (ready_q | port_valid_kept));
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_moves & (skid_valid | !head_take)) begin
      skid_data <= port_data;
      skid_antenna <= port_user[0];
      skid_last <= port_last;
      skid_symbol <= port_symbol;
    end
  end

  // symbol tracking
  logic       head_antenna;
  logic [1:0] synced;
  logic [1:0] in_symbol;
  logic [9:0] next_index [2];
  logic       head_synced;
  logic       head_first;
  logic [9:0] head_index;

  // Both sources are looked up in parallel and selected last, because the
  // skid flag also steers the 128-bit data and arrives late.
  logic       port_synced;
  logic       port_first;
  logic [9:0] port_index;
  logic       skid_synced;
  logic       skid_first;
  logic [9:0] skid_index;

  assign port_synced = synced[port_user[0]];
  assign port_first = port_synced & !in_symbol[port_user[0]];
  assign port_index = port_first ? 10'd0 : next_index[port_user[0]];
  assign skid_synced = synced[skid_antenna];
  assign skid_first = skid_synced & !in_symbol[skid_antenna];
  assign skid_index = skid_first ? 10'd0 : next_index[skid_antenna];

  assign head_antenna = skid_valid ? skid_antenna : port_user[0];
  assign head_synced = skid_valid ? skid_synced : port_synced;
  assign head_first = skid_valid ? skid_first : port_first;
  assign head_index = skid_valid ? skid_index : port_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 2'b00;
      in_symbol <= 2'b00;
      now_valid <= 1'b0;
    end else if (head_take) begin
      if (head_last) begin
        synced[head_antenna] <= 1'b1;
        in_symbol[head_antenna] <= 1'b0;
      end else if (head_synced) begin
        in_symbol[head_antenna] <= 1'b1;
      end
      if (head_first | !now_valid) begin
        now_valid <= 1'b1;
      end
    end
  end

  // Each antenna keeps the index that its next beat will have, so the
  // increment starts from a register.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (head_take & (head_antenna == a[0])) begin
        next_index[a] <= head_first ? 10'd1 : next_index[a] + 10'd1;
      end
    end
    if (head_take & (head_first | !now_valid)) begin
      now_symbol <= head_symbol;
    end
  end

  // tracked stage
  logic         track_valid;
  logic [127:0] track_data;
  logic         track_antenna;
  logic         track_synced;
  logic         track_first;
  logic [9:0]   track_index;
  logic [6:0]   track_symbol;
  logic         track_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else if (advance) begin
      track_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      track_data <= head_data;
      track_antenna <= head_antenna;
      track_synced <= head_synced;
      track_first <= head_first;
      track_index <= head_index;
      track_symbol <= head_symbol;
      track_last <= head_last;
    end
  end

  // compare stage
  logic         compare_valid;
  logic [127:0] compare_data;
  logic         compare_antenna;
  logic         compare_synced;
  logic         compare_first;
  logic         compare_at_last;
  logic [2:0]   compare_bank;
  logic [7:0]   compare_row;
  logic [6:0]   compare_symbol;
  logic         compare_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (advance) begin
      compare_valid <= track_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      compare_data <= track_data;
      compare_antenna <= track_antenna;
      compare_synced <= track_synced;
      compare_first <= track_first;
      compare_at_last <= track_index == LAST_BEAT;
      compare_bank <= track_index[2:0] + track_index[5:3];
      compare_row <= {track_antenna, track_index[9:3]};
      compare_symbol <= track_symbol;
      compare_last <= track_last;
    end
  end

  // decision stage
  logic         decide_valid;
  logic [127:0] decide_data;
  logic         decide_antenna;
  logic         decide_synced;
  logic         decide_first;
  logic         decide_target;
  logic         decide_at_last;
  logic [2:0]   decide_bank;
  logic [7:0]   decide_row;
  logic [6:0]   decide_symbol;
  logic         decide_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (advance) begin
      decide_valid <= compare_valid;
    end
  end

  // The target may only change here by a new command, which is late for
  // this beat, or by our own capture start, which the active capture covers.
  always_ff @(posedge clk) begin
    if (advance) begin
      decide_data <= compare_data;
      decide_antenna <= compare_antenna;
      decide_synced <= compare_synced;
      decide_first <= compare_first;
      decide_target <= compare_first & target_valid & (compare_symbol == target_symbol);
      decide_at_last <= compare_at_last;
      decide_bank <= compare_bank;
      decide_row <= compare_row;
      decide_symbol <= compare_symbol;
      decide_last <= compare_last;
    end
  end

  // capture
  logic           capture_active;
  logic           capture_bad_q;
  antenna_state_t antenna_state [2];
  logic           start_match;
  logic           hold;
  logic           start;
  logic           retire;
  antenna_state_t own_state;
  antenna_state_t own_next;
  antenna_state_t other_state;
  logic           write_beat;
  logic           mark_bad;
  logic           finish;

  assign start_match = decide_valid & decide_target & !capture_active;
  assign hold = start_match & !buffer_free;
  assign start = start_match & buffer_free;
  assign advance = !hold;
  assign retire = decide_valid & !hold;
  assign own_state = antenna_state[decide_antenna];
  assign other_state = antenna_state[!decide_antenna];

  always_comb begin
    write_beat = 1'b0;
    mark_bad = 1'b0;
    own_next = own_state;
    if (start) begin
      write_beat = 1'b1;
      own_next = decide_last ? FINISHED : ACTIVE;
      mark_bad = decide_last;
    end else if (capture_active & decide_synced) begin
      case (own_state)
        WAITING: begin
          if (decide_first) begin
            if (decide_symbol == capture_symbol) begin
              write_beat = 1'b1;
              own_next = decide_last ? FINISHED : ACTIVE;
              mark_bad = decide_last;
            end else begin
              own_next = FINISHED;
              mark_bad = 1'b1;
            end
          end
        end
        ACTIVE: begin
          write_beat = 1'b1;
          if (decide_last) begin
            own_next = FINISHED;
            mark_bad = !decide_at_last;
          end else if (decide_at_last) begin
            own_next = DRAINING;
            mark_bad = 1'b1;
          end
        end
        DRAINING: begin
          if (decide_last) begin
            own_next = FINISHED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign finish = capture_active & (own_next == FINISHED) & (other_state == FINISHED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      capture_bad_q <= 1'b0;
      antenna_state[0] <= FINISHED;
      antenna_state[1] <= FINISHED;
      capture_start <= 1'b0;
      passed_start <= 1'b0;
      capture_done <= 1'b0;
      capture_bad <= 1'b0;
      count_dropped <= 1'b0;
      count_stall <= 1'b0;
    end else begin
      capture_start <= retire & start;
      passed_start <= retire & decide_first;
      capture_done <= retire & finish;
      capture_bad <= capture_bad_q | mark_bad;
      count_dropped <= retire & !write_beat;
      count_stall <= !ready_q & skid_valid;
      if (retire) begin
        antenna_state[decide_antenna] <= own_next;
        if (start) begin
          antenna_state[!decide_antenna] <= WAITING;
          capture_active <= 1'b1;
          capture_bad_q <= mark_bad;
        end else if (finish) begin
          capture_active <= 1'b0;
        end else if (mark_bad) begin
          capture_bad_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire & start) begin
      capture_symbol <= decide_symbol;
    end
    passed_symbol <= decide_symbol;
  end

  // bank write port, bank (w + w/8) mod 8 and row 128a + w/8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_enable <= 8'h00;
    end else begin
      bank_write_enable <= (retire & write_beat) ? 8'h01 << decide_bank : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_row <= decide_row;
    bank_write_data <= decide_data;
  end

endmodule
