# OWN CHECKS
CHECKS_DIR := $(VARIANT_DIR)/checks
CHECK_TIMEOUT := 1800

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

.PHONY: scan-shift scan-shift-case four-state four-state-case bench-saturation

# SCAN SHIFT
# NETLIST already names the synthesized netlist for the equivalence check, so the scan targets set a
# default of their own. A NETLIST given on the command line still takes precedence.
scan-shift scan-shift-case: NETLIST = $(VARIANT_DIR)/pnr/2_place.v
CHAINS ?= $(VARIANT_DIR)/pnr/scan_chains.txt
SCAN_CHAIN_COUNT := 8

# $(call scan_shift_run,NETLIST,LOG) shifts both patterns through every chain of NETLIST.
define scan_shift_run
rm -f $(2) $(2:.log=.plusargs); \
test -s $(1) || { echo "no netlist $(1)"; exit 1; }; \
scripts/chain_plusargs.sh $(CHAINS) $(SCAN_CHAIN_COUNT) > $(2:.log=.plusargs) && \
timeout $(CHECK_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_MODELS) $(SIM_TOP) scan_shift_tb tb/scan_shift_tb.sv $(1) \
  $(KIT_MODELS) $$(cat $(2:.log=.plusargs)) > $(2) 2>&1 && grep -q '^SCAN SHIFT PASS' $(2)
endef

scan-shift:
	@mkdir -p $(CHECKS_DIR)
	@if $(call scan_shift_run,$(NETLIST),$(CHECKS_DIR)/scan_shift.log); then \
	  grep -E '^(chain|SCAN)' $(CHECKS_DIR)/scan_shift.log; \
	else \
	  tail -n 30 $(CHECKS_DIR)/scan_shift.log 2>/dev/null; echo "scan-shift failed on $(NETLIST)"; exit 1; \
	fi

# The bad netlist has two links of chain 1 swapped, which closes a loop and shortens the chain.
scan-shift-case:
	@mkdir -p $(CHECKS_DIR)/cases
	@tclsh tests/cases/scan_links_swapped.tcl $(NETLIST) $(CHAINS) $(CHECKS_DIR)/cases/scan_links_swapped.v \
	  || { echo "scan_links_swapped: no bad netlist made"; exit 1; }
	@if $(call scan_shift_run,$(CHECKS_DIR)/cases/scan_links_swapped.v,$(CHECKS_DIR)/cases/scan_links_swapped.log); \
	then echo "scan_links_swapped: the check passed a bad netlist"; exit 1; fi
	@grep -E 'chain 1: data leaves after [0-9]+ shifts' $(CHECKS_DIR)/cases/scan_links_swapped.log \
	  || { echo "scan_links_swapped: failed, but not on the length of chain 1"; exit 1; }
	@echo "scan_links_swapped: rejected"

# FOUR-STATE RESET
FOUR_STATE_FILES = tb/four_state_tb.sv $(RTL_FILES) $(KIT_MODELS)

# $(call four_state_run,PLUSARGS,LOG) runs the reset bench on the RTL from an unknown start.
define four_state_run
rm -f $(2); \
test -n "$(RTL_FILES)" || { echo "no RTL files read from design.json"; exit 1; }; \
timeout $(CHECK_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_MODELS) $(SIM_TOP) four_state_tb $(FOUR_STATE_FILES) $(1) \
  > $(2) 2>&1 && grep -q '^FOUR STATE PASS' $(2)
endef

four-state:
	@mkdir -p $(CHECKS_DIR)
	@if $(call four_state_run,,$(CHECKS_DIR)/four_state.log); then \
	  echo "four-state: passed"; \
	else \
	  tail -n 30 $(CHECKS_DIR)/four_state.log 2>/dev/null; echo "four-state failed"; exit 1; \
	fi

# The bad case is the same bench with rst_n never asserted.
four-state-case:
	@mkdir -p $(CHECKS_DIR)/cases
	@if $(call four_state_run,+no_core_reset,$(CHECKS_DIR)/cases/no_core_reset.log); \
	then echo "no_core_reset: the check passed a bad input"; exit 1; fi
	@grep -m 3 'unknown' $(CHECKS_DIR)/cases/no_core_reset.log \
	  || { echo "no_core_reset: failed, but not on an unknown output"; exit 1; }
	@echo "no_core_reset: rejected"

