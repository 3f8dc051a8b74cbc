# Clock insertion delay, skew and port register arrivals of a layout

set insertion_limit 350.0
set skew_limit 80.0
set port_limit 30.0
set modes {func shift}
set corners {ss tt ff}

# The shell passes no arguments to a script, so the layout comes from
# CLOCK_REPORT_DEF, its parasitics from CLOCK_REPORT_SPEF and the output folder
# from CLOCK_REPORT_DIR. Without a SPEF the wires are estimated from placement.
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(CLOCK_REPORT_DEF)]} {
  puts stderr "clock_report: set CLOCK_REPORT_DEF to the layout's DEF"
  exit 2
}
set report_dir [file normalize [expr {[info exists ::env(CLOCK_REPORT_DIR)]
  ? $::env(CLOCK_REPORT_DIR) : [file join $root build clock_report]}]]

if {![info exists ::env(CLOCK_REPORT_MODE)]} {

  # one session for each mode and corner
  # Each session loads a single corner, as sign-off does, and the same script
  # then measures in it (CLOCK_REPORT_MODE and CLOCK_REPORT_CORNER set).
  file mkdir $report_dir
  foreach mode $modes {
    foreach corner $corners {
      set table [file join $report_dir ${mode}_$corner.txt]
      file delete -force $table
      set ::env(CLOCK_REPORT_MODE) $mode
      set ::env(CLOCK_REPORT_CORNER) $corner
      if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] \
            > [file join $report_dir ${mode}_$corner.log] 2>@1}]} {
        puts "clock_report: the $mode $corner session failed, see [file join $report_dir ${mode}_$corner.log]"
      }
    }
  }
  unset ::env(CLOCK_REPORT_MODE) ::env(CLOCK_REPORT_CORNER)

  # caps
  set faults 0
  set spare_flops {}
  set summary {}
  set group_lines {}
  set sram_lines {}
  set port_lines {}
  foreach mode $modes {
    foreach corner $corners {
      set table [file join $report_dir ${mode}_$corner.txt]
      if {![file exists $table]} {
        puts "MISSING report $table"
        incr faults
        continue
      }
      set handle [open $table]
      set lines [split [read $handle] \n]
      close $handle
      set sinks {}
      set ports {}
      set groups {}
      set macros_expected -1
      set complete 0
      foreach line $lines {
        if {$line eq ""} continue
        switch -- [lindex $line 0] {
          sink { dict lappend sinks [lindex $line 1] [lrange $line 2 end] }
          port { dict lappend ports [lindex $line 1] [lrange $line 2 end] }
          macros { set macros_expected [lindex $line 1] }
          group { dict set groups [lindex $line 1] [lindex $line 2] }
          unclocked {
            puts "MISSING $mode $corner: sink [lindex $line 1] has no clock arrival"
            incr faults
          }
          spare { dict incr spare_flops "$mode $corner" }
          end { set complete 1 }
          default {
            puts "UNREAD $mode $corner: $line"
            incr faults
          }
        }
      }
      if {!$complete} {
        puts "MISSING $mode $corner: report $table ends early"
        incr faults
        continue
      }
      set macros_seen 0
      foreach clock {clk hclk} {
        if {![dict exists $sinks $clock]} {
          puts "MISSING $mode $corner: no sink of $clock"
          incr faults
          continue
        }
        set late_max -inf
        set late_min inf
        set worst_pin ""
        set sram_min inf
        set sram_max -inf
        foreach sink [dict get $sinks $clock] {
          lassign $sink pin kind early late
          if {$kind eq "macro"} {
            incr macros_seen
            set sram_min [expr {min($sram_min, $late)}]
            set sram_max [expr {max($sram_max, $late)}]
          }
          if {$late > $late_max} { set late_max $late; set worst_pin $pin }
          set late_min [expr {min($late_min, $late)}]
        }
        set skew [expr {$late_max - $late_min}]
        set by_group {}
        foreach sink [dict get $sinks $clock] {
          lassign $sink pin kind early late
          if {![dict exists $groups $pin]} {
            puts "MISSING $mode $corner: sink $pin has no group"
            incr faults
            continue
          }
          set group [dict get $groups $pin]
          if {[dict exists $by_group $group]} {
            lassign [dict get $by_group $group] count low high
            dict set by_group $group [list [incr count] [expr {min($low, $late)}] [expr {max($high, $late)}]]
          } else {
            dict set by_group $group [list 1 $late $late]
          }
        }
        foreach group [lsort [dict keys $by_group]] {
          lassign [dict get $by_group $group] count low high
          lappend group_lines [format "%-6s %-3s %-5s %-8s %7d %10.1f %10.1f" $mode $corner $clock $group $count $low $high]
        }
        set verdict ok
        if {$late_max > $insertion_limit || $skew > $skew_limit} {
          set verdict BROKEN
          incr faults
        }
        lappend summary [format "%-6s %-3s %-5s %7d %10.1f %10.1f %8.1f  %-6s %s" $mode $corner $clock \
          [llength [dict get $sinks $clock]] $late_min $late_max $skew $verdict $worst_pin]
        if {$sram_max > -inf} {
          lappend sram_lines [format "%-6s %-3s %-5s %10.1f %10.1f" $mode $corner $clock $sram_min $sram_max]
        }
        if {[dict exists $ports $clock]} {
          set deviation_max 0.0
          set count 0
          foreach entry [dict get $ports $clock] {
            lassign $entry pin arrival deviation
            set deviation_max [expr {max($deviation_max, abs($deviation))}]
            incr count
            if {abs($deviation) > $port_limit} {
              puts [format "BROKEN %s %s: port register %s is %.1f ps from the mean" $mode $corner $pin $deviation]
              incr faults
            }
          }
          lappend port_lines [format "%-6s %-3s %-5s %7d %10.1f" $mode $corner $clock $count $deviation_max]
        } else {
          puts "MISSING $mode $corner: no port register on $clock"
          incr faults
        }
      }
      if {$macros_expected < 1 || $macros_seen != $macros_expected} {
        puts "MISSING $mode $corner: $macros_seen SRAM clock pins timed of $macros_expected"
        incr faults
      }
    }
  }

  puts ""
  puts "Clock sinks, late arrival in ps (insertion at most $insertion_limit, skew at most $skew_limit)"
  puts [format "%-6s %-3s %-5s %7s %10s %10s %8s  %-6s %s" mode cor clock sinks earliest latest skew verdict "latest sink"]
  foreach line $summary { puts $line }
  puts ""
  puts "Sink groups, late arrival in ps"
  puts [format "%-6s %-3s %-5s %-8s %7s %10s %10s" mode cor clock group sinks earliest latest]
  foreach line $group_lines { puts $line }
  puts ""
  puts "SRAM clock pins, late arrival in ps"
  puts [format "%-6s %-3s %-5s %10s %10s" mode cor clock earliest latest]
  foreach line $sram_lines { puts $line }
  puts ""
  puts "Port registers, midpoint arrival against the mean of the registers in ps (at most $port_limit)"
  puts [format "%-6s %-3s %-5s %7s %10s" mode cor clock count "worst gap"]
  foreach line $port_lines { puts $line }
  puts ""
  dict for {table count} $spare_flops {
    puts "unused spare flops with a tied clock, not sinks, $table: $count"
  }
  puts "clock report: $faults faults, tables in $report_dir"
  exit [expr {$faults ? 1 : 0}]
}

