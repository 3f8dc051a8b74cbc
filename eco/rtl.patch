--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -171,7 +171,8 @@
   // counters, in register order
   // Each counter steps in four byte segments. A segment steps when every
   // segment below it is all ones, which registered flags tell, so no carry
-  // runs through more than one byte in a cycle.
+  // runs through more than one byte in a cycle. A counter whose four flags
+  // are all set holds at all ones until it is written.
   localparam int SEGMENTS = 4;
 
   logic [COUNTERS-1:0] count_pulse;
@@ -191,7 +192,9 @@
     end else begin
       for (int i = 0; i < COUNTERS; i++) begin
         logic carry;
-        carry = count_pulse[i];
+        logic counter_full;
+        counter_full = byte_full[i][0] & byte_full[i][1] & byte_full[i][2] & byte_full[i][3];
+        carry = count_pulse[i] & !counter_full;
         for (int k = 0; k < SEGMENTS; k++) begin
           if (execute_write & select_counter & (counter_index == 3'(i))) begin
             count_byte[i][k] <= '0;
