# Metal-only ECO on a released routed database

set start_time [clock milliseconds]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_PROCS)
# ECO_START names the released database, copied into the results folder
set start $::env(ECO_START)
load_design $start.odb $start.sdc
utl::info FLW 990 "Metal-only ECO started on $::env(RESULTS_DIR)/$start.odb."

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set cells_before [placed_cells $block]
set nets_before [net_terminals $block]
global_route -start_incremental

# Netlist changes
# Spares and their ties are dont_touch, so that no repair takes them; the
# change lifts that on each cell and net that it rewires. A net named eco_*
# is made when first used; every other name must already exist.
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }
  if {![string match eco_* $name]} {
    utl::error FLW 991 "The change list names net $name, which the database lacks."
  }
  return [odb::dbNet_create $block $name]
}

proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 992 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin."
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [eco_net $net_name]
  $net setDoNotTouch 0
  $iterm connect $net
}

proc eco_find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 993 "The change list names cell $name, which the database lacks."
  }
  $inst setDoNotTouch 0
  return $inst
}

proc eco_use_spare {name connections} {
  set inst [eco_find $name]
  foreach {pin net_name} $connections {
    eco_connect $inst $pin $net_name
  }
}

proc eco_rewire {name pin net_name} {
  eco_connect [eco_find $name] $pin $net_name
}

source $::env(ECO_CHANGES)

# No cell may be added, removed or moved
set cells_after [placed_cells $block]
if {$cells_after ne $cells_before} {
  utl::error FLW 994 "The change list added, removed or moved cells."
}

# Nets whose pins changed lose their wires and are routed again
set touched {}
set nets_after [net_terminals $block]
dict for {name terminals} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terminals} {
    lappend touched $name
  }
}
set unwired 0
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 995 "Metal-only ECO: [llength $touched] nets changed, wires taken off $unwired."
global_route -end_incremental

# Routing
set route_arguments {}
if {[info exists ::env(OR_SEED)]} { lappend route_arguments -or_seed $::env(OR_SEED) }
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set route_start [clock milliseconds]
set drc_report $reports/6_1_metal_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$route_arguments
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
if {![design_is_routed]} {
  utl::error FLW 996 "The metal-only ECO left nets unrouted."
}
set drc_count [router_violations $drc_report]
if {$drc_count} {
  utl::error FLW 997 "The metal-only ECO route left $drc_count violations, listed in $drc_report."
}
if {[placed_cells $block] ne $cells_before} {
  utl::error FLW 998 "The router moved cells."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Record
set elapsed [expr {([clock milliseconds] - $start_time) / 1000.0}]
set channel [open $reports/6_1_metal_eco.rpt w]
puts $channel "Metal-only ECO on $start.odb, written as 6_1_fill.odb\n"
puts $channel [format "  nets changed    %6d" [llength $touched]]
puts $channel [format "  wires taken off %6d" $unwired]
puts $channel [format "  router DRC      %6d" $drc_count]
puts $channel [format "Detailed route %.0f s, stage %.0f s." $route_seconds $elapsed]
puts $channel "\nNets changed:"
foreach name [lsort $touched] { puts $channel "  $name" }
close $channel
utl::info FLW 999 [format "Metal-only ECO done in %.0f s, detailed route %.0f s." $elapsed $route_seconds]
