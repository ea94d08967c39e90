# SIGN-OFF'S SIMULATOR
# The bench has same-edge races, and which side wins depends on the simulator and on how it orders the design, so
# the workload run ends at another time in each build. A run that must reproduce sign-off's times is built as sign-off
# builds its activity run: Verilator with sign-off's options and seed, on sign-off's own netlist and models.
# The C++ is compiled at -O0 because one generated file of 20 MB took 16 minutes at -O1. The workload run then takes
# about 110 s instead of 40 s.
SIGNOFF_SIM ?= verilator
SIGNOFF_SIM_OPTIONS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000
SIGNOFF_SIM_SEED = +verilator+seed+1

# $(call signoff_bench_build,DIR,FILES,LIBRARY_FILES,OPTIONS) builds DIR/obj/bench. Every module that is not
# instantiated becomes a top, except those of LIBRARY_FILES.
define signoff_bench_build
rm -rf $(1)/obj && mkdir -p $(1) && \
$(SIGNOFF_SIM) $(SIGNOFF_SIM_OPTIONS) $(4) --Mdir $(1)/obj --cc --main --exe --prefix Vbench -o bench \
  -Itb -Irtl -I. $(2) $(addprefix -v ,$(3)) > $(1)/build.log 2>&1 && \
make -s -C $(1)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 OBJCACHE= >> $(1)/build.log 2>&1 \
  || { tail -n 20 $(1)/build.log; echo "$(1): the bench did not build"; exit 1; }
endef

# $(call signoff_bench_run,DIR,PLUSARGS) runs DIR/obj/bench with sign-off's seed into DIR/run.log.
define signoff_bench_run
timeout $(CHECK_TIMEOUT) $(1)/obj/bench $(SIGNOFF_SIM_SEED) $(2) > $(1)/run.log 2>&1 \
  || { tail -n 20 $(1)/run.log; echo "$(1): the bench run failed"; exit 1; }
endef
