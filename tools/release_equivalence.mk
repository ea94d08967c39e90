# Included first, this file would set the default goal. It restores the includer's at the end.
release_saved_goal := $(.DEFAULT_GOAL)

THREADS ?= 4
KERNEL_TERMS ?= 3
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

RELEASE_COMMIT ?= d1cd8e8
RELEASE_EQUIVALENCE_DIR ?= build/release_equivalence
RELEASE_CANDIDATE_FILES ?= $(RTL_FILES)

release_dir = $(RELEASE_EQUIVALENCE_DIR)/release_2.0
release_case_dir = $(RELEASE_EQUIVALENCE_DIR)/case
# The top is left out. Its eight read_q registers have no partner in release 2.0, so the checker cannot pair the
# registers one to one and ends without an answer (exit 2); under load it also left 7,306 points undecided. The
# units hold every register that changed, and the top's own change is the scan_en wiring to them. The LMS unit is
# left out too, because its handling of a swap differs from release 2.0's by design (specification, LMS unit,
# Apply): the directed LMS tests and the locked bench judge it.
release_units = gavdos_interp gavdos_ring_core gavdos_coef_ram gavdos_resid_ram

# EXPECTED RESULTS
# A unit either proves equal or may differ only in the names listed: registers, registers without a partner, and
# (as point:) the macro pins and outputs that these registers drive. Any other name fails the target. read_q is
# new in release 2.1 and has no partner.
release_table_names = addr_q wdata_q rdata read_q
release_table_points = u_sram.A_ADDR u_sram.A_DIN
release_expected_gavdos_interp = equal
release_expected_gavdos_ring_core = equal
release_expected_gavdos_coef_ram = $(release_table_names) $(addprefix point:,$(release_table_points) rdata)
release_expected_gavdos_resid_ram = $(release_expected_gavdos_coef_ram)

.PHONY: release-rtl release-equivalence release-equivalence-case

# RELEASE 2.0 RTL
release_design = json::json2dict [read [open $(release_dir)/design.json]]
release_json_files = package require json; puts [join [dict get [$(release_design)] files]]

release-rtl:
	@command -v git > /dev/null || { echo "release-rtl: git is not on PATH, so release 2.0 cannot be read" >&2; exit 1; }
	@git rev-parse --git-dir > /dev/null 2>&1 || { echo "release-rtl: $(CURDIR) is no git checkout" >&2; exit 1; }
	@git rev-parse --verify --quiet '$(RELEASE_COMMIT)^{commit}' > /dev/null \
	  || { echo "release-rtl: commit $(RELEASE_COMMIT) (release 2.0) is not in this checkout" >&2; exit 1; }
	@rm -rf $(release_dir) && mkdir -p $(release_dir)
	@git show $(RELEASE_COMMIT):design.json > $(release_dir)/design.json
	@files=$$(echo '$(release_json_files)' | tclsh); \
	test -n "$$files" || { echo "release-rtl: no RTL files in design.json of $(RELEASE_COMMIT)" >&2; exit 1; }; \
	for file in $$files; do \
	  mkdir -p $(release_dir)/$$(dirname $$file) && git show $(RELEASE_COMMIT):$$file > $(release_dir)/$$file || exit 1; \
	  echo $(release_dir)/$$file; \
	done > $(release_dir)/files.txt
	@echo "release-rtl: $$(wc -l < $(release_dir)/files.txt) files of $(RELEASE_COMMIT) in $(release_dir)"

