include = "signoff/srs_tracker.limits.toml"
design = "design.json"

[files]
synth = "build/synth/srs_tracker.v"
def = "build/flow/results/asap7/srs_tracker/base/6_final.def"
gds = "build/flow/results/asap7/srs_tracker/base/6_final.gds"

# SRAM macros with the project's overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# hresetn is asserted and released on hclk by the system, so it gets the
# AHB-Lite input budget in func. Shift times it with every other port.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.1]

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches the core only through reset_sync, which synchronizes both edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses reset_sync, so the tester drives the core reset directly on clk edges"

# Register handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.u_core.acknowledge", "u_reset_sync.stage2"]
reason = "four-phase request and acknowledge, and the core reset seen as STATUS on hclk, each through a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_word*", "u_ahb.request_write", "u_ahb.request_data*", "u_ahb.u_core.response_data*"]
reason = "address, write flag, write data and read data are held from before the request until after the acknowledge"

# Scan chains
# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hsize", "ahb_hprot", "ahb_htrans[0]"]
reason = "word accesses only: every size acts as a 32-bit access, bursts are taken as single transfers, protection is ignored and BUSY counts as IDLE"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Chip grid feed
# The chip's M8 straps run east to west every 40 um for each supply, VDD at
# y = 20 + 40 j um and VSS at y = 40 + 40 j um above the die's south edge, and
# join the block's M7 straps wherever they cross them. The M7 straps lie at
# x = 3.832 + 10.8 k um (VDD) and x = 3.16 + 10.8 k um (VSS) in the outline of
# 308.826 x 220.59 um, so these points move with the outline.
[power]
sources.VDD = [
    ["M7", 3.832, 20.0], ["M7", 14.632, 20.0], ["M7", 25.432, 20.0], ["M7", 36.232, 20.0], ["M7", 47.032, 20.0], ["M7", 57.832, 20.0],
    ["M7", 68.632, 20.0], ["M7", 79.432, 20.0], ["M7", 90.232, 20.0], ["M7", 101.032, 20.0], ["M7", 111.832, 20.0], ["M7", 122.632, 20.0],
    ["M7", 133.432, 20.0], ["M7", 144.232, 20.0], ["M7", 155.032, 20.0], ["M7", 165.832, 20.0], ["M7", 176.632, 20.0], ["M7", 187.432, 20.0],
    ["M7", 198.232, 20.0], ["M7", 209.032, 20.0], ["M7", 219.832, 20.0], ["M7", 230.632, 20.0], ["M7", 241.432, 20.0], ["M7", 252.232, 20.0],
    ["M7", 263.032, 20.0], ["M7", 273.832, 20.0], ["M7", 284.632, 20.0], ["M7", 295.432, 20.0], ["M7", 306.232, 20.0], ["M7", 3.832, 60.0],
    ["M7", 14.632, 60.0], ["M7", 25.432, 60.0], ["M7", 36.232, 60.0], ["M7", 47.032, 60.0], ["M7", 57.832, 60.0], ["M7", 68.632, 60.0],
    ["M7", 79.432, 60.0], ["M7", 90.232, 60.0], ["M7", 101.032, 60.0], ["M7", 111.832, 60.0], ["M7", 122.632, 60.0], ["M7", 133.432, 60.0],
    ["M7", 144.232, 60.0], ["M7", 155.032, 60.0], ["M7", 165.832, 60.0], ["M7", 176.632, 60.0], ["M7", 187.432, 60.0], ["M7", 198.232, 60.0],
    ["M7", 209.032, 60.0], ["M7", 219.832, 60.0], ["M7", 230.632, 60.0], ["M7", 241.432, 60.0], ["M7", 252.232, 60.0], ["M7", 263.032, 60.0],
    ["M7", 273.832, 60.0], ["M7", 284.632, 60.0], ["M7", 295.432, 60.0], ["M7", 306.232, 60.0], ["M7", 3.832, 100.0], ["M7", 14.632, 100.0],
    ["M7", 25.432, 100.0], ["M7", 36.232, 100.0], ["M7", 47.032, 100.0], ["M7", 57.832, 100.0], ["M7", 68.632, 100.0], ["M7", 79.432, 100.0],
    ["M7", 90.232, 100.0], ["M7", 101.032, 100.0], ["M7", 111.832, 100.0], ["M7", 122.632, 100.0], ["M7", 133.432, 100.0], ["M7", 144.232, 100.0],
    ["M7", 155.032, 100.0], ["M7", 165.832, 100.0], ["M7", 176.632, 100.0], ["M7", 187.432, 100.0], ["M7", 198.232, 100.0], ["M7", 209.032, 100.0],
    ["M7", 219.832, 100.0], ["M7", 230.632, 100.0], ["M7", 241.432, 100.0], ["M7", 252.232, 100.0], ["M7", 263.032, 100.0], ["M7", 273.832, 100.0],
    ["M7", 284.632, 100.0], ["M7", 295.432, 100.0], ["M7", 306.232, 100.0], ["M7", 3.832, 140.0], ["M7", 14.632, 140.0], ["M7", 25.432, 140.0],
    ["M7", 36.232, 140.0], ["M7", 47.032, 140.0], ["M7", 57.832, 140.0], ["M7", 68.632, 140.0], ["M7", 79.432, 140.0], ["M7", 90.232, 140.0],
    ["M7", 101.032, 140.0], ["M7", 111.832, 140.0], ["M7", 122.632, 140.0], ["M7", 133.432, 140.0], ["M7", 144.232, 140.0], ["M7", 155.032, 140.0],
    ["M7", 165.832, 140.0], ["M7", 176.632, 140.0], ["M7", 187.432, 140.0], ["M7", 198.232, 140.0], ["M7", 209.032, 140.0], ["M7", 219.832, 140.0],
    ["M7", 230.632, 140.0], ["M7", 241.432, 140.0], ["M7", 252.232, 140.0], ["M7", 263.032, 140.0], ["M7", 273.832, 140.0], ["M7", 284.632, 140.0],
    ["M7", 295.432, 140.0], ["M7", 306.232, 140.0], ["M7", 3.832, 180.0], ["M7", 14.632, 180.0], ["M7", 25.432, 180.0], ["M7", 36.232, 180.0],
    ["M7", 47.032, 180.0], ["M7", 57.832, 180.0], ["M7", 68.632, 180.0], ["M7", 79.432, 180.0], ["M7", 90.232, 180.0], ["M7", 101.032, 180.0],
    ["M7", 111.832, 180.0], ["M7", 122.632, 180.0], ["M7", 133.432, 180.0], ["M7", 144.232, 180.0], ["M7", 155.032, 180.0], ["M7", 165.832, 180.0],
    ["M7", 176.632, 180.0], ["M7", 187.432, 180.0], ["M7", 198.232, 180.0], ["M7", 209.032, 180.0], ["M7", 219.832, 180.0], ["M7", 230.632, 180.0],
    ["M7", 241.432, 180.0], ["M7", 252.232, 180.0], ["M7", 263.032, 180.0], ["M7", 273.832, 180.0], ["M7", 284.632, 180.0], ["M7", 295.432, 180.0],
    ["M7", 306.232, 180.0],
]
sources.VSS = [
    ["M7", 3.16, 40.0], ["M7", 13.96, 40.0], ["M7", 24.76, 40.0], ["M7", 35.56, 40.0], ["M7", 46.36, 40.0], ["M7", 57.16, 40.0],
    ["M7", 67.96, 40.0], ["M7", 78.76, 40.0], ["M7", 89.56, 40.0], ["M7", 100.36, 40.0], ["M7", 111.16, 40.0], ["M7", 121.96, 40.0],
    ["M7", 132.76, 40.0], ["M7", 143.56, 40.0], ["M7", 154.36, 40.0], ["M7", 165.16, 40.0], ["M7", 175.96, 40.0], ["M7", 186.76, 40.0],
    ["M7", 197.56, 40.0], ["M7", 208.36, 40.0], ["M7", 219.16, 40.0], ["M7", 229.96, 40.0], ["M7", 240.76, 40.0], ["M7", 251.56, 40.0],
    ["M7", 262.36, 40.0], ["M7", 273.16, 40.0], ["M7", 283.96, 40.0], ["M7", 294.76, 40.0], ["M7", 305.56, 40.0], ["M7", 3.16, 80.0],
    ["M7", 13.96, 80.0], ["M7", 24.76, 80.0], ["M7", 35.56, 80.0], ["M7", 46.36, 80.0], ["M7", 57.16, 80.0], ["M7", 67.96, 80.0],
    ["M7", 78.76, 80.0], ["M7", 89.56, 80.0], ["M7", 100.36, 80.0], ["M7", 111.16, 80.0], ["M7", 121.96, 80.0], ["M7", 132.76, 80.0],
    ["M7", 143.56, 80.0], ["M7", 154.36, 80.0], ["M7", 165.16, 80.0], ["M7", 175.96, 80.0], ["M7", 186.76, 80.0], ["M7", 197.56, 80.0],
    ["M7", 208.36, 80.0], ["M7", 219.16, 80.0], ["M7", 229.96, 80.0], ["M7", 240.76, 80.0], ["M7", 251.56, 80.0], ["M7", 262.36, 80.0],
    ["M7", 273.16, 80.0], ["M7", 283.96, 80.0], ["M7", 294.76, 80.0], ["M7", 305.56, 80.0], ["M7", 3.16, 120.0], ["M7", 13.96, 120.0],
    ["M7", 24.76, 120.0], ["M7", 35.56, 120.0], ["M7", 46.36, 120.0], ["M7", 57.16, 120.0], ["M7", 67.96, 120.0], ["M7", 78.76, 120.0],
    ["M7", 89.56, 120.0], ["M7", 100.36, 120.0], ["M7", 111.16, 120.0], ["M7", 121.96, 120.0], ["M7", 132.76, 120.0], ["M7", 143.56, 120.0],
    ["M7", 154.36, 120.0], ["M7", 165.16, 120.0], ["M7", 175.96, 120.0], ["M7", 186.76, 120.0], ["M7", 197.56, 120.0], ["M7", 208.36, 120.0],
    ["M7", 219.16, 120.0], ["M7", 229.96, 120.0], ["M7", 240.76, 120.0], ["M7", 251.56, 120.0], ["M7", 262.36, 120.0], ["M7", 273.16, 120.0],
    ["M7", 283.96, 120.0], ["M7", 294.76, 120.0], ["M7", 305.56, 120.0], ["M7", 3.16, 160.0], ["M7", 13.96, 160.0], ["M7", 24.76, 160.0],
    ["M7", 35.56, 160.0], ["M7", 46.36, 160.0], ["M7", 57.16, 160.0], ["M7", 67.96, 160.0], ["M7", 78.76, 160.0], ["M7", 89.56, 160.0],
    ["M7", 100.36, 160.0], ["M7", 111.16, 160.0], ["M7", 121.96, 160.0], ["M7", 132.76, 160.0], ["M7", 143.56, 160.0], ["M7", 154.36, 160.0],
    ["M7", 165.16, 160.0], ["M7", 175.96, 160.0], ["M7", 186.76, 160.0], ["M7", 197.56, 160.0], ["M7", 208.36, 160.0], ["M7", 219.16, 160.0],
    ["M7", 229.96, 160.0], ["M7", 240.76, 160.0], ["M7", 251.56, 160.0], ["M7", 262.36, 160.0], ["M7", 273.16, 160.0], ["M7", 283.96, 160.0],
    ["M7", 294.76, 160.0], ["M7", 305.56, 160.0], ["M7", 3.16, 200.0], ["M7", 13.96, 200.0], ["M7", 24.76, 200.0], ["M7", 35.56, 200.0],
    ["M7", 46.36, 200.0], ["M7", 57.16, 200.0], ["M7", 67.96, 200.0], ["M7", 78.76, 200.0], ["M7", 89.56, 200.0], ["M7", 100.36, 200.0],
    ["M7", 111.16, 200.0], ["M7", 121.96, 200.0], ["M7", 132.76, 200.0], ["M7", 143.56, 200.0], ["M7", 154.36, 200.0], ["M7", 165.16, 200.0],
    ["M7", 175.96, 200.0], ["M7", 186.76, 200.0], ["M7", 197.56, 200.0], ["M7", 208.36, 200.0], ["M7", 219.16, 200.0], ["M7", 229.96, 200.0],
    ["M7", 240.76, 200.0], ["M7", 251.56, 200.0], ["M7", 262.36, 200.0], ["M7", 273.16, 200.0], ["M7", 283.96, 200.0], ["M7", 294.76, 200.0],
    ["M7", 305.56, 200.0],
]
