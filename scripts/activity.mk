# GATE ACTIVITY
# Release 2.0's RTL is read from git at ACTIVITY_RELEASE, and its LMS unit is given this release's handling of a
# swap by ACTIVITY_RELEASE_PATCH, so that both runs stay cycle for cycle equal at the ports. Each row of
# scripts/gate_groups.csv names a gate, its register group and the group's load condition in that RTL, written in
# its names relative to the unit.
ACTIVITY_DIR ?= $(VARIANT_DIR)/gate_activity
ACTIVITY_REFERENCE_TABLE := scripts/gate_groups.csv
ACTIVITY_RELEASE := d1cd8e8
ACTIVITY_RELEASE_PATCH := tests/cases/release_2_0_lms_swap.patch
# Release 2.0's run is kept in tests/cases, so that the check needs no git history. make gate-activity-reference
# writes it again, and make gate-activity-reference-check, in make signoff, compares it with a run from git.
ACTIVITY_REFERENCE := tests/cases/gate_activity_release_2_0
ACTIVITY_BENCH := tb/gavdos_lin_model.sv tb/gavdos_lin_tb.sv
ACTIVITY_PLUSARGS := +test=workload +period_ns=5.882

# The derivative with one residual table holds its gates to groups of release 2.0's run. A gate of its residual
# table may be enabled at most as often as its groups load together, and only in a cycle that follows one of their
# loads by no more than the row's shift. The shift is 3 cycles for the read register and the address and p cycles
# for phase p's holding register, because the interpolator and the LMS apply read phase p's word p cycles after
# release 2.0 read all four tables. Writes keep their cycles.
ACTIVITY_TABLE_single := scripts/gate_groups_170m.csv
ACTIVITY_TABLE := $(or $(ACTIVITY_TABLE_$(VARIANT)),$(ACTIVITY_REFERENCE_TABLE))

gate-activity-netlist: NETLIST = $(VARIANT_DIR)/pnr/5_final.v

.PHONY: gate-activity gate-activity-netlist gate-activity-case gate-activity-reference gate-activity-reference-check

# $(call activity_run,MODE,FILES,NAME[,OPTIONS]) runs the workload inside a monitor of MODE, into NAME.log and
# NAME.trace, and prints the run time.
define activity_run
python3 scripts/gate_activity.py monitor $(1) \
  $(if $(filter reference,$(1)),$(ACTIVITY_REFERENCE_TABLE),$(ACTIVITY_TABLE)) $(3).sv $(4) || exit 1; \
start=$$(date +%s%N); \
timeout $(CHECK_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_MODELS) $(SIM_TOP) gate_activity_monitor $(3).sv \
  $(ACTIVITY_BENCH) $(2) $(KIT_MODELS) $(ACTIVITY_PLUSARGS) +activity_trace=$(3).trace > $(3).log 2>&1 \
  || { tail -n 20 $(3).log; echo "$(3): the workload run failed"; exit 1; }; \
echo "$(3): workload run in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
endef

# $(call activity_reference,NAME) runs the workload on release 2.0's RTL, read into NAME_rtl/.
define activity_reference
files=$$(python3 scripts/gate_activity.py release $(ACTIVITY_RELEASE) $(1)_rtl --patch $(ACTIVITY_RELEASE_PATCH)) \
  || exit 1; \
$(call activity_run,reference,$$files,$(1))
endef

# $(call activity_compare,NAME,REFERENCE,LABEL) writes the table of run NAME to NAME.txt.
define activity_compare
python3 scripts/gate_activity.py compare $(ACTIVITY_TABLE) $(1).log $(1).trace $(2).log $(2).trace \
  --label "$(3)" > $(1).txt 2>&1
endef

gate-activity:
	@mkdir -p $(ACTIVITY_DIR)
	@test -n "$(RTL_FILES)" || { echo "no RTL files read from $(DESIGN_FILE)"; exit 1; }
	@$(call activity_run,enables,$(RTL_FILES),$(ACTIVITY_DIR)/rtl)
	@$(call activity_compare,$(ACTIVITY_DIR)/rtl,$(ACTIVITY_REFERENCE),the RTL); \
	  status=$$?; cat $(ACTIVITY_DIR)/rtl.txt; exit $$status

# The layout flow may write the netlist again while it is read, so the run takes a copy.
gate-activity-netlist:
	@mkdir -p $(ACTIVITY_DIR)
	@test -s $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@cp $(NETLIST) $(ACTIVITY_DIR)/netlist.v
	@$(call activity_run,netlist,$(ACTIVITY_DIR)/netlist.v,$(ACTIVITY_DIR)/netlist,--netlist $(ACTIVITY_DIR)/netlist.v)
	@$(call activity_compare,$(ACTIVITY_DIR)/netlist,$(ACTIVITY_REFERENCE),the netlist $(NETLIST)); \
	  status=$$?; cat $(ACTIVITY_DIR)/netlist.txt; exit $$status

