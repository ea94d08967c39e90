# REVISION B
# An ECO on the routed base: wave_out leaves on the north edge and the corr outputs get 3.9 ns of output delay.
# It uses the top Makefile's variables and steps. Included ahead of the first rule, it would set the default goal,
# so it restores the includer's at the end.
eco_saved_goal := $(.DEFAULT_GOAL)

REVB_BASE ?= $(VARIANT_DIR)/pnr
REVB_DIR ?= $(VARIANT_DIR)/revb
REVB_SIGNOFF_DIR ?= $(VARIANT_DIR)/signoff/$(LEVEL)_revb
REVB_HANDOFF_DIR ?= $(VARIANT_DIR)/handoff/revb
REVB_FIXED_CELLS ?= 0
REVB_SDC := constraints/revb/func.sdc constraints/revb/shift.sdc
REVB_INPUTS := $(REVB_BASE)/5_final.odb $(REVB_BASE)/5_final.spef constraints/revb/func.sdc constraints/func.sdc \
  $(SETTINGS) flow/rc.tcl flow/fill.tcl eco/revb.tcl

.PHONY: revb-current-density
.PHONY: revb revb-signoff revb-signoff-run revb-density-run revb-scan-shift revb-clock-figures revb-floorplan revb-floorplan-case revb-equivalence revb-power-breakdown \
  revb-gate-activity check-revb-sdc \
  check-revb-sdc-case check-revb-pins check-revb-pins-cases handoff-revb

revb: $(REVB_DIR)/6_fill.gds

# LAYOUT
# A content stamp, as for the base's stages.
$(REVB_DIR)/5_final.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(REVB_INPUTS) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REVB_DIR)/5_final.sha: $(REVB_INPUTS)

# The ECO runs on four threads, whatever THREADS says.
$(REVB_DIR)/5_final.odb $(REVB_DIR)/5_final.def $(REVB_DIR)/5_final.v $(REVB_DIR)/5_final.spef: override THREADS = 4
$(REVB_DIR)/5_final.odb $(REVB_DIR)/5_final.def $(REVB_DIR)/5_final.v $(REVB_DIR)/5_final.spef &: $(REVB_DIR)/5_final.sha
	rm -f $(REVB_DIR)/5_final.odb $(REVB_DIR)/5_final.def $(REVB_DIR)/5_final.v $(REVB_DIR)/5_final.spef
	FLOW_RESULTS=$(abspath $(REVB_DIR)) FLOW_SDC=$(abspath constraints/revb/func.sdc) FLOW_THREADS=4 \
	  REVB_BASE=$(abspath $(REVB_BASE)) REVB_FIXED_CELLS=$(REVB_FIXED_CELLS) $(PNR) eco/revb.tcl 2>&1 | tee $(REVB_DIR)/5_final.log
	@cat $(REVB_DIR)/reports/revb_summary.rpt

# METAL FILL
# Revision B is filled from its own routed database, as the base is from its own.
REVB_FILL_INPUTS := $(REVB_DIR)/5_final.odb constraints/revb/func.sdc constraints/func.sdc $(SETTINGS) flow/rc.tcl \
  flow/fill_rules.tcl flow/density_fill.tcl

$(REVB_DIR)/6_fill.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(REVB_FILL_INPUTS) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REVB_DIR)/6_fill.sha: $(REVB_FILL_INPUTS)

$(REVB_DIR)/6_fill.odb $(REVB_DIR)/6_fill.def $(REVB_DIR)/6_fill.spef &: $(REVB_DIR)/6_fill.sha
	rm -f $(REVB_DIR)/6_fill.odb $(REVB_DIR)/6_fill.def $(REVB_DIR)/6_fill.spef $(REVB_DIR)/fill_rules.json
	FLOW_RESULTS=$(abspath $(REVB_DIR)) tclsh flow/fill_rules.tcl
	FLOW_RESULTS=$(abspath $(REVB_DIR)) FLOW_SDC=$(abspath constraints/revb/func.sdc) $(PNR) flow/density_fill.tcl 2>&1 \
	  | tee $(REVB_DIR)/6_fill.log
	@cat $(REVB_DIR)/reports/6_fill_summary.rpt

$(REVB_DIR)/6_fill.gds: $(REVB_DIR)/6_fill.def flow/gds.py
	rm -f $@
	timeout 1800 klayout -zz -r flow/gds.py -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds=$(GDS_CELLS)" \
	  -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(REVB_DIR)/6_fill_gds.log
	@test -s $@

