# LOCKSTEP AGAINST THE MAINLINE
# The derivative with one residual table must drive every output port as the mainline RTL does, at every edge of both
# clocks. Both RTL sets run the same seeded bench in simulations of their own, side by side, and the two port
# traces are compared line by line.
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_GOLDEN_DESIGN := design.json
LOCKSTEP_CANDIDATE_DESIGN := designs/gavdos_lin_170m.json
LOCKSTEP_SHORT_SEED := 1
LOCKSTEP_SHORT_CYCLES := 4000000
LOCKSTEP_LONG_SEEDS := 2 3 4 5 6 7
LOCKSTEP_LONG_CYCLES := 20000000
LOCKSTEP_CASE_CYCLES := 1000000
LOCKSTEP_CASES := lockstep_hold_late lockstep_lms_read_late
LOCKSTEP_TIMEOUT := 1800

lockstep_files = $(shell echo 'package require json; puts [join [dict get [json::json2dict [read [open $(1)]]] files]]' \
  | tclsh 2>/dev/null)
LOCKSTEP_GOLDEN_FILES = $(call lockstep_files,$(LOCKSTEP_GOLDEN_DESIGN))
LOCKSTEP_CANDIDATE_FILES = $(call lockstep_files,$(LOCKSTEP_CANDIDATE_DESIGN))

.PHONY: lockstep-short lockstep-long lockstep-cases lockstep-files

# $(call lockstep_sim,RTL_FILES,SEED,CYCLES,NAME) writes the bench's output to NAME.trace and the simulator's
# messages to NAME.log.
lockstep_sim = timeout $(LOCKSTEP_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_MODELS) $(SIM_TOP) lockstep_tb \
  tb/lockstep_tb.sv $(1) $(KIT_MODELS) +seed=$(2) +cycles=$(3) > $(4).trace 2> $(4).log

# $(call lockstep_pair,CANDIDATE_FILES,SEED,CYCLES,DIR) runs the mainline and the candidate side by side and writes
# the comparison to DIR/compare.log. A simulation that fails or times out fails the pair before any comparison.
define lockstep_pair
mkdir -p $(4) && rm -f $(4)/golden.trace $(4)/candidate.trace $(4)/compare.log && \
{ $(call lockstep_sim,$(LOCKSTEP_GOLDEN_FILES),$(2),$(3),$(4)/golden) & golden_pid=$$!; \
  $(call lockstep_sim,$(1),$(2),$(3),$(4)/candidate); candidate_status=$$?; \
  wait $$golden_pid; golden_status=$$?; \
  if [ $$golden_status -ne 0 ] || [ $$candidate_status -ne 0 ]; then \
    echo "lockstep: simulation failed (golden exit $$golden_status, candidate exit $$candidate_status, 124 is a time-out)" \
      > $(4)/compare.log; tail -n 5 $(4)/golden.log $(4)/candidate.log >> $(4)/compare.log; false; \
  else \
    python3 scripts/lockstep_compare.py --cycles $(3) $(4)/golden.trace $(4)/candidate.trace > $(4)/compare.log 2>&1; \
  fi; }
endef

# Adds up the bench's event lines of several runs, number by number.
LOCKSTEP_EVENT_SUM = awk '{ if (!($$2 in width)) order[++count] = $$2; width[$$2] = NF; \
  for (i = 3; i <= NF; i++) if ($$i ~ /^[0-9]+$$/) sum[$$2, i] += $$i; \
  else if ($$i ~ /^[^:]+:[0-9]+$$/) { split($$i, part, ":"); label[$$2, i] = part[1] ":"; sum[$$2, i] += part[2] } \
  else text[$$2, i] = $$i } \
  END { for (n = 1; n <= count; n++) { key = order[n]; line = "C " key; \
  for (i = 3; i <= width[key]; i++) line = line " " (((key, i) in text) ? text[key, i] : label[key, i] sum[key, i]); \
  print line } }'