# UNIT RUN
# $(call release_run,UNIT,WORK,CANDIDATE_FILES[,EXPECTED]) proves one unit of release 2.0 against the candidate
# RTL, prints its line with the outcome against EXPECTED (by default the unit's own) and appends it to the file in
# the shell variable summary. It leaves the exit code in code, and sets failed=1 if the outcome is not expected.
define release_run
set -f; \
start=$$(date +%s); \
GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" tools/eqcheck_release.sh $(1) $(2) \
  $(or $(release_parameters_$(1)),-) $(THREADS) $$(cat $(release_dir)/files.txt) -- $(3); \
code=$$?; \
seconds=$$(( $$(date +%s) - start )); \
result=$(2)/result.txt; \
line=$$(sed -n 's/^line //p' $$result 2> /dev/null); \
names=$$(sed -n 's/^names //p' $$result 2> /dev/null); \
ties=$$(sed -n 's/^ties //p' $$result 2> /dev/null); \
undecided=$$(sed -n 's/^undecided //p' $$result 2> /dev/null); \
expected='$(or $(4),$(release_expected_$(1)))'; \
unexpected=""; \
for name in $$names; do case " $$expected " in *" $$name "*) ;; *) unexpected="$$unexpected $$name" ;; esac; done; \
outcome=expected; \
if [ -z "$$line" ]; then \
  line="$(1) exit $$code  no result, see $(2)"; outcome="UNEXPECTED: no result"; \
elif [ "$$ties" != "0 0" ]; then \
  outcome="UNEXPECTED: the gates of a side are not proved equal to its reference"; \
elif [ "$$expected" = equal ]; then \
  [ $$code -eq 0 ] || outcome="UNEXPECTED: not proved equal"; \
elif [ $$code -ne 1 ] && [ $$code -ne 2 ]; then \
  outcome="UNEXPECTED: exit $$code"; \
elif [ "$$undecided" != 0 ]; then \
  outcome="UNEXPECTED: $$undecided points undecided"; \
elif [ -z "$$names" ]; then \
  outcome="UNEXPECTED: no difference named"; \
elif [ -n "$$unexpected" ]; then \
  outcome="UNEXPECTED:$$unexpected"; \
fi; \
echo "$$line  ($$seconds s) [$$outcome]" | tee -a $$summary; \
[ "$$outcome" = expected ] || failed=1
endef

# UNITS
release_unit = $(call release_run,$(1),$(RELEASE_EQUIVALENCE_DIR)/$(1),$(RELEASE_CANDIDATE_FILES))

release-equivalence: release-rtl
	@test -n "$(RELEASE_CANDIDATE_FILES)" || { echo "release-equivalence: no candidate RTL files" >&2; exit 1; }
	@summary=$(RELEASE_EQUIVALENCE_DIR)/summary.txt; \
	echo "release 2.0 ($(RELEASE_COMMIT)) against the working RTL, KERNEL_TERMS $(KERNEL_TERMS)" > $$summary; \
	failed=0; \
	$(foreach unit,$(release_units),$(call release_unit,$(unit)); ) \
	if [ $$failed -eq 0 ]; then echo "release-equivalence: every unit as expected ($$summary)"; \
	else echo "release-equivalence: FAILED, a unit is not as expected ($$summary)" >&2; exit 1; fi

# BAD CASE
# The code gate of the interpolator loses swap from its enable, so the active code misses every swap. The proof has
# to find the difference (exit 1) and name the active code and identity flag alone.
release_case_files = $(addprefix $(release_case_dir)/,$(RELEASE_CANDIDATE_FILES))
release_case_expected = active_code active_identity

release-equivalence-case: release-rtl
	@test -n "$(RELEASE_CANDIDATE_FILES)" || { echo "release-equivalence-case: no candidate RTL files" >&2; exit 1; }
	@rm -rf $(release_case_dir)
	@for file in $(RELEASE_CANDIDATE_FILES); do \
	  mkdir -p $(release_case_dir)/$$(dirname $$file) && cp $$file $(release_case_dir)/$$file || exit 1; \
	done
	@sed -i 's/^\(  assign code_load = start || \)swap || \(!rst_n;\)$$/\1\2/' $(release_case_dir)/rtl/gavdos_interp.sv
	@grep -qx '  assign code_load = start || !rst_n;' $(release_case_dir)/rtl/gavdos_interp.sv \
	  || { echo "release-equivalence-case: the enable of u_code_gate was not found in gavdos_interp.sv" >&2; exit 1; }
	@summary=$(release_case_dir)/summary.txt; rm -f $$summary; failed=0; \
	$(call release_run,gavdos_interp,$(release_case_dir)/gavdos_interp,$(release_case_files),$(release_case_expected)); \
	if [ $$code -eq 1 ] && [ $$failed -eq 0 ]; then echo "release-equivalence-case: passed, the changed enable is found"; \
	else echo "release-equivalence-case: FAILED, exit 1 on the swap's registers alone is expected" >&2; exit 1; fi

.DEFAULT_GOAL := $(release_saved_goal)
