// Power clock gates of release 1.2: closing rules, bound into the RTL beside the testbench

// One gated clock against its rule, both ways
module gate_edge_check #(
  parameter string RULE = "its rule"
) (
  input logic clk,
  input logic running,
  input logic rule,
  input logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  int edges = 0;
  int held_cycles = 0;
  int failures = 0;
  realtime gated_edge = -1.0;
  realtime previous_edge = 0.0;
  realtime current_edge = 0.0;

  always @(posedge gated_clk) begin
    gated_edge = $realtime;
  end

  always @(posedge clk) begin
    previous_edge = current_edge;
    current_edge = $realtime;
    if ($sampled(running) && $sampled(rule) === 1'b1) begin
      held_cycles++;
    end
  end

  // The sampled rule is that of the cycle that the edge ends.
  edge_allowed: assert property (@(posedge gated_clk) disable iff (!$sampled(running)) rule === 1'b1)
    edges++;
  else begin
    failures++;
    if (failures <= 5) begin
      $error("power gate rule broken: %m edge at %0.3f ns without %s", $realtime, RULE);
    end
  end

  // Checked one cycle later, where the sampled times are those of the clock
  // edge that ended the held cycle and of the last gated edge before now. A
  // gated edge later in that cycle fails too. Running is taken in the held
  // cycle alone, so a reset that starts at the edge does not excuse it.
  edge_given: assert property (@(posedge clk)
      running && rule === 1'b1 |=> gated_edge == current_edge)
  else begin
    failures++;
    if (failures <= 5) begin
      $error("power gate rule broken: %m no edge at %0.3f ns after a cycle with %s", previous_edge, RULE);
    end
  end

endmodule

// SRAM clock: the gate and the macro's own pins
module sram_gate_check (
  input logic clk,
  input logic scan_en,
  input logic chip_enable,
  input logic gated_clk,
  input logic macro_clk,
  input logic macro_ce
);

  timeunit 1ns;
  timeprecision 1ps;

  logic started = 1'b0;
  logic running;

  // chip_enable has no reset in the banks, so the rule applies from the first
  // cycle in which it is known. An unknown value after that fails.
  always @(posedge clk) begin
    if (!$isunknown(chip_enable)) begin
      started <= 1'b1;
    end
  end

  assign running = started && scan_en === 1'b0;

  gate_edge_check #(.RULE("chip_enable")) u_gate_rule (
    .clk(clk),
    .running(running),
    .rule(chip_enable),
    .gated_clk(gated_clk)
  );

  gate_edge_check #(.RULE("ce_in at the macro")) u_pin_rule (
    .clk(clk),
    .running(running),
    .rule(macro_ce),
    .gated_clk(macro_clk)
  );

  final begin
    automatic int failures = u_gate_rule.failures + u_pin_rule.failures;

    $display("power gate check %m: %0d checked, %0d held, %0d failures",
             u_gate_rule.edges + u_pin_rule.edges, u_gate_rule.held_cycles + u_pin_rule.held_cycles,
             failures);
    if (failures != 0) begin
      $error("power gate rule broken: %m %0d times", failures);
    end
  end

endmodule

// Low-PAPR table word: a register write to that word
module papr_word_check #(
  parameter int WORD = 0
) (
  input logic       clk,
  input logic       scan_en,
  input logic       table_write,
  input logic [6:0] table_word,
  input logic       gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  logic rule;
  logic started = 1'b0;
  logic running;

  assign rule = table_write && table_word == 7'(WORD);

  // The table has no reset, so the rule applies, in reset too, from the first
  // cycle in which it is known.
  always @(posedge clk) begin
    if (!$isunknown(rule)) begin
      started <= 1'b1;
    end
  end

  assign running = started && scan_en === 1'b0;

  gate_edge_check #(.RULE("a write to the word")) u_rule (
    .clk(clk),
    .running(running),
    .rule(rule),
    .gated_clk(gated_clk)
  );

  final begin
    $display("power gate check %m: %0d checked, %0d held, %0d failures",
             u_rule.edges, u_rule.held_cycles, u_rule.failures);
    if (u_rule.failures != 0) begin
      $error("power gate rule broken: %m %0d times", u_rule.failures);
    end
  end

endmodule

// Command queue entry: a push into that entry
module queue_entry_check #(
  parameter int ENTRY = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       check_valid,
  input logic [4:0] write_pointer,
  input logic       gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  logic running;

  assign running = rst_n === 1'b1 && scan_en === 1'b0;

  gate_edge_check #(.RULE("a push into the entry")) u_rule (
    .clk(clk),
    .running(running),
    .rule(check_valid && write_pointer == 5'(ENTRY)),
    .gated_clk(gated_clk)
  );

  final begin
    $display("power gate check %m: %0d checked, %0d held, %0d failures",
             u_rule.edges, u_rule.held_cycles, u_rule.failures);
    if (u_rule.failures != 0) begin
      $error("power gate rule broken: %m %0d times", u_rule.failures);
    end
  end

endmodule

// Result FIFO slot: a record written to that slot
module result_slot_check #(
  parameter int SLOT = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       record_valid,
  input logic [3:0] write_count,
  input logic       gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  logic running;

  assign running = rst_n === 1'b1 && scan_en === 1'b0;

  gate_edge_check #(.RULE("a record written to the slot")) u_rule (
    .clk(clk),
    .running(running),
    .rule(record_valid && write_count[2:0] == 3'(SLOT)),
    .gated_clk(gated_clk)
  );

  final begin
    $display("power gate check %m: %0d checked, %0d held, %0d failures",
             u_rule.edges, u_rule.held_cycles, u_rule.failures);
    if (u_rule.failures != 0) begin
      $error("power gate rule broken: %m %0d times", u_rule.failures);
    end
  end

endmodule

// Delay copy: the core reset or a write-back of that context
module delay_copy_check #(
  parameter int CONTEXT = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       writeback_valid,
  input logic [5:0] writeback_context,
  input logic       gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  logic writeback;
  logic running;
  int writeback_cycles = 0;

  assign writeback = writeback_valid && writeback_context == 6'(CONTEXT);

  // The reset opens the gate, so the rule runs in reset as well.
  assign running = !$isunknown(rst_n) && scan_en === 1'b0;

  // Every copy sees the same reset cycles, so only write-backs count as held.
  always @(posedge clk) begin
    if ($sampled(running) && $sampled(rst_n) === 1'b1 && $sampled(writeback) === 1'b1) begin
      writeback_cycles++;
    end
  end

  gate_edge_check #(.RULE("reset or a write-back of the context")) u_rule (
    .clk(clk),
    .running(running),
    .rule(!rst_n || writeback),
    .gated_clk(gated_clk)
  );

  final begin
    $display("power gate check %m: %0d checked, %0d held, %0d failures",
             u_rule.edges, writeback_cycles, u_rule.failures);
    if (u_rule.failures != 0) begin
      $error("power gate rule broken: %m %0d times", u_rule.failures);
    end
  end

