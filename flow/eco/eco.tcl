# Post-route ECO on the routed database

set start_time [clock milliseconds]
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
load_design 5_3_fillcell.odb 5_route.sdc
utl::info FLW 950 "ECO stage started on $::env(RESULTS_DIR)/5_3_fillcell.odb."

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file normalize [file join [file dirname [info script]] .. shift_mode.tcl]]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Before the repair
extract_to $::env(OBJECTS_DIR)/5_4_eco_before.spef
set timing_before [scene_timing]
log_timing "Before the repair" $timing_before
write_timing_report $reports/5_4_eco_before.rpt
free_scan_enable
set limits_before [all_limit_violations]
write_limit_report $reports/5_4_eco_before.rpt
puts "Before the repair, pins over a limit with scan_en free: [dict get $limits_before total]"

remove_fillers
set cells_before [placed_cells $block]
set nets_before [net_terminals $block]
global_route -start_incremental

# Electrical repair, scan_en still free
# The margins are those of the clock tree stage, because sign-off's extraction
# reads about a tenth more slew than the flow's.
repair_design -slew_margin 30 -cap_margin 20

read_constraints
check_scan_enable_case

# Timing repair
# Routing is done and extracted here, so the 6 ps of hold that detailed routing
# takes at FF is already in the slack. We repair hold to HOLD_SLACK_MARGIN less
# those 6 ps, and keep the rest for the nets that this stage routes again and
# for the gap to sign-off. Each repair runs only where an endpoint misses its
# margin, because the hold repair also pads endpoints that meet it narrowly,
# which put hundreds of buffers into a layout that met hold. Logic and pins stay
# as they are, so that the ECO adds and sizes cells but rebuilds no cones.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) - 6}]
set setup_misses {}
set hold_misses {}
dict for {scene values} [scene_timing] {
  lassign $values setup_slack - hold_slack -
  if {$setup_slack < 0} { lappend setup_misses $scene }
  if {$hold_slack < $hold_margin} { lappend hold_misses $scene }
}
if {[llength $setup_misses]} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -verbose
} else {
  utl::info FLW 962 "Setup repair not needed: no endpoint below 0 ps in either mode at either corner."
}
if {[llength $hold_misses]} {
  repair_timing -hold -hold_margin $hold_margin -verbose
} else {
  utl::info FLW 963 "Hold repair not needed: no endpoint below $hold_margin ps in either mode at either corner."
}

# Legalize new and changed cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $cells_before $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set faults [check_placement -verbose]
if {$faults ne "" && $faults != 0} {
  utl::error FLW 953 "Placement is not legal after the ECO: $faults"
}

# Changes
set cells_after [placed_cells $block]
set added {}
set resized {}
set moved {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $place 0] ne [lindex $old 0]} {
    lappend resized $name
  } elseif {$place ne $old} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} continue
  set name
}]

set touched {}
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
set nets_after [net_terminals $block]
dict for {name terminals} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terminals} {
    dict set touched $name 1
  }
}

# Wires of changed nets
# The repairs take the wires off most nets that they change. The rest lose
# theirs here.
set new_nets 0
set unwired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {![dict exists $nets_before $name]} { incr new_nets }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 954 [format "ECO changes: %d cells added, %d removed, %d resized, %d moved;\
  %d nets to route, %d of them new (wires taken off %d here)." [llength $added] [llength $removed] \
  [llength $resized] [llength $moved] [dict size $touched] $new_nets $unwired]

global_route -end_incremental

set route_arguments {}
if {[info exists ::env(OR_SEED)]} { lappend route_arguments -or_seed $::env(OR_SEED) }
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set drc_report $reports/5_4_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$route_arguments

if {![design_is_routed]} {
  utl::error FLW 955 "The ECO left nets unrouted."
}
set drc_count [router_violations $drc_report]
if {$drc_count} {
  utl::error FLW 957 "The ECO route left $drc_count violations, listed in $drc_report."
}
set antenna_nets [check_antennas -report_file $reports/5_4_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
set faults [check_placement -verbose]
if {$faults ne "" && $faults != 0} {
  utl::error FLW 958 "Placement is not legal after filler placement: $faults"
}
global_connect

write_db $::env(RESULTS_DIR)/5_4_eco.odb

# After the repair
extract_to $::env(OBJECTS_DIR)/5_4_eco_after.spef
check_scan_enable_case

# Leakage recovery
# The modem's standby budget counts SS leakage, and the timing repairs of the
# 1.2 GHz grade reach for LVT and SLVT wherever they gain a picosecond. LVT and
# SLVT logic cells move to RVT of the same size one at a time, most slack
# first, on the extracted wires, and each swap stands only while the worst
# path through the cell keeps the margin in either mode at either corner. The
# three threshold voltages share one layout, so no wire changes. RVT is about
# twice as slow as LVT at SS: swapping all cells with slack at once broke
# setup by 118 ps, and a swap at the clock tree stage was undone by the later
# repairs, which reached for SLVT. Flops, clock gates and clock and port
# buffers keep their cells, and so does every cell between a port and its
# registers, because a first pass gave 59 ps of cmd_ready's margin away.
set leakage_margin $::env(LEAKAGE_SLACK_MARGIN)
set port_cells {}
foreach port [all_inputs] {
  foreach cell [get_fanout -from $port -flat -only_cells] { dict set port_cells [get_full_name $cell] 1 }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -flat -only_cells] { dict set port_cells [get_full_name $cell] 1 }
}
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [dict exists $port_cells [$inst getName]]} continue
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base vt]} continue
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $base]} continue
  set output ""
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$clock || $output eq ""} continue
  set pin [get_pins -quiet [$inst getName]/[[$output getMTerm] getName]]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6 || $slack < $leakage_margin} continue
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$target eq "NULL"} continue
  lappend candidates [list $inst $target $slack $pin]
}
set swapped_from {}
foreach entry [lsort -real -decreasing -index 2 $candidates] {
  lassign $entry inst target slack pin
  set master [$inst getMaster]
  $inst swapMaster $target
  if {[get_property $pin slack_max] < $leakage_margin} {
    $inst swapMaster $master
    continue
  }
  dict set swapped_from [$inst getName] $master
}