# DECAP CAPACITANCE
DECAP_DIR := build/notes/decap
DECAP_CELLS := sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_8

.PHONY: decap-capacitance decap-capacitance-case

decap-capacitance:
	@mkdir -p $(DECAP_DIR)
	python3 scripts/decap_capacitance.py $(DECAP_DIR) $(DECAP_CELLS) > $(DECAP_DIR)/table.txt
	@mv $(DECAP_DIR)/table.txt build/notes/decap_capacitance.txt && cat build/notes/decap_capacitance.txt

# The bad cell list names a decap size that the kit does not have.
decap-capacitance-case:
	@mkdir -p $(DECAP_DIR)/cases
	@if python3 scripts/decap_capacitance.py $(DECAP_DIR)/cases $$(cat tests/cases/decap_unknown_cell.txt) \
	    > $(DECAP_DIR)/cases/decap_unknown_cell.log 2>&1; \
	then echo "decap_unknown_cell: the script passed a bad cell list"; exit 1; fi
	@grep -q 'sg13g2_decap_16 is not in the kit netlist' $(DECAP_DIR)/cases/decap_unknown_cell.log \
	  || { echo "decap_unknown_cell: failed, but not on the missing cell"; exit 1; }
	@echo "decap_unknown_cell: rejected ($$(cat $(DECAP_DIR)/cases/decap_unknown_cell.log))"

# COUNTER SATURATION
# The bench's saturation run takes about 5.4 million cycles. Sign-off repeats every bench run for gates and
# mutants and allows twelve, so this run is kept out of design.json and runs here instead.
SATURATION_FILES = tb/gavdos_lin_model.sv tb/gavdos_lin_tb.sv $(RTL_FILES) $(KIT_MODELS)

bench-saturation:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/saturation.log
	@test -n "$(RTL_FILES)" || { echo "no RTL files read from design.json"; exit 1; }
	@if timeout $(CHECK_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_MODELS) $(SIM_TOP) gavdos_lin_tb $(SATURATION_FILES) \
	    +test=saturation > $(CHECKS_DIR)/saturation.log 2>&1 \
	  && [ "$$(tail -n 1 $(CHECKS_DIR)/saturation.log)" = "BENCH PASS" ] \
	  && ! grep -q -E '^(ERROR|BENCH FAIL)' $(CHECKS_DIR)/saturation.log; then \
	  grep '^checked' $(CHECKS_DIR)/saturation.log; echo "bench-saturation: passed"; \
	else \
	  tail -n 30 $(CHECKS_DIR)/saturation.log 2>/dev/null; echo "bench-saturation failed"; exit 1; \
	fi

# PINS AGAINST RELEASE 1.2
# Each speed grade must drop into the place of release 1.2, so every pin keeps its name, direction, edge, layer,
# shape and position. The tables are written from the final DEFs of release 1.2, built from commit c582ee7 with
# make layout revb. With that build, make pin-tables PIN_TABLE_BASE_DEF=... PIN_TABLE_REVB_DEF=... writes them again.
PIN_TABLE_BASE := tests/cases/pins_release_1_2_base.csv
PIN_TABLE_REVB := tests/cases/pins_release_1_2_revb.csv
PINS_DEF ?= $(VARIANT_DIR)/pnr/5_final.def
PINS_REVB_DEF ?= $(VARIANT_DIR)/revb/5_final.def

.PHONY: pin-tables check-pins check-revb-pins-table check-pins-cases

pin-tables:
	@test -n "$(PIN_TABLE_BASE_DEF)" && test -n "$(PIN_TABLE_REVB_DEF)" \
	  || { echo "pin-tables: set PIN_TABLE_BASE_DEF and PIN_TABLE_REVB_DEF to the final DEFs of release 1.2"; exit 1; }
	tclsh scripts/pin_table.tcl $(PIN_TABLE_BASE_DEF) "release 1.2 base" "build/pnr/5_final.def at commit c582ee7" \
	  $(PIN_TABLE_BASE)
	tclsh scripts/pin_table.tcl $(PIN_TABLE_REVB_DEF) "release 1.2 revision B" \
	  "build/revb/5_final.def at commit c582ee7" $(PIN_TABLE_REVB)

