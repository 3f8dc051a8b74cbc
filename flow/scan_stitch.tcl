# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# clock port of a net
# Walks back through buffers, inverters and clock gates (their CLK pin).
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inputs {}
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend inputs $iterm
      if {[[$iterm getMTerm] getName] eq "CLK"} { set next $iterm }
    }
    if {$next eq "" && [llength $inputs] == 1} { set next [lindex $inputs 0] }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

# first stage of a synchronizer
# The flop's D cone reaches a flop on another clock, or is too large to tell.
proc first_stage {flop clock} {
  set pending [list [[$flop findITerm D] getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict size $seen] > 2000} { return 1 }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} { return 1 }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
    }
  }
  return 0
}

# Drops a net that nothing reads, and the cells that only drove it.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs { remove_unread $input }
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 931 "No clock port found for [$inst getName]."
  }
  set location [$inst getLocation]
  dict lappend flops $clock [list $inst [lindex $location 0] [lindex $location 1]]
}

# chains of each clock
# A clock's flops are cut by x into one stripe a chain, with equal counts.
# Each stripe is walked up and down in an even number of columns, so a chain
# starts and ends at the south edge, where the scan pins are.
set column_width 20.0
set chains {}
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all -exact $chain_clocks $clock]
  if {![dict exists $flops $clock]} {
    utl::error FLW 932 "No scan flop on clock $clock."
  }
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set count [llength $members]
  set stripes [llength $indices]
  set start 0
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set end [expr {($stripe + 1) * $count / $stripes}]
    set stripe_flops [lrange $members $start [expr {$end - 1}]]
    set start $end

    set width [expr {([lindex $stripe_flops end 1] - [lindex $stripe_flops 0 1]) / double($dbu)}]
    set columns [expr {2 * max(1, round($width / $column_width / 2))}]
    set size [llength $stripe_flops]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $stripe_flops [expr {$column * $size / $columns}] \
        [expr {($column + 1) * $size / $columns - 1}]]
      if {$column % 2} {
        lappend order {*}[lsort -real -decreasing -index 2 $part]
      } else {
        lappend order {*}[lsort -real -index 2 $part]
      }
    }
    set order [lmap entry $order { lindex $entry 0 }]

    # keep synchronizer first stages off the chain's end
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [first_stage [lindex $order $last] $clock]} { incr last -1 }
    if {$last < 0} {
      utl::error FLW 933 "Chain [lindex $indices $stripe] holds only synchronizer first stages."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set chains [lindex $indices $stripe] $order
  }
}

# stitch
foreach index [lsort -integer [dict keys $chains]] {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 934 "No scan_in or scan_out port for chain $index."
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop [dict get $chains $index] {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__scan"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low, and the last QN of the chain takes the port over.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} { remove_unread $tied }

  set chain [dict get $chains $index]
  puts "Scan chain $index: [llength $chain] flops on [lindex $chain_clocks $index],\
    [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
