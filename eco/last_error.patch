LAST_ERROR register of version 1.5, a metal-only change of release 1.4

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -36,6 +36,8 @@
   input  logic         count_dropped,
   input  logic [7:0]   update_latency_max,
   output logic         latency_clear,
+  output logic         last_error_clear,
+  input  logic [7:0]   last_error,
 
   output logic         host_request,
   output logic         host_write,
@@ -101,7 +103,7 @@
 
   always_comb begin
     core_word = 1'b0;
-    if ((word >= REG_GAIN_DELAY_P[11:2]) & (word <= REG_UPDATE_LATENCY[11:2])) core_word = 1'b1;
+    if ((word >= REG_GAIN_DELAY_P[11:2]) & (word <= REG_LAST_ERROR[11:2])) core_word = 1'b1;
     if (word == REG_CONTEXT_COMMAND[11:2]) core_word = 1'b1;
     if (word == REG_CONTEXT_STATUS[11:2]) core_word = 1'b1;
     if (word[9:3] == REG_CONTEXT_DATA[11:5]) core_word = 1'b1;
@@ -210,6 +212,8 @@
     .count_dropped       (count_dropped),
     .update_latency_max  (update_latency_max),
     .latency_clear       (latency_clear),
+    .last_error_clear    (last_error_clear),
+    .last_error          (last_error),
     .host_request        (host_request),
     .host_write          (host_write),
     .host_context        (host_context),
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -31,6 +31,8 @@
   input  logic         count_dropped,
   input  logic [7:0]   update_latency_max,
   output logic         latency_clear,
+  output logic         last_error_clear,
+  input  logic [7:0]   last_error,
 
   output logic         host_request,
   output logic         host_write,
@@ -67,6 +69,7 @@
   localparam logic [9:0] WORD_SMOOTHING = REG_SMOOTHING[11:2];
   localparam logic [9:0] WORD_COUNT_LATE = REG_COUNT_LATE[11:2];
   localparam logic [9:0] WORD_UPDATE_LATENCY = REG_UPDATE_LATENCY[11:2];
+  localparam logic [9:0] WORD_LAST_ERROR = REG_LAST_ERROR[11:2];
   localparam logic [9:0] WORD_CONTEXT_COMMAND = REG_CONTEXT_COMMAND[11:2];
   localparam logic [9:0] WORD_CONTEXT_STATUS = REG_CONTEXT_STATUS[11:2];
   localparam logic [9:0] WORD_CONTEXT_DATA = REG_CONTEXT_DATA[11:2];
@@ -217,6 +220,9 @@
     end
   end
 
+  // A write to LAST_ERROR clears it in the pass sequencer, which holds it.
+  assign last_error_clear = execute_write & (word == WORD_LAST_ERROR);
+
   // context operations
   logic start_operation;
 
@@ -306,6 +312,8 @@
       default: begin
       end
     endcase
+    // No other source answers at LAST_ERROR's word, so it is ORed in.
+    read_value[7:0] = read_value[7:0] | ({8{word == WORD_LAST_ERROR}} & last_error);
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/pass_sequencer.sv
+++ b/rtl/pass_sequencer.sv
@@ -53,7 +53,10 @@
   output logic                         count_late,
   output logic                         count_field,
   output logic                         count_symbol,
-  output logic                         count_pass
+  output logic                         count_pass,
+
+  input  logic                         last_error_clear,
+  output logic [7:0]                   last_error
 );
 
   import srs_pkg::*;
@@ -312,4 +315,18 @@
     end
   end
 
+  // last error record, read as LAST_ERROR
+  // Each error record loads its code, aggressor and antenna as it issues. A
+  // clearing write empties the register, except in the cycle in which a
+  // record issues: the record is then kept, so that no error goes unseen.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_error <= '0;
+    end else if (issue & is_error) begin
+      last_error <= {setup_command.antenna, setup_command.aggressor, error_code[1:0]};
+    end else if (last_error_clear) begin
+      last_error <= '0;
+    end
+  end
+
 endmodule
--- a/rtl/srs_pkg.sv
+++ b/rtl/srs_pkg.sv
@@ -99,6 +99,7 @@
   localparam logic [11:0] REG_COUNT_PASSES = 12'h030;
   localparam logic [11:0] REG_COUNT_DROPPED = 12'h034;
   localparam logic [11:0] REG_UPDATE_LATENCY = 12'h038;
+  localparam logic [11:0] REG_LAST_ERROR = 12'h03C;
   localparam logic [11:0] REG_CONTEXT_COMMAND = 12'h040;
   localparam logic [11:0] REG_CONTEXT_STATUS = 12'h044;
   localparam logic [11:0] REG_CONTEXT_DATA = 12'h080;
--- a/rtl/srs_tracker.sv
+++ b/rtl/srs_tracker.sv
@@ -140,6 +140,8 @@
   logic        count_field;
   logic        count_symbol;
   logic        count_pass;
+  logic        last_error_clear;
+  logic [7:0]  last_error;
 
   pass_sequencer u_sequencer (
     .clk                  (clk),
@@ -180,7 +182,9 @@
     .count_late           (count_late),
     .count_field          (count_field),
     .count_symbol         (count_symbol),
-    .count_pass           (count_pass)
+    .count_pass           (count_pass),
+    .last_error_clear     (last_error_clear),
+    .last_error           (last_error)
   );
 
   // correlator
@@ -296,6 +300,8 @@
     .count_dropped       (count_dropped),
     .update_latency_max  (update_latency_max),
     .latency_clear       (latency_clear),
+    .last_error_clear    (last_error_clear),
+    .last_error          (last_error),
     .host_request        (host_request),
     .host_write          (host_write),
     .host_context        (host_context),
