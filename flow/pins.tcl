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

# Pins of release 1.3
# Version 1.4 is pin-compatible with 1.3 (whose pins are those of 1.2 and 1.1),
# so every signal pin gets the layer and rectangle that 1.3 has, from the list
# that make pin-list writes from the final DEF of 1.3, and is fixed (FIRM). The
# pin placer then has no pin left to place.
source [file join [file dirname [info script]] pins_1v3.tcl]
set tech [[ord::get_db] getTech]
foreach pin $released_pins {
  lassign $pin name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 948 "Port $name of release 1.3 is not in the design."
  }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus FIRM
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$signal_ports != [llength $released_pins]} {
  utl::error FLW 949 "The design has $signal_ports signal ports and release 1.3 has [llength $released_pins]."
}
puts "Pins of release 1.3 placed: [llength $released_pins]"
