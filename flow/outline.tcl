# Die and core from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# cell and macro area
# Every flop that the scan swap will replace is counted as its scan twin.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [string map {/ .} [$inst getName]]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {!$excluded && [regsub {^DFF([HL])QNx([0-9]+)_} [$master getName] {SDF\1x\2_} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "No scan twin $twin_name for [$inst getName]."
    }
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    set area $twin_area
  }
  set cell_area [expr {$cell_area + $area}]
}

# die on the site grid
# The die is 7 sites wide for every row of height, which makes 1.4:1 exact.
set margin $::env(OUTLINE_MARGIN)
set margin_rows [expr {round($margin / $row_height)}]
set margin_sites [expr {round($margin / $site_width)}]
if {abs($margin_rows * $row_height - $margin) > 1e-6 || abs($margin_sites * $site_width - $margin) > 1e-6} {
  utl::error FLW 902 "Margin $margin um is not a whole number of rows and of sites."
}
set sites_per_row [expr {$::env(OUTLINE_ASPECT_RATIO) * $row_height / $site_width}]
if {abs($sites_per_row - round($sites_per_row)) > 1e-6} {
  utl::error FLW 903 "Aspect ratio $::env(OUTLINE_ASPECT_RATIO) does not fit the site grid."
}
set sites_per_row [expr {round($sites_per_row)}]

set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(OUTLINE_UTILIZATION)}]
set best_rows 0
set best_error inf
for {set rows [expr {2 * $margin_rows + 1}]} {$rows < 100000} {incr rows} {
  set core_width [expr {($sites_per_row * $rows - 2 * $margin_sites) * $site_width}]
  set core_height [expr {($rows - 2 * $margin_rows) * $row_height}]
  set error [expr {abs($core_width * $core_height - $core_target)}]
  if {$error < $best_error} {
    set best_error $error
    set best_rows $rows
  } elseif {$core_width * $core_height > $core_target} {
    break
  }
}

set die_width [expr {$sites_per_row * $best_rows * $site_width}]
set die_height [expr {$best_rows * $row_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts "Outline: cell area [format %.1f $cell_area] um2 (scan swap adds [format %.1f $scan_growth]),\
  macro area [format %.1f $macro_area] um2"
puts "Outline: core target [format %.1f $core_target] um2 at $::env(OUTLINE_UTILIZATION)%"
puts "Outline: die [format %.3f $die_width] x [format %.3f $die_height] um,\
  core [format %.3f $core_width] x [format %.3f $core_height] um,\
  utilization [format %.2f $utilization]%"
