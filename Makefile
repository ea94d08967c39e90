# VARIANT
# VARIANT=compact builds the compact derivative: the same flow with the settings of flow/compact/ read after the
# mainline's, under build/compact/.
VARIANT ?=
VARIANT_DIR := build$(if $(VARIANT),/$(VARIANT))
SETTINGS_single := flow/compact/settings.tcl
SETTINGS := flow/settings.tcl $(SETTINGS_$(VARIANT)) $(if $(VARIANT),flow/$(VARIANT)/settings.tcl)
export FLOW_VARIANT := $(VARIANT)
LEVEL_compact := gavdos_lin_170c
LEVEL_single := gavdos_lin_170m
LEVEL := $(or $(LEVEL_$(VARIANT)),gavdos_lin_170)

# VARIANT=single builds the derivative with one residual table, whose RTL differs from the mainline's in the units
# around the residual table. Its design file names its own file set, and it is synthesized into its own folder.
DESIGN_single := designs/gavdos_lin_170m.json
DESIGN_FILE := $(or $(DESIGN_$(VARIANT)),design.json)
SYNTH_DIR := $(if $(DESIGN_$(VARIANT)),$(VARIANT_DIR)/synth,build/synth)

include tools/tools.mk
include scripts/checks.mk
include scripts/pin_plan.mk
include scripts/activity.mk
include scripts/current_density.mk
include scripts/mission_power.mk
include scripts/release_1_2_power.mk
include eco/eco.mk
include scripts/lockstep.mk
include scripts/lms_swap.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PNR_DIR := $(VARIANT_DIR)/pnr
# The derivative's base is laid out against revision B's corr output delay of 3.9 ns, which also holds the base's
# 3.2 ns. Its lanes are narrower, which leaves the output registers further from their pins, and revision B may only
# touch 3 % of the base's cells.
SDC_compact := constraints/revb/func.sdc
SDC_single := constraints/revb/func.sdc
SDC := $(or $(SDC_$(VARIANT)),constraints/func.sdc)

export FLOW_RESULTS := $(abspath $(PNR_DIR))
export FLOW_NETLIST := $(abspath $(SYNTH_NETLIST))
export FLOW_SDC := $(abspath $(SDC))
export FLOW_THREADS := 8

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SDC) $(SETTINGS) flow/floorplan.tcl flow/scan_replace.tcl \
  flow/macros.tcl flow/pdn.tcl flow/regions.tcl flow/pins.tcl
PLACE_INPUTS := $(PNR_DIR)/1_floorplan.odb $(SDC) $(SETTINGS) flow/macros.tcl flow/place.tcl \
  flow/spares.tcl flow/scan_stitch.tcl

.PHONY: ci-flow floorplan place picture check-floorplan check-floorplan-cases signoff-early FORCE

ci-flow: $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v

floorplan: $(PNR_DIR)/1_floorplan.odb

place: $(PNR_DIR)/2_place.odb

