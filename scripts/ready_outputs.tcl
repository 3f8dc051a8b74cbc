# Setup slack and clock-to-output of chosen output ports at SS, one session a layout
foreach name {PLATFORM DB SPEF SDC PORTS OUT} {
  if {![info exists ::env(READY_$name)] || $::env(READY_$name) eq ""} {
    puts stderr "ready_outputs: READY_$name is not set"
    exit 2
  }
}
set platform $::env(READY_PLATFORM)

# libraries at SS
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set files [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${family}_${vt}_SS_nldm_$date.lib*]]
    if {[llength $files] != 1} {
      puts stderr "ready_outputs: no single Liberty file for $family $vt SS"
      exit 2
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [file join $platform lib NLDM fakeram_256x128.lib]
read_liberty [file join $platform lib NLDM fakeram7_64x256.lib]

# The SPEF is read again after the SDC, whose loads are timed wrongly until then.
read_db $::env(READY_DB)
read_spef $::env(READY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(READY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READY_SPEF)

# On the worst setup path, the arrival counts from the clock edge at the clock
# port, and the register's clock pin arrival is the path's first point.
set out [open $::env(READY_OUT) w]
foreach name $::env(READY_PORTS) {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts stderr "ready_outputs: no port $name"
    exit 2
  }
  set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq "" || [$path is_unconstrained]} {
    puts stderr "ready_outputs: no constrained path to $name"
    exit 2
  }
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property $path arrival]
  set startpoint [get_full_name [get_property $path startpoint]]
  puts $out [format "%s slack %.1f arrival %.1f clock_pin %.1f from %s" $name \
    [get_property $path slack] $arrival $launch $startpoint]
}
close $out
puts "ready_outputs: figures in $::env(READY_OUT)"
