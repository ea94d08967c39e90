include tools/tools.mk
include scripts/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PNR_DIR := build/pnr
SDC := constraints/func.sdc

export FLOW_RESULTS := $(abspath $(PNR_DIR))
export FLOW_NETLIST := $(abspath $(SYNTH_NETLIST))
export FLOW_SDC := $(abspath $(SDC))
export FLOW_THREADS := 8

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SDC) flow/settings.tcl flow/floorplan.tcl flow/scan_replace.tcl \
  flow/macros.tcl flow/pdn.tcl flow/regions.tcl flow/pins.tcl
PLACE_INPUTS := $(PNR_DIR)/1_floorplan.odb $(SDC) flow/settings.tcl flow/macros.tcl flow/place.tcl \
  flow/scan_stitch.tcl

.PHONY: ci-flow floorplan place picture check-floorplan check-floorplan-cases signoff-early FORCE

ci-flow: $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v

floorplan: $(PNR_DIR)/1_floorplan.odb

place: $(PNR_DIR)/2_place.odb

# CONTENT STAMPS
# A stage reruns when the checksum list of its inputs changes, whatever their dates.
$(PNR_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/1_floorplan.sha: STAGE_INPUTS = $(FLOORPLAN_INPUTS)
$(PNR_DIR)/1_floorplan.sha: $(FLOORPLAN_INPUTS)
$(PNR_DIR)/2_place.sha: STAGE_INPUTS = $(PLACE_INPUTS)
$(PNR_DIR)/2_place.sha: $(PLACE_INPUTS)

# STAGES
$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_DIR)/1_floorplan.sha
	rm -f $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/2_place.sha
	rm -f $(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/scan_chains.txt
	$(PNR) flow/place.tcl 2>&1 | tee $(PNR_DIR)/2_place.log

# PICTURE
picture: doc/images/placed.png

doc/images/placed.png: $(PNR_DIR)/2_place.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(PNR_DIR)/picture.log
	@test -s $@

# FLOORPLAN CHECK
CHECK_DEF ?= $(PNR_DIR)/2_place.def

check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(abspath $(CHECK_DEF)) $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/check_floorplan.log

# Each bad case must make the check fail, and for its own reason (after the colon).
CASES := pin_on_wrong_edge:wrong_edge table_unmirrored:orientation

check-floorplan-cases: $(PNR_DIR)/2_place.def
	@mkdir -p $(PNR_DIR)/cases
	@for pair in $(CASES); do \
	  case=$${pair%%:*}; reason=$${pair#*:}; reason=$${reason//_/ }; \
	  CASE_IN=$(abspath $<) CASE_OUT=$(abspath $(PNR_DIR))/cases/$$case.def \
	    $(PNR) tests/cases/$$case.tcl > $(PNR_DIR)/cases/$$case.make.log 2>&1 \
	    || { echo "$$case: no bad input made"; exit 1; }; \
	  if CHECK_DEF=$(abspath $(PNR_DIR))/cases/$$case.def $(PNR) scripts/check_floorplan.tcl \
	      > $(PNR_DIR)/cases/$$case.log 2>&1; then echo "$$case: the check passed a bad input"; exit 1; fi; \
	  grep -q -- "$$reason" $(PNR_DIR)/cases/$$case.log || { echo "$$case: failed, but not for '$$reason'"; exit 1; }; \
	  echo "$$case: rejected ($$reason)"; \
	done

# EARLY SIGN-OFF
signoff-early: $(PNR_DIR)/2_place.def
	@test -f signoff/gavdos_lin.toml || { echo "signoff/gavdos_lin.toml is missing"; exit 1; }
	signoff run signoff/gavdos_lin.toml --early $(PNR_DIR)/2_place.def --out build/signoff_early

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the summary line counts them.
CI_STEPS := ci-signoff ci-flow ci-eqcheck signoff-early check-floorplan check-floorplan-cases scan-shift \
  scan-shift-case four-state four-state-case
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants

.PHONY: ci ci-signoff ci-eqcheck

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	test -z "$$failures" || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/gavdos_lin.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff_ci

ci-eqcheck: $(PNR_DIR)/2_place.v
	$(MAKE) --no-print-directory eqcheck NETLIST=$(PNR_DIR)/2_place.v
