# METAL REVISION M1
# The RTL, model, bench and document changes of M1 are eco/m1.patch, applied to a copy so that the base still
# builds from its own files. Included ahead of the first rule, this file would set the default goal, so it restores
# the includer's at the end.
m1_saved_goal := $(.DEFAULT_GOAL)

M1_SRC := build/m1/src
M1_COPIED := rtl tb doc design.json
M1_SRC_INPUTS = eco/m1.patch eco/m1_design.py $(shell find $(M1_COPIED) -type f 2>/dev/null | sort)

.PHONY: m1-src m1-patch-check

m1-src: $(M1_SRC)/design.json

# PATCHED COPY
# The copy's design.json names the copied files, so that sign-off reads the patched RTL, bench, model and
# specification. A hunk that does not apply fails the step.
$(M1_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(M1_SRC_INPUTS) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(M1_SRC)/design.json: $(M1_SRC)/inputs.sha
	rm -rf $(M1_SRC)/rtl $(M1_SRC)/tb $(M1_SRC)/doc $(M1_SRC)/design.json $(M1_SRC)/patch.log
	cp -r $(M1_COPIED) $(M1_SRC)/
	patch -d $(M1_SRC) -p1 --batch --forward --no-backup-if-mismatch < eco/m1.patch > $(M1_SRC)/patch.log 2>&1 \
	  || { cat $(M1_SRC)/patch.log; rm -f $(M1_SRC)/design.json; exit 1; }
	@! find $(M1_SRC) -name '*.rej' | grep . || { rm -f $(M1_SRC)/design.json; exit 1; }
	python3 eco/m1_design.py $(M1_SRC) || { rm -f $(M1_SRC)/design.json; exit 1; }
	@grep -c '^patching file' $(M1_SRC)/patch.log | xargs -I{} echo "m1-src: patch applied to {} files in $(M1_SRC)"

# The patch must apply without offset or fuzz, so that it changes exactly the lines it was written against.
m1-patch-check: $(M1_SRC)/design.json
	@if grep -E 'offset|fuzz' $(M1_SRC)/patch.log; then echo "eco/m1.patch applies only with offset or fuzz"; exit 1; fi
	@echo "m1-patch-check: eco/m1.patch applies exactly"

# LAYOUT
M1_BASE ?= build/pnr
M1_DIR ?= build/m1
M1_INPUTS := $(M1_BASE)/5_final.odb $(M1_BASE)/5_final.spef constraints/func.sdc flow/settings.tcl flow/rc.tcl \
  eco/m1.tcl

.PHONY: m1

m1: $(M1_DIR)/5_final.gds

$(M1_DIR)/5_final.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(M1_INPUTS) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(M1_DIR)/5_final.sha: $(M1_INPUTS)

# The ECO runs on four threads, whatever THREADS says.
$(M1_DIR)/5_final.odb $(M1_DIR)/5_final.def $(M1_DIR)/5_final.v $(M1_DIR)/5_final.spef $(M1_DIR)/cones.txt: override THREADS = 4
$(M1_DIR)/5_final.odb $(M1_DIR)/5_final.def $(M1_DIR)/5_final.v $(M1_DIR)/5_final.spef $(M1_DIR)/cones.txt &: $(M1_DIR)/5_final.sha
	rm -f $(M1_DIR)/5_final.odb $(M1_DIR)/5_final.def $(M1_DIR)/5_final.v $(M1_DIR)/5_final.spef $(M1_DIR)/cones.txt
	FLOW_RESULTS=$(abspath $(M1_DIR)) FLOW_SDC=$(abspath constraints/func.sdc) FLOW_THREADS=4 \
	  M1_BASE=$(abspath $(M1_BASE)) $(PNR) eco/m1.tcl 2>&1 | tee $(M1_DIR)/5_final.log
	cp $(M1_BASE)/scan_chains.txt $(M1_DIR)/scan_chains.txt
	@cat $(M1_DIR)/reports/m1_summary.rpt

$(M1_DIR)/5_final.gds: $(M1_DIR)/5_final.def flow/gds.py
	rm -f $@
	timeout 1800 klayout -zz -r flow/gds.py -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds=$(GDS_CELLS)" \
	  -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(M1_DIR)/5_final_gds.log
	@test -s $@

# REFERENCE NETLIST
# The base's synthesized netlist with the layout's cones, the reference of sign-off's equivalence check.
M1_REFERENCE := $(M1_DIR)/reference/gavdos_lin.v
M1_BASE_NETLIST := build/synth/gavdos_lin.v

.PHONY: m1-reference

m1-reference: $(M1_REFERENCE)

$(M1_REFERENCE): $(M1_BASE_NETLIST) $(M1_DIR)/cones.txt eco/m1_reference.tcl flow/settings.tcl
	@mkdir -p $(@D)
	rm -f $@
	FLOW_RESULTS=$(abspath $(M1_DIR)) FLOW_NETLIST=$(abspath $(M1_BASE_NETLIST)) FLOW_SDC=$(abspath constraints/func.sdc) \
	  M1_CONES=$(abspath $(M1_DIR))/cones.txt M1_REFERENCE=$(abspath $@) $(PNR) eco/m1_reference.tcl \
	  > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; rm -f $@; exit 1; }
	@grep '^reference:' $(@D)/reference.log