# SIGN-OFF
# The base's layout and netlist are the start of the frozen check and the reference of the equivalence check.
REVB_SIGNOFF_STEPS := revb-signoff-run revb-mission-power revb-current-density revb-power-breakdown revb-gate-activity \
  revb-scan-shift revb-clock-figures \
  revb-floorplan revb-floorplan-case \
  check-revb-pins check-revb-pins-cases check-revb-pins-table check-revb-sdc check-revb-sdc-case revb-equivalence \
  mission-window-check mission-window-case revb-density-run

revb-signoff: revb
	$(call run_steps,$(REVB_SIGNOFF_STEPS))

revb-signoff-run: $(REVB_DIR)/6_fill.gds $(REVB_BASE)/6_fill.def $(REVB_BASE)/5_final.v
	@mkdir -p build
	flock build/.signoff_lock signoff run signoff/$(LEVEL)_revb.toml -D base=$(REVB_BASE) -D revb=$(REVB_DIR) --out $(REVB_SIGNOFF_DIR)

# Revision B's density configuration: only its drc, on the same GDS, with its own output folder (see density-run).
revb-density-run: $(REVB_DIR)/6_fill.gds $(REVB_BASE)/6_fill.def $(REVB_BASE)/5_final.v
	@mkdir -p build
	flock build/.signoff_lock signoff run signoff/$(LEVEL)_revb_density.toml --only drc -D base=$(REVB_BASE) \
	  -D revb=$(REVB_DIR) --out $(REVB_SIGNOFF_DIR)_density

revb-scan-shift: $(REVB_DIR)/5_final.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$(REVB_DIR)/5_final.v CHAINS=$(REVB_BASE)/scan_chains.txt \
	  CHECKS_DIR=$(REVB_DIR)/checks

revb-clock-figures: $(REVB_DIR)/6_fill.odb
	CLOCK_DB=$(abspath $<) CLOCK_FIGURES=$(abspath $(REVB_DIR))/reports/clock_figures.txt \
	  FLOW_SDC=$(abspath constraints/revb/func.sdc) $(STA) scripts/clock_figures.tcl 2>&1 \
	  | tee $(REVB_DIR)/clock_figures.log

# The floorplan, scan and spare check, with wave_out planned in the span at the north edge's east end.
revb-floorplan: $(REVB_DIR)/5_final.def
	CHECK_DEF=$(abspath $<) CHECK_REVB=1 $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(REVB_DIR)/check_floorplan.log

# The bad case moves wave_out[0] west of the span, which must fail for that reason.
revb-floorplan-case: $(REVB_DIR)/5_final.def
	@mkdir -p $(REVB_DIR)/cases
	@CASE_IN=$(abspath $<) CASE_OUT=$(abspath $(REVB_DIR))/cases/revb_wave_out_west_of_span.def \
	  $(PNR) tests/cases/revb_wave_out_west_of_span.tcl > $(REVB_DIR)/cases/revb_wave_out_west_of_span.make.log 2>&1 \
	  || { echo "revb_wave_out_west_of_span: no bad input made"; exit 1; }
	@if CHECK_DEF=$(abspath $(REVB_DIR))/cases/revb_wave_out_west_of_span.def CHECK_REVB=1 $(PNR) \
	    scripts/check_floorplan.tcl > $(REVB_DIR)/cases/revb_wave_out_west_of_span.log 2>&1; then \
	  echo "revb_wave_out_west_of_span: the check passed a bad input"; exit 1; fi
	@grep -q 'west of the revision B span' $(REVB_DIR)/cases/revb_wave_out_west_of_span.log \
	  || { echo "revb_wave_out_west_of_span: failed, but not west of the span"; exit 1; }
	@echo "revb_wave_out_west_of_span: rejected (west of the revision B span)"

revb-equivalence: $(REVB_DIR)/5_final.v
	$(MAKE) --no-print-directory equivalence NETLIST=$(REVB_DIR)/5_final.v

# CURRENT DENSITY
revb-current-density:
	$(MAKE) --no-print-directory current-density CURRENT_DENSITY_RUN=$(REVB_SIGNOFF_DIR) \
	  CURRENT_DENSITY_MISSION=$(MISSION_DIR)/$(LEVEL)_revb_mission

# POWER AND GATE ACTIVITY
revb-power-breakdown: $(REVB_DIR)/6_fill.def
	$(MAKE) --no-print-directory power-breakdown POWER_DIR=$(REVB_SIGNOFF_DIR) POWER_DEF=$(REVB_DIR)/6_fill.def \
	  POWER_NOTE=$(REVB_DIR)/notes/power_breakdown.rst

