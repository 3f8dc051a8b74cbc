# Global route set-up

# Slew repair after global routing keeps a third of each limit in hand, because
# detailed routes can run longer than their global routes, most of all into the
# enclosed bank channels, and sign-off's extraction reads about 10% more than
# the flow's. The placement stage keeps its own margin.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20

# both modes
source [file join [file dirname [info script]] shift_mode.tcl]