# The bad RTL holds one gate open, which must fail on its cycles without a release 2.0 load. In the derivative it is
# the residual table's read register gate, which changes no output when held open, so only this check can refuse it.
ACTIVITY_CASE := $(ACTIVITY_DIR)/cases/gate_held_open
ACTIVITY_CASE_GATE_single := u_resid.u_read_gate
ACTIVITY_CASE_GATE := $(or $(ACTIVITY_CASE_GATE_$(VARIANT)),u_lms.u_acc_gate)
ACTIVITY_CASE_SOURCE_single := rtl/single/gavdos_resid_table.sv
ACTIVITY_CASE_SOURCE := $(or $(ACTIVITY_CASE_SOURCE_$(VARIANT)),rtl/gavdos_lms.sv)
ACTIVITY_CASE_COPY_single := $(ACTIVITY_CASE)_resid_table.sv
ACTIVITY_CASE_COPY := $(or $(ACTIVITY_CASE_COPY_$(VARIANT)),$(ACTIVITY_CASE)_lms.sv)
ACTIVITY_CASE_FILES = $(filter-out $(ACTIVITY_CASE_SOURCE),$(RTL_FILES)) $(ACTIVITY_CASE_COPY)
ACTIVITY_CASE_INSTANCE := $(lastword $(subst ., ,$(ACTIVITY_CASE_GATE)))
ACTIVITY_CASE_PATTERN := $(subst .,\.,$(subst [,\[,$(subst ],\],$(ACTIVITY_CASE_GATE))))

gate-activity-case:
	@mkdir -p $(dir $(ACTIVITY_CASE))
	@test -n "$(RTL_FILES)" || { echo "no RTL files read from $(DESIGN_FILE)"; exit 1; }
	@python3 tests/cases/gate_held_open.py $(ACTIVITY_CASE_INSTANCE) $(ACTIVITY_CASE_SOURCE) $(ACTIVITY_CASE_COPY) \
	  || { echo "gate_held_open: no bad RTL made"; exit 1; }
	@$(call activity_run,enables,$(ACTIVITY_CASE_FILES),$(ACTIVITY_CASE))
	@if $(call activity_compare,$(ACTIVITY_CASE),$(ACTIVITY_REFERENCE),$(ACTIVITY_CASE_INSTANCE) held open); \
	then echo "gate_held_open: the check passed a bad input"; exit 1; fi
	@grep -E '^$(ACTIVITY_CASE_PATTERN): enabled in [0-9]+ cycles in which release 2\.0 loads nothing' $(ACTIVITY_CASE).txt \
	  || { cat $(ACTIVITY_CASE).txt; echo "gate_held_open: failed, but not on $(ACTIVITY_CASE_GATE)"; exit 1; }
	@echo "gate_held_open: rejected"

# RELEASE 2.0'S RUN
# $(call activity_keep,NAME,OUT) writes run NAME as OUT.log and OUT.trace, each under a line that names its source.
define activity_keep
for kind in log trace; do \
  { echo "# Generated by make gate-activity-reference (scripts/gate_activity.py) from commit $(ACTIVITY_RELEASE)" \
      "with $(ACTIVITY_RELEASE_PATCH)."; \
    grep -v '^#' $(1).$$kind; } > $(2).$$kind || exit 1; \
done
endef

gate-activity-reference:
	@mkdir -p $(ACTIVITY_DIR)
	@$(call activity_reference,$(ACTIVITY_DIR)/release_2_0)
	@$(call activity_keep,$(ACTIVITY_DIR)/release_2_0,$(ACTIVITY_REFERENCE))
	@echo "wrote $(ACTIVITY_REFERENCE).log and $(ACTIVITY_REFERENCE).trace"

gate-activity-reference-check:
	@mkdir -p $(ACTIVITY_DIR)
	@$(call activity_reference,$(ACTIVITY_DIR)/release_2_0)
	@$(call activity_keep,$(ACTIVITY_DIR)/release_2_0,$(ACTIVITY_DIR)/release_2_0_kept)
	@for kind in log trace; do \
	  cmp -s $(ACTIVITY_DIR)/release_2_0_kept.$$kind $(ACTIVITY_REFERENCE).$$kind \
	    || { echo "$(ACTIVITY_REFERENCE).$$kind differs from a run of $(ACTIVITY_RELEASE): make gate-activity-reference"; exit 1; }; \
	done
	@echo "$(ACTIVITY_REFERENCE): equal to a run of release 2.0's RTL from $(ACTIVITY_RELEASE) with $(ACTIVITY_RELEASE_PATCH)"
