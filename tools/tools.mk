# Commands and options of gatesyn, laypnr, poppy and eqcheck, included by the Makefile

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
POPPY := poppy
EQCHECK := eqcheck

THREADS ?= 8

# Synthesis
SYNTH_RUN = $(GATESYN) tools/synth.tcl
SYNTH_VERSION = $(GATESYN) --version

# The stock flow runs on laypnr, which takes OpenROAD's commands and variables.
FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR)
PNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION = $(LAYPNR) --version

# A constraint that matches nothing: gatesyn warns with SDC-002, and laypnr
# with a timer warning that names the object that it did not find.
SYNTH_LOG_FAULTS := SDC-002
FLOW_LOG_FAULTS := \[WARNING STA-[0-9]+\] .*not found

# Simulation
SIM_RUN = $(POPPY) sim --threads $(THREADS) --seed 1
SIM_VERSION = $(POPPY) --version

# Equivalence
# eqcheck refuses a path through a link and inputs in its working folder, so the
# job runs in the real build folder with its inputs one folder below. The scan
# outputs, which the RTL ties low and the flow stitches, leave both designs, and
# scan_en is held at 0.
EQUIV_VERSION = $(EQCHECK) --version
EQUIV_JOB ?= tools/eqcheck.yaml
EQUIV_LIB_ARGS = $(foreach lib,$(SLOW_LIBS),--lib $(lib))

# Make an eqcheck job in $(1) that proves netlist $(2) equal to the RTL, with the
# synthesis stages in $(3) as hints. $(4) gives other RTL files, such as the
# patched copy of release 1.1, in place of RTL_FILES.
define equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top srs_tracker --threads $(THREADS) $(EQUIV_LIB_ARGS) \
	    --remove-port scan_out --findings $(1)/in/ref.found -o $(1)/in/ref.v $(or $(4),$(RTL_FILES))
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    end = text.index(");", text.index("module srs_tracker")); \
	    text = re.sub(r",\s*scan_out\b", "", text[:end]) + text[end:]; \
	    text = re.sub(r"^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)", r"\1wire\2", text, flags=re.M); \
	    open(sys.argv[2], "w").write(text)' $(2) $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	@sed -e 's|@LIBERTY_FILES@|$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)|' -e 's|,]|]|' \
	    -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml
endef

# Make an eqcheck job in $(1) that proves netlist $(3) equal to netlist $(2)
# register by register. Both lose scan_out, and scan_en is held at 0.
EQUIV_NETLISTS_JOB ?= tools/eqcheck_netlists.yaml

# Job of the proof against release 1.1, with clock gates taken as enables
POWER_EQUIV_JOB := tools/eqcheck_power.yaml
REMOVE_SCAN_OUT = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
    end = text.index(");", text.index("module srs_tracker")); \
    text = re.sub(r",\s*scan_out\b", "", text[:end]) + text[end:]; \
    text = re.sub(r"^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)", r"\1wire\2", text, flags=re.M); \
    open(sys.argv[2], "w").write(text)'

define netlist_equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(REMOVE_SCAN_OUT) $(2) $(1)/in/golden.v
	$(REMOVE_SCAN_OUT) $(3) $(1)/in/net.v
	@sed -e 's|@LIBERTY_FILES@|$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)|' -e 's|,]|]|' \
	    -e 's|@THREADS@|$(THREADS)|' $(EQUIV_NETLISTS_JOB) > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml
endef

.PHONY: tool-versions
tool-versions:
	$(SYNTH_VERSION)
	$(PNR_VERSION)
	$(SIM_VERSION)
	$(EQUIV_VERSION)
