# Functional ECO on the routed 1.0 database

set start_time [clock milliseconds]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_PROCS)
load_design 1_0_final.odb 1_0_final.sdc
utl::info FLW 970 "Functional ECO started on $::env(RESULTS_DIR)/1_0_final.odb."

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)

remove_fillers
set cells_before [placed_cells $block]
set nets_before [net_terminals $block]
global_route -start_incremental

# Netlist changes
# The change list names the new cells with their pins, the register pins that
# move to the new logic and the old cells that then drive nothing. A net named
# eco_net_* is made when first used; every other name must already exist.
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }
  if {![string match eco_net_* $name]} {
    utl::error FLW 971 "The change list names net $name, which the database lacks."
  }
  return [odb::dbNet_create $block $name]
}

set added_cells {}
proc eco_add_cell {name master_name connections} {
  global added_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 972 "No master $master_name for $name." }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 973 "$master_name has no pin $pin." }
    $iterm connect [eco_net $net_name]
  }
  lappend added_cells $inst
}

proc eco_rewire {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 974 "The change list names cell $inst_name, which the database lacks." }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}

set emptied_nets {}
proc eco_remove_cell {inst_name} {
  global emptied_nets
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 975 "The change list names cell $inst_name, which the database lacks." }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend emptied_nets $net }
  }
  odb::dbInst_destroy $inst
}

source $::env(ECO_CHANGES)

# Nets that lost every pin go with their wires
set nets_destroyed 0
foreach net [lsort -unique $emptied_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    odb::dbNet_destroy $net
    incr nets_destroyed
  }
}

# Place the new cells
# Each new cell starts at the mean of the cells it connects to, new cells
# after their neighbours are placed, and then the legalizer moves it to free
# sites nearby. Every cell of 1.0 stays locked where it is.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lappend points [$neighbour getLocation]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}

set unplaced $added_cells
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set points [placed_neighbours $inst]
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  utl::error FLW 976 "[llength $unplaced] new cells have no placed neighbour."
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set faults [check_placement -verbose]
if {$faults ne "" && $faults != 0} {
  utl::error FLW 977 "Placement is not legal after the functional ECO: $faults"
}
global_connect

# Changes
set cells_after [placed_cells $block]
set added {}
set moved {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {$place ne [dict get $cells_before $name]} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} continue
  set name
}]
if {[llength $moved]} {
  utl::error FLW 978 "[llength $moved] cells of 1.0 moved, the first [lindex $moved 0]."
}

set touched {}
set nets_after [net_terminals $block]
dict for {name terminals} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terminals} {
    dict set touched $name 1
  }
}
set unwired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 979 [format "Functional ECO: %d cells added, %d removed, %d nets emptied and destroyed,\
  %d nets to route (wires taken off %d)." [llength $added] [llength $removed] $nets_destroyed \
  [dict size $touched] $unwired]

global_route -end_incremental

# Routing
set route_arguments {}
if {[info exists ::env(OR_SEED)]} { lappend route_arguments -or_seed $::env(OR_SEED) }
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set drc_report $reports/5_3_functional_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$route_arguments
if {![design_is_routed]} {
  utl::error FLW 980 "The functional ECO left nets unrouted."
}
set drc_count [router_violations $drc_report]
if {$drc_count} {
  utl::error FLW 981 "The functional ECO route left $drc_count violations, listed in $drc_report."
}

filler_placement $::env(FILL_CELLS)
set faults [check_placement -verbose]
if {$faults ne "" && $faults != 0} {
  utl::error FLW 982 "Placement is not legal after filler placement: $faults"
}
global_connect
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Record
set elapsed [expr {([clock milliseconds] - $start_time) / 1000.0}]
set channel [open $reports/5_3_functional_eco.rpt w]
puts $channel "Functional ECO on 1_0_final.odb, written as 5_3_fillcell.odb\n"
puts $channel [format "  cells added     %6d" [llength $added]]
puts $channel [format "  cells removed   %6d" [llength $removed]]
puts $channel [format "  cells moved     %6d" [llength $moved]]
puts $channel [format "  nets routed     %6d" [dict size $touched]]
puts $channel [format "  nets destroyed  %6d" $nets_destroyed]
puts $channel [format "  router DRC      %6d" $drc_count]
puts $channel [format "Run time %.0f s." $elapsed]
close $channel
utl::info FLW 983 [format "Functional ECO done in %.0f s." $elapsed]
