# srs_tracker: synthesis, layout, hand-off views and checks

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
# The 1.2 GHz grade is the layout's own, and the 1.0625 GHz grade is signed
# off on the same layout. Release 1.6 is signed off on its ECO layout; the
# configurations of 1.5 and 1.4 stay for their own layouts.
SIGNOFF_CONFIG := signoff/srs_tracker_1v6_1200.toml
SIGNOFF_CONFIG_1062 := signoff/srs_tracker_1v6.toml
SIGNOFF_CONFIG_1V5 := signoff/srs_tracker_1v5_1200.toml
SIGNOFF_CONFIG_1V5_1062 := signoff/srs_tracker_1v5.toml
SIGNOFF_CONFIG_1V4 := signoff/srs_tracker_1200.toml
SIGNOFF_CONFIG_1V4_1062 := signoff/srs_tracker.toml

# Release 1.1, rebuilt from its commit for the frozen check
# Set here, ahead of every rule that names its DEF, because make expands a
# rule's prerequisites as it reads the rule.
RELEASE_1V1_COMMIT := 53b994068d1243a917655b143daa32b5d24bc6d6
RELEASE_1V1_DIR := $(BUILD)/release_1v1
RELEASE_1V1_DEF := $(RELEASE_1V1_DIR)/build/flow/results/asap7/srs_tracker/eco/6_final.def
RELEASE_1V1_THREADS := 8

# Release 1.2, rebuilt from its commit for the frozen check of 1.3
RELEASE_1V2_COMMIT := 6d9c5e959fe66be519e413dddad07cb481cede25
RELEASE_1V2_DIR := $(BUILD)/release_1v2
RELEASE_1V2_RESULTS := $(RELEASE_1V2_DIR)/build/flow/results/asap7/srs_tracker/base
RELEASE_1V2_DEF := $(RELEASE_1V2_RESULTS)/6_final.def
RELEASE_1V2_SYNTH := $(RELEASE_1V2_DIR)/build/synth/srs_tracker.v
RELEASE_1V2_THREADS := 8

# Release 1.3, rebuilt from its commit for the frozen checks of 1.4 and the
# comparisons with it
RELEASE_1V3_COMMIT := 2daa592da6b77083680a5725e457a423add5d7fd
RELEASE_1V3_DIR := $(BUILD)/release_1v3
RELEASE_1V3_RESULTS := $(RELEASE_1V3_DIR)/build/flow/results/asap7/srs_tracker/base
RELEASE_1V3_DEF := $(RELEASE_1V3_RESULTS)/6_final.def
RELEASE_1V3_SYNTH := $(RELEASE_1V3_DIR)/build/synth/srs_tracker.v
RELEASE_1V3_THREADS := 8

