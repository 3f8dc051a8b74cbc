# Shift mode beside func

# The functional constraints hold scan_en and scan_mode at 0 and drop hold on
# rst_n, which hides the scan chains and the reset bypass from the repair. The
# shift constraints are timed as a second mode at every corner, so that hold is
# mended in both. Port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
