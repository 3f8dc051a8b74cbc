# Helpers of the post-route ECO

proc read_constraints {} {
  read_sdc -mode func $::env(FUNC_SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
  set_propagated_clock [all_clocks]
}

# Each scene reads the SPEF by name, the shift scenes too. Read for slow and
# fast alone, it left the shift scenes without wires, and shift hold at FF then
# read -31 ps where the wired figure is +9 ps. The constraints are read again
# afterwards, so that the port budgets count from the extracted clock arrivals.
proc extract_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $spef
  }
  read_constraints
}

proc scene_label {scene} {
  set mode [sta::scene_mode_name $scene]
  set corner [get_name $scene]
  regsub "^${mode}_" $corner {} corner
  return "$mode $corner"
}

# {scene {setup_wns setup_tns hold_wns hold_tns}} in ps. A scene without a
# timed path has lost its constraints, and stops the run.
proc scene_timing {} {
  set timing {}
  foreach scene [get_scenes] {
    set values {}
    foreach {command delay} {worst_slack_scene max total_negative_slack_scene_cmd max
                             worst_slack_scene min total_negative_slack_scene_cmd min} {
      set seconds [sta::$command $scene $delay]
      if {abs($seconds) > 1e-6} {
        utl::error FLW 964 "No $delay path is timed in [scene_label $scene]."
      }
      lappend values [format %.2f [sta::time_sta_ui $seconds]]
    }
    dict set timing [get_name $scene] $values
  }
  return $timing
}

proc log_timing {when timing} {
  dict for {scene values} $timing {
    puts [format "%s, %s: setup worst slack %s ps, TNS %s ps; hold worst slack %s ps, TNS %s ps" \
      $when [scene_label [sta::find_scene $scene]] {*}$values]
  }
}

# Violators of one scene, counted from the timer's listing. A line of any
# other shape stops the run.
proc limit_violations {scene} {
  sta::with_output_to_variable listing {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
  }
  set counts {slew 0 capacitance 0 fanout 0}
  set kind ""
  foreach line [split $listing \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} continue
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
    if {[regexp {^\s*Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$} $line]} continue
    if {$kind ne "" && [regexp {^\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line]} {
      dict incr counts $kind
      continue
    }
    utl::error FLW 951 "Unparsed line in the limit report of $scene: $line"
  }
  return $counts
}

# Per scene, and as the timer counts pins that fail in any scene
proc all_limit_violations {} {
  set violations {}
  foreach scene [get_scenes] {
    dict set violations [get_name $scene] [limit_violations [get_name $scene]]
  }
  dict set violations total [list slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
  return $violations
}

proc append_line {file_name text} {
  set channel [open $file_name a]
  puts $channel $text
  close $channel
}

proc write_timing_report {file_name} {
  close [open $file_name w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach {delay kind} {max setup min hold} {
      append_line $file_name "\n==== [scene_label $scene], $kind"
      report_checks -path_delay $delay -scenes $name -group_path_count 10 -format end -digits 2 >> $file_name
      report_checks -path_delay $delay -scenes $name -fields {slew capacitance fanout} -digits 2 >> $file_name
    }
  }
}

proc write_limit_report {file_name} {
  foreach scene [get_scenes] {
    append_line $file_name "\n==== [scene_label $scene], slew, capacitance and fanout violators, scan_en free"
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
      -scenes [get_name $scene] -digits 2 >> $file_name
  }
}

# Slew and capacitance on the scan enable tree
# Both modes hold scan_en constant, so the timer sees no slew on its tree,
# which sign-off still holds to the limits. The case analysis comes off for
# the limit report and the electrical repair, and read_constraints puts it back.
proc free_scan_enable {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
}

proc check_scan_enable_case {} {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    sta::with_output_to_variable text { report_constant [get_ports scan_en] }
    if {![regexp {case=(\S+)} $text -> found] || $found ne $value} {
      utl::error FLW 952 "scan_en is not held at $value in $mode: [string trim $text]"
    }
  }
  set_mode func
}

proc placed_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_terminals {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terminals [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    foreach bterm [$net getBTerms] { lappend terminals port/[$bterm getName] }
    dict set nets [$net getName] [lsort $terminals]
  }
  return $nets
}

# Violations in the router's report, which is empty when there are none
proc router_violations {file_name} {
  if {![file exists $file_name]} {
    utl::error FLW 961 "The router wrote no report at $file_name."
  }
  set channel [open $file_name]
  set text [string trim [read $channel]]
  close $channel
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$text ne "" && $count == 0} {
    utl::error FLW 956 "Router report $file_name is not empty but names no violation type."
  }
  return $count
}

# What still fails after the repair, as a list of phrases
proc remaining_violations {timing limits antenna_nets} {
  set left {}
  dict for {scene values} $timing {
    lassign $values setup_slack - hold_slack -
    set label [scene_label [sta::find_scene $scene]]
    if {$setup_slack < 0} { lappend left "setup in $label ($setup_slack ps)" }
    if {$hold_slack < 0} { lappend left "hold in $label ($hold_slack ps)" }
  }
  dict for {kind count} [dict get $limits total] {
    if {$count} { lappend left "$count pins over the $kind limit" }
  }
  if {$antenna_nets ne "" && $antenna_nets != 0} { lappend left "$antenna_nets antenna nets" }
  return $left
}