# EQUIVALENCE
# The patched RTL is synthesized afresh. Its netlist gives the hints of the proofs of the reference and of the
# final netlist against the patched RTL, and is compared with the reference register by register.
M1_RTL_FILES = $(patsubst rtl/%,$(M1_SRC)/rtl/%,$(RTL_FILES))
M1_SYNTH_DIR := $(M1_DIR)/synth
M1_EQUIVALENCE_DIR := $(M1_DIR)/equivalence

.PHONY: m1-synth m1-reference-equivalence m1-equivalence m1-synth-comparison m1-synth-comparison-case

m1-synth: $(M1_SYNTH_DIR)/gavdos_lin.v

$(M1_SYNTH_DIR)/gavdos_lin.v: $(M1_SRC)/design.json tools/synth.tcl constraints/func.sdc
	$(call synth_run,$(M1_SYNTH_DIR),$(M1_RTL_FILES))
	@cat $(M1_SYNTH_DIR)/cell_counts.txt

m1-reference-equivalence: $(M1_REFERENCE) $(M1_SYNTH_DIR)/gavdos_lin.v
	$(call equivalence_run,$(M1_REFERENCE),$(M1_SYNTH_DIR)/stages,$(M1_EQUIVALENCE_DIR)/reference,$(M1_RTL_FILES))

m1-equivalence: $(M1_DIR)/5_final.v $(M1_SYNTH_DIR)/gavdos_lin.v
	$(call equivalence_run,$(M1_DIR)/5_final.v,$(M1_SYNTH_DIR)/stages,$(M1_EQUIVALENCE_DIR)/final,$(M1_RTL_FILES))

m1-synth-comparison: $(M1_REFERENCE) $(M1_SYNTH_DIR)/gavdos_lin.v
	$(call netlists_run,$(M1_SYNTH_DIR)/gavdos_lin.v,$(M1_REFERENCE),$(M1_EQUIVALENCE_DIR)/synthesis)

# The base's synthesized netlist, without the cones, must differ from the fresh synthesis of the patched RTL.
m1-synth-comparison-case: $(M1_BASE_NETLIST) $(M1_SYNTH_DIR)/gavdos_lin.v
	@rm -rf $(M1_EQUIVALENCE_DIR)/synthesis_case
	@if ($(call netlists_run,$(M1_SYNTH_DIR)/gavdos_lin.v,$(M1_BASE_NETLIST),$(M1_EQUIVALENCE_DIR)/synthesis_case)) \
	    > $(M1_DIR)/synthesis_case.log 2>&1; then echo "base_netlist: the comparison passed a bad input"; exit 1; fi
	@grep -m 1 -E '^NOT-EQUIVALENT|first difference' $(M1_DIR)/synthesis_case.log \
	  || { tail -n 5 $(M1_DIR)/synthesis_case.log; echo "base_netlist: failed, but found no difference"; exit 1; }
	@echo "base_netlist: rejected"

# OWN CHECKS OF M1
M1_CHECKS_DIR := $(M1_DIR)/checks
M1_SIGNOFF_DIR ?= build/signoff/gavdos_lin_m1
M1_HANDOFF_DIR ?= build/handoff/m1

