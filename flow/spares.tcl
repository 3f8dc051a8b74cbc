# Spare cells for metal-only changes, made after global placement

proc spare_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "Spare plan: $name is not set."
  }
  return $::env($name)
}

proc spare_parse_group {text} {
  set kinds {}
  foreach entry $text {
    if {![regexp {^([A-Za-z0-9_]+):([0-9]+)$} $entry -> cell count] || $count < 1} {
      utl::error FLW 981 "Spare plan: cannot read group entry '$entry'."
    }
    lappend kinds $cell $count
  }
  return $kinds
}

proc spare_overlaps {box keepouts} {
  lassign $box x0 y0 x1 y1
  if {$x0 < $::inner_x0 || $y0 < $::inner_y0 || $x1 > $::inner_x1 || $y1 > $::inner_y1} { return 1 }
  foreach keepout $keepouts {
    lassign $keepout k0 l0 k1 l1
    if {$x0 < $k1 && $k0 < $x1 && $y0 < $l1 && $l0 < $y1} { return 1 }
  }
  return 0
}

# the flow sources this file inside a procedure
global spare_db spare_suffix inner_x0 inner_y0 inner_x1 inner_y1

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_prefix [spare_env SPARE_PREFIX]
set spare_pitch [spare_env SPARE_PITCH]
set spare_dense [spare_env SPARE_DENSE_DENSITY]
set spare_edge [spare_env SPARE_EDGE_KEEPOUT]
set spare_min_density [spare_env SPARE_MIN_DENSITY]
set spare_dense_share [spare_env SPARE_DENSE_SHARE]
set spare_dense_units [spare_env SPARE_DENSE_UNITS]
set spare_macro_halo [spare_env SPARE_MACRO_HALO]
set spare_register_units [spare_env SPARE_REGISTER_UNITS]
set spare_register_share [spare_env SPARE_REGISTER_SHARE]
set spare_register_offset [spare_env SPARE_REGISTER_OFFSET]
set spare_suffix [spare_env SPARE_CELL_SUFFIX]
set spare_tie_master [$spare_db findMaster [spare_env SPARE_TIE_CELL]]
if {$spare_tie_master eq "NULL"} {
  utl::error FLW 982 "Spare plan: no tie cell [spare_env SPARE_TIE_CELL]."
}
set spare_groups [dict create \
  full [spare_parse_group [spare_env SPARE_GROUP]] \
  light [spare_parse_group [spare_env SPARE_LIGHT_GROUP]] \
  register [spare_parse_group [spare_env SPARE_REGISTER_GROUP]]]

# a kind names its cell, or the cell without the library suffix
proc spare_master {cell} {
  set master [$::spare_db findMaster $cell]
  if {$master eq "NULL"} { set master [$::spare_db findMaster ${cell}$::spare_suffix] }
  if {$master eq "NULL"} { utl::error FLW 983 "Spare plan: no cell $cell." }
  return $master
}

foreach {kind_name kinds} $spare_groups {
  foreach {cell count} $kinds { spare_master $cell }
}
foreach inst [$spare_block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    utl::error FLW 984 "Spare plan: [$inst getName] exists before the spares are made."
  }
}

# core, in um
set spare_core [$spare_block getCoreArea]
set core_x0 [expr {[$spare_core xMin] / double($spare_dbu)}]
set core_y0 [expr {[$spare_core yMin] / double($spare_dbu)}]
set core_x1 [expr {[$spare_core xMax] / double($spare_dbu)}]
set core_y1 [expr {[$spare_core yMax] / double($spare_dbu)}]

# keep-outs
# An SRAM keeps a channel's width free on its pin side, for its address and
# data registers and hold buffers, and SPARE_MACRO_HALO on the other sides.
set spare_keepouts {}
set spare_macros {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq $::env(BANK_MACRO)} {
    set channel $::env(BANK_CHANNEL)
  } else {
    set channel $::env(CONTEXT_CHANNEL)
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($spare_dbu)}]
  set y0 [expr {[$box yMin] / double($spare_dbu)}]
  set x1 [expr {[$box xMax] / double($spare_dbu)}]
  set y1 [expr {[$box yMax] / double($spare_dbu)}]
  lappend spare_macros [list $x0 $y0 $x1 $y1]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $spare_dbu}]
  }
  if {$pin_x eq ""} { utl::error FLW 988 "Spare plan: [$inst getName] has no signal pin." }
  set pin_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set west [expr {$pin_x < ($x0 + $x1) / 2 ? $channel : $spare_macro_halo}]
  set east [expr {$pin_x < ($x0 + $x1) / 2 ? $spare_macro_halo : $channel}]
  lappend spare_keepouts [list [expr {$x0 - $west}] [expr {$y0 - $spare_macro_halo}] \
                               [expr {$x1 + $east}] [expr {$y1 + $spare_macro_halo}]]
}