check-pins: $(PINS_DEF)
	@mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_pins.tcl $(PINS_DEF) $(PIN_TABLE_BASE) 2>&1 | tee $(CHECKS_DIR)/check_pins.log

check-revb-pins-table: $(PINS_REVB_DEF)
	@mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_pins.tcl $(PINS_REVB_DEF) $(PIN_TABLE_REVB) 2>&1 | tee $(CHECKS_DIR)/check_revb_pins_table.log

# Each bad DEF is made from PINS_DEF and must fail against the base table, for its own reason (after the colon).
PIN_CASES := pin_moved_one_track:moved pin_on_other_layer:other_layer pin_missing:missing_pin

check-pins-cases: $(PINS_DEF)
	@mkdir -p $(CHECKS_DIR)/cases
	@for pair in $(PIN_CASES); do \
	  case=$${pair%%:*}; reason=$${pair#*:}; reason=$${reason//_/ }; log=$(CHECKS_DIR)/cases/$$case.log; \
	  CASE_IN=$(abspath $(PINS_DEF)) CASE_OUT=$(abspath $(CHECKS_DIR))/cases/$$case.def \
	    $(PNR) tests/cases/$$case.tcl > $(CHECKS_DIR)/cases/$$case.make.log 2>&1 \
	    || { echo "$$case: no bad input made"; exit 1; }; \
	  if tclsh scripts/check_pins.tcl $(CHECKS_DIR)/cases/$$case.def $(PIN_TABLE_BASE) > $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; fi; \
	  grep -q -- "^[^ ]*: $$reason" $$log || { cat $$log; echo "$$case: failed, but not for '$$reason'"; exit 1; }; \
	  echo "$$case: rejected ($$(grep -m 1 -- "^[^ ]*: $$reason" $$log))"; \
	done

# POWER BREAKDOWN
# A reference run is read only when POWER_REFERENCE_DIR names its sign-off folder. Its DEF defaults to the copy
# that sign-off keeps in the run folder, which is the same file as that build's build/pnr/6_fill.def.
POWER_DIR ?= $(VARIANT_DIR)/signoff/$(LEVEL)
POWER_DEF ?= $(VARIANT_DIR)/pnr/6_fill.def
POWER_REFERENCE_DEF ?= $(POWER_REFERENCE_DIR)/layout/final.def
POWER_NOTE ?= $(VARIANT_DIR)/notes/power_breakdown.rst
POWER_RUN = $(POWER_DIR)/power/instances.tsv $(POWER_DIR)/report.json $(POWER_DEF)

.PHONY: power-breakdown power-breakdown-case

power-breakdown:
	@mkdir -p $(dir $(POWER_NOTE))
	python3 scripts/power_breakdown.py $(POWER_RUN) $(if $(POWER_REFERENCE_DIR),--reference \
	  $(POWER_REFERENCE_DIR)/power/instances.tsv $(POWER_REFERENCE_DIR)/report.json $(POWER_REFERENCE_DEF)) \
	  > $(POWER_NOTE).new || { rm -f $(POWER_NOTE).new; exit 1; }
	@mv $(POWER_NOTE).new $(POWER_NOTE) && cat $(POWER_NOTE)

# Each bad table is made from the measured one and must fail for its own reason (after the colon).
POWER_CASES := power_total_changed:over_the_0.05_%_limit power_row_cut:5_columns_instead_of_6

power-breakdown-case:
	@mkdir -p $(CHECKS_DIR)/cases
	@for pair in $(POWER_CASES); do \
	  case=$${pair%%:*}; reason=$${pair#*:}; reason=$${reason//_/ }; log=$(CHECKS_DIR)/cases/$$case.log; \
	  python3 tests/cases/power_breakdown_bad.py $$case $(POWER_DIR)/power/instances.tsv \
	    $(CHECKS_DIR)/cases/$$case.tsv || { echo "$$case: no bad table made"; exit 1; }; \
	  if python3 scripts/power_breakdown.py $(CHECKS_DIR)/cases/$$case.tsv $(POWER_DIR)/report.json $(POWER_DEF) \
	      > $$log 2>&1; then echo "$$case: the script passed a bad table"; exit 1; fi; \
	  grep -q -- "$$reason" $$log || { cat $$log; echo "$$case: failed, but not for '$$reason'"; exit 1; }; \
	  echo "$$case: rejected ($$(cat $$log))"; \
	done