.PHONY: m1-signoff-run m1-scan-shift m1-four-state m1-clock-figures m1-floorplan m1-floorplan-case \
  m1-bench-saturation handoff-m1

m1-signoff-run: $(M1_DIR)/5_final.gds $(M1_REFERENCE) $(M1_SRC)/design.json $(M1_BASE)/5_final.def
	@mkdir -p build
	flock build/.signoff_lock signoff run signoff/gavdos_lin_m1.toml -D base=$(M1_BASE) -D m1=$(M1_DIR) --out $(M1_SIGNOFF_DIR)

m1-scan-shift: $(M1_DIR)/5_final.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$(M1_DIR)/5_final.v CHAINS=$(M1_DIR)/scan_chains.txt \
	  CHECKS_DIR=$(M1_CHECKS_DIR)

m1-four-state: $(M1_SRC)/design.json
	$(MAKE) --no-print-directory four-state RTL_FILES="$(M1_RTL_FILES)" CHECKS_DIR=$(M1_CHECKS_DIR) \
	  FOUR_STATE_FILES="$(M1_SRC)/tb/four_state_tb.sv $(M1_RTL_FILES) $(KIT_MODELS)"

m1-clock-figures: $(M1_DIR)/5_final.odb
	CLOCK_DB=$(abspath $<) CLOCK_FIGURES=$(abspath $(M1_DIR))/reports/clock_figures.txt \
	  $(STA) scripts/clock_figures.tcl 2>&1 | tee $(M1_DIR)/clock_figures.log

# The floorplan and spare check takes the used spares from the cone table.
m1-floorplan: $(M1_DIR)/5_final.def $(M1_DIR)/cones.txt
	CHECK_DEF=$(abspath $(M1_DIR))/5_final.def CHECK_SPARES_USED=$(abspath $(M1_DIR))/cones.txt \
	  $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(M1_DIR)/check_floorplan.log

# With its first gate left out of the cone table, the spare that carries it must be refused.
m1-floorplan-case: $(M1_DIR)/5_final.def $(M1_DIR)/cones.txt
	@mkdir -p $(M1_DIR)/cases
	@sed 1d $(M1_DIR)/cones.txt > $(M1_DIR)/cases/cones_unlisted.txt
	@if CHECK_DEF=$(abspath $(M1_DIR))/5_final.def CHECK_SPARES_USED=$(abspath $(M1_DIR))/cases/cones_unlisted.txt \
	    $(PNR) scripts/check_floorplan.tcl > $(M1_DIR)/cases/spare_unlisted.log 2>&1; then \
	  echo "spare_unlisted: the check passed a bad input"; exit 1; fi
	@grep -m 1 'drives a load' $(M1_DIR)/cases/spare_unlisted.log \
	  || { echo "spare_unlisted: failed, but not on the unlisted spare"; exit 1; }
	@echo "spare_unlisted: rejected"

m1-bench-saturation: $(M1_SRC)/design.json
	$(MAKE) --no-print-directory bench-saturation RTL_FILES="$(M1_RTL_FILES)" CHECKS_DIR=$(M1_CHECKS_DIR) \
	  SATURATION_FILES="$(M1_SRC)/tb/gavdos_lin_model.sv $(M1_SRC)/tb/gavdos_lin_tb.sv $(M1_RTL_FILES) $(KIT_MODELS)"

