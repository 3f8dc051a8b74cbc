# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

# Returns the clock port behind a buffer when only buffers lie between them.
proc buffered_port {inst} {
  while 1 {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return "" }
    set input [input_iterm $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set inst $driver
  }
}

# scan chains by clock leaf
# The chains were stitched by location before the tree stood, so most chain
# neighbours ended on different leaves, and the skew between the leaves cost
# hold on a path that has no logic. In the first 1.3 layout 81% of the 17,352
# such hops got a hold buffer, against 9% of the 7,162 hops within a leaf,
# which is 18,000 buffers in all. Each chain keeps its flops, its first and
# its last flop, and is walked again one leaf at a time, leaves in the order
# of a nearest-neighbour walk and flops within a leaf likewise.
proc chain_source {flop} {
  set net [[$flop findITerm SI] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    if {[regexp {^SDF} [[$driver getMaster] getName]]} { return [list flop $driver] }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return {} }
    set net [[input_iterm $driver] getNet]
  }
  return {}
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_walk {start items} {
  set order {}
  lassign $start x y
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      lassign [lindex $item 1] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    lassign [lindex $item 1] x y
    set items [lreplace $items $best $best]
  }
  return $order
}

# Drops a buffer or inverter that drives nothing, and the ones before it.
proc remove_unloaded {inst} {
  set output [output_net $inst]
  if {$output ne "NULL"} {
    if {[llength [$output getBTerms]]} return
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} return
    }
  }
  set input [input_iterm $inst]
  set input_net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $inst
  incr ::scan_cells_removed
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
  if {$input_net eq "NULL"} return
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      remove_unloaded [$iterm getInst]
    }
  }
}

set successor [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  # spare flops stand on no chain
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
  set source [chain_source $inst]
  if {$source eq ""} {
    utl::error FLW 970 "The scan input of [$inst getName] comes from no flop or port."
  }
  lassign $source kind from
  if {$kind eq "port"} {
    dict set heads $from $inst
  } else {
    dict set successor [$from getName] $inst
  }
}
set hops_before 0
set hops_after 0
set ::scan_cells_removed 0
foreach scan_in [lsort -dictionary [dict keys $heads]] {
  set chain [list [dict get $heads $scan_in]]
  while {[dict exists $successor [[lindex $chain end] getName]]} {
    lappend chain [dict get $successor [[lindex $chain end] getName]]
  }
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set leaves [dict create]
  foreach flop [lrange $chain 1 end-1] {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  foreach flop [lrange $chain 1 end] previous [lrange $chain 0 end-1] {
    if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr hops_before }
  }

  # leaves in walk order, the first flop's leaf first and the last flop's last
  set first_leaf [[$first findITerm CLK] getNet]
  set last_leaf [[$last findITerm CLK] getNet]
  set groups {}
  dict for {leaf flops} $leaves {
    if {$leaf eq $first_leaf || $leaf eq $last_leaf} continue
    set xs [lmap flop $flops { lindex [flop_centre $flop] 0 }]
    set ys [lmap flop $flops { lindex [flop_centre $flop] 1 }]
    lappend groups [list $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  }
  set leaf_order [nearest_walk [flop_centre $first] $groups]
  if {[dict exists $leaves $first_leaf]} { set leaf_order [linsert $leaf_order 0 $first_leaf] }
  if {$last_leaf ne $first_leaf && [dict exists $leaves $last_leaf]} { lappend leaf_order $last_leaf }
  set order [list $first]
  set position [flop_centre $first]
  foreach leaf $leaf_order {
    set members [lmap flop [dict get $leaves $leaf] { list $flop [flop_centre $flop] }]
    set walked [nearest_walk $position $members]
    lappend order {*}$walked
    set position [flop_centre [lindex $walked end]]
  }
  lappend order $last
  if {[llength $order] != [llength $chain]} {
    utl::error FLW 971 "Chain from $scan_in: [llength $chain] flops, [llength $order] after the leaf walk."
  }

  # stitch again
  set old_drivers {}
  foreach flop [lrange $order 1 end] previous [lrange $order 0 end-1] {
    set si [$flop findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} { lappend old_drivers [[$iterm getInst] getName] }
      }
    }
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
    if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr hops_after }
  }
  foreach name [lsort -unique $old_drivers] {
    set driver [$block findInst $name]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      remove_unloaded $driver
    }
  }
  puts "Scan chain from $scan_in: [llength $order] flops, [$first getName] to [$last getName]"
}
utl::info FLW 972 "Scan hops between leaves: $hops_before before the leaf walk, $hops_after after;\
  $::scan_cells_removed buffers and inverters that drove only scan inputs removed."

# ungated leaf buffers
# A leaf drives register clock pins, and reaches its port through buffers alone.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers == 0} continue
  set port [buffered_port $inst]
  if {$port ne ""} { dict lappend leaves $port $inst }
}

# channel leaves
# The tree builder keeps its cells out of the channel regions, so a leaf of
# channel registers could stand across a bank from them, and their clock slew
# then broke 60 ps. A leaf whose registers all lie in one region joins it and
# moves to their centre.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst getRegion] ne "NULL"} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set regions {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
      set regions {}
      break
    }
    lappend regions [$sink getRegion]
    lassign [$sink getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set regions [lsort -unique $regions]
  if {[llength $regions] != 1 || [lindex $regions 0] eq "NULL"} continue
  [lindex $regions 0] addInst $inst
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  incr moved
}
puts "Leaf buffers moved into channel regions: $moved"