# One mode at one corner

set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set platform [file join $::env(FLOW_HOME) platforms asap7]

# views
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeram_256x128.lef]
read_lef [file join $platform lef fakeram7_64x256.lef]
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set files [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$date.lib*]]
    if {[llength $files] != 1} {
      puts stderr "clock_report: no single Liberty file for $family $vt $corner_tag"
      exit 2
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [file join $platform lib NLDM fakeram_256x128.lib]
read_liberty [file join $platform lib NLDM fakeram7_64x256.lib]

# layout and constraints
read_def $::env(CLOCK_REPORT_DEF)
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  puts "clock_report: no SPEF given, wires are estimated from the placement"
  source [file join $platform setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(CLOCK_REPORT_SDC_DIR)] ? $::env(CLOCK_REPORT_SDC_DIR) : [file join $root constraints]}]
read_sdc [file join $sdc_dir $mode.sdc]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set table [open [file join $report_dir ${mode}_$corner.txt] w]

# sinks
# Every clock pin of a register or macro, with its late and early arrival.
set macros 0
set macro_masters {}
set mean {}
set sink_clock {}
set sink_pin {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
puts $table "macros $macros"
foreach clock {clk hclk} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set name [get_full_name $pin]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      puts $table [list unclocked $name]
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[dict exists $macro_masters $master] ? "macro" : "register"}]
    dict set sink_clock $name $clock
    dict set sink_pin $name [list [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name]]
    puts $table [list sink $clock $name $kind [format %.2f $early] [format %.2f $late]]
    if {$kind eq "register"} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count} { dict set mean $clock [expr {$sum / $count}] }
}

# clock pins that no clock reaches
# An unused spare flop has its clock pin on a tie cell, and is no sink.
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    set name [get_full_name $pin]
    set tied 0
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[string match spare_* [$inst getName]]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
      }
    }
    puts $table [list [expr {$tied ? "spare" : "unclocked"}] $name]
  }
}

# port registers
# Registers that take an input port or drive an output port through logic
# alone. The scan controls reach every flop and rst_n is asynchronous, so they
# are left out.
set skip_ports {clk hclk rst_n scan_en scan_mode}
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $skip_ports || [$net getSigType] in {POWER GROUND}} continue
  set pending [list $net]
  set seen {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$input == [$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        if {$pin_name in {D SI QN Q}} { dict set port_registers [$inst getName] 1 }
        continue
      }
      if {[[$inst getMaster] isBlock] || [regexp {^ICG} $master]} continue
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
        if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}
foreach name [lsort [dict keys $port_registers]] {
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq ""} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    puts $table [list unclocked [get_full_name $pin]]
    continue
  }
  set name [get_full_name $pin]
  if {![dict exists $sink_clock $name]} continue
  set clock [dict get $sink_clock $name]
  set arrival [expr {($early + $late) / 2.0}]
  puts $table [list port $clock $name [format %.2f $arrival] \
    [format %.2f [expr {$arrival - [dict get $mean $clock]}]]]
}
# sink groups
# Each sink is put in one group, so that a change of skew can be traced to the
# part of the tree that moved: SRAM clock pins, port registers, registers
# behind a clock gate, registers on a leaf in an SRAM channel, and the rest.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}
foreach {name clock} $sink_clock {
  lassign [dict get $sink_pin $name] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] isBlock]} {
    set group sram
  } elseif {[dict exists $port_registers [$inst getName]]} {
    set group port
  } else {
    set group tree
    set leaf [clock_driver [$inst findITerm $pin_name]]
    if {$leaf ne "" && [$leaf getRegion] ne "NULL"} { set group channel }
    set stage $leaf
    while {$stage ne ""} {
      set master [[$stage getMaster] getName]
      if {[regexp {^ICG} $master]} { set group gated; break }
      if {![regexp {^(BUF|INV)} $master]} break
      set input ""
      foreach iterm [$stage getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      if {$input eq ""} break
      set stage [clock_driver $input]
    }
  }
  puts $table [list group $name $group]
}
puts $table end
close $table
