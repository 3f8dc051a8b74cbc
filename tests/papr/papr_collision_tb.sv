// Low-PAPR table write in the cycle in which a pass setup takes the same row
module papr_collision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PAPR_TABLE = 12'h400;
  localparam int ROWS = 30;
  localparam int WORDS = 4 * ROWS;
  localparam int LENGTH_CLASSES = 4;
  localparam int FIRST_OFFSET = 2;
  localparam int LAST_OFFSET = 22;
  localparam int PHASES = 3;
  localparam int POLL_LIMIT = 2000;
  localparam int SETTLE_LIMIT = 400;
  localparam int MESSAGE_LIMIT = 10;
  localparam real DRIVE_DELAY = 0.2;
  localparam int OKAY = 0;
  localparam logic [2:0] WORD = 3'b010;

  // the bad symbol number that makes every command an error
  localparam int BAD_SYMBOL = 14;

  // clocks
  real period_ns = 0.941;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // One low phase of hclk can be stretched, to move its edges against clk.
  real hclk_stretch = 0.0;

  initial begin
    real low_ns;
    #0.37;
    forever begin
      low_ns = 1.25 + hclk_stretch;
      hclk_stretch = 0.0;
      #(low_ns) hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // design
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [63:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic re_tready;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  srs_tracker dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_re_tdata(128'd0),
    .s_axis_re_tuser(8'd0),
    .s_axis_re_tvalid(1'b0),
    .s_axis_re_tlast(1'b0),
    .s_axis_re_tready(re_tready),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .m_axis_res_tdata(res_tdata),
    .m_axis_res_tvalid(res_tvalid),
    .m_axis_res_tlast(res_tlast),
    .m_axis_res_tready(1'b1),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out()
  );

  logic checking = 1'b0;

  ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .checking(checking),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  int failures = 0;

  function automatic void complain(string why);
    failures++;
    if (failures <= MESSAGE_LIMIT)
      $error("%s", why);
  endfunction

  function automatic void stop(string why);
    $error("%s", why);
    $display("PAPR COLLISION FAIL %s", why);
    $finish;
  endfunction

  // Table as written over the bus
  // A word changes here at the end of the cycle in which the design's table
  // port writes it, as the interface rule has it.
  logic [31:0] table_words [WORDS];
  bit write_pending = 1'b0;
  int pending_word;
  logic [31:0] pending_data;

  function automatic logic [119:0] row_of(int group);
    return {table_words[4 * group + 3][23:0], table_words[4 * group + 2],
            table_words[4 * group + 1], table_words[4 * group]};
  endfunction

  // codes of length 6, 12, 18 or 24 (class 1 to 4), 2 bits each, n = 0 lowest
  function automatic logic [47:0] codes_of(logic [119:0] row, int length_class);
    case (length_class)
      1: return 48'(row[11:0]);
      2: return 48'(row[35:12]);
      3: return 48'(row[71:36]);
      default: return row[119:72];
    endcase
  endfunction

  function automatic int length_of(int length_class);
    return 6 * length_class;
  endfunction

  // Commands
  // Comb 8 (code 2) over 4, 8, 12 or 16 resource blocks gives the four short
  // lengths. The symbol number 14 is a bad field, so each command is issued as
  // an error at once and frees the pass register for the next. Its setup takes
  // the row all the same.
  typedef struct {
    int group;
    int length_class;
    bit timed;
    logic [47:0] codes;
  } command_entry_t;

  command_entry_t sent [$];
  command_entry_t loaded [$];
  int commands_sent = 0;

  function automatic logic [63:0] short_command(int group, int length_class);
    logic [63:0] command;
    command = '0;
    command[4:0] = 5'(group);
    command[12:9] = 4'(BAD_SYMBOL);
    command[14:13] = 2'd2;
    command[35:27] = 9'(4 * length_class);
    command[40:36] = 5'(group);
    return command;
  endfunction

  // Offered 0.3 of a period after an edge and taken at the next edge
  task automatic send_command(input int group, input int length_class, input bit timed);
    command_entry_t entry;
    #(period_ns * 0.3);
    cmd_data = short_command(group, length_class);
    cmd_valid = 1'b1;
    @(posedge clk);
    if (cmd_ready !== 1'b1)
      stop($sformatf("cmd_ready is %b when a command is offered at cycle %0d", cmd_ready, cycle));
    entry.group = group;
    entry.length_class = length_class;
    entry.timed = timed;
    entry.codes = 'x;
    sent.push_back(entry);
    commands_sent++;
    #(period_ns * 0.3);
    cmd_valid = 1'b0;
  endtask

  // Register access

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit aligned);
    logic [31:0] unused;
    int response;
    u_ahb.transfer(1'b1, address, data, WORD, aligned, unused, response);
    if (response != OKAY)
      stop($sformatf("write of 0x%08h to 0x%03h not answered OKAY", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    u_ahb.transfer(1'b0, address, '0, WORD, 1'b0, data, response);
    if (response != OKAY)
      stop($sformatf("read of 0x%03h not answered OKAY", address));
  endtask

  task automatic table_write(input int word, input logic [31:0] data, input bit aligned);
    pending_word = word;
    pending_data = data;
    write_pending = 1'b1;
    reg_write(PAPR_TABLE + 12'(4 * word), data, aligned);
  endtask

  // Monitor inside the sequencer
  // Sampled at each clk edge, so each value is the one of the cycle that the
  // edge ends. A load that falls in the cycle of the table write must take
  // the old word, and the write lands after it.
  int timed_before [LENGTH_CLASSES + 1];
  int timed_same [LENGTH_CLASSES + 1];
  int timed_after [LENGTH_CLASSES + 1];
  int later_loads = 0;
  int issues_checked = 0;
  int offset_now = -1;
  int phase_now = -1;
  string same_offsets [LENGTH_CLASSES + 1];
  bit load_to_check = 1'b0;
  logic [47:0] load_expected;
  string load_where;

  always @(posedge clk) begin
    logic loading;
    logic writing;
    logic issuing;
    bit same_cycle;
    command_entry_t entry;
    if (checking) begin
      loading = dut.u_sequencer.setup_load;
      writing = dut.u_sequencer.table_write;
      issuing = dut.u_sequencer.pass_valid & dut.u_sequencer.pass_ready;
      if ($isunknown({loading, writing, issuing}))
        complain($sformatf("setup load %b, table write %b or issue %b unknown at cycle %0d",
                           loading, writing, issuing, cycle));

      if (issuing === 1'b1) begin
        if (loaded.size() == 0) begin
          complain($sformatf("pass issued at cycle %0d with no loaded command", cycle));
        end else begin
          entry = loaded.pop_front();
          issues_checked++;
          if (dut.u_sequencer.pass.papr_row !== entry.codes)
            complain($sformatf("issue at cycle %0d: row %0d length %0d codes 0x%012h, 0x%012h expected",
                               cycle, entry.group, length_of(entry.length_class),
                               dut.u_sequencer.pass.papr_row, entry.codes));
        end
      end

      if (loading === 1'b1) begin
        if (sent.size() == 0) begin
          complain($sformatf("pass register loaded at cycle %0d with no command sent", cycle));
        end else begin
          entry = sent.pop_front();
          entry.codes = codes_of(row_of(entry.group), entry.length_class);
          loaded.push_back(entry);
          same_cycle = writing === 1'b1 && pending_word / 4 == entry.group;
          if (!entry.timed) begin
            later_loads++;
            load_where = "later setup";
          end else if (same_cycle) begin
            timed_same[entry.length_class]++;
            same_offsets[entry.length_class] = {same_offsets[entry.length_class],
                                                $sformatf(" %0d/%0d", offset_now, phase_now)};
            load_where = "setup in the cycle of the write";
          end else if (write_pending) begin
            timed_before[entry.length_class]++;
            load_where = "setup before the write";
          end else begin
            timed_after[entry.length_class]++;
            load_where = "setup after the write";
          end
          load_where = $sformatf("%s (row %0d, length %0d, offset %0d, phase %0d, cycle %0d)", load_where,
                                 entry.group, length_of(entry.length_class), offset_now, phase_now, cycle);
          load_expected = entry.codes;
          load_to_check = 1'b1;
        end
      end

      if (writing === 1'b1) begin
        if (!write_pending)
          complain($sformatf("table write at cycle %0d with none pending", cycle));
        else if (dut.u_sequencer.table_word !== 7'(pending_word) || dut.u_sequencer.table_data !== pending_data)
          complain($sformatf("table write at cycle %0d: word %0d data 0x%08h, word %0d data 0x%08h expected",
                             cycle, dut.u_sequencer.table_word, dut.u_sequencer.table_data,
                             pending_word, pending_data));
        table_words[pending_word] = pending_data;
        write_pending = 1'b0;
      end
    end
  end

  // the pass register after the load edge
  always @(negedge clk) begin
    if (load_to_check) begin
      load_to_check = 1'b0;
      if (dut.u_sequencer.setup_codes !== load_expected)
        complain($sformatf("%s: loaded codes 0x%012h, 0x%012h expected", load_where,
                           dut.u_sequencer.setup_codes, load_expected));
    end
  end

  // records at the port, one for each command
  int records = 0;

  always @(posedge clk)
    if (checking && res_tvalid === 1'b1 && res_tlast === 1'b1)
      records++;

  task automatic settle();
    int waited;
    waited = 0;
    while (write_pending || sent.size() != 0 || loaded.size() != 0 || records != commands_sent) begin
      @(posedge clk);
      if (++waited > SETTLE_LIMIT)
        stop($sformatf("not settled after %0d cycles: write pending %b, %0d commands not loaded, %0d not issued, %0d of %0d records",
                       SETTLE_LIMIT, write_pending, sent.size(), loaded.size(), records, commands_sent));
    end
  endtask

  // The clk cycle in which a write reaches the table depends on where the
  // hclk edge that starts it falls in the clk cycle, so every offset is tried
  // from an hclk edge in the middle of each third of the clk cycle. The next
  // low phase of hclk is stretched to put its rising edge there.
  realtime clk_edge_time = 0.0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  task automatic align_hclk(input int phase);
    real fraction;
    real shift;
    @(posedge hclk);
    fraction = ($realtime + 2.5 - clk_edge_time) / period_ns;
    fraction = fraction - $floor(fraction);
    shift = (real'(phase) + 0.5) / real'(PHASES) - fraction;
    if (shift < 0.0)
      shift = shift + 1.0;
    hclk_stretch = shift * period_ns;
    @(posedge hclk);
  endtask

  // One try: the write of the complement of a word of the row, with the
  // command offered the given number of clk edges after the address phase
  // starts, then a second command for the same row once the write is done.
  task automatic try_offset(input int length_class, input int word_in_row, input int group,
                            input int offset, input int phase);
    int word;
    word = 4 * group + word_in_row;
    offset_now = offset;
    phase_now = phase;
    align_hclk(phase);
    fork
      table_write(word, ~table_words[word], 1'b1);
      begin
        repeat (offset) @(posedge clk);
        send_command(group, length_class, 1'b1);
      end
    join
    settle();
    @(posedge clk);
    send_command(group, length_class, 1'b0);
    settle();
  endtask

  initial begin
    logic [31:0] status;
    int polls;
    int group;

    // power-up
    repeat (12) @(posedge clk);
    checking = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY) hresetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4) rst_n = 1'b1;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      if (++polls > POLL_LIMIT)
        stop("STATUS never showed the core out of reset");
    end while (status[0] !== 1'b0);

    // whole table, as firmware writes it before short commands
    for (int word = 0; word < WORDS; word++) begin
      table_write(word, 32'(word + 1) * 32'h9e3779b1 ^ 32'h5a3c96e1, 1'b0);
      settle();
    end

    // Each length takes a different word of its row, so that all four words
    // are written against a setup.
    group = 0;
    for (int length_class = 1; length_class <= LENGTH_CLASSES; length_class++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          try_offset(length_class, length_class - 1, group, offset, phase);
          group = (group + 7) % ROWS;
        end
      end
    end

    for (int length_class = 1; length_class <= LENGTH_CLASSES; length_class++) begin
      $display("papr collision: length %0d, word %0d: %0d setups before the write, %0d in its cycle (offset/phase%s), %0d after it",
               length_of(length_class), length_class - 1, timed_before[length_class],
               timed_same[length_class], same_offsets[length_class], timed_after[length_class]);
      if (timed_same[length_class] == 0)
        complain($sformatf("length %0d: no setup fell in the cycle of the table write", length_of(length_class)));
      if (timed_before[length_class] == 0 || timed_after[length_class] == 0)
        complain($sformatf("length %0d: the offsets do not reach both sides of the write", length_of(length_class)));
    end
    $display("papr collision: %0d later setups, %0d issues checked, %0d records, %0d commands",
             later_loads, issues_checked, records, commands_sent);

    if (failures == 0)
      $display("PAPR COLLISION PASS");
    else
      $display("PAPR COLLISION FAIL %0d failed checks", failures);
    $finish;
  end

endmodule
