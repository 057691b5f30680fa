# ============================================================================
# Makefile : build, test and sign-off targets of the vls block
# ============================================================================

TOP    ?= vls
CONFIG := signoff/$(TOP).toml
VIEWS  := build/views

include tools/tools.mk

.PHONY: all views bench model ci ci-signoff ci-flow early early-final checks signoff clean

all: layout

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Run-time power views of the SRAM macros, with the specification's power
views:
	python3 scripts/make_power_views.py $(VIEWS)
	python3 scripts/make_power_views.py --check $(VIEWS)

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Each bench run in the four-state simulator, as design.json lists them
RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", "@") for r in json.load(open("design.json"))["bench"]["plusargs"]))')

bench:
	for run in $(RUNS); do \
	  $(MAKE) --no-print-directory sim PLUSARGS="$$(echo $$run | tr @ ' ')" | tail -1 | grep -q '^BENCH PASS' \
	    && echo "$$run: pass" || { echo "$$run: FAIL"; exit 1; }; \
	done

# Protocol models, outside continuous integration
model:
	sh model/run_models.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS := ci-signoff idle-gates idle-gates-fault synth place timing check flow-faults gate-faults gds-fault equiv early

# Each step runs in turn, and a step that fails stops the rest, which count
# as not run. The line at the end counts the steps as they ended.
ci:
	@passed=""; failed=""; skipped=""; \
	for step in $(CI_STEPS); do \
	  if [ -n "$$failed" ]; then skipped="$$skipped $$step"; continue; fi; \
	  if $(MAKE) --no-print-directory $$step; then passed="$$passed $$step"; else failed="$$step"; fi; \
	done; \
	echo "ci: passed:$${passed:- none}; failed: $${failed:-none}; not run:$${skipped:- none}"; \
	[ -z "$$failed" ]

ci-signoff: views
	signoff run -j 8 $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-flow: synth place timing check flow-faults gate-faults gds-fault equiv early

# Constraints and taps on the placed design; the exit code is the verdict
early: views $(LAYOUT_DIR)/2_place.def
	signoff run -j 8 $(CONFIG) --early $(LAYOUT_DIR)/2_place.def

# The same on the routed netlist. It stands in for the whole run's timing
# audit, which cannot finish on the routed block (signoff/pending)
early-final: views $(LAYOUT_DIR)/6_final.odb
	signoff run -j 4 $(CONFIG) --early $(LAYOUT_DIR)/final.def --out build/signoff/early-final

# ----------------------------------------------------------------------------
# Project checks on the synthesized netlist
# ----------------------------------------------------------------------------

checks: $(SYNTH_DIR)/synth.v
	python3 scripts/check_gating.py $(SYNTH_DIR)/synth.v
	python3 scripts/check_vt.py $(SYNTH_DIR)/synth.v
	tools/xcheck.sh

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

.PHONY: gds gds-fault

gds: $(LAYOUT_DIR)/final.gds

# The final stage writes the DEF beside its database
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/6_final.odb scripts/stream_gds.py
	python3 scripts/stream_gds.py $(LAYOUT_DIR)/final.def $@ > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	grep -E '^(Black boxes|Wrote)' $(LAYOUT_DIR)/gds.log

# A DEF that places a cell with no layout must stop the stream
GDS_FAULT := build/gds-fault

gds-fault:
	rm -rf $(GDS_FAULT) && mkdir -p $(GDS_FAULT)
	@if python3 scripts/stream_gds.py tests/cases/gds_cell_without_layout.def $(GDS_FAULT)/out.gds \
	    > $(GDS_FAULT)/out.log 2>&1; then \
	  echo "gds_cell_without_layout: passed, but should fail"; exit 1; fi
	@grep -q '^FAIL cell' $(GDS_FAULT)/out.log \
	  || { echo "gds_cell_without_layout: failed on another fault"; tail -3 $(GDS_FAULT)/out.log; exit 1; }
	@echo "gds_cell_without_layout: fails as it should: $$(grep -m1 '^FAIL' $(GDS_FAULT)/out.log)"

