# srs_tracker scan shift mode (ps, fF)

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Shift mode selects the scan inputs of every flop, and scan_mode hands the core
# reset to rst_n past the synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set port_delay [expr {0.2 * $shift_period}]

# Core ports, rst_n included because scan mode makes it the core reset
set core_inputs [get_ports {rst_n s_axis_re_tdata* s_axis_re_tuser* s_axis_re_tvalid s_axis_re_tlast cmd_data* cmd_valid m_axis_res_tready}]
set core_outputs [get_ports {s_axis_re_tready cmd_ready m_axis_res_tdata* m_axis_res_tvalid m_axis_res_tlast}]
set_input_delay {*}$core -max $port_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-Lite slave and its reset
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max $port_delay $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $port_delay $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan chains 0 to 6 on clk, chain 7 on hclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $port_delay $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $port_delay $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $port_delay [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $port_delay [get_ports {scan_out[7]}]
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
set_input_delay {*}$core -max $port_delay $scan_controls
set_input_delay {*}$core -min 0 $scan_controls
set_input_delay {*}$fabric -max $port_delay -add_delay $scan_controls
set_input_delay {*}$fabric -min 0 -add_delay $scan_controls

# Clock-domain crossings
# clk and hclk stay asynchronous in shift, and no chain crosses between them. The
# functional paths between the domains end at a sync_bit first stage or carry held
# handshake data, so we bound them to one period and drop hold as in func.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