# CONTENT STAMPS
# A stage reruns when the checksum list of its inputs changes, whatever their dates.
$(PNR_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(STAGE_INPUTS) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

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
PICTURES := doc/images/$(if $(VARIANT),$(VARIANT)_)
picture: $(PICTURES)placed.png

$(PICTURES)placed.png: $(PNR_DIR)/2_place.def flow/picture.tcl $(SETTINGS)
	@mkdir -p $(@D)
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(PNR_DIR)/picture.log
	@test -s $@

# CLOCK TREE, ROUTING AND FINISHING
CTS_INPUTS := $(PNR_DIR)/2_place.odb $(SDC) $(SETTINGS) flow/cts.tcl flow/sram_clock.tcl
ROUTE_INPUTS := $(PNR_DIR)/3_cts.odb $(SDC) $(SETTINGS) flow/rc.tcl flow/route.tcl
HOLD_INPUTS := $(PNR_DIR)/4_route.odb $(SDC) $(SETTINGS) flow/rc.tcl flow/hold_eco.tcl flow/sram_clock.tcl
FINISH_INPUTS := $(PNR_DIR)/4_hold.odb $(SDC) $(SETTINGS) flow/rc.tcl flow/fill.tcl flow/finish.tcl
FILL_INPUTS := $(PNR_DIR)/5_final.odb $(SDC) $(SETTINGS) flow/rc.tcl flow/fill_rules.tcl flow/density_fill.tcl

.PHONY: cts route hold-eco finish metal-fill gds layout picture-routed picture-congestion clock-figures clock-figures-case

cts: $(PNR_DIR)/3_cts.odb

route: $(PNR_DIR)/4_route.odb

hold-eco: $(PNR_DIR)/4_hold.odb

finish: $(PNR_DIR)/5_final.odb

metal-fill: $(PNR_DIR)/6_fill.odb

gds: $(PNR_DIR)/6_fill.gds

layout: $(PNR_DIR)/6_fill.gds

$(PNR_DIR)/3_cts.sha: STAGE_INPUTS = $(CTS_INPUTS)
$(PNR_DIR)/3_cts.sha: $(CTS_INPUTS)
$(PNR_DIR)/4_route.sha: STAGE_INPUTS = $(ROUTE_INPUTS)
$(PNR_DIR)/4_route.sha: $(ROUTE_INPUTS)
$(PNR_DIR)/4_hold.sha: STAGE_INPUTS = $(HOLD_INPUTS)
$(PNR_DIR)/4_hold.sha: $(HOLD_INPUTS)
$(PNR_DIR)/5_final.sha: STAGE_INPUTS = $(FINISH_INPUTS)
$(PNR_DIR)/5_final.sha: $(FINISH_INPUTS)
$(PNR_DIR)/6_fill.sha: STAGE_INPUTS = $(FILL_INPUTS)
$(PNR_DIR)/6_fill.sha: $(FILL_INPUTS)

$(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def &: $(PNR_DIR)/3_cts.sha
	rm -f $(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def
	$(PNR) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/3_cts.log

# The router runs on eight threads, whatever THREADS says. A route that stops
# at global routing leaves 4_route_global.odb and its reports behind.
$(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.def: THREADS = 8
$(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.def &: $(PNR_DIR)/4_route.sha
	rm -f $(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.def $(PNR_DIR)/4_route_global.odb
	$(PNR) flow/route.tcl 2>&1 | tee $(PNR_DIR)/4_route.log

# The hold ECO on the routed database, with its own small route.
$(PNR_DIR)/4_hold.odb $(PNR_DIR)/4_hold.def &: $(PNR_DIR)/4_hold.sha
	rm -f $(PNR_DIR)/4_hold.odb $(PNR_DIR)/4_hold.def
	$(PNR) flow/hold_eco.tcl 2>&1 | tee $(PNR_DIR)/4_hold.log
	@cat $(PNR_DIR)/reports/4_hold_summary.rpt

$(PNR_DIR)/5_final.odb $(PNR_DIR)/5_final.def $(PNR_DIR)/5_final.v $(PNR_DIR)/5_final.spef &: $(PNR_DIR)/5_final.sha
	rm -f $(PNR_DIR)/5_final.odb $(PNR_DIR)/5_final.def $(PNR_DIR)/5_final.v $(PNR_DIR)/5_final.spef
	$(PNR) flow/finish.tcl 2>&1 | tee $(PNR_DIR)/5_final.log

# Metal fill is the last stage. Every stage before it, and revision B's ECO, read the database without it.
$(PNR_DIR)/6_fill.odb $(PNR_DIR)/6_fill.def $(PNR_DIR)/6_fill.spef &: $(PNR_DIR)/6_fill.sha
	rm -f $(PNR_DIR)/6_fill.odb $(PNR_DIR)/6_fill.def $(PNR_DIR)/6_fill.spef $(PNR_DIR)/fill_rules.json
	tclsh flow/fill_rules.tcl
	$(PNR) flow/density_fill.tcl 2>&1 | tee $(PNR_DIR)/6_fill.log
	@cat $(PNR_DIR)/reports/6_fill_summary.rpt

# GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
GDS_CELLS = $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach master,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/gds/$(master).gds)
# Cells inside the SRAMs that the kit ships without layout.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(PNR_DIR)/6_fill.gds: $(PNR_DIR)/6_fill.def flow/gds.py
	rm -f $@
	timeout 1800 klayout -zz -r flow/gds.py -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds=$(GDS_CELLS)" \
	  -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(PNR_DIR)/6_fill_gds.log
	@test -s $@

# The placed layout with the gcells that the first global route left over capacity.
picture-congestion: $(PICTURES)congestion.png

$(PICTURES)congestion.png: $(PNR_DIR)/2_place.def $(PNR_DIR)/4_route.odb flow/picture.tcl $(SETTINGS)
	@mkdir -p $(@D)
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_CONGESTION=$(abspath $(PNR_DIR))/reports/4_route_congestion.rpt \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 \
	  | tee $(PNR_DIR)/picture_congestion.log
	@test -s $@

# A close-up of Metal3 and its fill, 120 x 80 um between the interpolator and the lanes.
FILL_PICTURE_AREA_compact := 1150 480 1270 560
FILL_PICTURE_AREA := $(or $(FILL_PICTURE_AREA_$(VARIANT)),1250 560 1370 640)

.PHONY: picture-fill

picture-fill: $(PICTURES)fill_metal3.png

$(PICTURES)fill_metal3.png: $(PNR_DIR)/6_fill.gds flow/fill_picture.py
	@mkdir -p $(@D)
	timeout 600 klayout -zz -r flow/fill_picture.py -rd gds_file=$(abspath $<) -rd png_file=$(abspath $@) \
	  -rd "area=$(FILL_PICTURE_AREA)" -rd layer=30 2>&1 | tee $(PNR_DIR)/picture_fill.log
	@test -s $@

picture-routed: $(PICTURES)routed.png

$(PICTURES)routed.png: $(PNR_DIR)/5_final.def flow/picture.tcl $(SETTINGS)
	@mkdir -p $(@D)
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(PNR_DIR)/picture_routed.log
	@test -s $@

# CLOCK FIGURES
CLOCK_DB ?= $(PNR_DIR)/6_fill.odb

clock-figures: $(CLOCK_DB)
	CLOCK_DB=$(abspath $(CLOCK_DB)) $(STA) scripts/clock_figures.tcl 2>&1 | tee $(PNR_DIR)/clock_figures.log

# Tight limits must make the check fail on the limits, not on a missing input.
clock-figures-case: $(CLOCK_DB)
	@mkdir -p $(PNR_DIR)/cases
	@if CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_LIMITS=$(abspath tests/cases/clock_limits_tight.tcl) \
	    CLOCK_FIGURES=$(abspath $(PNR_DIR))/cases/clock_limits_tight.txt \
	    $(STA) scripts/clock_figures.tcl > $(PNR_DIR)/cases/clock_limits_tight.log 2>&1; then \
	  echo "clock_limits_tight: the check passed a bad input"; exit 1; fi
	@grep -q 'exceeds 0.100 ns' $(PNR_DIR)/cases/clock_limits_tight.txt \
	  && grep -q 'is below 2.000 ns' $(PNR_DIR)/cases/clock_limits_tight.txt \
	  || { echo "clock_limits_tight: failed, but not on the limits"; exit 1; }
	@echo "clock_limits_tight: rejected ($$(grep -c -E 'exceeds 0.100 ns|is below 2.000 ns' \
	  $(PNR_DIR)/cases/clock_limits_tight.txt) limits missed)"

# FLOORPLAN CHECK
CHECK_DEF ?= $(PNR_DIR)/2_place.def

check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(abspath $(CHECK_DEF)) $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/check_floorplan.log

# Each bad case must make the check fail, and for its own reason (after the colon).
# The derivative's table column reaches the south edge, where the mainline had its test ports.
CASES_compact := test_pin_under_column:over_the_table_column
CASES_single := test_pin_under_column:over_the_table_column west_pin_beside_column:beside_the_table_column \
  resid_table_pins_down:facing_its_channel lms_cell_outside_strip:outside_the_LMS_strip
CASES := pin_on_wrong_edge:wrong_edge table_unmirrored:orientation cell_in_channel:other_logic \
  spare_group_missing:spare_groups spare_group_moved:from_the_nearest_group \
  spare_flop_unclocked:not_on_the_clk_tree spare_channel_group_moved:outside_its_pin_channel $(CASES_$(VARIANT))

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

# SPARE CELL LIST
# Each product's list (doc/spare_cells.rst, doc/spare_cells_compact.rst) is generated from its base's final DEF. The
# check regenerates it and fails when the committed list differs from the layout.
SPARE_LIST := $(VARIANT_DIR)/notes/spare_cells.rst
SPARE_DOC := doc/spare_cells$(if $(VARIANT),_$(VARIANT)).rst
SPARE_CASE := tests/cases/spare_cells$(if $(VARIANT),_$(VARIANT))_moved.rst
SPARE_INPUTS := $(PNR_DIR)/5_final.def
SPARE_RUN = SPARE_DEF=$(abspath $(PNR_DIR))/5_final.def SPARE_RST=$(abspath $(SPARE_LIST)) \
  $(PNR) scripts/spare_cells.tcl > $(SPARE_LIST).log 2>&1 || { tail -n 20 $(SPARE_LIST).log; exit 1; }

.PHONY: spare-cells spare-cells-check spare-cells-case

spare-cells: $(SPARE_INPUTS)
	@mkdir -p $(dir $(SPARE_LIST))
	$(SPARE_RUN)
	cp $(SPARE_LIST) $(SPARE_DOC)

spare-cells-check: $(SPARE_INPUTS)
	@mkdir -p $(dir $(SPARE_LIST))
	@$(SPARE_RUN)
	@diff -q $(SPARE_LIST) $(SPARE_DOC) > /dev/null \
	  || { echo "$(SPARE_DOC) differs from the layout: run make$(if $(VARIANT), VARIANT=$(VARIANT)) spare-cells"; exit 1; }
	@echo "$(SPARE_DOC) matches the layout ($$(grep -c ', sg13g2_' $(SPARE_LIST)) cells)"

# A list with one cell moved by a site must be refused.
spare-cells-case: $(SPARE_INPUTS)
	@test -s $(SPARE_LIST) || $(MAKE) --no-print-directory spare-cells-check
	@if diff -q $(SPARE_LIST) $(SPARE_CASE) > /dev/null; then \
	  echo "$(notdir $(basename $(SPARE_CASE))): the check passed a bad list"; exit 1; fi
	@echo "$(notdir $(basename $(SPARE_CASE))): rejected (differs from the layout)"

# EARLY SIGN-OFF
signoff-early: $(PNR_DIR)/2_place.def
	@test -f signoff/$(LEVEL).toml || { echo "signoff/$(LEVEL).toml is missing"; exit 1; }
	signoff run signoff/$(LEVEL).toml --early $(PNR_DIR)/2_place.def --out $(VARIANT_DIR)/signoff_early

# CELL COUNTS
CELL_COUNTS_DIR := build/notes
CELL_COUNTS_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

.PHONY: cell-counts cell-counts-case

cell-counts: $(SYNTH_NETLIST)
	@mkdir -p $(CELL_COUNTS_DIR)
	python3 scripts/cell_counts.py $(SYNTH_NETLIST) $(CELL_COUNTS_LIBS) | tee $(CELL_COUNTS_DIR)/cell_counts.rst

# Each bad netlist must fail for its own reason (after the colon).
CELL_COUNTS_CASES := stray_instance:belongs_to_no_unit unknown_cell:is_in_no_Liberty_file

cell-counts-case: $(SYNTH_NETLIST)
	@mkdir -p $(CELL_COUNTS_DIR)/cases
	@for pair in $(CELL_COUNTS_CASES); do \
	  case=$${pair%%:*}; reason=$${pair#*:}; reason=$${reason//_/ }; \
	  python3 tests/cases/cell_counts_bad.py $$case $(SYNTH_NETLIST) $(CELL_COUNTS_DIR)/cases/$$case.v \
	    || { echo "$$case: no bad netlist made"; exit 1; }; \
	  if python3 scripts/cell_counts.py $(CELL_COUNTS_DIR)/cases/$$case.v $(CELL_COUNTS_LIBS) \
	      > $(CELL_COUNTS_DIR)/cases/$$case.log 2>&1; then echo "$$case: the script passed a bad netlist"; exit 1; fi; \
	  grep -q -- "$$reason" $(CELL_COUNTS_DIR)/cases/$$case.log || { echo "$$case: failed, but not for '$$reason'"; exit 1; }; \
	  echo "$$case: rejected ($$(cat $(CELL_COUNTS_DIR)/cases/$$case.log))"; \
	done

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the summary line counts them.
CI_STEPS := tools-check-case ci-signoff ci-flow ci-equivalence signoff-early check-floorplan check-floorplan-cases \
  ci-pins scan-shift scan-shift-case four-state four-state-case gate-activity gate-activity-case check-revb-sdc \
  check-revb-sdc-case decap-capacitance decap-capacitance-case current-density-small-case compact-ci-flow compact-ci-equivalence \
  compact-signoff-early compact-check-floorplan compact-check-floorplan-cases compact-ci-pins single-ci-signoff \
  single-ci-flow single-ci-equivalence single-signoff-early single-check-floorplan single-check-floorplan-cases \
  single-ci-pins lockstep-short lockstep-cases lms-swap lms-swap-cases
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-equivalence ci-pins compact-ci-flow compact-ci-equivalence compact-signoff-early \
  compact-check-floorplan compact-check-floorplan-cases compact-ci-pins single-ci-signoff single-ci-flow \
  single-ci-equivalence single-signoff-early single-check-floorplan single-check-floorplan-cases single-ci-pins

# $(call run_steps,STEPS) runs each step, counts passes and failures, and fails if any step failed.
define run_steps
	@passed=0; failed=0; failures=""; \
	for step in $(1); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  echo "--- $$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	test -z "$$failures" || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

ci:
	$(call run_steps,$(CI_STEPS))

ci-signoff:
	signoff run signoff/gavdos_lin_170.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff_ci

ci-equivalence: $(PNR_DIR)/2_place.v
	$(MAKE) --no-print-directory equivalence NETLIST=$(PNR_DIR)/2_place.v EQUIVALENCE_DIR=$(VARIANT_DIR)/equivalence

# The pins are final from the floorplan on, so the placed DEF is held to release 1.2's.
ci-pins: $(PNR_DIR)/2_place.def
	$(MAKE) --no-print-directory check-pins check-pins-cases PINS_DEF=$(PNR_DIR)/2_place.def

# The derivative in CI: its flow through global placement, the proof of its netlist, early sign-off, floorplan check
# and pin plan.
compact-ci-flow compact-ci-equivalence compact-signoff-early compact-check-floorplan compact-check-floorplan-cases:
	$(MAKE) --no-print-directory VARIANT=compact $(patsubst compact-%,%,$@)

compact-ci-pins:
	$(MAKE) --no-print-directory VARIANT=compact check-pin-plan check-pin-plan-cases \
	  PINS_DEF=build/compact/pnr/2_place.def

# The derivative with one residual table has RTL of its own, so sign-off's function checks run on it too. Then its
# flow through global placement, the proof of its netlist, early sign-off, floorplan check and pin plan, as for the
# compact derivative, and the short lockstep run against the mainline RTL.
single-ci-signoff:
	signoff run signoff/gavdos_lin_170m.toml --only $(SIGNOFF_CI_CHECKS) --out build/single/signoff_ci

single-ci-flow single-ci-equivalence single-signoff-early single-check-floorplan single-check-floorplan-cases:
	$(MAKE) --no-print-directory VARIANT=single $(patsubst single-%,%,$@)

single-ci-pins:
	$(MAKE) --no-print-directory VARIANT=single check-pin-plan check-pin-plan-cases \
	  PINS_DEF=build/single/pnr/2_place.def

# LAYOUT IDENTITY
# The filled DEF and GDS of the variant's base and revision B are held to the hashes of the release they belong to
# (scripts/layout_hashes.py: a GDS is hashed with its write dates set to zero). A layout that changes fails here until
# it is given a new release and list. The case: a copy of the base's GDS with new dates must pass, one with a
# coordinate moved by one database unit must fail on that file alone.
LAYOUT_HASHES := runs/layouts_2_3_3_2.sha256
LAYOUT_CASES := $(VARIANT_DIR)/layout_cases

.PHONY: layout-hashes-check layout-hashes-case

layout-hashes-check: $(PNR_DIR)/6_fill.gds $(REVB_DIR)/6_fill.gds
	python3 scripts/layout_hashes.py check $(LAYOUT_HASHES) . $(PNR_DIR)/ $(REVB_DIR)/

layout-hashes-case: $(PNR_DIR)/6_fill.gds
	@rm -rf $(LAYOUT_CASES) && mkdir -p $(LAYOUT_CASES)/dates/$(PNR_DIR) $(LAYOUT_CASES)/shape/$(PNR_DIR)
	@for change in dates shape; do \
	  cp $(PNR_DIR)/6_fill.def $(LAYOUT_CASES)/$$change/$(PNR_DIR)/ && \
	  python3 scripts/layout_hashes.py copy $(PNR_DIR)/6_fill.gds $(LAYOUT_CASES)/$$change/$(PNR_DIR)/6_fill.gds $$change \
	    || exit 1; \
	  python3 scripts/layout_hashes.py check $(LAYOUT_HASHES) $(LAYOUT_CASES)/$$change $(PNR_DIR)/ \
	    > $(LAYOUT_CASES)/$$change.log 2>&1; echo "exit $$?" >> $(LAYOUT_CASES)/$$change.log; \
	done
	@grep -qx 'exit 0' $(LAYOUT_CASES)/dates.log || { cat $(LAYOUT_CASES)/dates.log; echo "dates: refused"; exit 1; }
	@echo "dates: a GDS with new dates passes"
	@grep -qx 'exit 1' $(LAYOUT_CASES)/shape.log && grep -qx '$(PNR_DIR)/6_fill.gds: differs .*' $(LAYOUT_CASES)/shape.log \
	  && grep -qx '$(PNR_DIR)/6_fill.def: equal' $(LAYOUT_CASES)/shape.log \
	  || { cat $(LAYOUT_CASES)/shape.log; echo "shape: not refused on the GDS alone"; exit 1; }
	@echo "shape: a GDS with one coordinate moved is refused"
	@rm -rf $(LAYOUT_CASES)/dates $(LAYOUT_CASES)/shape

# SIGN-OFF
# make signoff builds the base and revision B through GDS from a clean checkout. It then runs the whole sign-off and
# the own checks of each in two groups side by side, the steps of a group one after another. Each group prints its
# steps and its count when it ends. Two whole sign-off runs in their DRC beside proofs were once killed for memory,
# so the whole sign-off runs take turns (flock) while the other steps go on beside them.
SIGNOFF_STEPS := signoff-run mission-power current-density current-density-case power-breakdown power-breakdown-case \
  gate-activity-reference-check gate-activity-netlist \
  signoff-scan-shift four-state clock-figures signoff-floorplan spare-cells-check spare-cells-case check-pins \
  bench-saturation lms-swap lms-swap-cases signoff-equivalence release-equivalence release-equivalence-case handoff-base \
  check-handoff-sdc-cases layout-hashes-check layout-hashes-case density-run
SIGNOFF_GROUPS := signoff-base signoff-revb

.PHONY: signoff $(SIGNOFF_GROUPS) signoff-run density-run signoff-scan-shift signoff-floorplan signoff-equivalence handoff \
  handoff-base check-handoff-sdc-cases

signoff: layout revb
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_GROUPS)) --output-sync=recurse $(SIGNOFF_GROUPS); \
	status=$$?; echo "sign-off groups: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

signoff-base:
	$(call run_steps,$(or $(SIGNOFF_STEPS_$(VARIANT)),$(SIGNOFF_STEPS)))

signoff-revb:
	$(call run_steps,$(or $(REVB_SIGNOFF_STEPS_$(VARIANT)),$(REVB_SIGNOFF_STEPS)) handoff-revb)

# COMPACT DERIVATIVE
# make signoff-compact is make signoff for the derivative. Its RTL is the mainline's, so the steps that judge the RTL
# alone (four-state reset, counter saturation, the release 2.0 proof and workload run) stay with the mainline. The
# pin checks hold the layouts to the derivative's own pin plan instead of release 1.2's pins.
SIGNOFF_STEPS_compact := signoff-run mission-power current-density current-density-case power-breakdown \
  power-breakdown-case gate-activity-netlist signoff-scan-shift \
  clock-figures signoff-floorplan check-floorplan-cases spare-cells-check spare-cells-case check-pin-plan \
  check-pin-plan-cases signoff-equivalence handoff-base check-handoff-sdc-cases layout-hashes-check layout-hashes-case \
  density-run
REVB_SIGNOFF_STEPS_compact := revb-signoff-run revb-mission-power revb-current-density revb-power-breakdown \
  revb-gate-activity revb-scan-shift \
  revb-clock-figures revb-floorplan revb-floorplan-case check-revb-pins check-revb-pins-cases check-revb-pin-plan check-revb-sdc \
  check-revb-sdc-case revb-equivalence mission-window-check mission-window-case revb-density-run

.PHONY: signoff-compact

signoff-compact:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory VARIANT=compact signoff; \
	status=$$?; echo "make signoff-compact: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# DERIVATIVE WITH ONE RESIDUAL TABLE
# make signoff-single is make signoff for the derivative with one residual table. Its RTL is its own, so the RTL's
# own checks (four-state reset, counter saturation, gate activity on the RTL with its bad case) run here, and the long
# lockstep run holds its ports to the mainline RTL's. The layout identity check belongs to releases 2.3 and 3.2 and stays
# in their makes.
SIGNOFF_STEPS_single := signoff-run mission-power current-density current-density-case power-breakdown \
  power-breakdown-case gate-activity gate-activity-case gate-activity-netlist four-state bench-saturation lms-swap \
  lms-swap-cases signoff-scan-shift clock-figures clock-figures-case signoff-floorplan check-floorplan-cases spare-cells-check spare-cells-case \
  check-pin-plan check-pin-plan-cases signoff-equivalence lockstep-long lockstep-cases handoff-base \
  check-handoff-sdc-cases density-run
REVB_SIGNOFF_STEPS_single := $(REVB_SIGNOFF_STEPS_compact)

.PHONY: signoff-single

signoff-single:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory VARIANT=single signoff; \
	status=$$?; echo "make signoff-single: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

signoff-run: $(PNR_DIR)/6_fill.gds
	@mkdir -p build
	flock build/.signoff_lock signoff run signoff/$(LEVEL).toml --out $(VARIANT_DIR)/signoff/$(LEVEL)

# DENSITY DECK
# The configuration of record leaves the kit's density deck out, since its global TopMetal2 rule judges the chip's
# layer. The level's density configuration adds the deck, and only its drc runs, on the same GDS, with its own output
# folder. It exits 0 only if every item that fails is on the pending list, where TM2.c alone stands for it.
density-run: $(PNR_DIR)/6_fill.gds
	@mkdir -p build
	flock build/.signoff_lock signoff run signoff/$(LEVEL)_density.toml --only drc --out $(VARIANT_DIR)/signoff/$(LEVEL)_density

signoff-scan-shift: $(PNR_DIR)/5_final.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$(PNR_DIR)/5_final.v

signoff-floorplan: $(PNR_DIR)/5_final.def
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(PNR_DIR)/5_final.def

signoff-equivalence: $(PNR_DIR)/5_final.v
	$(MAKE) --no-print-directory equivalence NETLIST=$(PNR_DIR)/5_final.v EQUIVALENCE_DIR=$(VARIANT_DIR)/equivalence_final

# HAND-OFF VIEWS
# The SDC of each mode is written out from the final layout with every port budget's clock and reference pin by
# name, so that the chip top reads it without the sign-off helper. The views are timed from it in one session per
# corner, so that each Liberty view carries its own corner's delays.
HANDOFF_DIR := $(VARIANT_DIR)/handoff/base
HANDOFF_MODES := func shift

handoff: handoff-base handoff-revb
	$(MAKE) --no-print-directory check-handoff-sdc-cases

handoff-base: $(PNR_DIR)/6_fill.odb $(PNR_DIR)/6_fill.gds flow/handoff.tcl flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*.sdc
	for mode in $(HANDOFF_MODES); do \
	  FLOW_SDC=$(abspath constraints/$$mode.sdc) HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/$$mode.sdc $(PNR) flow/handoff_sdc.tcl \
	    > $(HANDOFF_DIR)/handoff_sdc_$$mode.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/handoff_sdc_$$mode.log; exit 1; }; \
	done
	for corner in slow typ fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) FLOW_SDC=$(abspath $(HANDOFF_DIR))/func.sdc \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(PNR_DIR)/6_fill.gds $(HANDOFF_DIR)/gavdos_lin.gds
	$(call check_handoff_sdc,$(HANDOFF_DIR))
	ls $(HANDOFF_DIR)

# HAND-OFF SDC CHECK
# Each hand-off SDC is read in a new session of the open timer with its revision's netlist and the slow Liberty files,
# as the chip top would read it. Any warning or error fails it, and so does a line that sources a file.
HANDOFF_CHECK_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

# $(call handoff_sdc_read,SDC,NETLIST,LOG) passes only on the check's own pass line.
define handoff_sdc_read
rm -f $(3); \
CHECK_SDC=$(1) CHECK_NETLIST=$(2) CHECK_LIBS="$(HANDOFF_CHECK_LIBS)" timeout 600 sta -no_init -no_splash -exit \
  scripts/check_handoff_sdc.tcl > $(3) 2>&1 && grep -q '^HANDOFF SDC PASS' $(3)
endef

# $(call check_handoff_sdc,DIR) reads every SDC in DIR with the netlist in DIR.
define check_handoff_sdc
@sdc_files="$$(ls $(1)/*.sdc 2>/dev/null)"; test -n "$$sdc_files" || { echo "no SDC in $(1)"; exit 1; }; \
for sdc in $$sdc_files; do \
  log=$(1)/check_$$(basename $$sdc .sdc).log; \
  if $(call handoff_sdc_read,$$sdc,$(1)/gavdos_lin.v,$$log); then echo "$$sdc: read clean"; \
  else tail -n 20 $$log; echo "$$sdc: rejected"; exit 1; fi; \
done
endef

# Each bad SDC must be rejected, and for its own reason (after the colon).
HANDOFF_SDC_CASES := handoff_unknown_pin:not_found handoff_helper:sources_a_file \
  handoff_no_helper:invalid_command_name

check-handoff-sdc-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@test -s $(HANDOFF_DIR)/gavdos_lin.v || { echo "no hand-off netlist in $(HANDOFF_DIR)"; exit 1; }
	@for pair in $(HANDOFF_SDC_CASES); do \
	  case=$${pair%%:*}; reason=$${pair#*:}; reason=$${reason//_/ }; log=$(CHECKS_DIR)/cases/$$case.log; \
	  if $(call handoff_sdc_read,tests/cases/$$case.sdc,$(HANDOFF_DIR)/gavdos_lin.v,$$log); then \
	    echo "$$case: the check passed a bad input"; exit 1; fi; \
	  grep -q -- "^tests/cases/$$case.sdc: .*$$reason" $$log \
	    || { cat $$log; echo "$$case: failed, but not for '$$reason'"; exit 1; }; \
	  echo "$$case: rejected ($$(grep -m 1 -- "^tests/cases/$$case.sdc: .*$$reason" $$log))"; \
	done