# ----------------------------------------------------------------------------
# Gate-level scan shift and March C-
# ----------------------------------------------------------------------------

# The routed netlist by default, with the chains as the tree leaves cut them
NETLIST     ?= $(LAYOUT_DIR)/final.v
SCAN_REPORT ?= $(LAYOUT_DIR)/reports/scan_chains_leaf.txt

.PHONY: scan-sim mbist-gate gate-faults

scan-sim:
	SCAN_REPORT=$(SCAN_REPORT) tools/gatesim.sh $(NETLIST) scan

mbist-gate:
	tools/gatesim.sh $(NETLIST) mbist
	tools/gatesim.sh $(NETLIST) mbist-fault

# Each case runs on a changed copy of the placed netlist, or with changed
# cell models, and must end with exit 1
GATE_FAULTS := build/gatesim/faults
PLACED      := $(LAYOUT_DIR)/2_place.v
PLACED_SCAN := SCAN_REPORT=$(LAYOUT_DIR)/reports/scan_chains.txt

# $(call gate_fault,CASE,COMMAND)
define gate_fault
@status=0; $(2) > $(GATE_FAULTS)/$(1).log 2>&1 || status=$$?; \
  if [ $$status -ne 1 ]; then echo "$(1): exit $$status, want 1"; tail -5 $(GATE_FAULTS)/$(1).log; exit 1; fi; \
  echo "$(1): fails as it should: $$(tail -1 $(GATE_FAULTS)/$(1).log)"
endef

gate-faults: $(LAYOUT_DIR)/2_place.def
	rm -rf $(GATE_FAULTS) && mkdir -p $(GATE_FAULTS)
	sed -f tests/cases/scan_cut_link.sed $(PLACED) > $(GATE_FAULTS)/scan_cut_link.v
	python3 tests/cases/scan_swap_links.py $(PLACED) $(GATE_FAULTS)/scan_swap_links.v
	sed -f tests/cases/mbist_swapped_read_bits.sed $(PLACED) > $(GATE_FAULTS)/mbist_swapped_read_bits.v
	sed -f tests/cases/mbist_renamed_macro.sed $(PLACED) > $(GATE_FAULTS)/mbist_renamed_macro.v
	$(call gate_fault,scan_cut_link,$(PLACED_SCAN) tools/gatesim.sh $(GATE_FAULTS)/scan_cut_link.v scan)
	$(call gate_fault,scan_swap_links,$(PLACED_SCAN) tools/gatesim.sh $(GATE_FAULTS)/scan_swap_links.v scan)
	$(call gate_fault,icg_without_se,$(PLACED_SCAN) tools/gatesim.sh --cell-sed tests/cases/icg_without_se.sed \
	  $(PLACED) scan)
	$(call gate_fault,mbist_swapped_read_bits,tools/gatesim.sh $(GATE_FAULTS)/mbist_swapped_read_bits.v mbist)
	$(call gate_fault,mbist_renamed_macro,tools/gatesim.sh $(GATE_FAULTS)/mbist_renamed_macro.v mbist-fault)

# ----------------------------------------------------------------------------
# Clock gates at idle
# ----------------------------------------------------------------------------

# The bench's idle run on the RTL, with an edge counter bound to every clock
# gate. The fault case runs a copy of the RTL whose unit gate has SE tied
# high, and must fail on that gate alone.
IDLE_GATES := build/idle_gates
IDLE_FAULT := $(IDLE_GATES)/fault

.PHONY: idle-gates idle-gates-fault

idle-gates:
	python3 scripts/check_idle_gates.py --out $(IDLE_GATES)/design

