# ============================================================================
# tools.mk : tool commands for synthesis, layout, simulation and equivalence
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
# The scripts and the layout tools read it from the environment
export FLOW_HOME
SYNTH_DIR  ?= build/synth
LAYOUT_DIR ?= build/layout
TOP        ?= vls
SEED       ?= 1

# RTL as the design file lists it, else the packages first
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
                2>/dev/null || echo rtl/vls_pkg.sv $(filter-out rtl/vls_pkg.sv,$(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

# Pinned for CI, where each step gained 7% at most from 8 threads
THREADS    := 4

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
SHRINK      := convert -resize 700x -colors 64
LAYOUT_ENV  := VLS_BUILD=$(LAYOUT_DIR) VLS_NETLIST=$(SYNTH_DIR)/synth.v
comma       := ,

.PHONY: synth floorplan place timing image check layout cts groute route eco final sim equiv equiv-synth flow-faults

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

# Scripts and settings of the stages up to placement
EARLY_TCL  := $(addprefix flow/,settings.tcl kit.tcl checks.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl \
                scan.tcl place.tcl timing.tcl image.tcl)

$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_DIR)/synth.v $(EARLY_TCL) \
                               $(wildcard constraints/*.sdc)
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

layout: place timing image check

# ----------------------------------------------------------------------------
# Clock trees and global routes
# ----------------------------------------------------------------------------

# $(call stage_timing,STAGE): setup at the slow corner and hold at the fast
# one, in every mode
define stage_timing
for mode in $(MODES); do \
  $(LAYOUT_ENV) VLS_STAGE=$(1) VLS_MODE=$$mode $(LAYOUT) -log $(LAYOUT_DIR)/$(1)_$$mode.log \
    flow/stage_timing.tcl > /dev/null || exit 1; \
  echo "$(1) $$mode: $$(grep 'worst slack' $(LAYOUT_DIR)/reports/$(1)_$$mode.txt | tr '\n' ' ')"; \
done
endef

# $(call final_timing,STAGE): the final database on a second extraction in
# openroad (flow/extract.tcl), as sign-off extracts it, then each mode and
# corner in a session of its own, the six side by side. func and mbist are
# timed in openroad from the DEF (3.5 GB and 5.5 minutes a session), since
# laypnr's timer picks other registers for the port budgets to count from;
# shift stays in laypnr, since OpenSTA passes no edge through a clock gate
# whose test enable is held at 1. A failed session removes the database.
TIMING         := openroad -exit -no_splash -threads 2
DEF_TIMED_MODES := func mbist

define final_timing
$(LAYOUT_ENV) $(TIMING) flow/extract.tcl > $(LAYOUT_DIR)/extract.log 2>&1 \
  || { tail -3 $(LAYOUT_DIR)/extract.log; rm -f $(LAYOUT_DIR)/$(1).odb; exit 1; }
pids=""; \
for mode in $(MODES); do \
  for corner in slow fast; do \
    log=$(LAYOUT_DIR)/$(1)_$${mode}_$$corner.log; \
    if echo " $(DEF_TIMED_MODES) " | grep -q " $$mode "; then \
      $(LAYOUT_ENV) VLS_FROM_DEF=1 VLS_STAGE=$(1) VLS_MODE=$$mode VLS_CORNER=$$corner $(TIMING) \
        flow/stage_timing.tcl > $$log 2>&1 & \
    else \
      $(LAYOUT_ENV) VLS_STAGE=$(1) VLS_MODE=$$mode VLS_CORNER=$$corner $(LAYOUT) -log $$log \
        flow/stage_timing.tcl > /dev/null & \
    fi; \
    pids="$$pids $$!"; \
  done; \
done; \
failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
[ $$failed = 0 ] || { grep -h -m1 '^Error' $(LAYOUT_DIR)/$(1)_*_*.log; rm -f $(LAYOUT_DIR)/$(1).odb; exit 1; }; \
for mode in $(MODES); do \
  echo "$(1) $$mode: $$(grep -h 'worst slack' $(LAYOUT_DIR)/reports/$(1)_$${mode}_slow.txt \
    $(LAYOUT_DIR)/reports/$(1)_$${mode}_fast.txt | tr '\n' ' ')"; \
done
endef

cts: $(LAYOUT_DIR)/3_cts.odb

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/2_place.def flow/cts.tcl flow/scan_leaf.tcl flow/clocks.tcl flow/stage_timing.tcl
	$(LAYOUT_ENV) $(LAYOUT) -log $(LAYOUT_DIR)/cts.log flow/cts.tcl > /dev/null || { rm -f $@; exit 1; }
	$(call stage_timing,3_cts)
	$(LAYOUT_ENV) VLS_STAGE=3_cts $(PICTURE) flow/image.tcl > $(LAYOUT_DIR)/image_cts.log 2>&1
	$(SHRINK) $(LAYOUT_DIR)/reports/3_cts.png $(LAYOUT_DIR)/reports/3_cts_small.png

groute: $(LAYOUT_DIR)/4_groute.odb

$(LAYOUT_DIR)/4_groute.odb: $(LAYOUT_DIR)/3_cts.odb flow/groute.tcl
	$(LAYOUT_ENV) $(LAYOUT) -log $(LAYOUT_DIR)/groute.log flow/groute.tcl > /dev/null || { rm -f $@; exit 1; }
	$(call stage_timing,4_groute)
	$(LAYOUT_ENV) VLS_STAGE=4_groute $(PICTURE) flow/image.tcl > $(LAYOUT_DIR)/image_groute.log 2>&1
	$(SHRINK) $(LAYOUT_DIR)/reports/4_groute.png $(LAYOUT_DIR)/reports/4_groute_small.png

# ----------------------------------------------------------------------------
# Detailed routes, fill and the final database
# ----------------------------------------------------------------------------

# The router gains from more threads than the other steps, and keeps a
# pinned count so that its result repeats
ROUTE_THREADS := 8
LAYOUT_ROUTE  := laypnr -exit -threads $(ROUTE_THREADS)

route: $(LAYOUT_DIR)/5_route.odb

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/4_groute.odb flow/route.tcl flow/routes.tcl
	$(LAYOUT_ENV) $(LAYOUT_ROUTE) -log $(LAYOUT_DIR)/route.log flow/route.tcl > /dev/null
	grep 'Routes:' $(LAYOUT_DIR)/route.log

eco: $(LAYOUT_DIR)/5_eco.odb

$(LAYOUT_DIR)/5_eco.odb: $(LAYOUT_DIR)/5_route.odb flow/eco.tcl flow/routes.tcl
	$(LAYOUT_ENV) $(LAYOUT_ROUTE) -log $(LAYOUT_DIR)/eco.log flow/eco.tcl > /dev/null
	grep -E 'ECO:|Routes:' $(LAYOUT_DIR)/eco.log

final: $(LAYOUT_DIR)/6_final.odb

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/5_eco.odb flow/final.tcl flow/extract.tcl flow/stage_timing.tcl
	$(LAYOUT_ENV) $(LAYOUT) -log $(LAYOUT_DIR)/final.log flow/final.tcl > /dev/null || { rm -f $@; exit 1; }
	$(call final_timing,6_final)
	$(LAYOUT_ENV) VLS_STAGE=final $(PICTURE) flow/image.tcl > $(LAYOUT_DIR)/image_final.log 2>&1
	$(SHRINK) $(LAYOUT_DIR)/reports/final.png $(LAYOUT_DIR)/reports/final_small.png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views come from the final DEF and the final stage's second extraction
# (final_openroad.spef), timed in openroad, the timer and the extraction that
# sign-off runs. Each mode's SDC is resolved with every corner loaded, and
# each corner's timing model is written in a session of its own. The PDK's
# extraction rules hold one model, so every corner's SPEF is that extraction.
HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := SS FF TT
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_RUN      = $(LAYOUT_ENV) VLS_HANDOFF=$(HANDOFF_DIR) VLS_VIEWS=$(VIEWS) VLS_SIGNOFF=$(HANDOFF_SIGNOFF) $(TIMING)
HANDOFF_CHECK    = python3 scripts/check_handoff.py --def $(LAYOUT_DIR)/final.def
# The model's slack on named port paths is held to a whole sign-off run's
HANDOFF_AGREE_CORNERS := SS FF
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)

.PHONY: handoff

# $(call handoff_fault,CASE,CHECK,MESSAGE)
define handoff_fault
@if $(2) > $(HANDOFF_WORK)/$(1).log; then echo "$(1): passed, but should fail"; exit 1; fi
@grep -q -E '$(3)' $(HANDOFF_WORK)/$(1).log \
  || { echo "$(1): failed on another fault"; tail -3 $(HANDOFF_WORK)/$(1).log; exit 1; }
@echo "$(1): fails as it should: $$(grep -m1 '^FAIL' $(HANDOFF_WORK)/$(1).log)"
endef

handoff: views $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/final.gds flow/handoff.tcl flow/handoff_sdc.tcl
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	pids=""; for mode in $(MODES); do \
	  VLS_MODE=$$mode $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed = 0 ] || { tail -n 3 $(HANDOFF_WORK)/sdc_*.log; exit 1; }
	pids=""; for corner in $(HANDOFF_CORNERS); do \
	  VLS_CORNER=$$corner $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/model_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed = 0 ] || { tail -n 3 $(HANDOFF_WORK)/model_*.log; exit 1; }
	pids=""; for corner in $(HANDOFF_AGREE_CORNERS); do \
	  VLS_CORNER=$$corner $(HANDOFF_RUN) flow/handoff_agree.tcl > $(HANDOFF_WORK)/agree_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed = 0 ] || { tail -n 3 $(HANDOFF_WORK)/agree_*.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(LAYOUT_DIR)/final_openroad.spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; \
	done
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	$(HANDOFF_CHECK) $(HANDOFF_DIR) --gds $(LAYOUT_DIR)/final.gds --spef $(LAYOUT_DIR)/final_openroad.spef \
	  --signoff $(HANDOFF_SIGNOFF) > $(HANDOFF_WORK)/check.log; \
	  status=$$?; cat $(HANDOFF_WORK)/check.log; [ $$status -le 1 ] || exit $$status
	mkdir -p $(HANDOFF_WORK)/faults/work
	cp $(HANDOFF_WORK)/agree_FF.tsv $(HANDOFF_WORK)/faults/work
	for corner in $(HANDOFF_CORNERS); do ln -sf ../../$(TOP)_$$corner.spef $(HANDOFF_WORK)/faults; done
	sed -f tests/cases/handoff_agree_shifted.sed $(HANDOFF_WORK)/agree_SS.tsv > $(HANDOFF_WORK)/faults/work/agree_SS.tsv
	$(call handoff_fault,handoff_agree_shifted,\
	  $(HANDOFF_CHECK) $(HANDOFF_WORK)/faults --signoff $(HANDOFF_SIGNOFF) --only agree,^FAIL  agree SS setup .* more than)
	$(call handoff_fault,handoff_spef_of_router,\
	  $(HANDOFF_CHECK) $(HANDOFF_DIR) --gds $(LAYOUT_DIR)/final.gds --spef $(LAYOUT_DIR)/final.spef --only files,^FAIL  .*_SS.spef differs)
	mkdir -p $(HANDOFF_WORK)/faults/sdc
	sed -f tests/cases/handoff_obstruction_in_notch.sed $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_WORK)/faults/notch.lef
	cp $(HANDOFF_DIR)/sdc/*.sdc $(HANDOFF_WORK)/faults/sdc
	sed -f tests/cases/handoff_sdc_unresolved.sed $(HANDOFF_DIR)/sdc/$(TOP)_func.sdc > $(HANDOFF_WORK)/faults/sdc/$(TOP)_func.sdc
	$(call handoff_fault,handoff_obstruction_in_notch,\
	  $(HANDOFF_CHECK) $(HANDOFF_DIR) --lef $(HANDOFF_WORK)/faults/notch.lef --only lef,^FAIL  M5 .* enters the notch)
	$(call handoff_fault,handoff_sdc_unresolved,\
	  $(HANDOFF_CHECK) $(HANDOFF_WORK)/faults --only sdc,^FAIL  SDC func: .*unresolved .clk_period)
	@tail -n 1 $(HANDOFF_WORK)/check.log | grep -q ' 0 failed$$' \
	  || { echo "handoff: the views are built, and their read-back check failed:"; grep '^FAIL' $(HANDOFF_WORK)/check.log; exit 1; }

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
# Equivalence with the RTL
# ----------------------------------------------------------------------------

# CI proves the placed netlist, and equiv-synth the synthesized one. Both hold
# scan_en and scan_mode at 0 and take the scan outputs off, since only the
# stitched chains drive them, and the tap cells have no function. Without the
# synthesis hints the placed netlist finds no answer in the budget.
EQUIV_WALL := 540
EQUIV_LIBS := $(shell echo $(SLOW_LIBS) $(MACRO_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")

# $(call prove,NETLIST,FOLDER). The checker refuses paths through links and
# inputs in its own folder, so it runs in the real folder with its inputs one
# level down.
define prove
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTHESIS) ref --top $(TOP) -I rtl $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
  --remove-port scan_out -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
sed -e '/^module /,/);/s/\([(, ]\)scan_out, */\1/' \
  -e 's/^\( *\)output \(\[[0-9:]*\] *\)\{0,1\}scan_out;/\1wire \2scan_out;/' $(1) > $(2)/in/net.v
if grep -q -E '^ *(output [^;]*)?scan_out[,;)]|[(, ]scan_out[,)]' $(2)/in/net.v; then \
  echo "scan_out is still a port of $(2)/in/net.v"; exit 1; fi
cp -r $(SYNTH_DIR)/hints $(2)/in/hints
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(EQUIV_LIBS)]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk', 'hclk']" \
  "control_rule: off" \
  "constants: {scan_en: 0, scan_mode: 0}" \
  "ignored_cells: ['TAPCELL_ASAP7_75t_R']" \
  "hints: ['in/hints']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_WALL)" \
  "report_json: 'report.json'" \
  "log_file: 'equiv.log'" > $(2)/job.yaml
cd "$$(realpath $(2))" && $(EQUIVALENCE) --config job.yaml
endef

equiv: $(LAYOUT_DIR)/2_place.def
	$(call prove,$(LAYOUT_DIR)/2_place.v,$(LAYOUT_DIR)/equiv)

equiv-synth: $(SYNTH_DIR)/synth.v
	$(call prove,$(SYNTH_DIR)/synth.v,$(SYNTH_DIR)/equiv)

# ----------------------------------------------------------------------------
# Faults that the layout flow must stop at
# ----------------------------------------------------------------------------

# Each case runs the floorplan from the synthesized netlist on a changed copy
# of the settings or the constraints. It must stop with its own message, at
# the check that follows the step concerned.
FAULT_BUILD = $(LAYOUT_DIR)/faults
FAULT_RUN   = VLS_BUILD=$(FAULT_BUILD) VLS_NETLIST=$(SYNTH_DIR)/synth.v $(LAYOUT)

# $(call floorplan_fault,CASE,VARIABLE=FILE,MESSAGE)
define floorplan_fault
@if $(2) $(FAULT_RUN) -log $(FAULT_BUILD)/$(1).log flow/floorplan.tcl > /dev/null 2>&1; then \
  echo "$(1): passed, but should fail"; exit 1; fi
@if ! grep -q -E '$(3)' $(FAULT_BUILD)/$(1).log; then \
  echo "$(1): failed on another fault"; tail -5 $(FAULT_BUILD)/$(1).log; exit 1; fi
@echo "$(1): fails as it should: $$(grep -m1 -E '$(3)' $(FAULT_BUILD)/$(1).log)"
endef

# $(call check_fault,CASE,DEF,SETTINGS,GROUPS)
define check_fault
@if python3 scripts/check_floorplan.py $(2) $(3) --only $(4) > $(FAULT_BUILD)/$(1).log; then \
  echo "$(1): passed, but should fail"; exit 1; fi
@echo "$(1): fails as it should: $$(grep -m1 '^FAIL' $(FAULT_BUILD)/$(1).log)"
endef

# The layer case changes the settings alone, so the small DEF serves for it
flow-faults: $(SYNTH_DIR)/synth.v
	rm -rf $(FAULT_BUILD) && mkdir -p $(FAULT_BUILD)
	$(call floorplan_fault,unmatched_name,VLS_SDC=tests/cases/unmatched_name.sdc,match nothing)
	$(call floorplan_fault,unconstrained_endpoint,VLS_SDC=tests/cases/unconstrained_endpoint.sdc,unconstrained endpoint)
	$(call floorplan_fault,macro_overlap,VLS_SETTINGS=tests/cases/settings_macro_overlap.tcl,(ERROR|Error).*overlap)
	$(call floorplan_fault,supply_open,VLS_SETTINGS=tests/cases/settings_supply_open.tcl,Error.*supply pin .* is not connected)
	$(call check_fault,macro_in_notch,tests/cases/macro_in_notch.def,flow/settings.tcl,macros$(comma)keepout)
	$(call check_fault,signal_m9,tests/cases/macro_in_notch.def,tests/cases/settings_signal_m9.tcl,layers)