# pin channels along the core's edge
set inner_x0 [expr {$core_x0 + $spare_edge}]
set inner_y0 [expr {$core_y0 + $spare_edge}]
set inner_x1 [expr {$core_x1 - $spare_edge}]
set inner_y1 [expr {$core_y1 - $spare_edge}]

# logic density of each tile after global placement: standard cell area over
# the tile's area outside the SRAMs
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set tile_area [dict create]
set tile_named [dict create]
set tile_dense [dict create]
set tile_register [dict create]
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} continue
  set location [$inst getLocation]
  set x [expr {[lindex $location 0] / double($spare_dbu)}]
  set y [expr {[lindex $location 1] / double($spare_dbu)}]
  set i [expr {int(($x - $core_x0) / $spare_pitch)}]
  set j [expr {int(($y - $core_y0) / $spare_pitch)}]
  set area [expr {[$master getWidth] * [$master getHeight] / double($spare_dbu) / $spare_dbu}]
  if {[dict exists $tile_area "$i,$j"]} {
    set area [expr {$area + [dict get $tile_area "$i,$j"]}]
  }
  dict set tile_area "$i,$j" $area
  set name [$inst getName]
  if {[string match u_* $name]} {
    dict incr tile_named "$i,$j"
    foreach pattern $spare_dense_units {
      if {[string match $pattern $name]} {
        dict incr tile_dense "$i,$j"
        break
      }
    }
    foreach pattern $spare_register_units {
      if {[string match $pattern $name]} {
        dict incr tile_register "$i,$j"
        break
      }
    }
  }
}

proc spare_free_area {box macros} {
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $macros {
    lassign $macro m0 n0 m1 n1
    set w [expr {min($x1, $m1) - max($x0, $m0)}]
    set h [expr {min($y1, $n1) - max($y0, $n0)}]
    if {$w > 0 && $h > 0} { set area [expr {$area - $w * $h}] }
  }
  return $area
}

set tile_density [dict create]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x0 [expr {$core_x0 + $i * $spare_pitch}]
    set y0 [expr {$core_y0 + $j * $spare_pitch}]
    set box [list $x0 $y0 [expr {min($x0 + $spare_pitch, $core_x1)}] [expr {min($y0 + $spare_pitch, $core_y1)}]]
    set free [spare_free_area $box $spare_macros]
    set area [expr {[dict exists $tile_area "$i,$j"] ? [dict get $tile_area "$i,$j"] : 0.0}]
    dict set tile_density "$i,$j" [expr {$free > 1.0 ? $area / $free : 0.0}]
  }
}

# group points: full groups at tile centres, light groups at dense corners
set spare_points {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    if {[dict get $tile_density "$i,$j"] < $spare_min_density} continue
    lappend spare_points [list full \
      [expr {$core_x0 + ($i + 0.5) * $spare_pitch}] [expr {$core_y0 + ($j + 0.5) * $spare_pitch}] \
      [dict get $tile_density "$i,$j"]]
  }
}
for {set j 1} {$j < $rows} {incr j} {
  for {set i 1} {$i < $columns} {incr i} {
    set sum 0.0
    set named 0
    set dense 0
    set register 0
    foreach {di dj} {-1 -1 0 -1 -1 0 0 0} {
      set tile "[expr {$i + $di}],[expr {$j + $dj}]"
      set sum [expr {$sum + [dict get $tile_density $tile]}]
      if {[dict exists $tile_named $tile]} { incr named [dict get $tile_named $tile] }
      if {[dict exists $tile_dense $tile]} { incr dense [dict get $tile_dense $tile] }
      if {[dict exists $tile_register $tile]} { incr register [dict get $tile_register $tile] }
    }
    set density [expr {$sum / 4.0}]
    set x [expr {$core_x0 + $i * $spare_pitch}]
    set y [expr {$core_y0 + $j * $spare_pitch}]
    if {$named > 0 && $register >= $spare_register_share * $named} {
      lappend spare_points [list register $x [expr {$y + $spare_register_offset}] $density]
    }
    if {$density < $spare_dense || $named == 0 || $dense < $spare_dense_share * $named} continue
    lappend spare_points [list light $x $y $density]
  }
}

