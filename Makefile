SHELL := /bin/bash
DESIGN := crake_mer
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
# Results depend on the thread count, so every stage runs with the same one
# whatever a caller passes
override THREADS := 8
SDC ?= constraints/func.sdc
# Placement and repair read the clocks and budgets without any mode's case
# analysis, so that the scan enable and the scan paths are repaired too.
FLOW_SDC ?= constraints/at_speed.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Timing-driven global placement runs before the chains are stitched, so its
# virtual repair never sees the scan pins.
GPL_ARGS ?= -timing_driven

export BUILD_DIR := $(BUILD)
CHECK_DB ?= $(BUILD)/4_1_global.odb
export THREADS SDC FLOW_SDC GPL_ARGS RTL_FILES CHECK_DB

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
COMMON := flow/config.tcl
OPEN := $(COMMON) flow/open.tcl flow/layers.tcl

.PHONY: all synth floorplan scan pdn global_place place place-modes flow-ci ci bench-fifo bench-macros signoff check-floorplan clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_1_global.odb
place: $(BUILD)/4_place.odb

# INPUT STAMPS
# A stage reruns when the content of its inputs or settings changes, whatever
# the files' dates. Each stamp is rewritten only when its hash list differs.
define stamp
	@mkdir -p $(LOGS)
	@( sha256sum $(1); echo "settings $(2)" ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,flow/synth.tcl $(COMMON) $(RTL_FILES),$(RTL_FILES))
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,flow/floorplan.tcl $(OPEN) $(BUILD)/synth.v,$(THREADS))
$(BUILD)/scan.stamp: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,flow/scan.tcl $(OPEN) $(BUILD)/1_floorplan.odb,$(THREADS))
$(BUILD)/pdn.stamp: $(BUILD)/2_scan.odb FORCE
	$(call stamp,flow/pdn.tcl $(OPEN) $(BUILD)/2_scan.odb,$(THREADS))
$(BUILD)/global_place.stamp: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,flow/global_place.tcl flow/scan_stitch.tcl $(OPEN) $(BUILD)/3_pdn.odb $(FLOW_SDC),$(THREADS) $(FLOW_SDC) $(GPL_ARGS))
$(BUILD)/place.stamp: $(BUILD)/4_1_global.odb FORCE
	$(call stamp,flow/place.tcl $(OPEN) $(BUILD)/4_1_global.odb $(sort $(FLOW_SDC) $(SDC) constraints/at_speed.sdc),$(THREADS) $(FLOW_SDC) $(SDC))

# STAGES
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)

$(BUILD)/2_scan.odb: $(BUILD)/scan.stamp
	$(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log 2>&1 || (tail -20 $(LOGS)/scan.log; exit 1)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || (tail -20 $(LOGS)/pdn.log; exit 1)

$(BUILD)/4_1_global.odb: $(BUILD)/global_place.stamp
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 || (tail -20 $(LOGS)/global_place.log; exit 1)

$(BUILD)/4_place.odb: $(BUILD)/place.stamp
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)

# Slow-corner setup of every mode on the placed database
MODES := func shift capture bist tap
place-modes: $(BUILD)/4_place.odb
	for mode in $(MODES); do MODE=$$mode $(OPENROAD) flow/mode_timing.tcl > $(LOGS)/mode_$$mode.log 2>&1 || exit 1; done
	cat $(addprefix $(BUILD)/reports/place_,$(addsuffix .txt,$(MODES)))

# CHECKS
# CI runs the flow through global placement and scan stitching, then holds the
# result to its constraints and to the floorplan and scan targets.
flow-ci: $(BUILD)/4_1_global.odb
	$(OPENROAD) flow/flow_checks.tcl 2>&1 | tee $(LOGS)/flow_checks.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory check-floorplan

# The test command: model tests, the bench with its mutants, the own bench
# builds with the FIFO and SRAM wrapper checks, the flow through global
# placement with its checks, and the early sign-off of that database.
ci:
	python3 -m pytest -q model
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory bench-fifo
	$(MAKE) --no-print-directory bench-macros
	$(MAKE) --no-print-directory flow-ci
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/4_1_global.odb --out build/signoff/ci-early

# FIFO STATE CHECKS
# Every bench run again on an RTL build with tb/mer_fe_fifo_check.sv bound into
# both FIFOs. The sign-off bench may not reach inside the design, so this
# build is our own.
# BENCH_FIFO_PATCH names a patch of tests/cases/fifo/ that the build applies to
# a copy of the RTL, to see the checks fail.
BENCH_FIFO_PATCH ?=
BENCH_FIFO_DIR := build/bench_fifo$(if $(BENCH_FIFO_PATCH),-$(basename $(notdir $(BENCH_FIFO_PATCH))))
BENCH_FIFO_RTL = $(if $(BENCH_FIFO_PATCH),$(addprefix $(BENCH_FIFO_DIR)/,$(RTL_FILES)),$(RTL_FILES))
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD_NS := 9.943

