# gatesyn script for srs_tracker: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 4

# Libraries at SS, standard cells first because the first file sets the units
read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_SS_nldm_*.lib*]]
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# Barred cells
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by the
# flow or the RTL only. The x1p and xp sizes are barred by the platform to ease
# routing, and synthesis follows it so that repair finds the same cell set.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers
# Registers keep their RTL names, values and polarity, so that sign-off's rtl
# check and the equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# Units stay apart only in their names, for the cell count by unit
set_keep_hierarchy -all -across

# Design and constraints
read_slang -top srs_tracker {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, not from the
# clock port, so the clocks arrive at the registers with no tree in the estimate.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages

# Netlist and reports
write_netlist -flat -paths $out_dir/srs_tracker.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt

# Cell count by unit
# Buffers, ties and macros are left out, as the lane count is sized on logic
# cells. Every flop counts at the area of its scan twin (DFFHQNx1 as SDFHx1),
# which the flow swaps in after the floorplan, and the macros at their LEF size.
set macro_sizes [dict create]
foreach lef [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef] {
    set text [read [set channel [open $lef]]]
    close $channel
    regexp -line {^MACRO\s+(\S+)} $text -> macro
    regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
    dict set macro_sizes $macro [expr {$width * $height}]
}

set logic_cells 0
set cell_area 0.0
set macro_area 0.0
set unit_cells [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[dict exists $macro_sizes $master]} {
        set macro_area [expr {$macro_area + [dict get $macro_sizes $master]}]
        continue
    }
    set area [get_property $cell area]
    if {$area eq ""} {
        puts "Warning: [get_full_name $cell] ($master) is not a library cell"
        continue
    }
    if {[regsub {^DFF([HL])QNx([0-9]+)_} $master {SDF\1x\2_} twin]} {
        set area [get_property [lindex [get_lib_cells */$twin] 0] area]
    }
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer] || [string match TIE* $master]} {
        continue
    }
    set name [get_full_name $cell]
    set slash [string first / $name]
    set unit [expr {$slash < 0 ? "(top)" : [string range $name 0 [expr {$slash - 1}]]}]
    dict incr unit_cells $unit
    incr logic_cells
}

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-32s %8s" unit cells]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $report [format "%-32s %8d" $unit [dict get $unit_cells $unit]]
}
puts $report [format "%-32s %8d" total $logic_cells]
puts $report ""
puts $report [format "cell_area_with_scan_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
close $report
