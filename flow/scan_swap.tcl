# Flops to scan flops

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "Port scan_en has no net."
}

# swap each flop for its scan twin
# The masters differ in their pins, so a new instance takes the old one's
# name and nets. SE goes to scan_en now and SI is wired by the stitch.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFF([HL])QNx([0-9]+)_} [$master getName] {SDF\1x\2_} twin_name]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [string map {/ .} $name]]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "No scan twin $twin_name for $name."
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst rename "${name}__plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$dont_touch} {
    $scan_flop setDoNotTouch 1
  }
  incr swapped
}

if {[llength $kept] == 0} {
  utl::error FLW 913 "No flop matched SCAN_EXCLUDE ($::env(SCAN_EXCLUDE))."
}
puts "Scan swap: $swapped flops swapped, [llength $kept] kept plain: [lsort $kept]"