lockstep-files:
	@test -n "$(LOCKSTEP_GOLDEN_FILES)" \
	  || { echo "lockstep: no RTL files read from $(LOCKSTEP_GOLDEN_DESIGN)"; exit 1; }
	@test -n "$(LOCKSTEP_CANDIDATE_FILES)" \
	  || { echo "lockstep: no RTL files read from $(LOCKSTEP_CANDIDATE_DESIGN)"; exit 1; }

lockstep-short: lockstep-files
	@start=$$(date +%s); \
	if $(call lockstep_pair,$(LOCKSTEP_CANDIDATE_FILES),$(LOCKSTEP_SHORT_SEED),$(LOCKSTEP_SHORT_CYCLES),$(LOCKSTEP_DIR)/short); \
	then \
	  cat $(LOCKSTEP_DIR)/short/compare.log; grep '^C ' $(LOCKSTEP_DIR)/short/golden.trace; \
	  echo "lockstep-short: passed, seed $(LOCKSTEP_SHORT_SEED), $$(( $$(date +%s) - start )) s"; \
	else \
	  cat $(LOCKSTEP_DIR)/short/compare.log; echo "lockstep-short failed, traces in $(LOCKSTEP_DIR)/short"; exit 1; \
	fi

# The traces of a seed that passes are deleted, since each takes about 1.9 GB. Its event lines are kept.
lockstep-long: lockstep-files
	@start=$$(date +%s); \
	for seed in $(LOCKSTEP_LONG_SEEDS); do \
	  dir=$(LOCKSTEP_DIR)/long/seed_$$seed; seed_start=$$(date +%s); \
	  if $(call lockstep_pair,$(LOCKSTEP_CANDIDATE_FILES),$$seed,$(LOCKSTEP_LONG_CYCLES),$$dir); then \
	    grep '^C ' $$dir/golden.trace > $$dir/events.txt; rm -f $$dir/golden.trace $$dir/candidate.trace; \
	    echo "seed $$seed: $$(cat $$dir/compare.log) in $$(( $$(date +%s) - seed_start )) s"; \
	  else \
	    cat $$dir/compare.log; echo "lockstep-long failed on seed $$seed, traces in $$dir"; exit 1; \
	  fi; \
	done; \
	cat $(foreach seed,$(LOCKSTEP_LONG_SEEDS),$(LOCKSTEP_DIR)/long/seed_$(seed)/events.txt) | $(LOCKSTEP_EVENT_SUM); \
	echo "lockstep-long: passed, $(words $(LOCKSTEP_LONG_SEEDS)) seeds of $(LOCKSTEP_LONG_CYCLES) cycles, $$(( $$(date +%s) - start )) s"

# Each bad case is the derivative's RTL with one patch of tests/cases applied, and must be refused with a port
# difference rather than a failed simulation or a short trace.
lockstep-cases: lockstep-files
	@for case in $(LOCKSTEP_CASES); do \
	  dir=$(LOCKSTEP_DIR)/cases/$$case; rm -rf $$dir; mkdir -p $$dir/src; \
	  for file in $(LOCKSTEP_CANDIDATE_FILES); do \
	    mkdir -p $$dir/src/$$(dirname $$file) && cp $$file $$dir/src/$$file || exit 1; \
	  done; \
	  patch -p1 -d $$dir/src < tests/cases/$$case.patch > $$dir/patch.log 2>&1 \
	    || { cat $$dir/patch.log; echo "$$case: no bad RTL made"; exit 1; }; \
	  if $(call lockstep_pair,$(addprefix $$dir/src/,$(LOCKSTEP_CANDIDATE_FILES)),$(LOCKSTEP_SHORT_SEED),$(LOCKSTEP_CASE_CYCLES),$$dir); \
	  then echo "$$case: the comparison passed a bad RTL set"; exit 1; fi; \
	  grep -q '^lockstep: first difference at .* port ' $$dir/compare.log \
	    || { cat $$dir/compare.log; echo "$$case: failed, but not on a port difference"; exit 1; }; \
	  echo "$$case: rejected ($$(head -n 1 $$dir/compare.log))"; \
	done
