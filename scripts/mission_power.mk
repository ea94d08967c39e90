# MISSION POWER
# The power check on the mission part of the workload run, after the table load: from the rise of the interpolator
# enable to the end of the sustained stream. Each level has a configuration for its base and one for revision B, and
# each is run at the typical and at the fast corner. A typical run's folder is named after its configuration, a fast
# one's gets _fast. Included ahead of the first rule, this file would set the default goal, so it restores the
# includer's at the end.
mission_saved_goal := $(.DEFAULT_GOAL)

MISSION_DIR := build/mission
MISSION_CORNERS := typ_1p20V_25C fast_1p32V_m40C

MISSION_CONFIG_base = signoff/$(LEVEL)_mission.toml
MISSION_CONFIG_revb = signoff/$(LEVEL)_revb_mission.toml
MISSION_VARS_base = -D pnr=$(VARIANT_DIR)/pnr
MISSION_VARS_revb = -D base=$(VARIANT_DIR)/pnr -D revb=$(VARIANT_DIR)/revb
MISSION_DEF_base = $(VARIANT_DIR)/pnr/6_fill.def
MISSION_DEF_revb = $(VARIANT_DIR)/revb/6_fill.def
mission_out = $(MISSION_DIR)/$(basename $(notdir $(MISSION_CONFIG_$(1))))

.PHONY: mission-power revb-mission-power mission-window mission-window-check mission-window-case

# $(call mission_power_run,SIDE,CORNER) runs the power check of SIDE's configuration at CORNER and prints its figures.
define mission_power_run
out=$(call mission_out,$(1))$(if $(filter typ_%,$(2)),,_$(firstword $(subst _, ,$(2)))); \
start=$$(date +%s); \
signoff run $(MISSION_CONFIG_$(1)) --only power -D corner=$(2) $(MISSION_VARS_$(1)) --out $$out > $$out.log 2>&1; \
status=$$?; echo "$$out: $$(( $$(date +%s) - start )) s"; \
test $$status -eq 0 -a -s $$out/report.json || { tail -n 20 $$out.log; exit 1; }; \
python3 scripts/mission_window.py figures $$out/report.json $(MISSION_CONFIG_$(1)) --design design.json
endef

mission-power: $(MISSION_DEF_base)
	@mkdir -p $(MISSION_DIR)
	@$(foreach corner,$(MISSION_CORNERS),$(call mission_power_run,base,$(corner)) || exit 1;)

revb-mission-power: $(MISSION_DEF_revb)
	@mkdir -p $(MISSION_DIR)
	@$(foreach corner,$(MISSION_CORNERS),$(call mission_power_run,revb,$(corner)) || exit 1;)

# MISSION WINDOW
# The times are read in sign-off's own activity run of the layout: its netlist, models and counters, built again with
# tb/mission_window_probe.sv beside the bench as a second top. The probe run must print the bench's and sign-off's
# lines unchanged, or its times are not sign-off's. Without a typical power run that is newer than the layout, one is
# made first.
WINDOW_PLUSARGS = $(ACTIVITY_PLUSARGS)
WINDOW_LIBRARY = $(RTL_FILES)

# $(call mission_window_run,SIDE) leaves the probe run of SIDE in MISSION_DIR/window/NAME/run.log.
define mission_window_run
signoff=$(call mission_out,$(1)); work=$(MISSION_DIR)/window/$(notdir $(call mission_out,$(1))); \
if [ ! $$signoff/activity/flat.sv -nt $(MISSION_DEF_$(1)) ]; then \
  echo "$$signoff: power run at typ_1p20V_25C for sign-off's activity run"; \
  signoff run $(MISSION_CONFIG_$(1)) --only power $(MISSION_VARS_$(1)) --out $$signoff > $$signoff.log 2>&1 \
    || { tail -n 20 $$signoff.log; exit 1; }; \
fi; \
enable=$$(sed -n 's/^logic \([^ ;]*\);.*\/\/ u_ring_core\.interp_en\$$.*/\1/p' $$signoff/activity/flat.sv); \
test -n "$$enable" || { echo "$$signoff/activity/flat.sv: no register u_ring_core.interp_en"; exit 1; }; \
start=$$(date +%s); \
$(call signoff_bench_build,$$work,$$signoff/activity/count.cpp $$signoff/activity/flat.sv \
  $$signoff/activity/models.sv tb/gavdos_lin_model.sv tb/gavdos_lin_tb.sv $$signoff/design/probe.sv \
  tb/mission_window_probe.sv,$(WINDOW_LIBRARY),+define+MISSION_ENABLE=gavdos_lin_tb.dut.$$enable); \
$(call signoff_bench_run,$$work,$(WINDOW_PLUSARGS) +so_counts=$$work/counts.txt); \
echo "$$work: probe built and run in $$(( $$(date +%s) - start )) s"
endef

mission-window: $(MISSION_DEF_base)
	@mkdir -p $(MISSION_DIR)/window
	@$(call mission_window_run,base)
	@python3 scripts/mission_window.py times $(MISSION_DIR)/window/$(notdir $(call mission_out,base))/run.log \
	  $(call mission_out,base)/activity/run.log

# Each configuration is held to the probe run of its own layout.
mission-window-check: $(MISSION_DEF_base) $(MISSION_DEF_revb)
	@mkdir -p $(MISSION_DIR)/window
	@$(call mission_window_run,base)
	@$(call mission_window_run,revb)
	@status=0; \
	$(foreach side,base revb,python3 scripts/mission_window.py times \
	  $(MISSION_DIR)/window/$(notdir $(call mission_out,$(side)))/run.log $(call mission_out,$(side))/activity/run.log \
	  $(MISSION_CONFIG_$(side)) || status=1;) \
	test $$status -eq 0 || { echo "a configuration's window differs from its run"; exit 1; }

# A copy of the base's configuration with to_ns one clk period late must be refused for its to_ns.
WINDOW_CASE = $(MISSION_DIR)/cases/$(LEVEL)_to_ns_moved.toml

mission-window-case:
	@mkdir -p $(dir $(WINDOW_CASE))
	@test -s $(MISSION_DIR)/window/$(notdir $(call mission_out,base))/run.log || $(MAKE) --no-print-directory mission-window
	@awk '/^to_ns = / { printf "to_ns = %.3f\n", $$3 + 5.882; next } { print }' $(MISSION_CONFIG_base) > $(WINDOW_CASE)
	@if python3 scripts/mission_window.py times $(MISSION_DIR)/window/$(notdir $(call mission_out,base))/run.log \
	    $(call mission_out,base)/activity/run.log $(WINDOW_CASE) > $(WINDOW_CASE:.toml=.log) 2>&1; then \
	  echo "to_ns_moved: the check passed a bad configuration"; exit 1; fi
	@grep -E '^$(WINDOW_CASE): to_ns is [0-9.]+, the run gives [0-9.]+$$' $(WINDOW_CASE:.toml=.log) \
	  || { cat $(WINDOW_CASE:.toml=.log); echo "to_ns_moved: failed, but not on to_ns"; exit 1; }
	@echo "to_ns_moved: rejected"

.DEFAULT_GOAL := $(mission_saved_goal)
