# COMMANDS FOR THE OTHER MAKEFILES
#   SYNTH_NETLIST  synthesized netlist, rebuilt by 'make synth'
#   PNR            runs a Tcl script in the router, in batch
#   STA            runs a Tcl timing script
#   SIM            compiles and runs a testbench, given its file list and options
#   EQCHECK        the equivalence checker, run by 'make equivalence NETLIST=...'

# Included first, this file would set the default goal. It restores the includer's at the end.
tools_saved_goal := $(.DEFAULT_GOAL)

THREADS ?= 4
KERNEL_TERMS ?= 3
GATESYN ?= gatesyn
PNR ?= laypnr -exit -no_splash -threads $(THREADS)
STA ?= laypnr -exit -no_splash -threads $(THREADS)
SIM ?= poppy sim
EQCHECK ?= eqcheck

# A product with RTL of its own names its design file (DESIGN_FILE) and synthesis folder before this file is read.
DESIGN_FILE ?= design.json
RTL_FILES := $(shell echo 'package require json; puts [join [dict get [json::json2dict [read [open $(DESIGN_FILE)]]] files]]' | tclsh 2>/dev/null)

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/gavdos_lin.v
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc /opt/signoff/sdc.tcl tools/synth.tcl

.PHONY: synth synth-inputs equivalence tools-check tools-check-case

synth: $(SYNTH_NETLIST)

# The stamp is rewritten only when its content changes, so the netlist follows the content of its inputs and not
# their dates.
$(SYNTH_DIR)/inputs.sha: synth-inputs
	@test -n "$(RTL_FILES)" || { echo "tools.mk: no RTL files read from $(DESIGN_FILE)" >&2; exit 1; }
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(SYNTH_INPUTS) && echo "KERNEL_TERMS $(KERNEL_TERMS)" && $(GATESYN) --version; } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

synth-inputs: ;

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -f $@
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(KERNEL_TERMS) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_counts.txt

# EQUIVALENCE
NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_DIR ?= build/equivalence

equivalence: $(SYNTH_NETLIST) $(NETLIST)
	GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" tools/eqcheck.sh $(NETLIST) $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR) \
	  $(KERNEL_TERMS) $(THREADS) $(RTL_FILES)

# CALLS FOR OTHER MAKEFILES
# $(call synth_run,DIR,RTL_FILES) synthesizes other RTL, such as a patched copy, into DIR.
define synth_run
mkdir -p $(1) && rm -f $(1)/gavdos_lin.v && \
$(GATESYN) tools/synth.tcl $(1) $(KERNEL_TERMS) $(THREADS) $(2) > $(1)/synth.log 2>&1 \
  || { tail -n 20 $(1)/synth.log; exit 1; }
endef

# $(call equivalence_run,NETLIST,STAGES,WORK,RTL_FILES) proves a netlist equal to other RTL, with the hints of a
# synthesis of that RTL.
define equivalence_run
GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" tools/eqcheck.sh $(1) $(2) $(3) $(KERNEL_TERMS) $(THREADS) $(4)
endef

# $(call netlists_run,GOLDEN,CANDIDATE,WORK) compares two synthesized netlists without scan, register by
# register. Only exit 0 passes.
EQCHECK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
define netlists_run
mkdir -p $(3)/inputs && cp $(1) $(3)/inputs/golden.v && cp $(2) $(3)/inputs/candidate.v && \
cd -P $(3) && $(EQCHECK) inputs/golden.v inputs/candidate.v --top gavdos_lin $(addprefix --lib ,$(EQCHECK_LIBS)) \
  --paired --clock clk --clock ring_clk --const scan_en=0 --threads $(THREADS) --wall 3600 --report report.json \
  --log eqcheck.log
endef

# TOOL CHECK
# The open tools and helpers that the makefiles and sign-off call are checked here too.
TOOL_COMMANDS = $(sort $(firstword $(GATESYN)) $(firstword $(PNR)) $(firstword $(STA)) $(firstword $(SIM)) \
  $(firstword $(EQCHECK)) signoff openroad sta klayout ngspice verilator tclsh python3 sha256sum timeout patch)

# The build reads the kit's cells and SRAMs under PDK_ROOT, and the platform's LEF, RC settings, extraction rules and
# layer map under FLOW_HOME. Each entry is VARIABLE:FILE below it.
ENVIRONMENT_FILES := \
  PDK_ROOT:ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  PDK_ROOT:ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  PDK_ROOT:ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  PDK_ROOT:ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
  FLOW_HOME:platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  FLOW_HOME:platforms/ihp-sg13g2/setRC.tcl \
  FLOW_HOME:platforms/ihp-sg13g2/rcx_patterns.rules \
  FLOW_HOME:platforms/ihp-sg13g2/sg13g2.lyt

tools-check:
	@missing=""; \
	for command in $(TOOL_COMMANDS); do command -v $$command > /dev/null || missing="$$missing $$command"; done; \
	if [ -n "$$missing" ]; then echo "tools-check: not found on PATH:$$missing" >&2; exit 1; fi; \
	echo "tools-check: all $(words $(TOOL_COMMANDS)) commands found ($(TOOL_COMMANDS))"
	@status=0; \
	for entry in $(ENVIRONMENT_FILES); do \
	  variable=$${entry%%:*}; file=$${entry#*:}; \
	  case $$variable in PDK_ROOT) root="$(PDK_ROOT)";; FLOW_HOME) root="$(FLOW_HOME)";; esac; \
	  if [ -z "$$root" ]; then echo "tools-check: $$variable is not set; it must name the folder that holds $$file" >&2; status=1; \
	  elif [ ! -f "$$root/$$file" ]; then echo "tools-check: $$variable=$$root holds no $$file" >&2; status=1; fi; \
	done; \
	test $$status -eq 0 && echo "tools-check: PDK_ROOT=$(PDK_ROOT) and FLOW_HOME=$(FLOW_HOME) hold the kit and platform files"

# An unset FLOW_HOME and a PDK_ROOT without the kit must each be refused, by name.
tools-check-case:
	@for pair in FLOW_HOME=:is_not_set PDK_ROOT=/nonexistent:=/nonexistent_holds_no; do \
	  setting=$${pair%%:*}; reason=$${pair#*:}; reason=$${reason//_/ }; \
	  if $(MAKE) --no-print-directory tools-check $$setting > build/tools_check_case.log 2>&1; then \
	    echo "$$setting: tools-check passed a bad environment"; exit 1; fi; \
	  grep -q -- "$$reason" build/tools_check_case.log || { cat build/tools_check_case.log; echo "$$setting: failed, but not for '$$reason'"; exit 1; }; \
	  echo "$$setting: rejected ($$(grep -m 1 -- "$$reason" build/tools_check_case.log))"; \
	done

# SIMULATION OPTIONS
# SIM_MODELS runs the kit's cell and SRAM models as zero-delay functional models.
SIM_OPTIONS = --threads $(THREADS) --build-threads $(THREADS)
SIM_TOP = --top
SIM_MODELS = -nospecify +define+FUNCTIONAL

# RELEASE 2.0 AGAINST THE WORKING RTL
include tools/release_equivalence.mk

# SIGN-OFF'S SIMULATOR, FOR RUNS THAT MUST MATCH ITS OWN
include tools/signoff_bench.mk

.DEFAULT_GOAL := $(tools_saved_goal)