# SRAM clock gates on the register tree
# Each SRAM's clock gate is driven from the input net of the nearest ungated
# leaf, in place of a leaf buffer, and stands beside the macro's clock pin in
# its channel. The RTL's ICGx1 took 120 ps more than a leaf buffer into the
# pin's 25 fF at SS, which alone broke the skew cap, so the gate is swapped for
# a cell as fast as a leaf. The pin then sees about the leaf's arrival.
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 946 "No cell $::env(SRAM_CLOCK_GATE_CELL) for the SRAM clock gates."
}
foreach entry $::sram_clock_gates {
  lassign $entry inst_name pin_name gate_name port
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  set gate [$block findInst $gate_name]
  if {![dict exists $leaves $port]} {
    utl::error FLW 942 "No ungated leaf of the $port tree for $inst_name."
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best_distance inf
  foreach leaf [dict get $leaves $port] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  set leaf_input [[input_iterm $nearest] getNet]
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $leaf_input
  lassign [dict get $::sram_channels $macro] region side
  if {[$gate getRegion] ne $region} {
    if {[$gate getRegion] ne "NULL"} { [$gate getRegion] removeInst $gate }
    $region addInst $gate
  }
  $gate setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
  $gate setPlacementStatus PLACED
  puts [format "SRAM clock gate %s (%s) for %s/%s: on the input of %s, %.1f um away" $gate_name \
    [$gate_master getName] $inst_name $pin_name [$nearest getName] [expr {$best_distance / double($dbu)}]]
}

# gated roots beside their gates
# The tree builder sets the root buffer of a gated branch at the centre of its
# sinks, which put bank 7's root 63 um from its ICGx1. The gate's weak output
# then made that branch 35 ps later than any other, most of the skew. Each
# root further than 5 um from its gate moves beside it, into the gate's region.
set moved 0
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  lassign [$gate getLocation] gate_x gate_y
  set gate_region [$gate getRegion]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set root [$iterm getInst]
    if {![regexp {^BUF} [[$root getMaster] getName]]} continue
    lassign [$root getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance <= 5 * $dbu} continue
    if {[$root getRegion] ne $gate_region} {
      if {[$root getRegion] ne "NULL"} { [$root getRegion] removeInst $root }
      if {$gate_region ne "NULL"} { $gate_region addInst $root }
    }
    $root setLocation $gate_x $gate_y
    puts [format "Gated root %s moved %.1f um to %s" [$root getName] [expr {$distance / double($dbu)}] [$gate getName]]
    incr moved
  }
}
puts "Gated roots moved beside their gates: $moved"

# gated branches in LVT
# The tree builder gives every gated branch a BUFx24 root and leaves of its
# own, all SLVT, so the 233 gates of version 1.2, over groups of 20 to 128
# flops, brought 1,900 buffers whose SS leakage put the block above 1.1's.
# Below a gate the buffers turn LVT, which leaks a sixth as much, and a root
# drives at most a few leaves, so a BUFx24 root becomes a BUFx12. The branch
# gets later by the slower buffers, and the repair after this sees it.
set db [ord::get_db]
set swapped 0
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set nets [list $gated_net]
  set level 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        set name [[$buffer getMaster] getName]
        if {![regexp {^(BUF[^_]*)_ASAP7_75t_(SL|L|R)$} $name -> size vt]} continue
        if {$level == 0 && $size eq "BUFx24"} { set size BUFx12 }
        set master [$db findMaster ${size}_ASAP7_75t_L]
        if {$master eq "NULL"} {
          utl::error FLW 947 "No LVT cell ${size}_ASAP7_75t_L for [$buffer getName]."
        }
        if {$master ne [$buffer getMaster]} {
          $buffer swapMaster $master
          incr swapped
        }
        lappend next [output_net $buffer]
      }
    }
    set nets $next
    incr level
  }
}
puts "Buffers below clock gates made LVT: $swapped"

# root nets at double spacing
# Double width is no legal width on ASAP7 (the M4 width table goes 24, 120, 216 nm),
# and the router draws such wires at the least width and without the rule's spacing.
# The root nets therefore keep the least width at twice the spacing.
create_ndr -name clock_root -spacing *2
set root_rule [$block findNonDefaultRule clock_root]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || $rule eq $root_rule} continue
  $net setNonDefaultRule $root_rule
  puts "Clock root net [$net getName]: rule clock_root"
}

detailed_placement

# constraints again, in both modes
source [file join [file dirname [info script]] shift_mode.tcl]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# electrical repair with scan_en free
# Both modes hold scan_en constant, and a net under case analysis has no slew,
# so the repairs never saw its tree, which sign-off still holds to the limits
# (an INVx1 behind the port drove ten inverters at 0.35 ns against 0.32). The
# electrical repair runs with scan_en free, and timing repair with it held again.
# Timing repair strings inverters behind weak drivers, and sign-off's extraction
# put ten of them 9% over the slew limit although the flow's own report showed
# none, so the limits are repaired with a third in hand.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design_helper

read_sdc -mode func $::env(FUNC_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func
set_propagated_clock [all_clocks]
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
repair_timing_helper

# slew after rebuffering
repair_design_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
