# Port buffers
# Port buffering before placement leaves rst_n, which only a delay bound
# times, driving the synchronizer and the scan bypass directly. Every input
# that still meets logic other than a buffer or inverter gets one here, and
# the buffers of the others are kept, because timing repair removed the one on
# m_axis_res_tready. The clock ports are left to the tree.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk hclk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} {
    foreach iterm [$net getITerms] { set_dont_touch [get_cells [[$iterm getInst] getName]] }
    continue
  }
  # A bus bit's brackets would stand inside the buffer's name once the tool
  # appends its number, and sign-off's parasitics then missed the net.
  set buffer_name port_[string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -buffer_name $buffer_name -net_name $buffer_name
  set buffers [get_cells $buffer_name*]
  set_dont_touch $buffers
  puts "Port buffer on [$bterm getName]: [get_full_name $buffers]"
}

# Output buffers
# Timing repair removes buffers that it finds slow, the port buffers too once
# electrical repair has added others beside them, so every buffer between logic
# and a port is kept as it is.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# Clock tree set-up

# The platform prices clock wires at 51 ohm/um, and the tree will run on M5.
set_wire_rc -clock -layer M5

# SRAM clock gates off the tree
# Each SRAM's clock pin is driven by a clock gate of its own. The tree builder
# gives macros a tree of their own, clocked well ahead of the registers, and
# would take the gate as a register-level sink whose macro then lags the
# registers by the gate's delay. We take each gate's clock input off its net
# here, and cts_post.tcl hangs it on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set lib_pin [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_clock]} continue
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
    if {$gate eq "" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
      utl::error FLW 944 "The clock pin of [$inst getName] is not driven by a clock gate."
    }
    set gate_clock [$gate findITerm CLK]
    set root [$gate_clock getNet]
    if {$root eq "NULL"} {
      utl::error FLW 945 "The clock gate [$gate getName] of [$inst getName] has no clock."
    }
    lappend ::sram_clock_gates [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName] [$root getName]]
    $gate_clock disconnect
  }
}
if {[llength $::sram_clock_gates] != 9} {
  utl::error FLW 941 "Expected 9 SRAM clock gates, found [llength $::sram_clock_gates]."
}
foreach entry $::sram_clock_gates {
  puts "SRAM clock gate taken off the tree: [join $entry { }]"
}

# SRAM pin cells into the channels
# The placer keeps cells that are not members of a channel region out of it, so
# an inverter between a channel register and its SRAM pin could stand across a
# bank, with a route of over 100 um that broke the slew limit. Every cell on an
# SRAM signal net joins that SRAM's channel region and moves beside the pin.
set ::sram_channels {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set macro_box [$inst getBBox]
      if {[$box yMin] == [$macro_box yMin] && [$box yMax] == [$macro_box yMax]
          && ([$box xMin] == [$macro_box xMax] || [$box xMax] == [$macro_box xMin])} {
        dict set ::sram_channels $inst [list $region [expr {[$box xMin] == [$macro_box xMax] ? 1 : -1}]]
      }
    }
  }
}
if {[dict size $::sram_channels] != 9} {
  utl::error FLW 943 "Expected a channel region beside each of 9 macros, found [dict size $::sram_channels]."
}

set dbu [$block getDbUnitsPerMicron]
set joined 0
dict for {macro channel} $::sram_channels {
  lassign $channel region side
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} continue
      $region addInst $inst
      $inst setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
      incr joined
    }
  }
}
puts "Cells on SRAM signal nets moved into the channels: $joined"

detailed_placement
