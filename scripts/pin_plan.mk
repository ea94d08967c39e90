# PIN PLANS OF THE DERIVATIVES
# Each derivative's pins are held to tables written from its own final DEFs and to the rules of its pin plan, which
# need the derivative's settings. VARIANT=single checks the derivative with one residual table, any other VARIANT the
# compact derivative. A PINS_DEF or PINS_REVB_DEF given to make is checked in place of the final DEFs, as for
# check-pins.
PIN_PLAN := $(if $(filter single,$(VARIANT)),single,compact)
PIN_PLAN_BASE_DEF_compact := build/compact/pnr/5_final.def
PIN_PLAN_REVB_DEF_compact := build/compact/revb/5_final.def
PIN_PLAN_BASE_DEF_single := build/single/pnr/5_final.def
PIN_PLAN_REVB_DEF_single := build/single/revb/5_final.def
PIN_PLAN_BASE_DEF ?= $(PIN_PLAN_BASE_DEF_$(PIN_PLAN))
PIN_PLAN_REVB_DEF ?= $(PIN_PLAN_REVB_DEF_$(PIN_PLAN))
PIN_PLAN_TABLE_BASE := tests/cases/pins_$(PIN_PLAN)_base.csv
PIN_PLAN_TABLE_REVB := tests/cases/pins_$(PIN_PLAN)_revb.csv
PIN_PLAN_TARGET_compact := pin-plan-tables
PIN_PLAN_TARGET_single := VARIANT=single pin-plan-tables
PIN_PLAN_CHECK_DEF = $(if $(filter command line,$(origin PINS_DEF)),$(PINS_DEF),$(PIN_PLAN_BASE_DEF))
PIN_PLAN_CHECK_REVB_DEF = $(if $(filter command line,$(origin PINS_REVB_DEF)),$(PINS_REVB_DEF),$(PIN_PLAN_REVB_DEF))
PIN_PLAN_DIR = $(CHECKS_DIR)/pin_plan
PIN_RULES = FLOW_VARIANT=$(PIN_PLAN) tclsh scripts/check_pin_rules.tcl

.PHONY: pin-plan-tables check-pin-plan check-revb-pin-plan check-pin-plan-cases

# The tables are written only from layouts that keep the rules.
pin-plan-tables:
	@mkdir -p $(PIN_PLAN_DIR)
	@test -s $(PIN_PLAN_BASE_DEF) && test -s $(PIN_PLAN_REVB_DEF) \
	  || { echo "pin-plan-tables: no $(PIN_PLAN_BASE_DEF) or $(PIN_PLAN_REVB_DEF)"; exit 1; }
	$(PIN_RULES) $(PIN_PLAN_BASE_DEF) 2>&1 | tee $(PIN_PLAN_DIR)/tables_rules_base.log
	$(PIN_RULES) $(PIN_PLAN_REVB_DEF) revb 2>&1 | tee $(PIN_PLAN_DIR)/tables_rules_revb.log
	tclsh scripts/pin_table.tcl $(PIN_PLAN_BASE_DEF) "$(PIN_PLAN) base" \
	  "$(PIN_PLAN_BASE_DEF) at commit $$(git rev-parse --short HEAD)" $(PIN_PLAN_TABLE_BASE) "$(PIN_PLAN_TARGET_$(PIN_PLAN))"
	tclsh scripts/pin_table.tcl $(PIN_PLAN_REVB_DEF) "$(PIN_PLAN) revision B" \
	  "$(PIN_PLAN_REVB_DEF) at commit $$(git rev-parse --short HEAD)" $(PIN_PLAN_TABLE_REVB) "$(PIN_PLAN_TARGET_$(PIN_PLAN))"

