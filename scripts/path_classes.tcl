# Endpoints of a routed layout by path class, with the worst paths' make-up:
# setup at SS by default, or hold at FF with PATH_CLASSES_CHECK=hold

foreach name {PLATFORM DB SPEF SDC OUT} {
  if {![info exists ::env(PATH_CLASSES_$name)] || $::env(PATH_CLASSES_$name) eq ""} {
    puts stderr "path_classes: PATH_CLASSES_$name is not set"
    exit 2
  }
}
set platform $::env(PATH_CLASSES_PLATFORM)
set check [expr {[info exists ::env(PATH_CLASSES_CHECK)] ? $::env(PATH_CLASSES_CHECK) : "setup"}]
switch $check {
  setup { set corner SS; set delay_type max; set slack_window 1000.0 }
  hold { set corner FF; set delay_type min; set slack_window 1000.0 }
  default {
    puts stderr "path_classes: PATH_CLASSES_CHECK is setup or hold, not $check"
    exit 2
  }
}
set worst_per_class 20

# libraries of the corner
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set files [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib*]]
    if {[llength $files] != 1} {
      puts stderr "path_classes: no single Liberty file for $family $vt $corner"
      exit 2
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [file join $platform lib NLDM fakeram_256x128.lib]
read_liberty [file join $platform lib NLDM fakeram7_64x256.lib]

# The SPEF is read again after the SDC, whose loads are timed wrongly until then.
read_db $::env(PATH_CLASSES_DB)
read_spef $::env(PATH_CLASSES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_CLASSES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATH_CLASSES_SPEF)

# path classes
# A path is classed by its ends: ports, clock gate enables and SRAM inputs by
# the endpoint's kind, bank reads and context RAM reads by the startpoint, and
# the rest by the unit of the endpoint register.
proc pin_master {pin} {
  if {[string first / [get_full_name $pin]] < 0} { return "" }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} { return "" }
  return [get_property $cell ref_name]
}

proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_master [pin_master $start]
  set end_master [pin_master $end]
  if {$start_master eq "" || $end_master eq ""} { return ports }
  if {[string match ICG* $end_master]} { return "clock gate enables" }
  if {[string match fakeram* $end_master]} { return "SRAM inputs" }
  if {$start_master eq "fakeram7_64x256" || [string match u_update.u_ram.* $end_name]} { return "context RAM" }
  if {$start_master eq "fakeram_256x128" || [string match g_bank*.u_bank.* $start_name]} { return "bank read to lane" }
  foreach {pattern class} {
    u_correlator.u_gather.* gather
    u_correlator.g_lane* "lane multiply and derotation"
    u_correlator.u_reduce.* "lane sum"
    u_correlator.g_tap*.u_tap.*accumulator* "tap accumulators"
    u_correlator.g_tap* "tap rotators"
    u_update.* "loop update"
    u_sequencer.* "sequencer and queue"
    u_correlator.* "sequencer and queue"
    u_ingress.* "ingress"
    u_results.* "result stream"
    u_ahb.* "fabric registers"
    g_bank*.u_bank.* "bank writes"
  } {
    if {[string match $pattern $end_name]} { return $class }
  }
  return other
}

# Make-up of one path: cell levels, cell and wire delay, and the Vt of its cells
proc path_makeup {path} {
  set levels 0
  set cell_delay 0.0
  set wire_delay 0.0
  set vts [dict create L 0 R 0 SL 0 other 0]
  set previous ""
  set previous_arrival 0.0
  set previous_cell ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    set cell_name [expr {$cell eq "" ? "" : [get_full_name $cell]}]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {$cell_name ne "" && $cell_name eq $previous_cell} {
        set cell_delay [expr {$cell_delay + $step}]
        incr levels
        set master [get_property $cell ref_name]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
          dict incr vts $vt
        } else {
          dict incr vts other
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $pin
    set previous_arrival $arrival
    set previous_cell $cell_name
  }
  return [list $levels $cell_delay $wire_delay $vts]
}

set paths [find_timing_paths -path_delay $delay_type -group_path_count 500000 -endpoint_path_count 1 \
  -slack_max $slack_window]
# SLVT cells on the worst path of each endpoint, each counted once, in the
# class of the first such path that holds it (the worst paths come first)
set classes [dict create]
set slvt_class [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
  dict lappend classes $class [list $slack $path]
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || ![string match *_ASAP7_75t_SL [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    if {![dict exists $slvt_class $name]} { dict set slvt_class $name $class }
  }
}
set slvt_counts [dict create]
dict for {name class} $slvt_class { dict incr slvt_counts $class }

set out [open $::env(PATH_CLASSES_OUT) w]
set period [get_property [get_clocks clk] period]
puts $out [format "period_ps %.1f" $period]
set worst inf
set total 0.0
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack < $worst} { set worst $slack }
  if {$slack < 0} { set total [expr {$total + $slack}] }
}
puts $out "check $check corner $corner"
puts $out [format "worst_slack_ps %.1f" $worst]
puts $out [format "total_negative_slack_ps %.1f" $total]
puts $out [format "endpoints %d" [llength $paths]]
puts $out ""
puts $out [format "slvt_cells_on_worst_paths %d" [dict size $slvt_class]]
puts $out ""
puts $out [format "%-30s %8s %8s %10s %7s %7s %7s %7s %6s" class worst endpoints tns below0 below-30 below-60 below50 slvt]
set order {}
dict for {class entries} $classes {
  set sorted [lsort -real -index 0 $entries]
  lappend order [list [lindex $sorted 0 0] $class]
  dict set classes $class $sorted
}
foreach item [lsort -real -index 0 $order] {
  set class [lindex $item 1]
  set entries [dict get $classes $class]
  set tns 0.0
  set bins {0 0 0 0}
  foreach entry $entries {
    set slack [lindex $entry 0]
    if {$slack < 0} { set tns [expr {$tns + $slack}] }
    foreach limit {0 -30 -60 50} index {0 1 2 3} {
      if {$slack < $limit} { lset bins $index [expr {[lindex $bins $index] + 1}] }
    }
  }
  set slvt [expr {[dict exists $slvt_counts $class] ? [dict get $slvt_counts $class] : 0}]
  puts $out [format "%-30s %8.1f %8d %10.1f %7d %7d %7d %7d %6d" $class [lindex $entries 0 0] [llength $entries] $tns {*}$bins $slvt]
}

# worst paths of each class
foreach item [lsort -real -index 0 $order] {
  set class [lindex $item 1]
  puts $out ""
  puts $out "== $class"
  puts $out [format "%8s %6s %8s %8s %4s %4s %4s  %s" slack levels cell_ps wire_ps L R SL "startpoint -> endpoint"]
  foreach entry [lrange [dict get $classes $class] 0 [expr {$worst_per_class - 1}]] {
    lassign $entry slack path
    lassign [path_makeup $path] levels cell_delay wire_delay vts
    puts $out [format "%8.1f %6d %8.1f %8.1f %4d %4d %4d  %s -> %s" $slack $levels $cell_delay $wire_delay \
      [dict get $vts L] [dict get $vts R] [dict get $vts SL] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
puts "path_classes: figures in $::env(PATH_CLASSES_OUT)"
