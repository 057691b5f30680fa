# ============================================================================
# tools.mk : tool commands for synthesis, layout, simulation and equivalence
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
SYNTH_DIR  ?= build/synth
LAYOUT_DIR ?= build/layout
THREADS    ?= 4
TOP        ?= vls
SEED       ?= 1

# RTL as the design file lists it, else the packages first
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
                2>/dev/null || echo rtl/vls_pkg.sv $(filter-out rtl/vls_pkg.sv,$(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

SYNTH_SDC  ?= constraints/vls_func.sdc
MODES      ?= func mbist shift

LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS  := $(foreach flavour,RVT LVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT      := laypnr -exit -threads $(THREADS)
SIMULATOR   := poppy
EQUIVALENCE := eqcheck
PICTURE     := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
LAYOUT_ENV  := VLS_BUILD=$(LAYOUT_DIR) VLS_NETLIST=$(SYNTH_DIR)/synth.v

.PHONY: synth floorplan place timing image check early layout sim equiv flow-faults

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep FLOW-040 $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout through detailed placement
# ----------------------------------------------------------------------------

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_DIR)/synth.v $(wildcard flow/*.tcl) $(wildcard constraints/*.sdc)
	mkdir -p $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) $(LAYOUT) -log $(LAYOUT_DIR)/floorplan.log flow/floorplan.tcl > /dev/null

place: $(LAYOUT_DIR)/2_place.def

$(LAYOUT_DIR)/2_place.def: $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_ENV) $(LAYOUT) -log $(LAYOUT_DIR)/place.log flow/place.tcl > /dev/null

timing: $(LAYOUT_DIR)/2_place.def
	for mode in $(MODES); do \
	  $(LAYOUT_ENV) VLS_MODE=$$mode $(LAYOUT) -log $(LAYOUT_DIR)/timing_$$mode.log flow/timing.tcl > /dev/null || exit 1; \
	  echo "$$mode: $$(grep 'worst slack' $(LAYOUT_DIR)/reports/timing_$$mode.txt | tr '\n' ' ')"; \
	done

image: $(LAYOUT_DIR)/2_place.def
	$(LAYOUT_ENV) $(PICTURE) flow/image.tcl > $(LAYOUT_DIR)/image.log 2>&1

check: $(LAYOUT_DIR)/2_place.def
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/2_place.def flow/settings.tcl

early: $(LAYOUT_DIR)/2_place.def
	signoff run -j $(THREADS) signoff/$(TOP).toml --early $(LAYOUT_DIR)/2_place.def

layout: place timing image check

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# SIM_FILES is a file list for the bench, SIM_TOP its top and PLUSARGS a run
SIM_FILES  ?= tb/$(TOP)_tb.f
SIM_TOP    ?= $(TOP)_tb
PLUSARGS   ?=

sim:
	$(SIMULATOR) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SEED) $(PLUSARGS)

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the build's real folder with its inputs one level down
EQUIV_DIR  = $(realpath $(SYNTH_DIR))/equiv

equiv: $(SYNTH_DIR)/synth.v
	rm -rf $(SYNTH_DIR)/equiv && mkdir -p $(SYNTH_DIR)/equiv/in
	$(SYNTHESIS) ref --top $(TOP) -I rtl $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  -o $(SYNTH_DIR)/equiv/in/ref.v $(RTL_FILES) > $(SYNTH_DIR)/equiv/ref.log 2>&1
	cp $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/equiv/in/net.v
	cp -r $(SYNTH_DIR)/hints $(SYNTH_DIR)/equiv/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(shell echo $(SLOW_LIBS) $(MACRO_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'hclk']" \
	  "control_rule: off" \
	  "hints: ['in/hints']" \
	  "report_json: 'report.json'" \
	  "log_file: 'equiv.log'" > $(SYNTH_DIR)/equiv/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml

# ----------------------------------------------------------------------------
# Faults that the layout flow must stop at
# ----------------------------------------------------------------------------

# Each case runs the floorplan on a changed copy of the settings or the
# constraints and must fail, and the check script must fail on its cases.
FAULT_BUILD = $(LAYOUT_DIR)/faults

flow-faults: $(SYNTH_DIR)/synth.v $(LAYOUT_DIR)/2_place.def
	mkdir -p $(FAULT_BUILD)
	for case in unmatched_name unconstrained_endpoint; do \
	  if VLS_BUILD=$(FAULT_BUILD) VLS_NETLIST=$(SYNTH_DIR)/synth.v VLS_SDC=tests/cases/$$case.sdc $(LAYOUT) \
	    -log $(FAULT_BUILD)/$$case.log flow/floorplan.tcl > /dev/null 2>&1; then \
	    echo "$$case: passed, but should fail"; exit 1; fi; \
	  echo "$$case: fails as it should: $$(grep -m1 '^Error' $(FAULT_BUILD)/$$case.log)"; \
	done
	for case in macro_overlap supply_open; do \
	  if VLS_BUILD=$(FAULT_BUILD) VLS_NETLIST=$(SYNTH_DIR)/synth.v VLS_SETTINGS=tests/cases/settings_$$case.tcl $(LAYOUT) \
	    -log $(FAULT_BUILD)/$$case.log flow/floorplan.tcl > /dev/null 2>&1; then \
	    echo "$$case: passed, but should fail"; exit 1; fi; \
	  echo "$$case: fails as it should: $$(grep -m1 -A1 '^Error\|ERROR' $(FAULT_BUILD)/$$case.log | tr '\n' ' ')"; \
	done
	if python3 scripts/check_floorplan.py tests/cases/macro_in_notch.def flow/settings.tcl \
	  --only macros,keepout > $(FAULT_BUILD)/check_case.log; then \
	  echo "macro_in_notch: passed, but should fail"; exit 1; fi
	echo "macro_in_notch: fails as it should: $$(grep -c '^FAIL' $(FAULT_BUILD)/check_case.log) faults"
	if python3 scripts/check_floorplan.py $(LAYOUT_DIR)/2_place.def tests/cases/settings_signal_m9.tcl \
	  > $(FAULT_BUILD)/check_settings.log; then \
	  echo "signal_m9: passed, but should fail"; exit 1; fi
	echo "signal_m9: fails as it should: $$(grep -m1 '^FAIL' $(FAULT_BUILD)/check_settings.log)"