check-pin-plan: $(PIN_PLAN_CHECK_DEF)
	@mkdir -p $(PIN_PLAN_DIR)
	tclsh scripts/check_pins.tcl $(PIN_PLAN_CHECK_DEF) $(PIN_PLAN_TABLE_BASE) 2>&1 \
	  | tee $(PIN_PLAN_DIR)/check_pins_base.log
	$(PIN_RULES) $(PIN_PLAN_CHECK_DEF) 2>&1 | tee $(PIN_PLAN_DIR)/check_pin_rules_base.log

check-revb-pin-plan: $(PIN_PLAN_CHECK_REVB_DEF)
	@mkdir -p $(PIN_PLAN_DIR)
	tclsh scripts/check_pins.tcl $(PIN_PLAN_CHECK_REVB_DEF) $(PIN_PLAN_TABLE_REVB) 2>&1 \
	  | tee $(PIN_PLAN_DIR)/check_pins_revb.log
	$(PIN_RULES) $(PIN_PLAN_CHECK_REVB_DEF) revb 2>&1 | tee $(PIN_PLAN_DIR)/check_pin_rules_revb.log

# BAD CASES
# Each bad DEF is made from the base DEF and must fail for its own reason (after the colon), the rule cases in the
# rule check and the table cases against the base table. The derivative with one residual table adds a west port
# moved beside its table column.
PIN_PLAN_RULE_CASES_single := west_pin_beside_column:beside_the_table_column
PIN_PLAN_RULE_CASES := pin_corr_off_lane:off_its_lane pin_corr_in_reserve:in_the_reserve \
  pin_corr_bits_swapped:bit_order $(PIN_PLAN_RULE_CASES_$(PIN_PLAN))
PIN_PLAN_TABLE_CASES := pin_extra:extra_pin pin_missing:missing_pin

# $(call pin_plan_cases,CASES,CHECK) runs CHECK on each bad DEF, which it finds in $def.
define pin_plan_cases
@mkdir -p $(PIN_PLAN_DIR)/cases
@for pair in $(1); do \
  case=$${pair%%:*}; reason=$${pair#*:}; reason=$${reason//_/ }; \
  def=$(PIN_PLAN_DIR)/cases/$$case.def; log=$(PIN_PLAN_DIR)/cases/$$case.log; \
  CASE_IN=$(abspath $(PIN_PLAN_CHECK_DEF)) CASE_OUT=$(abspath $(PIN_PLAN_DIR))/cases/$$case.def FLOW_VARIANT=$(PIN_PLAN) \
    $(PNR) tests/cases/$$case.tcl > $(PIN_PLAN_DIR)/cases/$$case.make.log 2>&1 \
    || { echo "$$case: no bad input made"; exit 1; }; \
  if $(2) > $$log 2>&1; then echo "$$case: the check passed a bad input"; exit 1; fi; \
  grep -q -- "^[^ ]*: $$reason" $$log || { cat $$log; echo "$$case: failed, but not for '$$reason'"; exit 1; }; \
  echo "$$case: rejected ($$(grep -m 1 -- "^[^ ]*: $$reason" $$log))"; \
done
endef

# The last case reads the base with revision B's rules, which its wave_out pins on the east edge must fail.
check-pin-plan-cases: $(PIN_PLAN_CHECK_DEF)
	$(call pin_plan_cases,$(PIN_PLAN_RULE_CASES),$(PIN_RULES) $$def)
	$(call pin_plan_cases,$(PIN_PLAN_TABLE_CASES),tclsh scripts/check_pins.tcl $$def $(PIN_PLAN_TABLE_BASE))
	@log=$(PIN_PLAN_DIR)/cases/base_as_revb.log; \
	if $(PIN_RULES) $(PIN_PLAN_CHECK_DEF) revb > $$log 2>&1; then \
	  echo "base_as_revb: the check passed a bad input"; exit 1; fi; \
	grep -q -- '^[^ ]*: off the north edge' $$log \
	  || { cat $$log; echo "base_as_revb: failed, but not for 'off the north edge'"; exit 1; }; \
	echo "base_as_revb: rejected ($$(grep -m 1 -- '^[^ ]*: off the north edge' $$log))"
