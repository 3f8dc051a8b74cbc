# Bank and context RAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_up {x origin step} {
  expr {$origin + $step * ceil(($x - $origin) / $step - 1e-6)}
}
proc snap_down {x origin step} {
  expr {$origin + $step * floor(($x - $origin) / $step + 1e-6)}
}
set grid [list $core_left $site_width]

# find the macros
# Banks are ordered by the index in their generate scope (g_bank[3]...).
set banks {}
set context_ram ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(BANK_MACRO)} {
    if {![regexp {\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 921 "Bank [$inst getName] has no index in its name."
    }
    lappend banks [list $index $inst]
  } elseif {$master eq $::env(CONTEXT_MACRO)} {
    if {$context_ram ne ""} {
      utl::error FLW 922 "More than one $::env(CONTEXT_MACRO)."
    }
    set context_ram $inst
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 8 || $context_ram eq ""} {
  utl::error FLW 923 "Expected 8 $::env(BANK_MACRO) and one $::env(CONTEXT_MACRO),\
    found [llength $banks] and [expr {$context_ram ne ""}]."
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set channel $::env(BANK_CHANNEL)

# stack height
# Two banks stand on each other in a column, with the row halo above and below.
# The upper bank stands one row higher, because rd_out[0] at its bottom edge
# breaks M4 spacing against the obstruction of a lower bank that it abuts.
set bank_gap $row_height
set stack_height [expr {2 * $bank_height + $bank_gap}]
set halo_y $::env(MACRO_ROWS_HALO_Y)
if {$stack_height + 2 * $halo_y > $core_top - $core_bottom} {
  utl::error FLW 924 "A stack of two banks with its halo is\
    [format %.2f [expr {$stack_height + 2 * $halo_y}]] um high; the core is\
    [format %.2f [expr {$core_top - $core_bottom}]] um."
}
set stack_bottom [snap_down [expr {($core_bottom + $core_top - $stack_height) / 2}] $core_bottom $row_height]

# columns
# Each entry is {x orientation upper_bank lower_bank}. MY turns the pin edge
# to the east, so every column faces the centre and has its channel there.
# Columns sit on the site grid, so channels come out a little wider.

switch $::env(BANK_ARRANGEMENT) {
  split {
    set west_inner [snap_up [expr {$core_left + $bank_width + $channel}] {*}$grid]
    set east_outer [snap_down [expr {$core_right - $bank_width}] {*}$grid]
    set east_inner [snap_down [expr {$east_outer - $channel - $bank_width}] {*}$grid]
    set columns [list \
      [list $core_left MY 0 1] \
      [list $west_inner MY 2 3] \
      [list $east_inner R0 4 5] \
      [list $east_outer R0 6 7]]
    set logic_left [expr {$west_inner + $bank_width + $channel}]
    set logic_right [expr {$east_inner - $channel}]
  }
  west {
    set columns {}
    set x $core_left
    for {set column 0} {$column < 4} {incr column} {
      lappend columns [list $x MY [expr {2 * $column}] [expr {2 * $column + 1}]]
      set logic_left [expr {$x + $bank_width + $channel}]
      set x [snap_up $logic_left {*}$grid]
    }
    set logic_right $core_right
  }
  default {
    utl::error FLW 925 "Unknown BANK_ARRANGEMENT $::env(BANK_ARRANGEMENT)."
  }
}

foreach column $columns {
  lassign $column x orientation upper lower
  place_macro -macro_name [[lindex $banks $upper] getName] -orientation $orientation \
    -location [list $x [expr {$stack_bottom + $bank_height + $bank_gap}]]
  place_macro -macro_name [[lindex $banks $lower] getName] -orientation $orientation \
    -location [list $x $stack_bottom]
}

# context RAM
# It sits in the middle of the east half of the logic, pins to the west.
set context_master [$context_ram getMaster]
set context_width [expr {[$context_master getWidth] / double($dbu)}]
set context_height [expr {[$context_master getHeight] / double($dbu)}]
set logic_centre [expr {($logic_left + $logic_right) / 2}]
set context_x [snap_down [expr {($logic_centre + $logic_right - $context_width) / 2}] {*}$grid]
set context_y [snap_down [expr {($core_bottom + $core_top - $context_height) / 2}] $core_bottom $row_height]
if {$context_x - $::env(CONTEXT_CHANNEL) < $logic_centre} {
  utl::error FLW 926 "The context RAM channel reaches past the centre of the logic."
}
place_macro -macro_name [$context_ram getName] -orientation R0 \
  -location [list $context_x $context_y]

foreach inst [concat $banks [list $context_ram]] {
  set box [$inst getBBox]
  puts [format "Macro %-32s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# registers at the macro pins
# A flop that meets exactly one macro, directly or through one inverter or
# buffer, goes into a region over that macro's channel, so the SRAM read and
# address paths stay short. The region is inclusive, so hold buffers added
# later can still sit in the channel.
proc pin_flops {macro} {
  set master [[$macro getMaster] getName]
  set clock_pins {}
  foreach pin [get_lib_pins $master/*] {
    if {[get_property $pin is_clock]} { lappend clock_pins [get_name $pin] }
  }
  set flops {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in $clock_pins
        || [$net getSigType] in {POWER GROUND}} continue
    set neighbours {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} continue
      lappend neighbours $inst
      if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        foreach hop [$inst getITerms] {
          set hop_net [$hop getNet]
          if {$hop eq $other || $hop_net eq "NULL" || [$hop_net getSigType] in {POWER GROUND}} continue
          foreach far [$hop_net getITerms] { lappend neighbours [$far getInst] }
        }
      }
    }
    foreach inst $neighbours {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend flops $inst }
    }
  }
  return [lsort -unique $flops]
}

set macro_flops {}
foreach macro [concat $banks [list $context_ram]] {
  foreach flop [pin_flops $macro] { dict lappend macro_flops $flop $macro }
}

foreach macro [concat $banks [list $context_ram]] {
  set box [$macro getBBox]
  set width [expr {$macro eq $context_ram ? $::env(CONTEXT_CHANNEL) : $channel}]
  set width [expr {round($width * $dbu)}]
  if {[$macro getOrient] eq "MY"} {
    set region_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
  } else {
    set region_box [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set region [odb::dbRegion_create $block "channel_[string map {\\ {} [ {} ] {} . _} [$macro getName]]"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$region_box
  set members 0
  dict for {flop owners} $macro_flops {
    if {[llength [lsort -unique $owners]] == 1 && [lindex $owners 0] eq $macro} {
      $region addInst $flop
      incr members
    }
  }
  puts "Channel region of [$macro getName]: $members flops"
}
