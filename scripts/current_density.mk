# CURRENT DENSITY
# Sign-off leaves current density to the project. The check holds every VDD and VSS segment of a run's ir step to
# the technology LEF's DCCURRENTDENSITY AVERAGE, at the higher of the run's power and MISSION_MW, another run's
# figure that MISSION_RUN names. Included ahead of the first rule, this file would set the default goal, so it
# restores the includer's at the end.
current_density_saved_goal := $(.DEFAULT_GOAL)

# The DEF defaults to the copy that sign-off keeps in the run folder, which is the file that files.def named.
CURRENT_DENSITY_RUN ?= $(VARIANT_DIR)/signoff/$(LEVEL)
CURRENT_DENSITY_DEF ?= $(CURRENT_DENSITY_RUN)/layout/final.def
CURRENT_DENSITY_DIR = $(CHECKS_DIR)/current_density
CURRENT_DENSITY_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_DENSITY_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(master).lef)
CURRENT_DENSITY_REPORT = $(CURRENT_DENSITY_DIR)/$(notdir $(CURRENT_DENSITY_RUN)).txt

.PHONY: current-density current-density-case current-density-small-case

# Without MISSION_MW, the mission-mode power is read from the typical run of make mission-power on the same layout,
# which must exist.
CURRENT_DENSITY_MISSION ?= $(MISSION_DIR)/$(LEVEL)_mission

# $(call current_density_run,REPORT[,OPTIONS]) checks CURRENT_DENSITY_RUN and writes REPORT.
define current_density_run
test -z "$(MISSION_MW)" || test -n "$(MISSION_RUN)" \
  || { echo "current-density: MISSION_MW needs MISSION_RUN, the run that the power comes from"; exit 1; }; \
mission_mw="$(MISSION_MW)"; mission_run="$(MISSION_RUN)"; \
if [ -z "$$mission_mw" ]; then \
  mission_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
    $(CURRENT_DENSITY_MISSION)/report.json) \
    || { echo "current-density: no mission-mode power in $(CURRENT_DENSITY_MISSION)/report.json"; exit 1; }; \
  mission_run="mission-mode window, typical corner, $(CURRENT_DENSITY_MISSION)"; \
fi; \
python3 scripts/current_density.py $(CURRENT_DENSITY_RUN) $(CURRENT_DENSITY_DEF) $(CURRENT_DENSITY_TECH) \
  --cell-lef $(CURRENT_DENSITY_CELLS) --mission-mw $$mission_mw --mission-run "$$mission_run" \
  --report $(1) $(2)
endef

current-density:
	@mkdir -p $(CURRENT_DENSITY_DIR)
	@$(call current_density_run,$(CURRENT_DENSITY_REPORT))

# The same run against a quarter of every limit. The worst segment of the compact derivative's runs is at about
# 0.35 of its limit, so a grid with a worst segment below 0.25 passes this case and the factor must come down.
CURRENT_DENSITY_CASE_SCALE := 0.25

current-density-case:
	@mkdir -p $(CURRENT_DENSITY_DIR)/cases
	@log=$(CURRENT_DENSITY_DIR)/cases/limits_scaled.txt; \
	if $(call current_density_run,$$log,--limit-scale $(CURRENT_DENSITY_CASE_SCALE)) > /dev/null; \
	then echo "limits_scaled: the check passed a bad input"; exit 1; fi; \
	reason=$$(grep -E -m 1 '^(VDD|VSS) [A-Za-z0-9]+( wires| pins)?: [0-9,]+ segments? over the limit' $$log); \
	{ grep -q 'every limit scaled by $(CURRENT_DENSITY_CASE_SCALE)' $$log && test -n "$$reason"; } \
	  || { tail -n 5 $$log; echo "limits_scaled: failed, but not on a segment over its scaled limit"; exit 1; }; \
	echo "limits_scaled: rejected ($${reason%% from *})"

# A small grid with one Metal5 strap narrowed from 2.0 to 0.5 um, which carries 1.2 mA against a limit of 1.0 mA.
# It needs no build, so it can run in CI.
CURRENT_DENSITY_SMALL_CASE := tests/cases/current_density_narrow_strap
CURRENT_DENSITY_NARROW_STRAP := Metal5 STRIPE ( 2000 20000 ) ( 58000 20000 )

current-density-small-case:
	@mkdir -p $(CURRENT_DENSITY_DIR)/cases
	@log=$(CURRENT_DENSITY_DIR)/cases/narrow_strap.txt; \
	if python3 scripts/current_density.py $(CURRENT_DENSITY_SMALL_CASE) $(CURRENT_DENSITY_SMALL_CASE)/grid.def \
	    $(CURRENT_DENSITY_TECH) --report $$log > /dev/null; \
	then echo "narrow_strap: the check passed a bad input"; exit 1; fi; \
	reason=$$(grep -F 'VDD Metal5 wires: 1 segment over the limit' $$log | grep -F '$(CURRENT_DENSITY_NARROW_STRAP)'); \
	{ test -n "$$reason" && test "$$(grep -c -E 'over the limit|no width' $$log)" -eq 1; } \
	  || { cat $$log; echo "narrow_strap: failed, but not on the narrowed strap alone"; exit 1; }; \
	echo "narrow_strap: rejected ($${reason%% from *}, on $(CURRENT_DENSITY_NARROW_STRAP))"

.DEFAULT_GOAL := $(current_density_saved_goal)