revb-gate-activity: $(REVB_DIR)/5_final.v
	$(MAKE) --no-print-directory gate-activity-netlist NETLIST=$(REVB_DIR)/5_final.v ACTIVITY_DIR=$(REVB_DIR)/gate_activity

# OWN CHECKS
check-revb-sdc:
	tclsh scripts/check_revb_sdc.tcl $(REVB_SDC)

# The bad SDC keeps the base's 3.2 ns, which must fail on the delay itself.
check-revb-sdc-case:
	@mkdir -p $(REVB_DIR)/cases
	@if tclsh scripts/check_revb_sdc.tcl tests/cases/revb_corr_3p2.sdc > $(REVB_DIR)/cases/revb_corr_3p2.log 2>&1; \
	then echo "revb_corr_3p2: the check passed a bad input"; exit 1; fi
	@grep -q 'corr_frame -max 3.200 ns on clk, below 3.9 ns' $(REVB_DIR)/cases/revb_corr_3p2.log \
	  || { cat $(REVB_DIR)/cases/revb_corr_3p2.log; echo "revb_corr_3p2: failed, but not on the corr delay"; exit 1; }
	@echo "revb_corr_3p2: rejected (3.2 ns below 3.9 ns)"

check-revb-pins: $(REVB_BASE)/5_final.def $(REVB_DIR)/5_final.def
	tclsh scripts/check_revb_pins.tcl $^ 2>&1 | tee $(REVB_DIR)/check_revb_pins.log

# Each bad case must make the check fail, and for its own reason (after the colon).
REVB_PIN_CASES := revb_bits_swapped:bit_order revb_corr_moved:moved

check-revb-pins-cases: $(REVB_BASE)/5_final.def $(REVB_DIR)/5_final.def
	@mkdir -p $(REVB_DIR)/cases
	@for pair in $(REVB_PIN_CASES); do \
	  case=$${pair%%:*}; reason=$${pair#*:}; reason=$${reason//_/ }; \
	  CASE_IN=$(abspath $(REVB_DIR))/5_final.def CASE_OUT=$(abspath $(REVB_DIR))/cases/$$case.def \
	    $(PNR) tests/cases/$$case.tcl > $(REVB_DIR)/cases/$$case.make.log 2>&1 \
	    || { echo "$$case: no bad input made"; exit 1; }; \
	  if tclsh scripts/check_revb_pins.tcl $(REVB_BASE)/5_final.def $(REVB_DIR)/cases/$$case.def \
	      > $(REVB_DIR)/cases/$$case.log 2>&1; then echo "$$case: the check passed a bad input"; exit 1; fi; \
	  grep -q -- "$$reason" $(REVB_DIR)/cases/$$case.log || { echo "$$case: failed, but not for '$$reason'"; exit 1; }; \
	  echo "$$case: rejected ($$reason)"; \
	done

# HAND-OFF VIEWS
# As for the base. The constraints of revision B source the base's, which the written SDC carries in their place.
handoff-revb: $(REVB_DIR)/6_fill.odb $(REVB_DIR)/6_fill.gds flow/handoff.tcl flow/handoff_sdc.tcl $(REVB_SDC)
	@mkdir -p $(REVB_HANDOFF_DIR)
	rm -f $(REVB_HANDOFF_DIR)/*.sdc
	for mode in $(HANDOFF_MODES); do \
	  FLOW_RESULTS=$(abspath $(REVB_DIR)) FLOW_SDC=$(abspath constraints/revb/$$mode.sdc) \
	    HANDOFF_SDC=$(abspath $(REVB_HANDOFF_DIR))/$$mode.sdc $(PNR) flow/handoff_sdc.tcl \
	    > $(REVB_HANDOFF_DIR)/handoff_sdc_$$mode.log 2>&1 || { tail -n 20 $(REVB_HANDOFF_DIR)/handoff_sdc_$$mode.log; exit 1; }; \
	done
	for corner in slow typ fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(REVB_HANDOFF_DIR)) FLOW_RESULTS=$(abspath $(REVB_DIR)) \
	    FLOW_SDC=$(abspath $(REVB_HANDOFF_DIR))/func.sdc $(PNR) flow/handoff.tcl \
	    > $(REVB_HANDOFF_DIR)/handoff_$$corner.log 2>&1 || { tail -n 20 $(REVB_HANDOFF_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(REVB_DIR)/6_fill.gds $(REVB_HANDOFF_DIR)/gavdos_lin.gds
	$(call check_handoff_sdc,$(REVB_HANDOFF_DIR))
	ls $(REVB_HANDOFF_DIR)

.DEFAULT_GOAL := $(eco_saved_goal)
