# OBSERVATION FLOP CHECKS
# tb/mer_observe_check.sv bound into every SRAM wrapper and the reset block of
# the patched RTL. The sign-off runs give the mission-mode hold on every core
# and ring edge. capture_macros and scan_macros add traffic, the bank sweep and
# BIST with test_mode high, scan_en low and high, and must check some edges
# there. BENCH_OBSERVE_PATCH names a patch of tests/cases/observe/, applied on
# top of eco/observe.patch.
.PHONY: bench-observe

BENCH_OBSERVE_PATCH ?=
BENCH_OBSERVE_DIR := $(call bench_dir,bench_observe,$(BENCH_OBSERVE_PATCH))
BENCH_OBSERVE_CAPTURE := +test=capture_macros,+observe_capture +test=scan_macros,+observe_capture

# Verilator ends a run at its first $error, so the limit is raised to count
# every violation to the end of the run.
comma := ,
BENCH_OBSERVE_TESTS = $(addsuffix $(comma)+verilator+error+limit+1000,$(BENCH_TESTS) $(BENCH_OBSERVE_CAPTURE))

# The bench built on the patched copy, or on a copy of it with a further
# patch: folder, patch, checker files
define eco_bench_build
	@mkdir -p $(1)
	$(if $(2),rm -rf $(1)/rtl && cp -r $(ECO_BUILD)/rtl $(1)/rtl && patch -s -d $(1) -p1 < $(2))
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj --cc --main --exe \
	  --top-module crake_mer_tb -o bench --x-initial unique --x-assign unique --build -j 4 -Itb -I. \
	  $(DFT_SRAM_MODELS) tests/dft/rtl_pads.v tb/bench_cells.sv \
	  $(if $(2),$(patsubst $(ECO_BUILD)/%,$(1)/%,$(ECO_RTL_FILES)),$(ECO_RTL_FILES)) \
	  tb/crake_mer_tb.sv $(3) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# Edges checked in each run, from the closing lines of the checkers
define observe_figures
	for test in $(2); do \
	  name=$$(echo $${test#+test=} | cut -d, -f1); \
	  awk -v name=$$name '/^observe check/ { split($$0, line, ": "); split(line[2], count, /[^0-9]+/) } \
	    /^observe check.*hold edges/ { wrappers++; hold = count[1]; capture = count[2]; changes += count[3]; \
	      violations += count[4] + count[5] } \
	    /^observe check.*mission edges/ { ring = count[1]; ring_capture = count[2]; ring_changes = count[3]; \
	      violations += count[4] } \
	    END { printf "%s: %d wrappers, core edges %d held and %d captured (%d flop changes), ring edges %d in mission mode and %d in test mode (%d flop changes), %d violations\n", \
	      name, wrappers, hold, capture, changes, ring, ring_capture, ring_changes, violations }' $(1)/$$name.log; \
	done
endef

bench-observe: $(ECO_BUILD)/rtl.stamp
	$(call eco_bench_build,$(BENCH_OBSERVE_DIR),$(BENCH_OBSERVE_PATCH),tb/mer_observe_check.sv)
	( $(call bench_run,$(BENCH_OBSERVE_DIR),$(BENCH_OBSERVE_TESTS)) ) | sed 's/ +verilator+error+limit+1000//'; \
	  status=$${PIPESTATUS[0]}; \
	  $(call observe_figures,$(BENCH_OBSERVE_DIR),$(BENCH_OBSERVE_TESTS)); \
	  exit $$status