bench-fifo:
	@mkdir -p $(BENCH_FIFO_DIR)
	$(if $(BENCH_FIFO_PATCH),rm -rf $(BENCH_FIFO_DIR)/rtl && cp -r rtl $(BENCH_FIFO_DIR)/rtl \
	  && patch -s -d $(BENCH_FIFO_DIR) -p1 < $(BENCH_FIFO_PATCH))
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BENCH_FIFO_DIR)/obj --cc --main --exe \
	  --top-module crake_mer_tb -o bench --x-initial unique --x-assign unique --build -j 4 -Itb -Irtl -I. \
	  $(DFT_SRAM_MODELS) tests/dft/rtl_pads.v tb/bench_cells.sv $(BENCH_FIFO_RTL) tb/crake_mer_tb.sv tb/mer_fe_fifo_check.sv > $(BENCH_FIFO_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_FIFO_DIR)/build.log; exit 1)
	status=0; for test in $(BENCH_TESTS); do \
	  log=$(BENCH_FIFO_DIR)/$${test#+test=}.log; \
	  $(BENCH_FIFO_DIR)/obj/bench +verilator+seed+1 $$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '%Error' $$log; then echo "$$test pass"; \
	  else echo "$$test FAIL, see $$log"; grep -m 3 '%Error\|FAIL' $$log; status=1; fi; \
	done; exit $$status

# SRAM WRAPPER CHECKS
# An RTL build with tb/mer_sram_check.sv bound into every SRAM wrapper, which
# watches the macro pins in scan shift and can hold a read bit of every macro
# stuck. It runs the sign-off runs that shift and test the memories
# (reset_chip, bist) and two of its own: scan_macros (the bank sweep, traffic
# and a BIST start in shift) and bist_collars with +read_fault, in which BIST
# must report all 14 macros failing.
# BENCH_MACROS_PATCH names a patch of tests/cases/macros/ that the build
# applies to a copy of the RTL, to see the checks fail.
BENCH_MACROS_PATCH ?=
BENCH_MACROS_DIR := build/bench_macros$(if $(BENCH_MACROS_PATCH),-$(basename $(notdir $(BENCH_MACROS_PATCH))))
BENCH_MACROS_RTL = $(if $(BENCH_MACROS_PATCH),$(addprefix $(BENCH_MACROS_DIR)/,$(RTL_FILES)),$(RTL_FILES))
BENCH_MACROS_TESTS := reset_chip bist scan_macros bist_collars

bench-macros:
	@mkdir -p $(BENCH_MACROS_DIR)
	$(if $(BENCH_MACROS_PATCH),rm -rf $(BENCH_MACROS_DIR)/rtl && cp -r rtl $(BENCH_MACROS_DIR)/rtl \
	  && patch -s -d $(BENCH_MACROS_DIR) -p1 < $(BENCH_MACROS_PATCH))
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BENCH_MACROS_DIR)/obj --cc --main --exe \
	  --top-module crake_mer_tb -o bench --x-initial unique --x-assign unique --build -j 4 -Itb -Irtl -I. \
	  $(DFT_SRAM_MODELS) tests/dft/rtl_pads.v tb/bench_cells.sv $(BENCH_MACROS_RTL) tb/crake_mer_tb.sv tb/mer_sram_check.sv > $(BENCH_MACROS_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_MACROS_DIR)/build.log; exit 1)
	status=0; for test in $(BENCH_MACROS_TESTS); do \
	  log=$(BENCH_MACROS_DIR)/$$test.log; \
	  $(BENCH_MACROS_DIR)/obj/bench +verilator+seed+1 +test=$$test \
	    $$( [ $$test = bist_collars ] && echo +read_fault ) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '%Error' $$log; then echo "$$test pass"; \
	  else echo "$$test FAIL, see $$log"; grep -m 3 '%Error\|FAIL' $$log; status=1; fi; \
	done; exit $$status

check-floorplan:
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

clean:
	rm -rf $(BUILD)

# SIGN-OFF
# The whole chain from a clean checkout to GDS and the hand-off views, then the
# sign-off command and, beside it, the project's own simulations and figures on
# the final database.
# Every part runs, and the target fails if any part failed. The simulations
# run six at a time, since the timed ones take up to an hour or more each.
# SIGNOFF_CORES caps the command's cores when another run shares the machine,
# and SIGNOFF_ARGS adds options such as --record.
signoff: gds views
	status=0; \
	( $(MAKE) --no-print-directory -j 6 -O -k dft metrics > $(LOGS)/dft_metrics.log 2>&1 ) & own=$$!; \
	signoff run signoff/$(DESIGN).toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) || status=1; \
	wait $$own || status=1; \
	cat $(LOGS)/dft_metrics.log; \
	exit $$status

# Clock tree, routing, finishing and ECO stages, the netlist simulations of
# scan and BIST, and the project's own figures
include flow/backend.mk
include flow/views.mk
include tests/dft/dft.mk
include metrics/metrics.mk
