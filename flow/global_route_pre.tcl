# Global route set-up

# Slew repair after global routing keeps a fifth of each limit in hand, because
# detailed routes can run longer than their global routes, most of all into the
# enclosed bank channels. The placement stage keeps its own margin.
set ::env(SLEW_MARGIN) 20

# both modes
source [file join [file dirname [info script]] shift_mode.tcl]
