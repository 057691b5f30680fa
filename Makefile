# ============================================================================
# Makefile : build, test and sign-off targets of the vls block
# ============================================================================

TOP    ?= vls
CONFIG := signoff/$(TOP).toml
VIEWS  := build/views

include tools/tools.mk

.PHONY: all views bench model ci ci-signoff ci-flow early checks signoff clean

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

CI_STEPS := signoff-lock-design-bench-coverage-mutants synth place timing check flow-faults equiv early

ci: ci-signoff ci-flow
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-signoff: views
	signoff run -j 8 $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-flow: synth place timing check flow-faults equiv early

# Constraints and taps on the placed design; the exit code is the verdict
early: views $(LAYOUT_DIR)/2_place.def
	signoff run -j 8 $(CONFIG) --early $(LAYOUT_DIR)/2_place.def

# ----------------------------------------------------------------------------
# Project checks on the synthesized netlist
# ----------------------------------------------------------------------------

checks: $(SYNTH_DIR)/synth.v
	python3 scripts/check_gating.py $(SYNTH_DIR)/synth.v
	python3 scripts/check_vt.py $(SYNTH_DIR)/synth.v
	tools/xcheck.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff: views layout
	signoff run $(CONFIG)

clean:
	rm -rf build/synth build/layout build/signoff build/views
