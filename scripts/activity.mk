# GATE ACTIVITY
# Release 2.0's RTL is read from git at ACTIVITY_RELEASE. Each row of scripts/gate_groups.csv names a gate, its
# register group and the group's load condition in release 2.0, written in that RTL's names relative to the unit.
ACTIVITY_DIR := build/gate_activity
ACTIVITY_TABLE := scripts/gate_groups.csv
ACTIVITY_RELEASE := d1cd8e8
ACTIVITY_BENCH := tb/gavdos_lin_model.sv tb/gavdos_lin_tb.sv
ACTIVITY_PLUSARGS := +test=workload +period_ns=5.882

gate-activity-netlist: NETLIST = build/pnr/5_final.v

.PHONY: gate-activity gate-activity-netlist gate-activity-case

# $(call activity_run,MODE,FILES,NAME[,OPTIONS]) runs the workload inside a monitor of MODE, into NAME.log and
# NAME.trace, and prints the run time.
define activity_run
python3 scripts/gate_activity.py monitor $(1) $(ACTIVITY_TABLE) $(3).sv $(4) || exit 1; \
start=$$(date +%s%N); \
timeout $(CHECK_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_MODELS) $(SIM_TOP) gate_activity_monitor $(3).sv \
  $(ACTIVITY_BENCH) $(2) $(KIT_MODELS) $(ACTIVITY_PLUSARGS) +activity_trace=$(3).trace > $(3).log 2>&1 \
  || { tail -n 20 $(3).log; echo "$(3): the workload run failed"; exit 1; }; \
echo "$(3): workload run in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
endef

# $(call activity_reference,NAME) runs the workload on release 2.0's RTL, read into NAME_rtl/.
define activity_reference
files=$$(python3 scripts/gate_activity.py release $(ACTIVITY_RELEASE) $(1)_rtl) || exit 1; \
$(call activity_run,reference,$$files,$(1))
endef

# $(call activity_compare,NAME,REFERENCE,LABEL) writes the table of run NAME to NAME.txt.
define activity_compare
python3 scripts/gate_activity.py compare $(ACTIVITY_TABLE) $(1).log $(1).trace $(2).log $(2).trace \
  --label "$(3)" > $(1).txt 2>&1
endef

gate-activity:
	@mkdir -p $(ACTIVITY_DIR)
	@test -n "$(RTL_FILES)" || { echo "no RTL files read from design.json"; exit 1; }
	@$(call activity_reference,$(ACTIVITY_DIR)/release_2_0)
	@$(call activity_run,enables,$(RTL_FILES),$(ACTIVITY_DIR)/rtl)
	@$(call activity_compare,$(ACTIVITY_DIR)/rtl,$(ACTIVITY_DIR)/release_2_0,the RTL); \
	  status=$$?; cat $(ACTIVITY_DIR)/rtl.txt; exit $$status

# The layout flow may write the netlist again while it is read, so the run takes a copy.
gate-activity-netlist:
	@mkdir -p $(ACTIVITY_DIR)
	@test -s $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@cp $(NETLIST) $(ACTIVITY_DIR)/netlist.v
	@$(call activity_reference,$(ACTIVITY_DIR)/release_2_0)
	@$(call activity_run,netlist,$(ACTIVITY_DIR)/netlist.v,$(ACTIVITY_DIR)/netlist,--netlist $(ACTIVITY_DIR)/netlist.v)
	@$(call activity_compare,$(ACTIVITY_DIR)/netlist,$(ACTIVITY_DIR)/release_2_0,the netlist $(NETLIST)); \
	  status=$$?; cat $(ACTIVITY_DIR)/netlist.txt; exit $$status

# The bad RTL holds the LMS accumulator gate open, which must fail on its cycles without a release 2.0 load.
ACTIVITY_CASE := $(ACTIVITY_DIR)/cases/gate_held_open
ACTIVITY_CASE_FILES = $(filter-out rtl/gavdos_lms.sv,$(RTL_FILES)) $(ACTIVITY_CASE)_lms.sv

gate-activity-case:
	@mkdir -p $(dir $(ACTIVITY_CASE))
	@test -n "$(RTL_FILES)" || { echo "no RTL files read from design.json"; exit 1; }
	@python3 tests/cases/gate_held_open.py u_acc_gate rtl/gavdos_lms.sv $(ACTIVITY_CASE)_lms.sv \
	  || { echo "gate_held_open: no bad RTL made"; exit 1; }
	@$(call activity_reference,$(dir $(ACTIVITY_CASE))release_2_0)
	@$(call activity_run,enables,$(ACTIVITY_CASE_FILES),$(ACTIVITY_CASE))
	@if $(call activity_compare,$(ACTIVITY_CASE),$(dir $(ACTIVITY_CASE))release_2_0,u_acc_gate held open); \
	then echo "gate_held_open: the check passed a bad input"; exit 1; fi
	@grep -E '^u_lms\.u_acc_gate: enabled in [0-9]+ cycles in which release 2\.0 loads nothing' $(ACTIVITY_CASE).txt \
	  || { cat $(ACTIVITY_CASE).txt; echo "gate_held_open: failed, but not on u_lms.u_acc_gate"; exit 1; }
	@echo "gate_held_open: rejected"