endmodule

// Gate loops
// The gated clocks are read through upward names from the bound instance into
// the module's own generate blocks, so the loops here must not reuse their
// names.
module papr_gate_checks (
  input logic       clk,
  input logic       scan_en,
  input logic       table_write,
  input logic [6:0] table_word
);

  for (genvar u = 0; u < 30; u++) begin : g_row_check
    for (genvar w = 0; w < 4; w++) begin : g_word_check
      papr_word_check #(.WORD(4 * u + w)) u_word_check (
        .clk(clk),
        .scan_en(scan_en),
        .table_write(table_write),
        .table_word(table_word),
        .gated_clk(g_row[u].g_word[w].u_gate.gated_clk)
      );
    end
  end

endmodule

module queue_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       check_valid,
  input logic [4:0] write_pointer
);

  for (genvar i = 0; i < 32; i++) begin : g_entry_check
    queue_entry_check #(.ENTRY(i)) u_entry_check (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .check_valid(check_valid),
      .write_pointer(write_pointer),
      .gated_clk(g_entry[i].u_gate.gated_clk)
    );
  end

endmodule

module slot_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       record_valid,
  input logic [3:0] write_count
);

  for (genvar s = 0; s < 8; s++) begin : g_slot_check
    result_slot_check #(.SLOT(s)) u_slot_check (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .record_valid(record_valid),
      .write_count(write_count),
      .gated_clk(g_slot[s].u_gate.gated_clk)
    );
  end

endmodule

module copy_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       writeback_valid,
  input logic [5:0] writeback_context
);

  for (genvar c = 0; c < 64; c++) begin : g_copy_check
    delay_copy_check #(.CONTEXT(c)) u_copy_check (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .writeback_valid(writeback_valid),
      .writeback_context(writeback_context),
      .gated_clk(g_copy[c].u_gate.gated_clk)
    );
  end

endmodule

bind re_bank sram_gate_check u_sram_gate_check (
  .clk(clk),
  .scan_en(scan_en),
  .chip_enable(chip_enable),
  .gated_clk(u_sram_gate.gated_clk),
  .macro_clk(u_sram.clk),
  .macro_ce(u_sram.ce_in)
);

bind ctx_ram sram_gate_check u_sram_gate_check (
  .clk(clk),
  .scan_en(scan_en),
  .chip_enable(chip_enable),
  .gated_clk(u_sram_gate.gated_clk),
  .macro_clk(u_sram.clk),
  .macro_ce(u_sram.ce_in)
);

bind papr_table papr_gate_checks u_papr_gate_checks (
  .clk(clk),
  .scan_en(scan_en),
  .table_write(table_write),
  .table_word(table_word)
);

bind command_queue queue_gate_checks u_queue_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .check_valid(check_valid),
  .write_pointer(write_pointer)
);

bind result_stream slot_gate_checks u_slot_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .record_valid(record_valid),
  .write_count(write_count)
);

bind pass_sequencer copy_gate_checks u_copy_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .writeback_valid(writeback_valid),
  .writeback_context(writeback_context)
);
