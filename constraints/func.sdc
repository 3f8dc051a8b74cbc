# srs_tracker functional mode (ps, fF)

# Clocks
# The layout is built for the 1.2 GHz grade. Sign-off of the 1.0625 GHz grade
# on the same layout sets CORE_PERIOD_PS to 941 in the environment.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 833
}
set fabric_period 2500
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Functional mode holds scan shift off and keeps the reset synchronizer in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Core port budgets
# Each core port keeps the share of the period that it has at 941 ps (380, 420
# and 470 ps), rounded up to the picosecond.
set ingress_budget [expr {(380 * $core_period + 940) / 941}]
set command_budget [expr {(420 * $core_period + 940) / 941}]
set result_budget [expr {(470 * $core_period + 940) / 941}]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# RE ingress
set ingress_inputs [get_ports {s_axis_re_tdata* s_axis_re_tuser* s_axis_re_tvalid s_axis_re_tlast}]
set_input_delay {*}$core -max $ingress_budget $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max $ingress_budget [get_ports s_axis_re_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_re_tready]

# Occasion commands
set command_inputs [get_ports {cmd_data* cmd_valid}]
set_input_delay {*}$core -max $command_budget $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max $command_budget [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# Result stream
set result_outputs [get_ports {m_axis_res_tdata* m_axis_res_tvalid m_axis_res_tlast}]
set_output_delay {*}$core -max $result_budget $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max $result_budget [get_ports m_axis_res_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_res_tready]

# AHB-Lite slave and its reset
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 1100 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1100 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan ports, a fifth of the period of their chain's clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_delay [expr {0.2 * $core_period}]
set fabric_scan_delay [expr {0.2 * $fabric_period}]
set_input_delay {*}$core -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $fabric_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $fabric_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Scan controls, timed against both clocks
set scan_controls [get_ports {scan_en scan_mode}]

# Clear the hclk delays of an earlier read first, because the core lines below
# would drop them with a warning. The zero delay gives a first read something to
# clear. A timer with OpenSTA's inner commands skips this, since the port delay
# helper refuses the clear there and turns the repeat into -add_delay itself.
if {[info commands ::sta::set_input_delay_cmd] eq ""} {
    set_input_delay 0 -clock hclk -add_delay $scan_controls
    unset_input_delay -clock hclk $scan_controls
}
set_input_delay {*}$core -max $core_scan_delay $scan_controls
set_input_delay {*}$core -min 0 $scan_controls
set_input_delay {*}$fabric -max $fabric_scan_delay -add_delay $scan_controls
set_input_delay {*}$fabric -min 0 -add_delay $scan_controls

# Core reset
# rst_n is asynchronous and reaches the core only through reset_sync in this mode.
# We bound every path from the pin to one core period so that the two-cycle
# synchronizer latency holds, and drop hold because the pin has no clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# clk and hclk are asynchronous. Every path between them ends at a sync_bit first
# stage or carries handshake data that is held until its request has passed a
# synchronizer, so we bound each path to one core period and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
