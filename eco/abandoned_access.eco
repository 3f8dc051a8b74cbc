# Abandoned access of version 1.6 on the spare cells that release 1.5 left free
# Nets of 1.5 by function: _0244_ is the complement of the access's write flag
# and _0445_ the flag itself, which feeds the flag's own hold term (_3801_),
# the execute write (_2389_), the state's staging wait (_3743_) and the
# response and operation terms. _0081_ is the complement of the synchronized
# request, _0449_ the busy flag and net3401 the staging-word select. The
# execute write _2389_ is (A1 | A2) & B & C with A1 and A2 the complements of
# busy and the select, and C the write flag, on the block's worst path at
# 833 ps, so the request goes into A1 and A2, which have over 140 ps of slack,
# and C keeps the flag.

# Write flag while the request is up
gate requested      NOR2x1 A=\u_ahb.u_core._0244_ B=\u_ahb._0081_ Y=eco_abandon_requested at=g021
gate requested_n    INVx2 A=eco_abandon_requested Y=eco_abandon_requested_n at=g021
gate requested_load INVx3 A=eco_abandon_requested_n Y=eco_abandon_write at=g021

# Every load of the flag but its hold term and the execute write
rewire rebuffer3406 A eco_abandon_write
rewire remap11525 B eco_abandon_write
rewire \u_ahb.u_core._2296_ A eco_abandon_write
rewire \u_ahb.u_core._2297_ B eco_abandon_write
rewire \u_ahb.u_core._2298_ B eco_abandon_write
rewire \u_ahb.u_core._2904_ B eco_abandon_write
rewire \u_ahb.u_core._2911_ C eco_abandon_write
rewire \u_ahb.u_core._3743_ A2 eco_abandon_write

# LAST_ERROR's read term takes the complement
rewire spare_g021_nand2x1_3 B eco_abandon_requested_n

# Execute write: (busy_n | select_n) & request, into both inputs of the OR
gate execute_term   AOI21x1 A1=\u_ahb.u_core._0449_ A2=net3401 B=\u_ahb._0081_ Y=eco_abandon_execute_term near=\u_ahb.u_core._2389_
rewire \u_ahb.u_core._2389_ A1 eco_abandon_execute_term
rewire \u_ahb.u_core._2389_ A2 eco_abandon_execute_term
