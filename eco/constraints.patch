--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -79,6 +79,15 @@
 
 # Scan controls, timed against both clocks
 set scan_controls [get_ports {scan_en scan_mode}]
+
+# Clear the hclk delays of an earlier read first, because the core lines below
+# would drop them with a warning. The zero delay gives a first read something to
+# clear. A timer with OpenSTA's inner commands skips this, since the port delay
+# helper refuses the clear there and turns the repeat into -add_delay itself.
+if {[info commands ::sta::set_input_delay_cmd] eq ""} {
+    set_input_delay 0 -clock hclk -add_delay $scan_controls
+    unset_input_delay -clock hclk $scan_controls
+}
 set_input_delay {*}$core -max $core_scan_delay $scan_controls
 set_input_delay {*}$core -min 0 $scan_controls
 set_input_delay {*}$fabric -max $fabric_scan_delay -add_delay $scan_controls
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -65,6 +65,15 @@
 
 # Scan controls, timed against both clocks
 set scan_controls [get_ports {scan_en scan_mode}]
+
+# Clear the hclk delays of an earlier read first, because the core lines below
+# would drop them with a warning. The zero delay gives a first read something to
+# clear. A timer with OpenSTA's inner commands skips this, since the port delay
+# helper refuses the clear there and turns the repeat into -add_delay itself.
+if {[info commands ::sta::set_input_delay_cmd] eq ""} {
+    set_input_delay 0 -clock hclk -add_delay $scan_controls
+    unset_input_delay -clock hclk $scan_controls
+}
 set_input_delay {*}$core -max $port_delay $scan_controls
 set_input_delay {*}$core -min 0 $scan_controls
 set_input_delay {*}$fabric -max $port_delay -add_delay $scan_controls