# rows by their lower edge, for each cell's orientation
set spare_row_orient [dict create]
set spare_row_height 0
set spare_site_width 0
foreach row [$spare_block getRows] {
  dict set spare_row_orient [[$row getBBox] yMin] [$row getOrient]
  set spare_row_height [[$row getSite] getHeight]
  set spare_site_width [[$row getSite] getWidth]
}

proc spare_connect_tie {inst tie net} {
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  # a flop's clock pin is a CLOCK pin, and is tied too
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    }
  }
}

# group size in sites, to lay out its rows around its point
set spare_group_number 0
set spare_counts [dict create]
set spare_made {full 0 light 0 register 0}
set spare_skipped 0
set spare_ties 0
foreach point $spare_points {
  lassign $point kind px py density
  set members {}
  set sites 0
  foreach {cell count} [dict get $spare_groups $kind] {
    set master [spare_master $cell]
    for {set k 1} {$k <= $count} {incr k} {
      lappend members [list $cell $k $master]
      incr sites [expr {([$master getWidth] + [$spare_tie_master getWidth]) / $spare_site_width}]
    }
  }
  set group_rows [expr {$kind eq "full" ? 6 : 3}]
  set row_sites [expr {int(ceil(double($sites) / $group_rows)) + 8}]
  set width [expr {$row_sites * $spare_site_width / double($spare_dbu)}]
  set height [expr {$group_rows * $spare_row_height / double($spare_dbu)}]
  set box [list [expr {$px - $width / 2}] [expr {$py - $height / 2}] [expr {$px + $width / 2}] [expr {$py + $height / 2}]]
  if {[spare_overlaps $box $spare_keepouts]} {
    incr spare_skipped
    continue
  }
  incr spare_group_number
  dict incr spare_made $kind
  set group [format "g%03d" $spare_group_number]
  utl::info FLW 987 [format "Spare plan: group %s %s at (%.2f, %.2f), logic density %.2f" $group $kind $px $py $density]
  # lower left corner on the site and row grid
  set x_start [expr {[$spare_core xMin] + int((([lindex $box 0] - $core_x0) * $spare_dbu) / $spare_site_width) * $spare_site_width}]
  set y [expr {[$spare_core yMin] + int((([lindex $box 1] - $core_y0) * $spare_dbu) / $spare_row_height) * $spare_row_height}]
  set x $x_start
  set x_end [expr {$x_start + $row_sites * $spare_site_width}]
  foreach member $members {
    lassign $member cell k master
    regsub {_ASAP7_75t_} [$master getName] {_} kind_name
    regsub {_L$} $kind_name {} kind_name
    set kind_name [string tolower $kind_name]
    set name "${spare_prefix}${group}_${kind_name}_$k"
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    set pair_width [expr {[$master getWidth] + ($inputs ? [$spare_tie_master getWidth] : 0)}]
    if {$x + $pair_width > $x_end} {
      set x $x_start
      incr y $spare_row_height
    }
    set orient [expr {[dict exists $spare_row_orient $y] ? [dict get $spare_row_orient $y] : "R0"}]
    set inst [odb::dbInst_create $spare_block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # a tie of its own, for a spare with inputs
    if {$inputs} {
      set tie [odb::dbInst_create $spare_block $spare_tie_master "${name}_tie"]
      set net [odb::dbNet_create $spare_block "${name}_tie_lo"]
      spare_connect_tie $inst $tie $net
      $tie setOrient $orient
      $tie setLocation [expr {$x + [$master getWidth]}] $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      incr spare_ties
    }
    if {![regexp {^(SDF|DFF)} [$master getName]]} { $inst setDoNotTouch 1 }
    dict incr spare_counts [$master getName]
    incr x $pair_width
  }
}
global_connect

set total 0
foreach {cell count} $spare_counts { incr total $count }
utl::info FLW 985 "Spare plan: [dict get $spare_made full] full, [dict get $spare_made light] light and [dict get $spare_made register] register groups, $total spares with $spare_ties ties; $spare_skipped points fall in keep-outs."
foreach {cell count} [lsort -stride 2 -index 0 $spare_counts] {
  utl::info FLW 986 "Spare plan: $count $cell"
}