# A swapped cell also loads its drivers with its own input pins, which slowed
# paths that it is not on: the worst setup slack fell from 23 to 0.7 ps. So
# every swapped cell in the fan-in of an endpoint below the floor goes back,
# until no endpoint is below it.
set leakage_floor $::env(LEAKAGE_SLACK_FLOOR)
set reverted 0
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $leakage_floor -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} break
  set before $reverted
  foreach end $ends {
    foreach cell [get_fanin -to [get_property $end endpoint] -flat -only_cells] {
      set name [get_full_name $cell]
      if {![dict exists $swapped_from $name]} continue
      [$block findInst $name] swapMaster [dict get $swapped_from $name]
      dict unset swapped_from $name
      incr reverted
    }
  }
  if {$reverted == $before} break
}
set leakage_swaps [dict size $swapped_from]
utl::info FLW 965 "Leakage recovery: $reverted swaps taken back in $round rounds for endpoints below $leakage_floor ps."
utl::info FLW 964 "Logic cells moved to RVT for leakage: $leakage_swaps of [llength $candidates] with $leakage_margin ps of setup slack;\
  [dict size $port_cells] cells on port paths kept."
if {$leakage_swaps} {
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
set timing_after [scene_timing]
log_timing "After the repair" $timing_after
write_timing_report $reports/5_4_eco_after.rpt
free_scan_enable
set limits_after [all_limit_violations]
write_limit_report $reports/5_4_eco_after.rpt
puts "After the repair, pins over a limit with scan_en free: [dict get $limits_after total]"

# Summary
set change_count [expr {[llength $added] + [llength $removed] + [llength $resized] \
  + [llength $moved] + [dict size $touched]}]
if {$change_count == 0} {
  set outcome "The ECO found nothing to change, and the database was written again with no cell or net changed."
} else {
  set outcome "The ECO changed the layout as listed below."
}
set left [remaining_violations $timing_after $limits_after $antenna_nets]
if {[llength $left]} {
  append outcome " Violations remain after the repair: [join $left {, }]."
} else {
  append outcome " No setup, hold, slew, capacitance or fanout violation remains in either mode at either corner."
}

set elapsed [expr {([clock milliseconds] - $start_time) / 1000.0}]
set channel [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+) kB} [read $channel] -> peak_kilobytes
close $channel
set peak_memory [format "%.1f GB" [expr {$peak_kilobytes / 1048576.0}]]

set channel [open $reports/5_4_eco.rpt w]
puts $channel "Post-route ECO on 5_3_fillcell.odb, written as 5_4_eco.odb\n"
puts $channel "$outcome\n"
puts $channel "Changes"
puts $channel [format "  cells added     %6d" [llength $added]]
puts $channel [format "  cells removed   %6d" [llength $removed]]
puts $channel [format "  cells resized   %6d" [llength $resized]]
puts $channel [format "  cells moved     %6d" [llength $moved]]
puts $channel [format "  nets routed     %6d (%d new)" [dict size $touched] $new_nets]
puts $channel [format "  router DRC      %6d" $drc_count]
puts $channel [format "  antenna nets    %6s" $antenna_nets]
puts $channel [format "  cells to RVT    %6d (leakage recovery, no wire changed)" $leakage_swaps]
puts $channel "The electrical repair keeps 30% of each slew limit and 20% of each capacitance"
puts $channel "limit in hand, so it can change nets that meet the limits."
puts $channel "\nTiming in ps, before -> after (hold margin $hold_margin ps)"
puts $channel [format "  %-6s %-6s %21s %21s %21s %21s" mode corner \
  "setup worst slack" "setup TNS" "hold worst slack" "hold TNS"]
foreach scene [get_scenes] {
  set name [get_name $scene]
  set row [format "  %-6s %-6s" {*}[scene_label $scene]]
  foreach before [dict get $timing_before $name] after [dict get $timing_after $name] {
    append row [format " %21s" "$before -> $after"]
  }
  puts $channel $row
}
puts $channel "\nPins over the slew, capacitance and fanout limits with scan_en free, before -> after"
puts $channel [format "  %-6s %-6s %15s %15s %15s" mode corner slew capacitance fanout]
foreach name [concat [lmap scene [get_scenes] { get_name $scene }] total] {
  if {$name eq "total"} {
    set row [format "  %-13s" "any scene"]
  } else {
    set row [format "  %-6s %-6s" {*}[scene_label [sta::find_scene $name]]]
  }
  foreach kind {slew capacitance fanout} {
    append row [format " %15s" "[dict get $limits_before $name $kind] -> [dict get $limits_after $name $kind]"]
  }
  puts $channel $row
}
puts $channel "\nPaths and violators are listed in 5_4_eco_before.rpt and 5_4_eco_after.rpt."
puts $channel [format "Run time %.0f s, peak memory %s." $elapsed $peak_memory]
close $channel

set channel [open $reports/5_4_eco.rpt]
puts [read $channel]
close $channel
if {[llength $left]} {
  utl::warn FLW 959 $outcome
} else {
  utl::info FLW 959 $outcome
}
utl::info FLW 960 [format "ECO stage done in %.0f s, peak memory %s." $elapsed $peak_memory]