idle-gates-fault:
	rm -rf $(IDLE_FAULT) && mkdir -p $(IDLE_FAULT)
	sed -f tests/cases/idle_gate_held_open.sed rtl/vls_tracker.sv > $(IDLE_FAULT)/vls_tracker.sv
	@if cmp -s rtl/vls_tracker.sv $(IDLE_FAULT)/vls_tracker.sv; then \
	  echo "idle_gate_held_open: the edit changed nothing"; exit 1; fi
	@status=0; python3 scripts/check_idle_gates.py --replace $(IDLE_FAULT)/vls_tracker.sv --out $(IDLE_FAULT)/run \
	    > $(IDLE_FAULT)/check.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "idle_gate_held_open: exit $$status, want 1"; tail -3 $(IDLE_FAULT)/check.log; exit 1; fi; \
	  if ! grep -q '^FAIL  u_tracker\.u_gate_unit: ' $(IDLE_FAULT)/check.log \
	      || ! grep -q '^FIGURE idle_open_gates 1$$' $(IDLE_FAULT)/check.log; then \
	    echo "idle_gate_held_open: failed on another fault"; cat $(IDLE_FAULT)/check.log; exit 1; fi; \
	  echo "idle_gate_held_open: fails as it should: $$(grep -m1 '^FAIL' $(IDLE_FAULT)/check.log)"

# ----------------------------------------------------------------------------
# Power at three loads, IR drop at 1.25 times full load, port-register clocks
# ----------------------------------------------------------------------------

# The routed layout and its netlist unless given. ir reads power's full-load
# activity, so power runs first.
DB    ?= $(LAYOUT_DIR)/final.def
SPEF  ?= $(LAYOUT_DIR)/final.spef
POWER := build/power
layout_inputs = --def $(DB) $(if $(SPEF),--spef $(SPEF))

.PHONY: power ir port-skew power-breakdown own-checks

power: views
	python3 scripts/power_loads.py $(layout_inputs) --netlist $(NETLIST) --out $(POWER)

ir: views
	python3 scripts/bump_array.py --def $(DB) --check signoff/vls.toml
	python3 scripts/ir_drop.py $(layout_inputs) --power $(POWER) --out $(POWER)/ir

port-skew: views
	python3 scripts/port_skew.py $(layout_inputs) --out $(POWER)/port_skew

# Power of each unit and kind, and register loads per line, on any layout.
# An empty NETLIST writes the netlist from the layout, and an empty SPEF
# estimates the wires from the placement, for example
#   make power-breakdown DB=build/layout/3_cts.def SPEF= NETLIST= BREAKDOWN_OUT=build/power_cts
BREAKDOWN_OUT ?= build/power_breakdown

power-breakdown: views
	python3 scripts/power_breakdown.py $(layout_inputs) $(if $(NETLIST),--netlist $(NETLIST)) --out $(BREAKDOWN_OUT)

# The project's own checks, all but the idle gates on the routed design. Each
# runs, and the list of those that missed or could not run ends the target.
OWN_CHECKS := idle-gates idle-gates-fault scan-sim mbist-gate power ir port-skew early-final
OWN_NETLIST_CHECKS := \
  "python3 scripts/check_gating.py $(NETLIST)" \
  "python3 scripts/check_vt.py $(NETLIST)" \
  "tools/xcheck.sh $(NETLIST)" \
  "python3 scripts/check_floorplan.py $(LAYOUT_DIR)/final.def flow/settings.tcl"

own-checks: views
	@missed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || missed="$$missed $$check"; \
	done; \
	for command in $(OWN_NETLIST_CHECKS); do \
	  $$command || missed="$$missed [$$command]"; \
	done; \
	if [ -n "$$missed" ]; then echo "own checks missed or could not run:$$missed"; exit 1; fi; \
	echo "own checks: all met"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run on the routed layout, with the project's own checks
# beside it, so that the target ends when the sign-off run's timing audit
# ends. The own checks write to build/own-checks.log, whose last line is
# printed at the end; the run writes its figures to runs/signoff.csv. The
# target fails if either fails.
OWN_CHECKS_LOG := build/own-checks.log

signoff: views final gds
	@$(MAKE) --no-print-directory own-checks > $(OWN_CHECKS_LOG) 2>&1 & checks=$$!; \
	signoff run -j 8 --record $(CONFIG); run=$$?; \
	wait $$checks; own=$$?; \
	echo "own checks ($(OWN_CHECKS_LOG)): $$(tail -1 $(OWN_CHECKS_LOG))"; \
	[ $$run = 0 ] && [ $$own = 0 ]

clean:
	rm -rf build/synth build/layout build/signoff build/views
