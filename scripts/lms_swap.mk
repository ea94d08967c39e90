# LMS PICKS AT A SWAP
# A directed bench drives the block at its ports with picks that meet a swap. Its three tests run on the mainline
# RTL with both kernel sizes and on the derivative with one residual table, each run in a folder of its own. A test
# passes when the simulation exits cleanly and prints its PASS line.
LMS_SWAP_DIR := build/lms_swap
LMS_SWAP_TESTS := pick_at_swap_apply pick_at_swap_no_apply swap_no_apply_spacing
LMS_SWAP_TIMEOUT := 120
LMS_SWAP_CASE := lms_swap_flush_before_mend

# Each run is FOLDER:DESIGN_FILE:KERNEL_TERMS.
LMS_SWAP_RUNS := mainline_k3:design.json:3 mainline_k4:design.json:4 single_k3:designs/gavdos_lin_170m.json:3

lms_swap_part = $(word $(2),$(subst :, ,$(1)))
lms_swap_files = $(shell echo 'package require json; puts [join [dict get [json::json2dict [read [open $(1)]]] files]]' \
  | tclsh 2>/dev/null)

.PHONY: lms-swap lms-swap-cases

# $(call lms_swap_sim,RTL_FILES,KERNEL_TERMS,TEST,LOG) runs one test. The kernel size reaches the bench as a macro,
# which it passes on to the block's parameter.
lms_swap_sim = timeout $(LMS_SWAP_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_MODELS) $(SIM_TOP) lms_swap_tb \
  +define+KERNEL_TERMS=$(2) tb/lms_swap_tb.sv $(1) $(KIT_MODELS) +test=$(3) > $(4) 2>&1

# $(call lms_swap_pass,RUN) runs the three tests of one run and sets failed=1 unless each passes.
define lms_swap_pass
name=$(call lms_swap_part,$(1),1); dir=$(LMS_SWAP_DIR)/$$name; mkdir -p $$dir; \
files="$(call lms_swap_files,$(call lms_swap_part,$(1),2))"; \
if [ -z "$$files" ]; then echo "$$name: no RTL files read from $(call lms_swap_part,$(1),2)"; failed=1; else \
  for test in $(LMS_SWAP_TESTS); do \
    log=$$dir/$$test.log; rm -f $$log; \
    $(call lms_swap_sim,$$files,$(call lms_swap_part,$(1),3),$$test,$$log); status=$$?; \
    if [ $$status -eq 0 ] && grep -qx "PASS $$test" $$log; then \
      echo "$$name $$test: passed"; \
    else \
      echo "$$name $$test: failed (exit $$status, 124 is a time-out), log in $$log"; \
      grep -m 4 -o "$$test: .*" $$log; failed=1; \
    fi; \
  done; \
fi;
endef

# $(call lms_swap_reject,RUN) runs the three tests on a copy of the RTL with the case's patch applied. Each test must
# fail in the bench's own checks, which print a FAIL line, and not in a crash or a time-out.
define lms_swap_reject
name=$(call lms_swap_part,$(1),1); dir=$(LMS_SWAP_DIR)/cases/$$name; rm -rf $$dir; mkdir -p $$dir/src; \
files="$(call lms_swap_files,$(call lms_swap_part,$(1),2))"; \
if [ -z "$$files" ]; then echo "$$name: no RTL files read from $(call lms_swap_part,$(1),2)"; failed=1; \
elif ! { cp -r rtl $$dir/src/ && patch -p1 -d $$dir/src < tests/cases/$(LMS_SWAP_CASE).patch > $$dir/patch.log 2>&1; }; then \
  cat $$dir/patch.log; echo "$$name: no bad RTL made"; failed=1; \
else \
  for test in $(LMS_SWAP_TESTS); do \
    log=$$dir/$$test.log; rm -f $$log; \
    $(call lms_swap_sim,$$(for file in $$files; do echo $$dir/src/$$file; done),$(call lms_swap_part,$(1),3),$$test,$$log); \
    status=$$?; \
    if [ $$status -eq 0 ] && grep -qx "PASS $$test" $$log; then \
      echo "$$name $$test: the bench passed the RTL from before the mend"; failed=1; \
    elif grep -q "^FAIL $$test:" $$log; then \
      echo "$$name $$test: rejected ($$(grep -m 1 -o "$$test: .*" $$log))"; \
    else \
      echo "$$name $$test: failed (exit $$status), but not in the bench's checks, log in $$log"; \
      tail -n 5 $$log; failed=1; \
    fi; \
  done; \
fi;
endef

lms-swap:
	@failed=0; \
	$(foreach run,$(LMS_SWAP_RUNS),$(call lms_swap_pass,$(run))) \
	if [ $$failed -ne 0 ]; then echo "lms-swap failed"; exit 1; fi; \
	echo "lms-swap: passed, $(words $(LMS_SWAP_TESTS)) tests on $(words $(LMS_SWAP_RUNS)) RTL configurations"

# The case patch gives both RTL sets an LMS unit that empties its accumulators by the shift after every swap, holds
# picks until the shift ends and drops the adds that meet it.
lms-swap-cases:
	@failed=0; \
	$(foreach run,$(LMS_SWAP_RUNS),$(call lms_swap_reject,$(run))) \
	if [ $$failed -ne 0 ]; then echo "lms-swap-cases failed"; exit 1; fi; \
	echo "lms-swap-cases: $(LMS_SWAP_CASE) rejected by every test on $(words $(LMS_SWAP_RUNS)) RTL configurations"
