# Leakage of a routed layout at SS, from Liberty, one session a layout
foreach name {PLATFORM DB OUT} {
  if {![info exists ::env(LEAKAGE_$name)] || $::env(LEAKAGE_$name) eq ""} {
    puts stderr "leakage: LEAKAGE_$name is not set"
    exit 2
  }
}
set platform $::env(LEAKAGE_PLATFORM)

# libraries at SS, every threshold voltage, and the SRAM views
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set files [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${family}_${vt}_SS_nldm_$date.lib*]]
    if {[llength $files] != 1} {
      puts stderr "leakage: no single Liberty file for $family $vt SS"
      exit 2
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [file join $platform lib NLDM fakeram_256x128.lib]
read_liberty [file join $platform lib NLDM fakeram7_64x256.lib]
read_db $::env(LEAKAGE_DB)

# Leakage needs no activity, so every instance is summed as it stands. Fill,
# tap and decap cells leak too and are counted, as sign-off counts them.
# Cells with no signal pin and no Liberty view (the row-end taps) are physical
# only and counted apart.
set block [ord::get_db_block]
set vt_cells [dict create SL 0 L 0 R 0]
set vt_leakage [dict create SL 0.0 L 0.0 R 0.0]
set kind_leakage [dict create sequential 0.0 combinational 0.0]
set cells 0
set physical 0
set total 0.0
set macros 0.0
set spares 0.0
set spare_cells 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    set master [[$block findInst [get_full_name $inst]] getMaster]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        puts stderr "leakage: [get_full_name $inst] ([$master getName]) has no Liberty cell"
        exit 2
      }
    }
    incr physical
    continue
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {![string is double -strict $leakage]} {
    puts stderr "leakage: no leakage figure for [get_full_name $inst]"
    exit 2
  }
  set total [expr {$total + $leakage}]
  if {[string match spare_* [get_full_name $inst]]} {
    incr spare_cells
    set spares [expr {$spares + $leakage}]
  }
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    set macros [expr {$macros + $leakage}]
  } elseif {[regexp {^([A-Za-z]+)[0-9a-z]*_ASAP7_75t_(SL|L|R)$} $master -> family vt]} {
    dict incr vt_cells $vt
    dict set vt_leakage $vt [expr {[dict get $vt_leakage $vt] + $leakage}]
    set kind [expr {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $family] ? "sequential" : "combinational"}]
    dict set kind_leakage $kind [expr {[dict get $kind_leakage $kind] + $leakage}]
  }
  incr cells
}

set out [open $::env(LEAKAGE_OUT) w]
puts $out [format "cells %d" $cells]
puts $out [format "physical_only %d" $physical]
puts $out [format "leakage_total_mw %.4f" [expr {$total * 1e3}]]
puts $out [format "leakage_macros_mw %.4f" [expr {$macros * 1e3}]]
puts $out [format "leakage_cells_mw %.4f" [expr {($total - $macros) * 1e3}]]
puts $out [format "spare_cells %d" $spare_cells]
puts $out [format "leakage_spares_mw %.4f" [expr {$spares * 1e3}]]
foreach {vt name} {L lvt R rvt SL slvt} {
  puts $out [format "cells_%s %d" $name [dict get $vt_cells $vt]]
  puts $out [format "leakage_%s_mw %.4f" $name [expr {[dict get $vt_leakage $vt] * 1e3}]]
}
dict for {kind value} $kind_leakage {
  puts $out [format "leakage_%s_mw %.4f" $kind [expr {$value * 1e3}]]
}
close $out
puts "leakage: [format %.4f [expr {$total * 1e3}]] mW in $::env(LEAKAGE_OUT)"
