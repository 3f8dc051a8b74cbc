# Port delays on the scan controls after each read of one constraint set

# The shell passes no arguments to a script, so everything comes from the
# environment: CONSTRAINTS_READ_PLATFORM, _DB, _SPEF, _SDC_DIR (the folder
# that holds func.sdc and shift.sdc) and _OUT (a folder for the listings).
foreach name {PLATFORM DB SPEF SDC_DIR OUT} {
  if {![info exists ::env(CONSTRAINTS_READ_$name)] || $::env(CONSTRAINTS_READ_$name) eq ""} {
    puts stderr "constraints_read: CONSTRAINTS_READ_$name is not set"
    exit 2
  }
}
set platform $::env(CONSTRAINTS_READ_PLATFORM)
set sdc_dir $::env(CONSTRAINTS_READ_SDC_DIR)
set out_dir $::env(CONSTRAINTS_READ_OUT)
file mkdir $out_dir
set faults 0

# libraries at SS
set libraries {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set files [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${family}_${vt}_SS_nldm_$date.lib*]]
    if {[llength $files] != 1} {
      puts stderr "constraints_read: no single Liberty file for $family $vt SS"
      exit 2
    }
    lappend libraries [lindex $files 0]
  }
}
lappend libraries [file join $platform lib NLDM fakeram_256x128.lib] [file join $platform lib NLDM fakeram7_64x256.lib]
foreach library $libraries { read_liberty $library }

# Expected delays on scan_en and scan_mode, in ps: {mode {clock {max min}}}
set expected {
  func {clk {188.2 0} hclk {500 0}}
  shift {clk {2000 0} hclk {2000 0}}
}
set controls {scan_en scan_mode}

# Writes the mode's constraints, keeps them as STEP_MODE.sdc, and prints one
# line for each input delay on a scan control. A control must carry exactly
# one max and one min delay for each clock, rise and fall alike, at the
# expected value.
proc list_delays {step mode sdc_mode} {
  global out_dir expected controls faults
  set file_name [file join $out_dir ${step}_$mode.sdc]
  write_sdc -mode $sdc_mode -digits 4 $file_name
  set channel [open $file_name]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  foreach line $lines {
    if {![regexp {^set_input_delay .*\[get_ports \{(scan_en|scan_mode)\}\]$} $line -> port]} continue
    if {![regexp {^set_input_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\]((?: -rise| -fall)?) -(max|min) -add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{\w+\}\]$} \
          $line -> value clock edge side reference]} {
      puts "UNPARSED $step $mode: $line"
      incr faults
      continue
    }
    if {$reference eq ""} { set reference none }
    set edges [expr {$edge eq "" ? {rise fall} : [string trim $edge -]}]
    foreach edge $edges {
      dict lappend found [list $port $clock $side $edge] [list $value $reference]
    }
    puts [format "delay %-5s %-5s %-9s %-4s %-3s %9.1f %s" $step $mode $port $clock $side $value $reference]
  }
  foreach port $controls {
    dict for {clock values} [dict get $expected $mode] {
      foreach side {max min} value $values {
        foreach edge {rise fall} {
          set key [list $port $clock $side $edge]
          if {![dict exists $found $key]} {
            puts "MISSING $step $mode: $port has no $clock $side $edge delay"
            incr faults
            continue
          }
          set entries [dict get $found $key]
          if {[llength $entries] != 1} {
            puts "DOUBLE $step $mode: $port has [llength $entries] $clock $side $edge delays: $entries"
            incr faults
          }
          foreach entry $entries {
            if {abs([lindex $entry 0] - $value) > 1e-3} {
              puts "WRONG $step $mode: $port $clock $side $edge is [lindex $entry 0], not $value"
              incr faults
            }
          }
          dict unset found $key
        }
      }
    }
  }
  dict for {key entries} $found {
    puts "EXTRA $step $mode: delay [join $key] $entries"
    incr faults
  }
}

# layout
# The wires come from the placement first and from the extraction after, as in
# the post-route ECO, so that the register nearest the mean clock arrival, and
# with it the reference pin of every port delay, moves between two reads.
read_db $::env(CONSTRAINTS_READ_DB)
source [file join $platform setRC.tcl]
estimate_parasitics -placement
set ::clock_tree_built 1

# both modes, read as the flow reads them
puts "=== read 1, modes func and shift"
read_sdc -mode func [file join $sdc_dir func.sdc]
read_sdc -mode shift [file join $sdc_dir shift.sdc]
define_scene func_ss -mode func -liberty $libraries
define_scene shift_ss -mode shift -liberty $libraries
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
list_delays read1 func func
list_delays read1 shift shift

puts "=== read 2, modes func and shift, after the extracted wires"
read_spef $::env(CONSTRAINTS_READ_SPEF)
read_sdc -mode func [file join $sdc_dir func.sdc]
read_sdc -mode shift [file join $sdc_dir shift.sdc]
list_delays read2 func func
list_delays read2 shift shift

puts "=== read 3, modes func and shift, nothing changed"
read_sdc -mode func [file join $sdc_dir func.sdc]
read_sdc -mode shift [file join $sdc_dir shift.sdc]
list_delays read3 func func
list_delays read3 shift shift

# each file alone, twice, in a mode of its own
foreach mode {func shift} {
  set_mode single_$mode
  define_scene single_${mode}_ss -mode single_$mode -liberty $libraries
  foreach step {single1 single2} {
    puts "=== $step, $mode.sdc alone"
    read_sdc [file join $sdc_dir $mode.sdc]
    set_propagated_clock [all_clocks]
    list_delays $step $mode single_$mode
  }
}

puts "constraints read: $faults faults"
exit [expr {$faults ? 1 : 0}]
