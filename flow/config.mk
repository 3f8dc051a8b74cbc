# srs_tracker, flat ASAP7 hard macro

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = srs_tracker
export DESIGN_NICKNAME = srs_tracker

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/srs_tracker.v
export VERILOG_FILES ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc

# Libraries and corners
# The first threshold voltage named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM macros
export BANK_MACRO = fakeram_256x128
export CONTEXT_MACRO = fakeram7_64x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef \
                         $(PLATFORM_DIR)/lef/$(CONTEXT_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib \
                         $(PLATFORM_DIR)/lib/NLDM/$(CONTEXT_MACRO).lib

# Outline, fixed at RTL freeze
# The die is exactly 1.4 times as wide as it is high. The frozen netlist has
# 17,562.2 um2 of cells with every flop counted as its scan twin, and the
# macros take 12,791.9 um2, so 46% asks for 65,987 um2 of core. A margin of
# 2.16 um (8 rows, 40 sites) keeps the core on the site grid, and the die of
# 5,726 sites by 818 rows gives a core of 304.884 x 216.540 um (45.98%). The
# layout check holds the placed design to the three targets below.
export OUTLINE_UTILIZATION = 46
export OUTLINE_ASPECT_RATIO = 1.4
export OUTLINE_MARGIN = 2.16
export DIE_AREA = 0 0 309.204 220.860
export CORE_AREA = 2.16 2.16 307.044 218.700
export SCAN_EXCLUDE = u_reset_sync.*

# Scan swap
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macro placement
# split: banks 0-3 at the west edge and 4-7 at the east edge.
# west: all eight banks in four columns at the west edge.
# Channels are whole sites wide, just over 10 and 15 um.
export BANK_ARRANGEMENT ?= split
export BANK_CHANNEL = 10.8
export CONTEXT_CHANNEL = 15.12
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Pins
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk clk hclk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Spare cells for metal-only changes (the specification's section on spare
# cells). Full groups stand on a lattice of 25.92 um (96 rows), light groups of
# the common kinds at the lattice's corners in the dense units, and register
# groups beside them where the fabric registers are. An SRAM keeps its pin
# channel and 2.16 um on its other sides, and the core keeps 10.8 um at its
# edge for the pin channels. The kit has no multiplexer cell: AO22x1 or AOI22x1
# with an inverter on the select serves as one.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PREFIX = spare_
export SPARE_CELL_SUFFIX = _ASAP7_75t_L
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_PITCH = 25.92
export SPARE_EDGE_KEEPOUT = 10.8
export SPARE_MACRO_HALO = 2.16
export SPARE_MIN_DENSITY = 0.05
export SPARE_DENSE_DENSITY = 0.40
export SPARE_DENSE_SHARE = 0.5
export SPARE_DENSE_UNITS = u_correlator.g_lane* u_correlator.g_tap* u_correlator.u_setup.* u_update.* u_sequencer.*
export SPARE_REGISTER_UNITS = u_ahb.*
export SPARE_REGISTER_SHARE = 0.25
export SPARE_REGISTER_OFFSET = 2.7
export SPARE_GROUP = INVx2:4 BUFx4f:1 NAND2x1:3 NOR2x1:3 NAND3x1:1 NOR3x1:2 AOI21x1:1 OAI21x1:1 \
                     AOI22x1:1 OAI22x1:1 XOR2x1:1 XNOR2x1:1 AO22x1:1 SDFHx1:2 \
                     BUFx6f_ASAP7_75t_SL:1 INVx3_ASAP7_75t_SL:1 TIEHIx1:1
export SPARE_LIGHT_GROUP = INVx2:3 NAND2x1:2 NOR2x1:2 NOR3x1:1 AOI21x1:1 OAI21x1:1 TIEHIx1:1
export SPARE_REGISTER_GROUP = SDFHx1:4 AO22x1:2 AOI22x1:2 NAND2x1:2 NOR2x1:2 INVx2:2 TIEHIx1:1

# Clock tree
# The tree is built of SLVT buffers, because an LVT tree of this size came out
# above the 350 ps of insertion delay allowed at SS. A BUFx24 drives the trunk
# from the north pin. Skew is held to 50 ps so that routing and the SRAM pins
# stay within the 80 ps allowed. Leaf slew may rise to 45 ps, so that leaves
# take more registers and the tree has fewer levels. A leaf cluster spans at
# most 20 um, which keeps the leaves beside the bank columns short.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
# Each SRAM's clock gate takes the place of a leaf buffer and is sized like one.
export SRAM_CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_SL \
                  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                  -max_skew 50 -max_slew 45 -max_sink_slew 60 -sink_clustering_max_diameter 20 \
                  -apply_ndr root_only

# Repair after the tree
# The port delays count from the mean arrival, so the constraints are read
# again once the tree stands, with the shift mode beside func.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export FUNC_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(abspath $(FLOW_DIR)/../constraints/shift.sdc)

# Logic cells whose worst path keeps this much setup slack on the routed and
# extracted layout may move to RVT for leakage in the post-route ECO stage.
# From 1.4 the margin is 70 ps, so that paths that a metal-only change may
# lengthen keep the slack of one spare level in LVT.
export LEAKAGE_SLACK_MARGIN = 70
export LEAKAGE_SLACK_FLOOR = 15

# Hold is repaired to 15 ps, because detailed routing takes about 6 ps of it at FF.
export HOLD_SLACK_MARGIN = 15

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
