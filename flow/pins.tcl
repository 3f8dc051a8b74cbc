# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_top [expr {[$die yMax] / double($dbu)}]

# clocks at the north centre
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $die_centre $die_top] \
  -force_to_die_boundary
place_pin -pin_name hclk -layer $::env(IO_PLACER_V) -location [list [expr {$die_centre + 10.0}] $die_top] \
  -force_to_die_boundary

# west and east pins over the bank stacks
set stack_bottom inf
set stack_top -inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} continue
  set box [$inst getBBox]
  set stack_bottom [expr {min($stack_bottom, [$box yMin] / double($dbu))}]
  set stack_top [expr {max($stack_top, [$box yMax] / double($dbu))}]
}
set over_banks [format "%.3f-%.3f" $stack_bottom $stack_top]

foreach {region patterns} [list \
  left:$over_banks {s_axis_re_*} \
  right:$over_banks {m_axis_res_*} \
  top:* {rst_n hresetn cmd_* ahb_*} \
  bottom:* {scan_*}] {
  set names [lmap port [get_ports $patterns] { get_full_name $port }]
  set_io_pin_constraint -pin_names $names -region $region
}
