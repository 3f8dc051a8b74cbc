# Route a trial top from ports outside the block to the pins of its abstract

# Inputs come from the environment: LEF_ROUTE_TECH_LEF, LEF_ROUTE_BLOCK_LEF,
# LEF_ROUTE_DEF, LEF_ROUTE_TRACKS, LEF_ROUTE_LAYERS (such as M2-M7) and
# LEF_ROUTE_OUT, the folder for the results.
foreach name {TECH_LEF BLOCK_LEF DEF TRACKS LAYERS OUT} {
  if {![info exists ::env(LEF_ROUTE_$name)] || $::env(LEF_ROUTE_$name) eq ""} {
    puts stderr "lef_route: LEF_ROUTE_$name is not set"
    exit 2
  }
}
set out $::env(LEF_ROUTE_OUT)

# design
read_lef $::env(LEF_ROUTE_TECH_LEF)
read_lef $::env(LEF_ROUTE_BLOCK_LEF)
read_def $::env(LEF_ROUTE_DEF)
source $::env(LEF_ROUTE_TRACKS)
set_routing_layers -signal $::env(LEF_ROUTE_LAYERS)

# global route
# A blocked pin ends the step with an error. The error is written down and the
# session goes on, so that the counts below are made in every case.
set status [open [file join $out status.txt] w]
if {[catch {global_route -congestion_report_file [file join $out congestion.rpt] -allow_congestion -verbose} message]} {
  puts $status "global_route failed: $message"
  puts "lef_route: global_route failed: $message"
} else {
  puts $status "global_route done"

  # detailed route
  if {[catch {detailed_route -output_drc [file join $out drc.rpt] -verbose 1} message]} {
    puts $status "detailed_route failed: $message"
    puts "lef_route: detailed_route failed: $message"
  } else {
    puts $status "detailed_route done"
  }
}

# nets with and without wires
set routed 0
set bare {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend bare [$net getName]
  } else {
    incr routed
  }
}
puts $status "nets with wires: $routed"
puts $status "nets without wires: [llength $bare]"
foreach name [lsort $bare] {
  puts $status "no wire: $name"
}
close $status

write_def [file join $out routed.def]