# Slow-corner Liberty of every threshold voltage, and of the SRAM macros
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(sort $(wildcard $(foreach vt,LVT RVT SLVT,$(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
    $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram7_64x256.lib

include tools/tools.mk

# Sources, in the order of design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS := $(wildcard models/*.v)

.PHONY: all synth place route final views test signoff model sim clean FORCE
.PHONY: flow-check equiv early bench layout-check clock-report slvt-share layout-final-check scan-shift xcheck lef-check liberty-check
all: final

# Content stamps
# A stamp is rewritten only when the content of its inputs or the tool version
# changes, so a stage reruns after an edit and never after a mere touch.
STAMPS := $(BUILD)/stamps

define refresh_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/srs_tracker.v
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha256: FORCE
	$(call refresh_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	if grep -E '$(SYNTH_LOG_FAULTS)' $(SYNTH_DIR)/synth.log; then rm -f $@; exit 1; fi
	cat $(SYNTH_DIR)/cells_by_unit.txt

# Layout
# The stock flow runs in its own work folder on the synthesized netlist. When
# the netlist, the constraints or the flow's scripts change, the work folder
# is cleared and the flow starts again from the floorplan.
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/srs_tracker/base

# The views and the own checks of the final layout judge RELEASE_RESULTS, the
# layout of release 1.6: a metal-only ECO on the layout of release 1.5, which
# is itself a metal-only ECO on the 1.4 layout of FLOW_RESULTS. The checks
# that compare two releases take 1.5 as the previous one.
ECO_1V5_RESULTS := $(FLOW_WORK)/results/asap7/srs_tracker/eco_1v5
ECO_1V6_RESULTS := $(FLOW_WORK)/results/asap7/srs_tracker/eco_1v6
RELEASE_RESULTS ?= $(ECO_1V6_RESULTS)
PREVIOUS_RESULTS ?= $(ECO_1V5_RESULTS)

# The patched copies of the sources and their synthesis, set here ahead of
# every rule that names them (see the ECO sections below). Each release's
# copy takes the patches of eco/ up to its own, in order.
ECO_1V5_DIR := $(BUILD)/eco_1v5
ECO_1V5_SRC := $(ECO_1V5_DIR)/src
ECO_1V5_PATCHES := eco/last_error.patch
ECO_1V5_SOURCES := $(RTL_FILES) $(BENCH_FILES) constraints/func.sdc constraints/shift.sdc
ECO_1V5_RTL_FILES := $(addprefix $(ECO_1V5_SRC)/,$(RTL_FILES))
ECO_1V5_DESIGN := $(ECO_1V5_SRC)/design.json
ECO_1V5_SYNTH_DIR := $(ECO_1V5_DIR)/synth
ECO_1V5_SYNTH := $(ECO_1V5_SYNTH_DIR)/srs_tracker.v
ECO_1V6_DIR := $(BUILD)/eco_1v6
ECO_1V6_SRC := $(ECO_1V6_DIR)/src
ECO_1V6_PATCHES := eco/last_error.patch eco/abandoned_access.patch
ECO_1V6_RTL_FILES := $(addprefix $(ECO_1V6_SRC)/,$(RTL_FILES))
ECO_1V6_DESIGN := $(ECO_1V6_SRC)/design.json
ECO_1V6_SYNTH_DIR := $(ECO_1V6_DIR)/synth
ECO_1V6_SYNTH := $(ECO_1V6_SYNTH_DIR)/srs_tracker.v
RELEASE_SDC_DIR ?= constraints
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/srs_tracker/base
LAYOUT_INPUTS = $(SYNTH_NETLIST) constraints/func.sdc constraints/shift.sdc flow/config.mk $(wildcard flow/*.tcl) tools/tools.mk

# DFFHQx4 has no scan twin, so it joins the platform's barred cells. The list is
# given on the command line because the platform sets its own.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
    $(FLOW_TOOLS) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(CURDIR)/constraints/func.sdc \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(STAMPS)/layout.sha256: $(SYNTH_NETLIST) FORCE
	$(call refresh_stamp,$(LAYOUT_INPUTS),$(PNR_VERSION); echo '$(FLOW_DONT_USE)')

$(FLOW_RESULTS)/1_2_yosys.v: $(STAMPS)/layout.sha256
	rm -rf $(FLOW_WORK)/{results,logs,reports,objects}/asap7/srs_tracker/base
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

place: $(FLOW_RESULTS)/3_place.odb.def $(FLOW_RESULTS)/3_place.odb.v

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) place

$(FLOW_RESULTS)/3_place.odb.def $(FLOW_RESULTS)/3_place.odb.v &: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) 3_place.odb.def 3_place.odb.v

route: $(FLOW_RESULTS)/5_3_fillcell.odb

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) route

# Post-route ECO
# The ECO reads the routed database and writes 5_4_eco.odb, which then takes
# the place of 5_route.odb as the input of the finish stage. 5_3_fillcell.odb
# is left as it is, so that the ECO can run again. Its scripts lie below
# flow/eco, out of LAYOUT_INPUTS, so that an edit to them reruns the ECO and
# the finish stage only.
ECO_INPUTS = $(wildcard flow/eco/*.tcl) constraints/shift.sdc $(STAMPS)/layout.sha256

.PHONY: eco
eco: $(FLOW_RESULTS)/5_4_eco.odb

$(STAMPS)/eco.sha256: $(STAMPS)/layout.sha256 FORCE
	$(call refresh_stamp,$(ECO_INPUTS),$(PNR_VERSION))

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha256
	rm -f $@
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -q 'FLW-0960' $(FLOW_LOGS)/5_4_eco.log
	cp $@ $(FLOW_RESULTS)/5_route.odb

final: $(FLOW_RESULTS)/6_final.gds

# The stock finish target would remake the earlier stages from the dates of
# their files, copy 5_3_fillcell.odb over the result of the ECO and so drop it
# without a word. The content stamps above decide what reruns, so the finish
# steps and the GDS are run here without those date checks.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_4_eco.odb
	$(FLOW_MAKE) do-finish do-gds

# Placed layout check
# A session on the placed database fails on an illegal cell or macro, a supply
# pin or grid that is not connected, an SDC name that matches nothing, and a
# port or endpoint that neither a clock nor a delay bound reaches. The timer
# lists rst_n and the reset synchronizer's first stage as unconstrained although
# the bound on rst_n times them, so each listed object is looked up once more.
FLOW_CHECK_DIR := $(BUILD)/flow_check
FLOW_CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
FLOW_CHECK_SDC ?= $(CURDIR)/constraints/func.sdc

define FLOW_CHECK_TCL
foreach library {$(SLOW_LIBS)} { read_liberty $$library }
read_db $(FLOW_CHECK_DB)
read_sdc $(FLOW_CHECK_SDC)
set faults 0

if {[catch {check_placement -verbose} result] || ($$result ne "" && $$result != 0)} {
    puts "placement is not legal: $$result"; incr faults
}

set block [ord::get_db_block]
set core [$$block getCoreArea]
set macros {}
foreach inst [$$block getInsts] {
    if {![[$$inst getMaster] isBlock]} continue
    set box [$$inst getBBox]
    set name [$$inst getName]
    if {[$$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        puts "macro $$name is not placed"; incr faults
    }
    if {[$$inst getOrient] ni {R0 MY}} {
        puts "macro $$name stands [$$inst getOrient], not R0 or MY"; incr faults
    }
    if {[$$box xMin] < [$$core xMin] || [$$box yMin] < [$$core yMin]
        || [$$box xMax] > [$$core xMax] || [$$box yMax] > [$$core yMax]} {
        puts "macro $$name lies outside the core"; incr faults
    }
    foreach other $$macros {
        set other_box [$$other getBBox]
        if {[$$box xMin] < [$$other_box xMax] && [$$other_box xMin] < [$$box xMax]
            && [$$box yMin] < [$$other_box yMax] && [$$other_box yMin] < [$$box yMax]} {
            puts "macros $$name and [$$other getName] overlap"; incr faults
        }
    }
    lappend macros $$inst
}
puts "macros checked: [llength $$macros]"
if {[llength $$macros] != 9} { puts "expected 9 macros"; incr faults }

set supplies 0
foreach net [$$block getNets] {
    if {[$$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$$net getName]} result]} {
        puts "supply [$$net getName] is not one connected grid: $$result"; incr faults
    }
    incr supplies
}
if {$$supplies != 2} { puts "expected 2 supply nets, found $$supplies"; incr faults }
set loose 0
foreach inst [$$block getInsts] {
    foreach iterm [$$inst getITerms] {
        if {[[$$iterm getMTerm] getSigType] in {POWER GROUND} && [$$iterm getNet] eq "NULL"} {
            if {$$loose < 10} { puts "supply pin [$$inst getName]/[[$$iterm getMTerm] getName] is not connected" }
            incr loose
        }
    }
}
if {$$loose} { puts "$$loose supply pins are not connected"; incr faults }

sta::with_output_to_variable listing {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay
}
foreach line [split $$listing \n] {
    set name [string trim $$line]
    if {$$name eq "" || [string match Warning* $$name]} continue
    set port [get_ports -quiet $$name]
    if {$$port ne "" && [get_property $$port direction] eq "input"} {
        sta::with_output_to_variable path [list report_checks -from $$port -format end]
    } else {
        sta::with_output_to_variable path [list report_checks -to $$name -format end]
    }
    if {![regexp {\((MET|VIOLATED)\)} $$path]} {
        puts "unconstrained: $$name"; incr faults
    }
}

puts "placed layout check: $$faults faults"
if {$$faults} { exit 1 }
endef

flow-check: $(FLOW_CHECK_DB)
	mkdir -p $(FLOW_CHECK_DIR)
	$(shell mkdir -p $(FLOW_CHECK_DIR))$(file > $(FLOW_CHECK_DIR)/check.tcl,$(FLOW_CHECK_TCL))
	$(PNR_RUN) $(FLOW_CHECK_DIR)/check.tcl 2>&1 | tee $(FLOW_CHECK_DIR)/check.log
	grep -q '^placed layout check: 0 faults' $(FLOW_CHECK_DIR)/check.log
	if grep -E '$(FLOW_LOG_FAULTS)' $(FLOW_CHECK_DIR)/check.log $(FLOW_LOGS)/*.log; then exit 1; fi

# Equivalence of the placed netlist, scan stitched, with the RTL
EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equiv

equiv: $(FLOW_RESULTS)/3_place.odb.v $(SYNTH_NETLIST)
	$(call equiv_job,$(EQUIV_DIR),$(FLOW_RESULTS)/3_place.odb.v,$(abspath $(SYNTH_DIR))/stages)

# Sign-off's early checks on the placed layout, for each speed grade
.PHONY: early-1062
# The placed layout is the 1.4 flow's, so the 1.4 configurations judge it.
early: $(FLOW_RESULTS)/3_place.odb.def
	signoff run $(SIGNOFF_CONFIG_1V4) --early $(FLOW_RESULTS)/3_place.odb.def -j $(THREADS) --out $(BUILD)/signoff_early

early-1062: $(FLOW_RESULTS)/3_place.odb.def
	signoff run $(SIGNOFF_CONFIG_1V4_1062) --early $(FLOW_RESULTS)/3_place.odb.def -j $(THREADS) --out $(BUILD)/signoff_early_1062

# Hand-off views
# Each corner's Liberty is written in a session of its own, from the final SDC
# without its drivers: a driver on the clock port would add its delay to every
# arc and hide hold at the top level. The flow's abstract covers every layer
# up to M7 with OBS, its pins included, so the OBS is cut back from each pin by
# the layer's spacing, with a channel to the outline for a pin off the edge.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_VARIANT ?= views
VIEW_RESULTS = $(FLOW_WORK)/results/asap7/srs_tracker/$(VIEW_VARIANT)
SPARE_LIST_ARGS ?= --used

views: $(RELEASE_RESULTS)/6_final.gds
	rm -rf $(VIEWS) $(VIEW_RESULTS)
	mkdir -p $(VIEWS) $(VIEW_RESULTS)
	cp $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.spef $(VIEW_RESULTS)/
	grep -v '^set_driving_cell' $(RELEASE_RESULTS)/6_final.sdc > $(VIEW_RESULTS)/6_final.sdc
	for corner in $(VIEW_CORNERS); do \
	    $(FLOW_MAKE) FLOW_VARIANT=$(VIEW_VARIANT) CORNERS=$$corner \
	        'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract; \
	done
	python3 scripts/cut_lef_obs.py $(VIEW_RESULTS)/srs_tracker.lef $(RELEASE_RESULTS)/6_final.def \
	    --tech-lef $(ASAP7_LEFS)/asap7_tech_1x_201209.lef -o $(VIEWS)/srs_tracker.lef
	cp $(VIEW_RESULTS)/srs_tracker_slow.lib $(VIEWS)/srs_tracker_ss.lib
	cp $(VIEW_RESULTS)/srs_tracker_typical.lib $(VIEWS)/srs_tracker_tt.lib
	cp $(VIEW_RESULTS)/srs_tracker_fast.lib $(VIEWS)/srs_tracker_ff.lib
	cp $(RELEASE_RESULTS)/6_final.gds $(VIEWS)/srs_tracker.gds
	cp $(RELEASE_RESULTS)/6_final.v $(VIEWS)/srs_tracker.v
	cp $(RELEASE_RESULTS)/6_final.spef $(VIEWS)/srs_tracker.spef
	cp $(RELEASE_RESULTS)/6_final.sdc $(VIEWS)/srs_tracker.sdc
	cp $(RELEASE_SDC_DIR)/func.sdc $(VIEWS)/srs_tracker_func.sdc
	cp $(RELEASE_SDC_DIR)/shift.sdc $(VIEWS)/srs_tracker_shift.sdc
	python3 scripts/spare_list.py $(RELEASE_RESULTS)/6_final.def -o $(VIEWS)/srs_tracker_spares.tsv $(SPARE_LIST_ARGS)
	ls -l $(VIEWS)

# Checks of the hand-off views
# The LEF abstract is held to the routed DEF. Each corner's Liberty view is
# held to flat timing of the routed layout at the same corner, in a session of
# its own, with the functional SDC and its drivers and loads.
LIBERTY_CHECK_DIR ?= $(BUILD)/liberty_check
VIEW_CHECK_CORNERS := ss tt ff
ASAP7_LEFS := $(FLOW_HOME)/platforms/asap7/lef
LEF_CHECK_LEF ?= $(VIEWS)/srs_tracker.lef

.PHONY: lef-check liberty-check lef-route

lef-check: $(LEF_CHECK_LEF) $(RELEASE_RESULTS)/6_final.def
	python3 scripts/check_lef.py $(LEF_CHECK_LEF) $(RELEASE_RESULTS)/6_final.def \
	    --tech-lef $(ASAP7_LEFS)/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,--cell-lef $(ASAP7_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --cell-lef $(ASAP7_LEFS)/fakeram_256x128.lef --cell-lef $(ASAP7_LEFS)/fakeram7_64x256.lef

# Route trial of the abstract
# The abstract is placed 9.6 um inside a trial die, with a port on the die
# edge facing each signal pin, and the router joins them on the chip's signal
# layers. The trial fails on a net that is not joined, a router DRC marker or
# a wire on or beside the block's OBS.
LEF_ROUTE_DIR ?= $(BUILD)/lef_route
LEF_ROUTE_LEF ?= $(VIEWS)/srs_tracker.lef
LEF_ROUTE_LAYERS := M2-M7

lef-route: $(LEF_ROUTE_LEF)
	rm -rf $(LEF_ROUTE_DIR)
	mkdir -p $(LEF_ROUTE_DIR)
	python3 scripts/lef_route_top.py $(LEF_ROUTE_LEF) -o $(LEF_ROUTE_DIR)/top.def
	LEF_ROUTE_TECH_LEF=$(ASAP7_LEFS)/asap7_tech_1x_201209.lef LEF_ROUTE_BLOCK_LEF=$(abspath $(LEF_ROUTE_LEF)) \
	LEF_ROUTE_DEF=$(abspath $(LEF_ROUTE_DIR))/top.def LEF_ROUTE_LAYERS=$(LEF_ROUTE_LAYERS) \
	LEF_ROUTE_TRACKS=$(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl LEF_ROUTE_OUT=$(abspath $(LEF_ROUTE_DIR)) \
	    $(PNR_RUN) scripts/lef_route.tcl > $(LEF_ROUTE_DIR)/route.log 2>&1 \
	    || { tail -20 $(LEF_ROUTE_DIR)/route.log; exit 1; }
	python3 scripts/check_lef_route.py $(LEF_ROUTE_DIR) --block-lef $(LEF_ROUTE_LEF) \
	    --tech-lef $(ASAP7_LEFS)/asap7_tech_1x_201209.lef | tee $(LEF_ROUTE_DIR)/trial.txt

liberty-check: $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEWS)/srs_tracker_$(corner).lib) \
    $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.spef
	rm -rf $(LIBERTY_CHECK_DIR)
	mkdir -p $(LIBERTY_CHECK_DIR)
	for corner in $(VIEW_CHECK_CORNERS); do \
	    PORT_TIMING_CORNER=$$corner PORT_TIMING_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	    PORT_TIMING_DB=$(RELEASE_RESULTS)/6_final.odb PORT_TIMING_SPEF=$(RELEASE_RESULTS)/6_final.spef \
	    PORT_TIMING_SDC=$(abspath $(RELEASE_SDC_DIR))/func.sdc PORT_TIMING_OUT=$(abspath $(LIBERTY_CHECK_DIR))/ports_$$corner.txt \
	        $(PNR_RUN) scripts/port_timing.tcl > $(LIBERTY_CHECK_DIR)/ports_$$corner.log 2>&1 \
	        || { tail -20 $(LIBERTY_CHECK_DIR)/ports_$$corner.log; exit 1; }; \
	    if grep -E '$(FLOW_LOG_FAULTS)' $(LIBERTY_CHECK_DIR)/ports_$$corner.log; then exit 1; fi; \
	done
	python3 scripts/compare_liberty.py --sdc $(RELEASE_SDC_DIR)/func.sdc --detail $(LIBERTY_CHECK_DIR)/arcs.txt \
	    $(foreach corner,$(VIEW_CHECK_CORNERS),--corner $(corner) $(LIBERTY_CHECK_DIR)/ports_$(corner).txt $(VIEWS)/srs_tracker_$(corner).lib)

# Model checks
model:
	python3 model/check_model.py

# Testbench in the simulator, one run for each plusargs entry of design.json
sim:
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	    $(SIM_RUN) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) $$plusargs +period_ns=$(CORE_PERIOD_NS); \
	done

# CI steps
# The bench takes most of the time, so it runs in a lane of its own beside the
# flow lane. In the flow lane each step starts when the one before it has
# ended, and the steps on the placed design that take minutes then run side by
# side at its end. Threads are set for each step (1 where none is given), and
# those of the steps that can run at once add up to 15: 11 for the bench and
# at most 4 in the flow lane. A step runs even when another failed, so that
# the count is whole, but a step that needs a failed one is counted as failed
# without running.
TEST_LOGS = $(BUILD)/test
TEST_BENCH_STEPS := bench
TEST_FLOW_STEPS := xcheck counter-saturation-rtl clock-gate-check power-gate-check scan-reset-check \
    papr-collision-check scan-exit-check reset-select-proof last-error-rtl last-error-1v4-rtl \
    fabric-reset-rtl fabric-reset-1v5-rtl handshake-reset-rtl handshake-reset-1v5-rtl model \
    place flow-check layout-check counter-saturation-synth
TEST_PLACED_STEPS := early equiv
TEST_STEPS := $(TEST_BENCH_STEPS) $(TEST_FLOW_STEPS) $(TEST_PLACED_STEPS)

TEST_THREADS.bench := 11
TEST_THREADS.xcheck := 4
TEST_THREADS.counter-saturation-rtl := 4
TEST_THREADS.clock-gate-check := 4
TEST_THREADS.power-gate-check := 4
TEST_THREADS.scan-reset-check := 4
TEST_THREADS.counter-saturation-synth := 4
TEST_THREADS.place := 4
TEST_THREADS.flow-check := 4
TEST_THREADS.early := 3

# Steps whose result a step needs
TEST_AFTER_PLACE := flow-check layout-check counter-saturation-synth $(TEST_PLACED_STEPS)
$(foreach step,$(TEST_AFTER_PLACE),$(eval TEST_NEEDS.$(step) := place))

# Steps that run side by side must not refresh the same content stamp, so the
# steps after place are told that the synthesized and placed design is up to date.
TEST_PLACED_BUILT := $(foreach file,$(SYNTH_NETLIST) $(addprefix $(FLOW_RESULTS)/,3_place.odb 3_place.odb.def 3_place.odb.v),-o $(file))
$(foreach step,$(TEST_AFTER_PLACE),$(eval TEST_ARGS.$(step) = $(TEST_PLACED_BUILT)))

bench: $(ECO_1V6_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_bench

layout-check: $(FLOW_RESULTS)/3_place.odb.def
	python3 scripts/check_layout.py $(FLOW_RESULTS)/3_place.odb.def --netlist $(SYNTH_NETLIST)

# Order of the lanes
test_chain = $(if $(word 2,$(1)),$(eval $(TEST_LOGS)/$(word 2,$(1)).done: | $(TEST_LOGS)/$(word 1,$(1)).done)$(call test_chain,$(wordlist 2,$(words $(1)),$(1))))
$(call test_chain,$(TEST_FLOW_STEPS))
$(foreach step,$(TEST_PLACED_STEPS),$(eval $(TEST_LOGS)/$(step).done: | $(TEST_LOGS)/$(lastword $(TEST_FLOW_STEPS)).done))
$(foreach step,$(TEST_STEPS),$(eval $(TEST_LOGS)/$(step).done: $(patsubst %,$(TEST_LOGS)/%.done,$(TEST_NEEDS.$(step)))))

# One step in a make of its own, with its log, time and result
$(TEST_LOGS)/%.done:
	@for need in $(basename $(notdir $^)); do \
	    test -e $(TEST_LOGS)/$$need.passed || { echo "not run: $$need failed" > $(TEST_LOGS)/$*.log; touch $@; exit 0; }; \
	done; \
	threads=$(or $(TEST_THREADS.$*),1); \
	echo "=== $* started, $$threads threads"; \
	if /usr/bin/time -f '%e s wall, %U s user, %S s sys' -o $(TEST_LOGS)/$*.time \
	    $(MAKE) -j1 --no-print-directory $* THREADS=$$threads $(TEST_ARGS.$*) > $(TEST_LOGS)/$*.log 2>&1; then \
	    touch $(TEST_LOGS)/$*.passed; echo "=== $* passed: $$(tail -1 $(TEST_LOGS)/$*.time)"; \
	else \
	    echo "=== $* FAILED: $$(tail -1 $(TEST_LOGS)/$*.time)"; \
	fi; \
	touch $@

# The patched copies of releases 1.5 and 1.6 are made once, ahead of the
# lanes, and the steps that read them are told that they are up to date.
TEST_ECO_STEPS := bench last-error-rtl last-error-1v4-rtl fabric-reset-rtl fabric-reset-1v5-rtl \
    handshake-reset-rtl handshake-reset-1v5-rtl
$(foreach step,$(TEST_ECO_STEPS),$(eval TEST_ARGS.$(step) += -o $$(ECO_1V5_DESIGN) -o $$(ECO_1V6_DESIGN)))

test:
	@rm -rf $(TEST_LOGS)
	@mkdir -p $(TEST_LOGS)
	@$(MAKE) --no-print-directory eco-1v5-src eco-1v6-src > /dev/null
	@$(MAKE) --no-print-directory -j $(words $(TEST_STEPS)) $(patsubst %,$(TEST_LOGS)/%.done,$(TEST_STEPS))
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    if test -e $(TEST_LOGS)/$$step.passed; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "=== $$step FAILED, end of $(TEST_LOGS)/$$step.log:"; tail -n 30 $(TEST_LOGS)/$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full sign-off from a clean checkout
# Own checks of what sign-off does not measure
clock-report: $(RELEASE_RESULTS)/6_final.gds
	CLOCK_REPORT_SDC_DIR=$(abspath $(RELEASE_SDC_DIR)) CLOCK_REPORT_DEF=$(RELEASE_RESULTS)/6_final.def CLOCK_REPORT_SPEF=$(RELEASE_RESULTS)/6_final.spef \
	    CLOCK_REPORT_DIR=$(abspath $(BUILD))/clock_report $(PNR_RUN) scripts/clock_report.tcl

slvt-share: $(RELEASE_RESULTS)/6_final.gds
	python3 scripts/slvt_share.py $(RELEASE_RESULTS)/6_final.v

layout-final-check: $(RELEASE_RESULTS)/6_final.gds
	python3 scripts/check_layout.py $(RELEASE_RESULTS)/6_final.def --netlist $(SYNTH_NETLIST)

SCAN_NETLIST ?= $(RELEASE_RESULTS)/6_final.v

scan-shift: $(RELEASE_RESULTS)/6_final.gds
	tools/scan_shift.sh $(SCAN_NETLIST)

# four-state run: no control output unknown after reset
XCHECK_RTL ?= $(CURDIR)/rtl

xcheck:
	RTL_DIR=$(abspath $(XCHECK_RTL)) WORK_DIR=$(abspath $(BUILD))/xcheck tools/xcheck.sh

OWN_CHECKS := clock-report slvt-share layout-final-check scan-shift xcheck lef-check liberty-check lef-route \
    counter-saturation-rtl counter-saturation-synth counter-saturation-routed \
    clock-gate-check power-gate-check scan-reset-check papr-collision-check scan-exit-check reset-select-proof \
    constraints-read-check eco-1v6-routed-equiv last-error-rtl last-error-synth last-error-routed last-error-1v4 \
    fabric-reset-rtl fabric-reset-synth fabric-reset-routed fabric-reset-1v5 handshake-reset-rtl handshake-reset-1v5-rtl \
    leakage-report ready-outputs path-classes hold-report mask-compare views-compare

# The checks that run on RTL or a synthesized netlist take the patched copy of
# release 1.6.
OWN_CHECK_ARGS = XCHECK_RTL=$(ECO_1V6_SRC)/rtl COUNTER_RTL=$(ECO_1V6_SRC)/rtl COUNTER_SYNTH=$(ECO_1V6_SYNTH) \
    CLOCK_GATE_RTL=$(ECO_1V6_SRC)/rtl POWER_GATE_RTL=$(ECO_1V6_SRC)/rtl SCAN_RESET_RTL=$(ECO_1V6_SRC)/rtl \
    PAPR_COLLISION_RTL=$(ECO_1V6_SRC)/rtl SCAN_EXIT_RTL=$(ECO_1V6_SRC)/rtl RESET_SELECT_RTL=$(ECO_1V6_SRC)/rtl

# A whole run takes over an hour and up to 36 GB at four jobs, so only one
# runs at a time: the 1.2 GHz grade first, then the 1.0625 GHz grade on the
# same layout. SIGNOFF_ARGS adds --release for a release run. The frozen
# checks compare pins and outline with the final DEF of release 1.3.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?= --record
SIGNOFF_OUT = $(BUILD)/signoff/srs_tracker_1v6_1200
SIGNOFF_OUT_1062 = $(BUILD)/signoff/srs_tracker_1v6

# The configurations of 1.5 and 1.4 are not run here, only those of the
# release that main builds.
signoff: eco-1v6-final views $(ECO_1V6_DESIGN) $(ECO_1V6_SYNTH)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || true
	signoff run $(SIGNOFF_CONFIG_1062) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT_1062) $(SIGNOFF_ARGS) || true
	@failed=0; for step in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(OWN_CHECK_ARGS) || { failed=1; echo "=== $$step FAILED"; }; \
	done; \
	python3 scripts/signoff_verdict.py $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT_1062)/report.json \
	    || { failed=1; echo "=== a sign-off verdict is neither PASS nor OPEN on 'tool:' rows alone"; }; \
	test $$failed -eq 0

# Counter saturation case
# Its own bench preloads each status counter just below the top from inside the
# design, which sign-off's bench may not do, then drives the counter's event at
# the ports.
COUNTER_DIR ?= $(BUILD)/counter_saturation

.PHONY: counter-saturation counter-saturation-rtl counter-saturation-synth counter-saturation-routed
counter-saturation: counter-saturation-rtl counter-saturation-synth

COUNTER_RTL ?= rtl

counter-saturation-rtl:
	WORK_DIR=$(abspath $(COUNTER_DIR))/rtl THREADS=$(THREADS) tools/counter_saturation.sh $(COUNTER_RTL)

COUNTER_SYNTH ?= $(SYNTH_NETLIST)

counter-saturation-synth: $(COUNTER_SYNTH)
	WORK_DIR=$(abspath $(COUNTER_DIR))/synth THREADS=$(THREADS) tools/counter_saturation.sh $(COUNTER_SYNTH)

counter-saturation-routed: $(RELEASE_RESULTS)/6_final.gds
	WORK_DIR=$(abspath $(COUNTER_DIR))/routed THREADS=$(THREADS) tools/counter_saturation.sh $(RELEASE_RESULTS)/6_final.v

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(EQUIV_DIR) $(FLOW_CHECK_DIR) $(VIEWS) $(STAMPS)

# Constraints read check
# The constraints of release 1.0, taken from its commit, and the present ones,
# which clear the hclk delays of the scan controls before the core lines, are
# read several times into the final layout, in both modes, and must leave the
# same port delays. Release 1.0 had only the 1.0625 GHz grade, so the present
# set is read at that grade's period. The 1.0 set must warn that a second read
# drops the hclk delays on the scan controls, and the present set must read
# without a warning.
RELEASE_1V0_COMMIT := a5f277fcaf1afa530f6ad535f74bfc03d5b29133
CONSTRAINTS_READ_DIR ?= $(BUILD)/constraints_read
CONSTRAINTS_READ_THREADS ?= 2

.PHONY: constraints-read-check
constraints-read-check: $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.spef
	rm -rf $(CONSTRAINTS_READ_DIR)/release_1v0
	mkdir -p $(CONSTRAINTS_READ_DIR)/release_1v0
	git archive $(RELEASE_1V0_COMMIT) constraints | tar -x -C $(CONSTRAINTS_READ_DIR)/release_1v0
	CORE_PERIOD_PS=941 THREADS=$(CONSTRAINTS_READ_THREADS) tools/constraints_read.sh $(CONSTRAINTS_READ_DIR)/release_1v0/constraints constraints \
	    $(CONSTRAINTS_READ_DIR)/sessions $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.spef

# Clock gate checks
# Assertions bound into the RTL hold the bank, tap and loop update gates shut
# and the lane residues still outside the cycles that the specification gives,
# over every run of the bench. They look inside the design, so they run in a
# simulation of their own beside sign-off's bench. CLOCK_GATE_RTL can name
# another copy of the RTL.
CLOCK_GATE_DIR ?= $(BUILD)/clock_gates
CLOCK_GATE_RTL ?= rtl

.PHONY: clock-gate-check
clock-gate-check:
	RTL_DIR=$(CLOCK_GATE_RTL) WORK_DIR=$(abspath $(CLOCK_GATE_DIR))/rtl THREADS=$(THREADS) tools/clock_gate_check.sh

# Power gate checks
# Assertions bound into the RTL hold each gate that version 1.2 adds for power
# to its closing rule in both directions: an edge only at the end of a cycle
# that the rule names, and an edge at the end of every such cycle.
POWER_GATE_DIR ?= $(BUILD)/power_gates
POWER_GATE_RTL ?= rtl

.PHONY: power-gate-check
power-gate-check:
	RTL_DIR=$(POWER_GATE_RTL) WORK_DIR=$(abspath $(POWER_GATE_DIR))/rtl THREADS=$(THREADS) tools/power_gate_check.sh

# Core reset in scan mode
# Sign-off's bench never sets scan_mode, where the core reset and the ready and
# valid outputs' copy of it follow rst_n without the synchronizer, so a run of
# its own drives the reset in both modes and watches those outputs.
SCAN_RESET_DIR ?= $(BUILD)/scan_reset
SCAN_RESET_RTL ?= rtl

.PHONY: scan-reset-check
scan-reset-check:
	RTL_DIR=$(SCAN_RESET_RTL) WORK_DIR=$(abspath $(SCAN_RESET_DIR)) THREADS=$(THREADS) tools/scan_reset.sh

# Release 1.2, rebuilt from its commit
# Version 1.3 keeps the pins and outline of 1.2, and sign-off's frozen checks
# compare them with the final DEF of 1.2. That DEF is rebuilt here from the
# release commit of 1.2, in a build folder of its own, by that commit's own
# Makefile. Its synthesized netlist is the reference of the proof against 1.2.

.PHONY: release-1v2
release-1v2: $(RELEASE_1V2_DEF)

$(RELEASE_1V2_DIR)/src/$(RELEASE_1V2_COMMIT):
	rm -rf $(RELEASE_1V2_DIR)/src
	mkdir -p $(RELEASE_1V2_DIR)/src
	git archive $(RELEASE_1V2_COMMIT) | tar -x -C $(RELEASE_1V2_DIR)/src
	touch $@

$(RELEASE_1V2_DEF): $(RELEASE_1V2_DIR)/src/$(RELEASE_1V2_COMMIT)
	$(MAKE) --no-print-directory -C $(RELEASE_1V2_DIR)/src BUILD=$(abspath $(RELEASE_1V2_DIR))/build \
	    THREADS=$(RELEASE_1V2_THREADS) final

$(RELEASE_1V2_SYNTH): $(RELEASE_1V2_DEF)

# Release 1.3, rebuilt from its commit
# Version 1.4 keeps the pins and outline of 1.3, and sign-off's frozen checks
# compare them with the final DEF of 1.3. That DEF is rebuilt here from the
# release commit of 1.3, in a build folder of its own, by that commit's own
# Makefile. Its synthesized netlist is the reference of the spare proof.

.PHONY: release-1v3
release-1v3: $(RELEASE_1V3_DEF)

$(RELEASE_1V3_DIR)/src/$(RELEASE_1V3_COMMIT):
	rm -rf $(RELEASE_1V3_DIR)/src
	mkdir -p $(RELEASE_1V3_DIR)/src
	git archive $(RELEASE_1V3_COMMIT) | tar -x -C $(RELEASE_1V3_DIR)/src
	touch $@

$(RELEASE_1V3_DEF): $(RELEASE_1V3_DIR)/src/$(RELEASE_1V3_COMMIT)
	$(MAKE) --no-print-directory -C $(RELEASE_1V3_DIR)/src BUILD=$(abspath $(RELEASE_1V3_DIR))/build \
	    THREADS=$(RELEASE_1V3_THREADS) final

$(RELEASE_1V3_SYNTH): $(RELEASE_1V3_DEF)

# Release 1.1, rebuilt from its commit
# Version 1.2 keeps the pins and outline of 1.1, and sign-off's frozen check
# compares them with the final DEF of 1.1. That DEF is rebuilt here from the
# release commit of 1.1, in a build folder of its own, by that commit's own
# Makefile.

.PHONY: release-1v1
release-1v1: $(RELEASE_1V1_DEF)

$(RELEASE_1V1_DIR)/src/$(RELEASE_1V1_COMMIT):
	rm -rf $(RELEASE_1V1_DIR)/src
	mkdir -p $(RELEASE_1V1_DIR)/src
	git archive $(RELEASE_1V1_COMMIT) | tar -x -C $(RELEASE_1V1_DIR)/src
	touch $@

$(RELEASE_1V1_DEF): $(RELEASE_1V1_DIR)/src/$(RELEASE_1V1_COMMIT)
	$(MAKE) --no-print-directory -C $(RELEASE_1V1_DIR)/src BUILD=$(abspath $(RELEASE_1V1_DIR))/build \
	    THREADS=$(RELEASE_1V1_THREADS) eco-final

RELEASE_1V1_RESULTS := $(RELEASE_1V1_DIR)/build/flow/results/asap7/srs_tracker
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Leakage at SS, the previous release against this layout
# One script sums the Liberty leakage of every cell of each routed layout at
# SS, in a session of its own. The figure is reported against the previous
# release and bound by no limit.
LEAKAGE_DIR ?= $(BUILD)/leakage

.PHONY: leakage-report
leakage-report: $(RELEASE_RESULTS)/6_final.gds $(PREVIOUS_RESULTS)/6_final.gds
	rm -rf $(LEAKAGE_DIR)
	mkdir -p $(LEAKAGE_DIR)
	for layout in release_1v5:$(PREVIOUS_RESULTS) release_1v6:$(RELEASE_RESULTS); do \
	    LEAKAGE_PLATFORM=$(ASAP7_PLATFORM) LEAKAGE_DB=$${layout#*:}/6_final.odb LEAKAGE_OUT=$(abspath $(LEAKAGE_DIR))/$${layout%%:*}.txt \
	        $(PNR_RUN) scripts/leakage.tcl > $(LEAKAGE_DIR)/$${layout%%:*}.log 2>&1 \
	        || { tail -5 $(LEAKAGE_DIR)/$${layout%%:*}.log; exit 1; }; \
	done
	python3 scripts/compare_figures.py --report leakage_total_mw \
	    $(LEAKAGE_DIR)/release_1v6.txt $(LEAKAGE_DIR)/release_1v5.txt

# Reset-gated ready outputs in the previous release and this layout
# s_axis_re_tready and cmd_ready are forced low by the core reset, which the
# 1.1 ECO once loaded at the cost of their margin. Their setup slack at SS is
# read on both layouts with the constraints of the 1.2 GHz grade, and this
# layout may keep no less than the previous release.
READY_DIR ?= $(BUILD)/ready_outputs
READY_PORTS := s_axis_re_tready cmd_ready

.PHONY: ready-outputs
ready-outputs: $(RELEASE_RESULTS)/6_final.gds $(PREVIOUS_RESULTS)/6_final.gds
	rm -rf $(READY_DIR)
	mkdir -p $(READY_DIR)
	for layout in release_1v5:$(PREVIOUS_RESULTS) release_1v6:$(RELEASE_RESULTS); do \
	    READY_PLATFORM=$(ASAP7_PLATFORM) READY_DB=$${layout#*:}/6_final.odb READY_SPEF=$${layout#*:}/6_final.spef \
	    READY_SDC=constraints/func.sdc READY_PORTS='$(READY_PORTS)' READY_OUT=$(abspath $(READY_DIR))/$${layout%%:*}.txt \
	        $(PNR_RUN) scripts/ready_outputs.tcl > $(READY_DIR)/$${layout%%:*}.log 2>&1 \
	        || { tail -5 $(READY_DIR)/$${layout%%:*}.log; exit 1; }; \
	    sed "s/^/$${layout%%:*} /" $(READY_DIR)/$${layout%%:*}.txt; \
	done
	python3 scripts/compare_figures.py --at-least slack \
	    $(READY_DIR)/release_1v6.txt $(READY_DIR)/release_1v5.txt

# Setup endpoints by path class at SS
# Each routed layout, the previous release and this one, is timed with the constraints of the
# 1.2 GHz grade on its extracted wires, and the endpoints within 50 ps of
# failing are grouped by path class with the make-up of the worst paths.
PATH_CLASSES_DIR ?= $(BUILD)/path_classes

.PHONY: path-classes
path-classes: $(RELEASE_RESULTS)/6_final.gds $(PREVIOUS_RESULTS)/6_final.gds
	rm -rf $(PATH_CLASSES_DIR)
	mkdir -p $(PATH_CLASSES_DIR)
	for layout in release_1v5:$(PREVIOUS_RESULTS) release_1v6:$(RELEASE_RESULTS); do \
	    PATH_CLASSES_PLATFORM=$(ASAP7_PLATFORM) PATH_CLASSES_DB=$${layout#*:}/6_final.odb \
	    PATH_CLASSES_SPEF=$${layout#*:}/6_final.spef PATH_CLASSES_SDC=$(CURDIR)/constraints/func.sdc \
	    PATH_CLASSES_OUT=$(abspath $(PATH_CLASSES_DIR))/$${layout%%:*}.txt \
	        $(PNR_RUN) scripts/path_classes.tcl > $(PATH_CLASSES_DIR)/$${layout%%:*}.log 2>&1 \
	        || { tail -5 $(PATH_CLASSES_DIR)/$${layout%%:*}.log; exit 1; }; \
	    head -20 $(PATH_CLASSES_DIR)/$${layout%%:*}.txt | sed "s/^/$${layout%%:*} /"; \
	done

# Hold buffers by the endpoints that they serve
# The hold repair's buffers of this layout are classed by the pins that they
# reach, with their area, and with their power from the sign-off run of the
# 1.2 GHz grade, whose netlist and instance names they share.
HOLD_REPORT_DIR ?= $(BUILD)/hold_report

.PHONY: hold-report
hold-report: $(RELEASE_RESULTS)/6_final.gds
	rm -rf $(HOLD_REPORT_DIR)
	mkdir -p $(HOLD_REPORT_DIR)
	python3 scripts/hold_report.py $(SIGNOFF_OUT)/power/instances.tsv --netlist $(RELEASE_RESULTS)/6_final.v \
	    -o $(HOLD_REPORT_DIR)/release_1v6.txt
	cat $(HOLD_REPORT_DIR)/release_1v6.txt

# Speed changes against release 1.2
# The synthesized netlist is proved equal to the synthesized netlist of the
# 1.2 sources, register by register, with the scan controls at 0.
# SPEED_EQUIV_NETLIST can name another netlist, to see the proof fail.
SPEED_EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/speed_equiv
SPEED_EQUIV_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: speed-equiv
speed-equiv: $(SPEED_EQUIV_NETLIST) $(RELEASE_1V2_SYNTH)
	$(call netlist_equiv_job,$(SPEED_EQUIV_DIR),$(abspath $(RELEASE_1V2_SYNTH)),$(abspath $(SPEED_EQUIV_NETLIST)))

# Spare record
# The figures of the spare cells on the final layout: kinds by region, the
# distance from the logic to each kind, the 1.1 ECO's cells on the spares
# within reach of the status registers, and the routing room at the groups
# from the global route's guides. The 1.1 change list is a committed copy.
SPARE_RECORD_DIR ?= $(BUILD)/spare_record
RELEASE_LOGS ?= $(FLOW_LOGS)

.PHONY: spare-record
spare-record: $(RELEASE_RESULTS)/6_final.gds
	mkdir -p $(SPARE_RECORD_DIR)
	python3 scripts/spare_record.py $(RELEASE_RESULTS)/6_final.def --gp-log $(RELEASE_LOGS)/3_3_place_gp.log \
	    --guide $(RELEASE_RESULTS)/route.guide --eco-changes runs/eco-1v1-changes.tcl -o $(SPARE_RECORD_DIR)/record.txt
	cat $(SPARE_RECORD_DIR)/record.txt

# Spare cells against release 1.3
# The final netlist, with its spares, is proved equal to the synthesized
# netlist of 1.3, register by register, with the scan controls at 0. Every
# register and clock gate of 1.3 must pair, and exactly the spare flops stay
# unpaired. SPARE_EQUIV_NETLIST can name another netlist, to see it fail.
SPARE_EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/spare_equiv
SPARE_EQUIV_NETLIST ?= $(RELEASE_RESULTS)/6_final.v

.PHONY: spare-equiv
spare-equiv: $(SPARE_EQUIV_NETLIST) $(RELEASE_1V3_SYNTH)
	$(call netlist_equiv_job,$(SPARE_EQUIV_DIR),$(abspath $(RELEASE_1V3_SYNTH)),$(abspath $(SPARE_EQUIV_NETLIST)))
	python3 scripts/spare_equiv_report.py $(SPARE_EQUIV_DIR)/report.json $(SPARE_EQUIV_NETLIST) --prefix spare_

# Power changes against release 1.1
# The synthesized netlist is proved equal to a synthesis of the 1.1 sources,
# register by register, with clock gates taken as enables and the scan
# controls at 0. The SRAM clock pins cannot be paired, because 1.1 clocks the
# macros in every cycle and 1.2 only in the cycles with the chip enable set, so
# the proof runs on a copy whose macro clock pins are joined to clk again, and
# the power gate check stands in for them.
# The arrays that 1.2 packs, so that their gated elements are no memory, keep
# unpacked names in 1.1; a copy of its netlist takes the packed ones.
RELEASE_1V1_SYNTH := $(RELEASE_1V1_DIR)/build/eco/synth/srs_tracker.v
PACKED_ARRAYS := u_sequencer.u_papr.table_row=120 u_sequencer.u_queue.entry_command=64 \
    u_sequencer.u_queue.entry_symbol=7 u_sequencer.u_queue.entry_length=3 u_results.slot=128 \
    u_sequencer.delay_copy=20
POWER_EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/power_equiv

$(RELEASE_1V1_SYNTH): $(RELEASE_1V1_DIR)/src/$(RELEASE_1V1_COMMIT)
	$(MAKE) --no-print-directory -C $(RELEASE_1V1_DIR)/src BUILD=$(abspath $(RELEASE_1V1_DIR))/build \
	    THREADS=$(RELEASE_1V1_THREADS) eco-synth

.PHONY: power-equiv
power-equiv: EQUIV_NETLISTS_JOB := $(POWER_EQUIV_JOB)
power-equiv: $(SYNTH_NETLIST) $(RELEASE_1V1_SYNTH)
	mkdir -p $(BUILD)/power_equiv_input
	python3 scripts/flatten_register_names.py $(RELEASE_1V1_SYNTH) -o $(BUILD)/power_equiv_input/release_1v1.v \
	    $(foreach array,$(PACKED_ARRAYS),--array $(array))
	python3 scripts/join_sram_clocks.py $(SYNTH_NETLIST) -o $(BUILD)/power_equiv_input/srs_tracker.v
	$(call netlist_equiv_job,$(POWER_EQUIV_DIR),$(abspath $(BUILD))/power_equiv_input/release_1v1.v,$(abspath $(BUILD))/power_equiv_input/srs_tracker.v)

# Pin list of release 1.3
# flow/pins_1v3.tcl places every signal pin where release 1.3 has it. It is
# written by scripts/pin_constraints.py from the final DEF of 1.3, which make
# rebuilds from its commit; pin-list-check writes it again and fails if the
# committed list differs.
.PHONY: pin-list pin-list-check
pin-list: $(RELEASE_1V3_DEF)
	python3 scripts/pin_constraints.py $(RELEASE_1V3_DEF) --release 1.3 -o flow/pins_1v3.tcl

pin-list-check: $(RELEASE_1V3_DEF)
	mkdir -p $(BUILD)/pin_list
	python3 scripts/pin_constraints.py $(RELEASE_1V3_DEF) --release 1.3 -o $(BUILD)/pin_list/pins_1v3.tcl
	cmp flow/pins_1v3.tcl $(BUILD)/pin_list/pins_1v3.tcl

# Low-PAPR table write against a pass setup
# A table write and a setup that takes the same row meet in one cycle, which
# sign-off's bench never brings about, so a run of its own sweeps the write
# over the setup and checks the codes in the pass register. PAPR_COLLISION_RTL
# can name another copy of the RTL.
PAPR_COLLISION_DIR ?= $(BUILD)/papr_collision
PAPR_COLLISION_RTL ?= rtl

.PHONY: papr-collision-check
papr-collision-check:
	RTL_DIR=$(PAPR_COLLISION_RTL) WORK_DIR=$(abspath $(PAPR_COLLISION_DIR)) THREADS=$(THREADS) tools/papr_collision.sh

# Scan mode changed close to a release of rst_n
# Sign-off's bench never sets scan_mode, so a run of its own leaves and enters
# scan mode in each cycle around a release of rst_n and holds the ready and
# valid outputs to the core reset that the specification gives. SCAN_EXIT_RTL
# can name another copy of the RTL.
SCAN_EXIT_DIR ?= $(BUILD)/scan_exit
SCAN_EXIT_RTL ?= rtl

.PHONY: scan-exit-check
scan-exit-check:
	RTL_DIR=$(SCAN_EXIT_RTL) WORK_DIR=$(abspath $(SCAN_EXIT_DIR)) THREADS=$(THREADS) tools/scan_exit.sh

# Ties of the ready and valid outputs' reset select
# Each copy of RESET_SELECT_RTL has one input of u_port_select tied, and the
# proofs compare its reset synchronizer with the one of RESET_SELECT_RTL, with
# the three output registers. The B2 tie must be equal in each mode and differ
# where scan_mode changes or a reset is shorter than specified, the B1 tie
# must differ in scan mode, and RESET_SELECT_RTL must equal itself.
RESET_SELECT_DIR ?= $(BUILD)/reset_select
RESET_SELECT_RTL ?= rtl
RESET_SELECT_RUN = WORK_DIR=$(abspath $(RESET_SELECT_DIR))/proofs tools/reset_select_proof.sh

# copy of RESET_SELECT_RTL with input $(1) of u_port_select tied to $(2)
define port_select_tie
	mkdir -p $(RESET_SELECT_DIR)/port_$(1)_at_$(2)
	cp -r $(RESET_SELECT_RTL) $(RESET_SELECT_DIR)/port_$(1)_at_$(2)/rtl
	sed -i "/u_port_select (/,/);/ s/\.$(1)([a-z_0-9]*)/.$(1)(1'b$(2))/" $(RESET_SELECT_DIR)/port_$(1)_at_$(2)/rtl/reset_sync.sv
	grep -q "\.$(1)(1'b$(2))" $(RESET_SELECT_DIR)/port_$(1)_at_$(2)/rtl/reset_sync.sv
endef

.PHONY: reset-select-proof
reset-select-proof:
	rm -rf $(RESET_SELECT_DIR)
	$(call port_select_tie,B2,1)
	$(call port_select_tie,B1,1)
	$(RESET_SELECT_RUN) $(RESET_SELECT_RTL) $(RESET_SELECT_DIR)/port_B2_at_1/rtl functional equal
	$(RESET_SELECT_RUN) $(RESET_SELECT_RTL) $(RESET_SELECT_DIR)/port_B2_at_1/rtl scan equal
	$(RESET_SELECT_RUN) $(RESET_SELECT_RTL) $(RESET_SELECT_DIR)/port_B2_at_1/rtl switching differ
	$(RESET_SELECT_RUN) $(RESET_SELECT_RTL) $(RESET_SELECT_DIR)/port_B2_at_1/rtl short-resets differ
	$(RESET_SELECT_RUN) $(RESET_SELECT_RTL) $(RESET_SELECT_RTL) switching equal
	$(RESET_SELECT_RUN) $(RESET_SELECT_RTL) $(RESET_SELECT_DIR)/port_B1_at_1/rtl scan differ

# Release 1.5: metal-only ECO on the 1.4 layout
# The main sources stay those of 1.4, so that the flow above rebuilds the 1.4
# database. The ECO copies the sources into the build folder and applies the
# patches in eco/ to the copy, which adds LAST_ERROR and its test. The copy is
# synthesized for the proofs. The change on the layout is eco/last_error.eco,
# written on the spares of 1.4: eco/spare_patch.py gives each gate its spare
# and writes the change list, and the ECO stage rewires the routed 1.4
# database with it and routes the changed nets, with every cell in its place.

.PHONY: eco-1v5-src eco-1v5-synth eco-1v5-patch eco-1v5-patch-equiv eco-1v5-layout eco-1v5-final eco-1v5-routed-equiv
eco-1v5-src: $(ECO_1V5_DESIGN)

$(STAMPS)/eco_1v5_src.sha256: FORCE
	$(call refresh_stamp,design.json designs/srs_tracker_1062.json scripts/eco_design.py $(ECO_1V5_SOURCES) $(ECO_1V5_PATCHES),true)

$(ECO_1V5_DESIGN): $(STAMPS)/eco_1v5_src.sha256
	rm -rf $(ECO_1V5_SRC)
	mkdir -p $(ECO_1V5_SRC)
	cp --parents $(ECO_1V5_SOURCES) $(ECO_1V5_SRC)/
	for patch in $(ECO_1V5_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_1V5_SRC) < $$patch; done
	python3 scripts/eco_design.py designs/srs_tracker_1062.json $(ECO_1V5_SRC) > $(ECO_1V5_SRC)/design_1062.json
	python3 scripts/eco_design.py design.json $(ECO_1V5_SRC) > $@


eco-1v5-synth: $(ECO_1V5_SYNTH)

$(STAMPS)/eco_1v5_synth.sha256: $(ECO_1V5_DESIGN) FORCE
	$(call refresh_stamp,$(ECO_1V5_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(ECO_1V5_SYNTH): $(STAMPS)/eco_1v5_synth.sha256
	rm -rf $(ECO_1V5_SYNTH_DIR)
	mkdir -p $(ECO_1V5_SYNTH_DIR)
	$(SYNTH_RUN) $(ECO_1V5_SYNTH_DIR) constraints/func.sdc $(ECO_1V5_RTL_FILES) 2>&1 | tee $(ECO_1V5_SYNTH_DIR)/synth.log
	if grep -E '$(SYNTH_LOG_FAULTS)' $(ECO_1V5_SYNTH_DIR)/synth.log; then rm -f $@; exit 1; fi

# Change list on the spares of the 1.4 layout
ECO_1V5_PATCH_DIR := $(ECO_1V5_DIR)/patch
ECO_1V5_CHANGES := $(ECO_1V5_PATCH_DIR)/spares.tcl
ECO_1V5_PATCHED := $(ECO_1V5_PATCH_DIR)/patched.v

eco-1v5-patch: $(ECO_1V5_CHANGES)

$(STAMPS)/eco_1v5_patch.sha256: $(FLOW_RESULTS)/6_final.gds FORCE
	$(call refresh_stamp,eco/spare_patch.py eco/last_error.eco $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.def,true)

$(ECO_1V5_CHANGES) $(ECO_1V5_PATCHED) &: $(STAMPS)/eco_1v5_patch.sha256
	rm -rf $(ECO_1V5_PATCH_DIR)
	mkdir -p $(ECO_1V5_PATCH_DIR)
	python3 eco/spare_patch.py eco/last_error.eco --netlist $(FLOW_RESULTS)/6_final.v --def $(FLOW_RESULTS)/6_final.def \
	    --tcl $(ECO_1V5_CHANGES) --verilog $(ECO_1V5_PATCHED) --report $(ECO_1V5_PATCH_DIR)/spares.txt

# The 1.4 netlist with the change, before layout, against the patched synthesis
ECO_1V5_PATCH_EQUIV_DIR = $(shell mkdir -p $(ECO_1V5_DIR) && realpath $(ECO_1V5_DIR))/patch_equiv
ECO_1V5_PATCH_EQUIV_NETLIST ?= $(ECO_1V5_PATCHED)

eco-1v5-patch-equiv: $(ECO_1V5_PATCH_EQUIV_NETLIST) $(ECO_1V5_SYNTH)
	$(call netlist_equiv_job,$(ECO_1V5_PATCH_EQUIV_DIR),$(abspath $(ECO_1V5_SYNTH)),$(abspath $(ECO_1V5_PATCH_EQUIV_NETLIST)))

# ECO layout
# The variant eco_1v5 starts from a copy of the final 1.4 database and writes
# 6_1_fill.odb, from which the flow's report and GDS steps finish it. The SDC
# is that of 1.4.
ECO_1V5_LOGS := $(FLOW_WORK)/logs/asap7/srs_tracker/eco_1v5
ECO_1V5_FLOW_MAKE = ECO_CHANGES=$(abspath $(ECO_1V5_CHANGES)) ECO_PROCS=$(CURDIR)/flow/eco/eco_procs.tcl \
    ECO_START=1_4_final $(FLOW_MAKE) FLOW_VARIANT=eco_1v5

eco-1v5-layout: $(ECO_1V5_RESULTS)/6_1_fill.odb

$(STAMPS)/eco_1v5_layout.sha256: $(ECO_1V5_CHANGES) FORCE
	$(call refresh_stamp,$(ECO_1V5_CHANGES) eco/metal_eco.tcl flow/eco/eco_procs.tcl flow/config.mk \
	    $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc tools/tools.mk,$(PNR_VERSION))

$(ECO_1V5_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_1v5_layout.sha256
	rm -rf $(FLOW_WORK)/{results,logs,reports,objects}/asap7/srs_tracker/eco_1v5
	mkdir -p $(ECO_1V5_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_1V5_RESULTS)/1_4_final.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_1V5_RESULTS)/1_4_final.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_1V5_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_1V5_RESULTS)/6_1_fill.sdc
	$(ECO_1V5_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_1_metal_eco
	grep -q 'FLW-0999' $(ECO_1V5_LOGS)/6_1_metal_eco.log

eco-1v5-final: $(ECO_1V5_RESULTS)/6_final.gds

$(ECO_1V5_RESULTS)/6_final.gds: $(ECO_1V5_RESULTS)/6_1_fill.odb
	$(ECO_1V5_FLOW_MAKE) do-6_final.sdc do-6_report do-gds

# The routed ECO netlist against the patched synthesis, register by register
ECO_1V5_ROUTED_EQUIV_DIR = $(shell mkdir -p $(ECO_1V5_DIR) && realpath $(ECO_1V5_DIR))/routed_equiv

eco-1v5-routed-equiv: $(ECO_1V5_RESULTS)/6_final.gds $(ECO_1V5_SYNTH)
	$(call netlist_equiv_job,$(ECO_1V5_ROUTED_EQUIV_DIR),$(abspath $(ECO_1V5_SYNTH)),$(ECO_1V5_RESULTS)/6_final.v)

# Release 1.6: metal-only ECO on the 1.5 layout
# An AHB-Lite reset that abandons an access held in the core no longer lets
# that access's acknowledge answer the next one. The copy of 1.6 takes both
# patches of eco/, the change on the layout is eco/abandoned_access.eco,
# written on the spares that 1.5 left free, and the ECO stage of 1.5 runs
# again on the routed 1.5 database.

.PHONY: eco-1v6-src eco-1v6-synth eco-1v6-patch eco-1v6-patch-equiv eco-1v6-layout eco-1v6-final eco-1v6-routed-equiv
eco-1v6-src: $(ECO_1V6_DESIGN)

$(STAMPS)/eco_1v6_src.sha256: FORCE
	$(call refresh_stamp,design.json designs/srs_tracker_1062.json scripts/eco_design.py $(ECO_1V5_SOURCES) $(ECO_1V6_PATCHES),true)

$(ECO_1V6_DESIGN): $(STAMPS)/eco_1v6_src.sha256
	rm -rf $(ECO_1V6_SRC)
	mkdir -p $(ECO_1V6_SRC)
	cp --parents $(ECO_1V5_SOURCES) $(ECO_1V6_SRC)/
	for patch in $(ECO_1V6_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_1V6_SRC) < $$patch; done
	python3 scripts/eco_design.py designs/srs_tracker_1062.json $(ECO_1V6_SRC) > $(ECO_1V6_SRC)/design_1062.json
	python3 scripts/eco_design.py design.json $(ECO_1V6_SRC) > $@

eco-1v6-synth: $(ECO_1V6_SYNTH)

$(STAMPS)/eco_1v6_synth.sha256: $(ECO_1V6_DESIGN) FORCE
	$(call refresh_stamp,$(ECO_1V6_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(ECO_1V6_SYNTH): $(STAMPS)/eco_1v6_synth.sha256
	rm -rf $(ECO_1V6_SYNTH_DIR)
	mkdir -p $(ECO_1V6_SYNTH_DIR)
	$(SYNTH_RUN) $(ECO_1V6_SYNTH_DIR) constraints/func.sdc $(ECO_1V6_RTL_FILES) 2>&1 | tee $(ECO_1V6_SYNTH_DIR)/synth.log
	if grep -E '$(SYNTH_LOG_FAULTS)' $(ECO_1V6_SYNTH_DIR)/synth.log; then rm -f $@; exit 1; fi

# Change list on the free spares of the 1.5 layout
ECO_1V6_PATCH_DIR := $(ECO_1V6_DIR)/patch
ECO_1V6_CHANGES := $(ECO_1V6_PATCH_DIR)/spares.tcl
ECO_1V6_PATCHED := $(ECO_1V6_PATCH_DIR)/patched.v

eco-1v6-patch: $(ECO_1V6_CHANGES)

$(STAMPS)/eco_1v6_patch.sha256: $(ECO_1V5_RESULTS)/6_final.gds FORCE
	$(call refresh_stamp,eco/spare_patch.py eco/abandoned_access.eco $(ECO_1V5_RESULTS)/6_final.v $(ECO_1V5_RESULTS)/6_final.def,true)

$(ECO_1V6_CHANGES) $(ECO_1V6_PATCHED) &: $(STAMPS)/eco_1v6_patch.sha256
	rm -rf $(ECO_1V6_PATCH_DIR)
	mkdir -p $(ECO_1V6_PATCH_DIR)
	python3 eco/spare_patch.py eco/abandoned_access.eco --netlist $(ECO_1V5_RESULTS)/6_final.v --def $(ECO_1V5_RESULTS)/6_final.def \
	    --tcl $(ECO_1V6_CHANGES) --verilog $(ECO_1V6_PATCHED) --report $(ECO_1V6_PATCH_DIR)/spares.txt

# The 1.5 netlist with the change, before layout, against the patched synthesis
ECO_1V6_PATCH_EQUIV_DIR = $(shell mkdir -p $(ECO_1V6_DIR) && realpath $(ECO_1V6_DIR))/patch_equiv
ECO_1V6_PATCH_EQUIV_NETLIST ?= $(ECO_1V6_PATCHED)

eco-1v6-patch-equiv: $(ECO_1V6_PATCH_EQUIV_NETLIST) $(ECO_1V6_SYNTH)
	$(call netlist_equiv_job,$(ECO_1V6_PATCH_EQUIV_DIR),$(abspath $(ECO_1V6_SYNTH)),$(abspath $(ECO_1V6_PATCH_EQUIV_NETLIST)))

# ECO layout
# The variant eco_1v6 starts from a copy of the final 1.5 database, with the
# SDC of 1.4, which 1.5 kept.
ECO_1V6_LOGS := $(FLOW_WORK)/logs/asap7/srs_tracker/eco_1v6
ECO_1V6_FLOW_MAKE = ECO_CHANGES=$(abspath $(ECO_1V6_CHANGES)) ECO_PROCS=$(CURDIR)/flow/eco/eco_procs.tcl \
    ECO_START=1_5_final $(FLOW_MAKE) FLOW_VARIANT=eco_1v6

eco-1v6-layout: $(ECO_1V6_RESULTS)/6_1_fill.odb

$(STAMPS)/eco_1v6_layout.sha256: $(ECO_1V6_CHANGES) FORCE
	$(call refresh_stamp,$(ECO_1V6_CHANGES) eco/metal_eco.tcl flow/eco/eco_procs.tcl flow/config.mk \
	    $(ECO_1V5_RESULTS)/6_final.odb $(ECO_1V5_RESULTS)/6_final.sdc tools/tools.mk,$(PNR_VERSION))

$(ECO_1V6_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_1v6_layout.sha256
	rm -rf $(FLOW_WORK)/{results,logs,reports,objects}/asap7/srs_tracker/eco_1v6
	mkdir -p $(ECO_1V6_RESULTS)
	cp $(ECO_1V5_RESULTS)/6_final.odb $(ECO_1V6_RESULTS)/1_5_final.odb
	cp $(ECO_1V5_RESULTS)/6_final.sdc $(ECO_1V6_RESULTS)/1_5_final.sdc
	cp $(ECO_1V5_RESULTS)/6_final.sdc $(ECO_1V6_RESULTS)/5_route.sdc
	cp $(ECO_1V5_RESULTS)/6_final.sdc $(ECO_1V6_RESULTS)/6_1_fill.sdc
	$(ECO_1V6_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_1_metal_eco
	grep -q 'FLW-0999' $(ECO_1V6_LOGS)/6_1_metal_eco.log

eco-1v6-final: $(ECO_1V6_RESULTS)/6_final.gds

$(ECO_1V6_RESULTS)/6_final.gds: $(ECO_1V6_RESULTS)/6_1_fill.odb
	$(ECO_1V6_FLOW_MAKE) do-6_final.sdc do-6_report do-gds

# The routed ECO netlist against the patched synthesis, register by register
ECO_1V6_ROUTED_EQUIV_DIR = $(shell mkdir -p $(ECO_1V6_DIR) && realpath $(ECO_1V6_DIR))/routed_equiv

eco-1v6-routed-equiv: $(ECO_1V6_RESULTS)/6_final.gds $(ECO_1V6_SYNTH)
	$(call netlist_equiv_job,$(ECO_1V6_ROUTED_EQUIV_DIR),$(abspath $(ECO_1V6_SYNTH)),$(ECO_1V6_RESULTS)/6_final.v)

# Masks of the change
# Each GDS layer of this release is compared with the previous release's,
# merged. The base layers and M1 must not differ; the table names the masks
# that do.
MASK_DIR ?= $(BUILD)/mask_compare
MASK_BEFORE ?= $(PREVIOUS_RESULTS)/6_final.gds
MASK_AFTER ?= $(RELEASE_RESULTS)/6_final.gds
MASK_HELD := well_drawing fin_drawing Gate_drawing GCut_drawing Active_drawing Nselect_drawing Pselect_drawing \
    LIG_drawing LISD_drawing V0_drawing M1_drawing SDT_drawing SLVT_drawing LVT_drawing

.PHONY: mask-compare
mask-compare: $(MASK_BEFORE) $(MASK_AFTER)
	mkdir -p $(MASK_DIR)
	$(PYTHON_EXE) scripts/mask_compare.py $(MASK_BEFORE) $(MASK_AFTER) \
	    --layer-names $(ASAP7_PLATFORM)/KLayout/asap7.lyp -o $(MASK_DIR)/masks.tsv
	awk -F'\t' '!/^#/ && $$6 > 0' $(MASK_DIR)/masks.tsv
	for layer in $(MASK_HELD); do \
	    awk -F'\t' -v layer=$$layer '$$3 == layer { found = 1; if ($$4 == 0 || $$6 != 0) bad = 1 } \
	        END { exit !(found && !bad) }' $(MASK_DIR)/masks.tsv \
	        || { echo "mask-compare: $$layer is missing, empty or changed"; exit 1; }; \
	done
	echo "mask-compare: base layers and M1 unchanged"

# Case benches
# Each runs on the patched RTL of 1.6, its synthesis and the routed ECO
# netlist, and must fail on the release before the change that it tests,
# with a failed case of its own rather than a failed run. The LAST_ERROR test
# must fail on 1.4, and the fabric reset test on 1.5.
CASE_DIR ?= $(BUILD)/cases
case_run = PROJECT_DIR=$(CURDIR) BENCH_DIR=$(abspath $(ECO_1V6_SRC)) THREADS=$(THREADS) \
    WORK_DIR=$(abspath $(CASE_DIR))/$(1)/$(2) tools/case_bench.sh $(1) $(3)

define case_must_fail
	rm -f $(CASE_DIR)/$(1)/$(2).log
	mkdir -p $(CASE_DIR)/$(1)
	if $(call case_run,$(1),$(2),$(3)) > $(CASE_DIR)/$(1)/$(2).log 2>&1; then \
	    cat $(CASE_DIR)/$(1)/$(2).log; echo "$(1): passed on $(3), which lacks the change"; exit 1; fi
	grep -q 'BENCH FAIL cases failed' $(CASE_DIR)/$(1)/$(2)/sim.log \
	    || { tail -5 $(CASE_DIR)/$(1)/$(2).log; echo "$(1): the run on $(3) did not end on failed cases"; exit 1; }
	grep 'BENCH FAIL cases failed' $(CASE_DIR)/$(1)/$(2)/sim.log
endef

.PHONY: last-error-rtl last-error-synth last-error-routed last-error-1v4 last-error-1v4-rtl last-error-1v4-routed
last-error-rtl: $(ECO_1V6_DESIGN)
	$(call case_run,last_error,rtl,$(ECO_1V6_SRC)/rtl)

last-error-synth: $(ECO_1V6_DESIGN) $(ECO_1V6_SYNTH)
	$(call case_run,last_error,synth,$(ECO_1V6_SYNTH))

last-error-routed: $(ECO_1V6_DESIGN) $(ECO_1V6_RESULTS)/6_final.gds
	$(call case_run,last_error,routed,$(ECO_1V6_RESULTS)/6_final.v)

last-error-1v4-rtl: $(ECO_1V6_DESIGN)
	$(call case_must_fail,last_error,1v4_rtl,$(CURDIR)/rtl)

last-error-1v4-routed: $(ECO_1V6_DESIGN) $(FLOW_RESULTS)/6_final.gds
	$(call case_must_fail,last_error,1v4_routed,$(FLOW_RESULTS)/6_final.v)

last-error-1v4: last-error-1v4-rtl last-error-1v4-routed

.PHONY: fabric-reset-rtl fabric-reset-synth fabric-reset-routed fabric-reset-1v5 fabric-reset-1v5-rtl fabric-reset-1v5-routed
# On the RTL it runs at both grades' periods, at 941 ps with hclk moved by
# 0.8 ns against clk.
fabric-reset-rtl: $(ECO_1V6_DESIGN)
	$(call case_run,fabric_reset,rtl,$(ECO_1V6_SRC)/rtl)
	$(call case_run,fabric_reset,rtl_941,$(ECO_1V6_SRC)/rtl +period_ns=0.941 +hclk_offset_ns=0.8)

fabric-reset-synth: $(ECO_1V6_DESIGN) $(ECO_1V6_SYNTH)
	$(call case_run,fabric_reset,synth,$(ECO_1V6_SYNTH))

fabric-reset-routed: $(ECO_1V6_DESIGN) $(ECO_1V6_RESULTS)/6_final.gds
	$(call case_run,fabric_reset,routed,$(ECO_1V6_RESULTS)/6_final.v)

fabric-reset-1v5-rtl: $(ECO_1V5_DESIGN) $(ECO_1V6_DESIGN)
	$(call case_must_fail,fabric_reset,1v5_rtl,$(ECO_1V5_SRC)/rtl)

fabric-reset-1v5-routed: $(ECO_1V6_DESIGN) $(ECO_1V5_RESULTS)/6_final.gds
	$(call case_must_fail,fabric_reset,1v5_routed,$(ECO_1V5_RESULTS)/6_final.v)

fabric-reset-1v5: fabric-reset-1v5-rtl fabric-reset-1v5-routed

# Register handshake bench
# It drives the AHB-Lite registers alone, with a model of the synchronizers
# that takes or misses a change near a clock edge at random, and sweeps both
# resets over the clock phases, at both grades' periods with three seeds each.
# It must fail on the RTL of 1.5, with failed checks rather than a failed run.
HANDSHAKE_DIR ?= $(BUILD)/handshake_reset
HANDSHAKE_RUNS := 0.833:1 0.833:2 0.833:3 0.941:1 0.941:2 0.941:3

.PHONY: handshake-reset-rtl handshake-reset-1v5-rtl
handshake-reset-rtl: $(ECO_1V6_DESIGN)
	for run in $(HANDSHAKE_RUNS); do \
	    WORK_DIR=$(HANDSHAKE_DIR)/rtl_$${run/:/_} tools/handshake_reset.sh $(ECO_1V6_SRC)/rtl $(ECO_1V6_SRC) \
	        +period_ns=$${run%%:*} +seed=$${run##*:}; \
	done

handshake-reset-1v5-rtl: $(ECO_1V5_DESIGN) $(ECO_1V6_DESIGN)
	mkdir -p $(HANDSHAKE_DIR)
	if WORK_DIR=$(HANDSHAKE_DIR)/1v5_rtl tools/handshake_reset.sh $(ECO_1V5_SRC)/rtl $(ECO_1V6_SRC) \
	    > $(HANDSHAKE_DIR)/1v5_rtl.log 2>&1; then \
	    cat $(HANDSHAKE_DIR)/1v5_rtl.log; echo "handshake reset: passed on the 1.5 RTL, which lacks the change"; exit 1; fi
	grep -E '^handshake reset: period .* [1-9][0-9]* failed$$' $(HANDSHAKE_DIR)/1v5_rtl/sim.log \
	    || { tail -5 $(HANDSHAKE_DIR)/1v5_rtl.log; echo "handshake reset: the run on 1.5 did not end on failed checks"; exit 1; }

# Views of this release against those of the previous one
# The previous release's views are written again from its layout in a folder
# of their own. The LEF pins must be identical and the Liberty views must hold
# the same arcs; the report gives the largest change of a table value.
VIEWS_PREVIOUS := $(BUILD)/views_previous

.PHONY: views-previous views-compare
views-previous: $(PREVIOUS_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views RELEASE_RESULTS=$(PREVIOUS_RESULTS) VIEWS=$(VIEWS_PREVIOUS) VIEW_VARIANT=views_previous

views-compare: views-previous
	python3 scripts/compare_views.py --lef $(VIEWS_PREVIOUS)/srs_tracker.lef $(VIEWS)/srs_tracker.lef \
	    $(foreach corner,ss tt ff,--liberty $(corner) $(VIEWS_PREVIOUS)/srs_tracker_$(corner).lib $(VIEWS)/srs_tracker_$(corner).lib) \
	    -o $(BUILD)/views_compare.txt
