# RELEASE 1.2 IN THE MISSION WINDOW
# The 140 MHz block that the 170 MHz grade replaces: release 1.2's base with its metal revision M1 (commit c582ee7),
# measured by sign-off's power check on the same part of the workload run as the grade's mission configurations, at
# its own period of 7.142 ns. Release 1.2 builds from its own commit with its own make, in a checkout of its own
# (R12_SRC), as its records say. Its M1 bench and model are the files that the lock holds today. The configuration
# is copied into that checkout, since a configuration's paths count from its project's root. Included ahead of the
# first rule, this file would set the default goal, so it restores the includer's at the end.
r12_saved_goal := $(.DEFAULT_GOAL)

R12_COMMIT := c582ee7
R12_SRC ?= build/release_1_2/src
R12_CONFIG := signoff/release_1_2/gavdos_lin_m1_mission.toml
R12_NAME := gavdos_lin_m1_mission
# Sign-off's output folder, counted from R12_SRC and from here.
R12_OUT := build/mission/$(R12_NAME)
R12_RUN = $(R12_SRC)/$(R12_OUT)
R12_DESIGN = $(R12_SRC)/build/m1/src/design.json
R12_WINDOW := build/mission/window/release_1_2
R12_PLUSARGS := +test=workload +period_ns=7.142

.PHONY: release-1-2-src release-1-2-layout release-1-2-mission-power release-1-2-mission-window-check \
  release-1-2-mission-window-case

# The checkout must stand at the commit with no change to its own files.
release-1-2-src:
	@test -d $(R12_SRC)/.git || { mkdir -p $(dir $(R12_SRC)) && git clone -q --no-checkout . $(R12_SRC) \
	  && git -C $(R12_SRC) checkout -q $(R12_COMMIT); } || { echo "$(R12_SRC): no checkout of $(R12_COMMIT)"; exit 1; }
	@test "$$(git -C $(R12_SRC) rev-parse --short=7 HEAD)" = $(R12_COMMIT) \
	  || { echo "$(R12_SRC) is not at $(R12_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(R12_SRC) status --porcelain --untracked-files=no)" \
	  || { echo "$(R12_SRC) has changes to its own files"; exit 1; }

# Release 1.2's own targets: the base's layout, M1 on it, M1's reference netlist and its patched design, bench and model.
release-1-2-layout: release-1-2-src
	$(MAKE) -C $(R12_SRC) --no-print-directory layout m1 m1-reference m1-src THREADS=$(THREADS)

# $(call r12_power_run) runs the power check of the configuration in the checkout into R12_RUN.
define r12_power_run
cp $(R12_CONFIG) $(R12_SRC)/signoff/$(R12_NAME).toml && mkdir -p $(R12_SRC)/build/mission && \
start=$$(date +%s); \
(cd $(R12_SRC) && signoff run signoff/$(R12_NAME).toml --only power --out $(R12_OUT) > $(R12_OUT).log 2>&1); \
status=$$?; echo "$(R12_RUN): $$(( $$(date +%s) - start )) s"; \
test $$status -eq 0 -a -s $(R12_RUN)/report.json || { tail -n 20 $(R12_RUN).log; exit 1; }
endef

release-1-2-mission-power: release-1-2-layout
	@$(call r12_power_run)
	@python3 scripts/mission_window.py figures $(R12_RUN)/report.json $(R12_CONFIG) --design $(R12_DESIGN)

# The window's times are read in sign-off's own activity run, built again with tb/mission_window_probe.sv beside the
# bench, as for the grade's configurations (see MISSION WINDOW in scripts/mission_power.mk). Without a power run that
# is newer than M1's layout, one is made first.
R12_LIBRARY = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(R12_DESIGN) 2>/dev/null)

define r12_window_run
if [ ! $(R12_RUN)/activity/flat.sv -nt $(R12_SRC)/build/m1/5_final.def ]; then \
  echo "$(R12_RUN): power run for sign-off's activity run"; $(call r12_power_run); \
fi; \
enable=$$(sed -n 's/^logic \([^ ;]*\);.*\/\/ u_ring_core\.interp_en\$$.*/\1/p' $(R12_RUN)/activity/flat.sv); \
test -n "$$enable" || { echo "$(R12_RUN)/activity/flat.sv: no register u_ring_core.interp_en"; exit 1; }; \
test -n "$(R12_LIBRARY)" || { echo "$(R12_DESIGN): no RTL files"; exit 1; }; \
start=$$(date +%s); \
$(call signoff_bench_build,$(R12_WINDOW),$(R12_RUN)/activity/count.cpp $(R12_RUN)/activity/flat.sv \
  $(R12_RUN)/activity/models.sv $(R12_SRC)/build/m1/src/tb/gavdos_lin_model.sv \
  $(R12_SRC)/build/m1/src/tb/gavdos_lin_tb.sv $(R12_RUN)/design/probe.sv tb/mission_window_probe.sv,$(addprefix \
  $(R12_SRC)/,$(R12_LIBRARY)),+define+MISSION_ENABLE=gavdos_lin_tb.dut.$$enable); \
$(call signoff_bench_run,$(R12_WINDOW),$(R12_PLUSARGS) +so_counts=$(R12_WINDOW)/counts.txt); \
echo "$(R12_WINDOW): probe built and run in $$(( $$(date +%s) - start )) s"
endef

release-1-2-mission-window-check: release-1-2-layout
	@mkdir -p $(R12_WINDOW)
	@$(call r12_window_run)
	@python3 scripts/mission_window.py times $(R12_WINDOW)/run.log $(R12_RUN)/activity/run.log $(R12_CONFIG)

# A copy of the configuration with to_ns one clk period (7.142 ns) late must be refused for its to_ns.
R12_WINDOW_CASE = build/mission/cases/release_1_2_to_ns_moved.toml

release-1-2-mission-window-case:
	@mkdir -p $(dir $(R12_WINDOW_CASE))
	@test -s $(R12_WINDOW)/run.log || $(MAKE) --no-print-directory release-1-2-mission-window-check
	@awk '/^to_ns = / { printf "to_ns = %.3f\n", $$3 + 7.142; next } { print }' $(R12_CONFIG) > $(R12_WINDOW_CASE)
	@if python3 scripts/mission_window.py times $(R12_WINDOW)/run.log $(R12_RUN)/activity/run.log \
	    $(R12_WINDOW_CASE) > $(R12_WINDOW_CASE:.toml=.log) 2>&1; then \
	  echo "release_1_2_to_ns_moved: the check passed a bad configuration"; exit 1; fi
	@grep -E '^$(R12_WINDOW_CASE): to_ns is [0-9.]+, the run gives [0-9.]+$$' $(R12_WINDOW_CASE:.toml=.log) \
	  || { cat $(R12_WINDOW_CASE:.toml=.log); echo "release_1_2_to_ns_moved: failed, but not on to_ns"; exit 1; }
	@echo "release_1_2_to_ns_moved: rejected"

.DEFAULT_GOAL := $(r12_saved_goal)
