# Setup, hold and clock-to-output at the ports, flat, one corner a session

# The shell passes no arguments to a script, so everything comes from the
# environment: PORT_TIMING_CORNER (ss, tt or ff), PORT_TIMING_PLATFORM,
# PORT_TIMING_DB, PORT_TIMING_SPEF, PORT_TIMING_SDC and PORT_TIMING_OUT.
foreach name {CORNER PLATFORM DB SPEF SDC OUT} {
  if {![info exists ::env(PORT_TIMING_$name)] || $::env(PORT_TIMING_$name) eq ""} {
    puts stderr "port_timing: PORT_TIMING_$name is not set"
    exit 2
  }
}
set corner $::env(PORT_TIMING_CORNER)
set platform $::env(PORT_TIMING_PLATFORM)
if {![dict exists {ss SS tt TT ff FF} $corner]} {
  puts stderr "port_timing: corner $corner is not ss, tt or ff"
  exit 2
}
set corner_tag [dict get {ss SS tt TT ff FF} $corner]

# libraries
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set files [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$date.lib*]]
    if {[llength $files] != 1} {
      puts stderr "port_timing: no single Liberty file for $family $vt $corner_tag"
      exit 2
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [file join $platform lib NLDM fakeram_256x128.lib]
read_liberty [file join $platform lib NLDM fakeram7_64x256.lib]

# layout and constraints
# A load set after the SPEF is timed wrongly until the SPEF is read again, so
# it is read once for the clock arrivals that the SDC asks for and once after.
read_db $::env(PORT_TIMING_DB)
read_spef $::env(PORT_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_TIMING_SPEF)

# clock pin arrivals
# The driving cell on a clock port delays the whole tree. Latencies below
# count from the clock port's own pin, as a Liberty arc does, so the pin's
# early and late arrival is taken from one setup and one hold path.
proc clock_root {end} {
  set path [$end target_clk_path]
  if {$path eq "NULL" || $path eq ""} { return "" }
  set root [$path start_path]
  if {$root eq "NULL" || $root eq ""} { return "" }
  list [get_full_name [$root pin]] [expr {[$root arrival] * 1e12}]
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  foreach {delay side} {max early min late} {
    set root ""
    foreach end [find_timing_paths -path_delay $delay -path_group $name -group_path_count 20 -endpoint_path_count 1] {
      set root [clock_root $end]
      if {$root ne ""} break
    }
    if {$root eq "" || [lindex $root 0] ne [get_full_name $port]} {
      puts stderr "port_timing: no $side arrival found at the pin of clock $name"
      exit 2
    }
    dict set clocks $name $side [lindex $root 1]
  }
  dict set clocks $name port [get_full_name $port]
  dict set clocks $name slew_early [get_property $port slew_min_rise]
  dict set clocks $name slew_late [get_property $port slew_max_rise]
}
set clock_ports [lmap name [dict keys $clocks] { dict get $clocks $name port }]

proc by_name {ports} {
  lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports
}

set out [open $::env(PORT_TIMING_OUT) w]
puts $out "corner $corner"
dict for {name info} $clocks {
  puts $out [join [list clock $name [dict get $info port] \
    [format %.3f [dict get $info early]] [format %.3f [dict get $info late]] \
    [format %.3f [dict get $info slew_early]] [format %.3f [dict get $info slew_late]]]]
}

# inputs
# What an input needs is measured from its own pin to the capturing register,
# against the clock's latency from the clock pin, without uncertainty:
# setup = data delay + setup time - early latency, and
# hold = late latency + hold time - data delay. Each endpoint counts once, with
# its worst path, and a port keeps its worst endpoint for each clock.
proc input_needs {port edge delay clocks} {
  set needs {}
  set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set clock [get_property $end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      dict incr needs unclocked
      continue
    }
    set clock [get_name $clock]
    set points [get_property $end points]
    set pin_arrival [get_property [lindex $points 0] arrival]
    set data [expr {[get_property $end arrival] - $pin_arrival}]
    set margin [expr {[$end margin] * 1e12}]
    set root_side [expr {$delay eq "max" ? "early" : "late"}]
    if {[$end is_path_delay]} {
      # A set_max_delay -ignore_clock_latency bound times no clock, so the
      # latency is read at the register's clock pin instead.
      set property [expr {$delay eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]
      set arrival [get_property [get_property $end endpoint_clock_pin] $property]
      set kind bound
    } else {
      set arrival [expr {[$end target_clk_delay] * 1e12}]
      set kind check
    }
    set latency [expr {$arrival - [dict get $clocks $clock $root_side]}]
    set need [expr {$delay eq "max" ? $data + $margin - $latency : $latency + $margin - $data}]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {![dict exists $needs $clock] || $need > [lindex [dict get $needs $clock] 0]} {
      dict set needs $clock [list $need $kind $endpoint]
    }
  }
  return $needs
}

foreach port [by_name [all_inputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts $out "none $name clock"
    continue
  }
  set timed 0
  foreach {check delay slew_side} {setup max max hold min min} {
    foreach edge {rise fall} {
      set needs [input_needs $port $edge $delay $clocks]
      if {[dict exists $needs unclocked]} {
        puts $out "unclocked $name $check $edge [dict get $needs unclocked]"
        dict unset needs unclocked
      }
      set data_slew [get_property $port slew_${slew_side}_$edge]
      dict for {clock need} $needs {
        lassign $need value kind endpoint
        set clock_slew [dict get $clocks $clock [expr {$check eq "setup" ? "slew_early" : "slew_late"}]]
        puts $out [join [list $check $name $clock [string index $edge 0] [format %.3f $value] \
          [format %.3f $data_slew] [format %.3f $clock_slew] $kind $endpoint]]
        incr timed
      }
    }
  }
  if {!$timed} {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    puts $out "none $name [expr {$value in {0 1} ? "constant_$value" : "untimed"}]"
  }
}

# outputs
# Clock-to-output runs from the clock pin to the output pin, late for the
# longest and early for the shortest, into the load that the SDC sets.
foreach port [by_name [all_outputs]] {
  set name [get_full_name $port]
  set launch {}
  foreach end [find_timing_paths -to $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 1000] {
    set clock [get_property $end startpoint_clock]
    if {$clock ne "" && $clock ne "NULL"} { dict set launch [get_name $clock] 1 }
  }
  if {[dict size $launch] != 1} {
    puts $out "none $name launched_by_[dict size $launch]_clocks"
    continue
  }
  set clock [lindex [dict keys $launch] 0]
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  foreach {check side} {max late min early} {
    foreach edge {rise fall} {
      set arrival [get_property $port arrival_${check}_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts $out "none $name no_${check}_${edge}_arrival"
        continue
      }
      set value [expr {$arrival - [dict get $clocks $clock $side]}]
      set clock_slew [dict get $clocks $clock slew_$side]
      puts $out [join [list output_$check $name $clock [string index $edge 0] [format %.3f $value] \
        [format %.3f $clock_slew] [format %.3f $load]]]
    }
  }
}
puts $out end
close $out
puts "port_timing: $corner figures in $::env(PORT_TIMING_OUT)"