handoff-m1: $(M1_DIR)/5_final.odb $(M1_DIR)/5_final.gds flow/handoff.tcl flow/handoff_sdc.tcl
	@mkdir -p $(M1_HANDOFF_DIR)
	rm -f $(M1_HANDOFF_DIR)/*.sdc
	for mode in $(HANDOFF_MODES); do \
	  FLOW_RESULTS=$(abspath $(M1_DIR)) FLOW_SDC=$(abspath constraints/$$mode.sdc) \
	    HANDOFF_SDC=$(abspath $(M1_HANDOFF_DIR))/$$mode.sdc $(PNR) flow/handoff_sdc.tcl \
	    > $(M1_HANDOFF_DIR)/handoff_sdc_$$mode.log 2>&1 || { tail -n 20 $(M1_HANDOFF_DIR)/handoff_sdc_$$mode.log; exit 1; }; \
	done
	for corner in slow typ fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(M1_HANDOFF_DIR)) FLOW_RESULTS=$(abspath $(M1_DIR)) \
	    FLOW_SDC=$(abspath $(M1_HANDOFF_DIR))/func.sdc $(PNR) flow/handoff.tcl \
	    > $(M1_HANDOFF_DIR)/handoff_$$corner.log 2>&1 || { tail -n 20 $(M1_HANDOFF_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(M1_DIR)/5_final.gds $(M1_HANDOFF_DIR)/gavdos_lin.gds
	$(MAKE) --no-print-directory m1-xor > $(M1_HANDOFF_DIR)/xor.log
	cp $(M1_CHECKS_DIR)/xor_layers.txt $(M1_HANDOFF_DIR)/mask_layers.txt
	$(call check_handoff_sdc,$(M1_HANDOFF_DIR))
	ls $(M1_HANDOFF_DIR)

# REVISION B ON M1
# The revision B ECO on a copy of M1, which may add and resize no cell there.
REVB_M1_DIR := build/revb_m1
REVB_M1_SETTINGS = REVB_BASE=$(M1_DIR) REVB_DIR=$(REVB_M1_DIR) REVB_FIXED_CELLS=1 \
  REVB_SIGNOFF_DIR=build/signoff/gavdos_lin_revb_m1 REVB_HANDOFF_DIR=build/handoff/revb_m1

.PHONY: revb-m1 revb-m1-signoff-run revb-m1-scan-shift revb-m1-clock-figures revb-m1-pins revb-m1-pins-cases \
  revb-m1-sdc revb-m1-equivalence handoff-revb-m1

revb-m1: $(M1_DIR)/5_final.gds
	$(MAKE) --no-print-directory revb $(REVB_M1_SETTINGS)

revb-m1-signoff-run: revb-m1 $(M1_REFERENCE) $(M1_SRC)/design.json
	@mkdir -p build
	flock build/.signoff_lock signoff run signoff/gavdos_lin_revb_m1.toml -D base=$(M1_DIR) -D revb=$(REVB_M1_DIR) \
	  --out build/signoff/gavdos_lin_revb_m1

revb-m1-scan-shift revb-m1-clock-figures: revb-m1
	$(MAKE) --no-print-directory $(subst -m1,,$@) $(REVB_M1_SETTINGS)

revb-m1-pins: revb-m1
	$(MAKE) --no-print-directory check-revb-pins $(REVB_M1_SETTINGS)

revb-m1-pins-cases: revb-m1
	$(MAKE) --no-print-directory check-revb-pins-cases $(REVB_M1_SETTINGS)

# Revision B on M1 takes revision B's constraints unchanged, so its SDC check is revision B's.
revb-m1-sdc:
	$(MAKE) --no-print-directory check-revb-sdc check-revb-sdc-case $(REVB_M1_SETTINGS)

revb-m1-equivalence: revb-m1 $(M1_SYNTH_DIR)/gavdos_lin.v
	$(call equivalence_run,$(REVB_M1_DIR)/5_final.v,$(M1_SYNTH_DIR)/stages,$(M1_EQUIVALENCE_DIR)/revb,$(M1_RTL_FILES))

handoff-revb-m1: revb-m1
	$(MAKE) --no-print-directory handoff-revb $(REVB_M1_SETTINGS)
	$(MAKE) --no-print-directory revb-m1-xor > build/handoff/revb_m1/xor.log
	cp $(REVB_M1_DIR)/checks/xor_layers.txt build/handoff/revb_m1/mask_layers.txt

# LAYER XOR
# Every layer below Metal1 must be the base's. The report's table also lists the layers that differ, for the
# mask order.
XOR_THREADS := 4

.PHONY: m1-xor m1-xor-case revb-m1-xor

# $(call xor_run,START,FINAL,REPORT) passes only on exit 0 and a last line starting with XOR PASS.
define xor_run
rm -f $(3) $(3:.txt=.log); \
timeout $(CHECK_TIMEOUT) klayout -zz -r scripts/xor_layers.py -rd start=$(abspath $(1)) -rd final=$(abspath $(2)) \
  -rd report=$(abspath $(3)) -rd threads=$(XOR_THREADS) > $(3:.txt=.log) 2>&1 \
  && [ "$$(tail -n 1 $(3) | cut -c 1-8)" = "XOR PASS" ]
endef

# $(call xor_check,FINAL,REPORT)
define xor_check
@mkdir -p $(dir $(2))
@if $(call xor_run,$(M1_BASE)/5_final.gds,$(1),$(2)); then \
  cat $(2); \
else \
  tail -n 30 $(2:.txt=.log) 2>/dev/null; echo "layer XOR failed on $(1)"; exit 1; \
fi
endef

m1-xor: $(M1_BASE)/5_final.gds $(M1_DIR)/5_final.gds
	$(call xor_check,$(M1_DIR)/5_final.gds,$(M1_CHECKS_DIR)/xor_layers.txt)

revb-m1-xor: revb-m1 $(M1_BASE)/5_final.gds
	$(call xor_check,$(REVB_M1_DIR)/5_final.gds,$(REVB_M1_DIR)/checks/xor_layers.txt)

# The bad GDS has one nand2 of the top cell moved by a site, which must fail on the front-end layers.
m1-xor-case: $(M1_BASE)/5_final.gds
	@mkdir -p $(M1_CHECKS_DIR)/cases
	@rm -f $(M1_CHECKS_DIR)/cases/xor_cell_moved.gds
	@timeout $(CHECK_TIMEOUT) klayout -zz -r tests/cases/xor_cell_moved.py -rd source=$(abspath $(M1_BASE))/5_final.gds \
	    -rd target=$(abspath $(M1_CHECKS_DIR))/cases/xor_cell_moved.gds > $(M1_CHECKS_DIR)/cases/xor_cell_moved.make.log 2>&1 \
	  && test -s $(M1_CHECKS_DIR)/cases/xor_cell_moved.gds \
	  || { cat $(M1_CHECKS_DIR)/cases/xor_cell_moved.make.log; echo "xor_cell_moved: no bad GDS made"; exit 1; }
	@if $(call xor_run,$(M1_BASE)/5_final.gds,$(M1_CHECKS_DIR)/cases/xor_cell_moved.gds,$(M1_CHECKS_DIR)/cases/xor_cell_moved.txt); \
	then echo "xor_cell_moved: the check passed a bad input"; exit 1; fi
	@grep -q '^XOR FAIL: layers below Metal1 differ: .*Activ\.drawing 1/0' $(M1_CHECKS_DIR)/cases/xor_cell_moved.txt \
	  || { tail -n 5 $(M1_CHECKS_DIR)/cases/xor_cell_moved.log; echo "xor_cell_moved: failed, but not on the front-end layers"; exit 1; }
	@echo "xor_cell_moved: rejected ($$(tail -n 1 $(M1_CHECKS_DIR)/cases/xor_cell_moved.txt))"

# PICTURE
# The used spare groups and the VDD feed are marked.
.PHONY: picture-m1

picture-m1: doc/images/m1.png

doc/images/m1.png: $(M1_DIR)/5_final.def $(M1_DIR)/cones.txt flow/picture.tcl flow/settings.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(abspath $<) PICTURE_CONES=$(abspath $(M1_DIR))/cones.txt PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 \
	  | tee $(M1_DIR)/picture.log
	@test -s $@

# SIGN-OFF STEPS
M1_SIGNOFF_STEPS := m1-patch-check m1-equivalence m1-signoff-run m1-scan-shift m1-four-state m1-clock-figures \
  m1-floorplan m1-floorplan-case m1-xor m1-xor-case m1-bench-saturation handoff-m1
M1_PROOF_STEPS := m1-reference-equivalence m1-synth-comparison m1-synth-comparison-case
REVB_M1_SIGNOFF_STEPS := revb-m1-equivalence revb-m1-signoff-run revb-m1-scan-shift revb-m1-clock-figures \
  revb-m1-pins revb-m1-pins-cases revb-m1-sdc revb-m1-xor handoff-revb-m1

.DEFAULT_GOAL := $(m1_saved_goal)
