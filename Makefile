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

.PHONY: all synth floorplan scan pdn global_place place place-modes flow-ci ci bench-fifo bench-macros bench-resets signoff check-floorplan clean FORCE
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
	@( sha256sum $(1); echo "settings $(2)" ) > $@.new.$$$$$$$$; \
	  if cmp -s $@.new.$$$$$$$$ $@; then rm $@.new.$$$$$$$$; else mv $@.new.$$$$$$$$ $@; fi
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

# The test command: model tests, the ATPG program's own tests on its small
# circuits, the bench with its mutants, the own bench builds with the FIFO,
# SRAM wrapper and link reset checks, the flow through global placement with
# its checks, and the early sign-off of that database.
ci:
	python3 -m pytest -q model
	python3 -m pytest -q atpg
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory bench-fifo
	$(MAKE) --no-print-directory bench-macros
	$(MAKE) --no-print-directory bench-resets
	$(MAKE) --no-print-directory metrics-tm2-space-cases
	$(MAKE) --no-print-directory flow-ci
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/4_1_global.odb --out build/signoff/ci-early

# OWN BENCH BUILDS
# The sign-off bench may not reach inside the design, so checks on internal
# state are bound in RTL builds of the bench of our own. A build's patch, if
# any, is applied to a copy of the RTL in its folder, to see the checks fail.
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD_NS := 9.943

# Folder of a build: name, patch
bench_dir = build/$(1)$(if $(2),-$(basename $(notdir $(2))))

# Copy and patch the RTL if a patch is named, then build: folder, patch, checker files
define bench_build
	@mkdir -p $(1)
	$(if $(2),rm -rf $(1)/rtl && cp -r rtl $(1)/rtl && patch -s -d $(1) -p1 < $(2))
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj --cc --main --exe \
	  --top-module crake_mer_tb -o bench --x-initial unique --x-assign unique --build -j 4 -Itb -Irtl -I. \
	  $(DFT_SRAM_MODELS) tests/dft/rtl_pads.v tb/bench_cells.sv $(if $(2),$(addprefix $(1)/,$(RTL_FILES)),$(RTL_FILES)) \
	  tb/crake_mer_tb.sv $(3) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# Run each test and pass only if all end in BENCH PASS with no error: folder,
# tests as +test=NAME, with any further plusargs joined by commas
define bench_run
	status=0; for test in $(2); do \
	  log=$(1)/$$(echo $${test#+test=} | cut -d, -f1).log; \
	  $(1)/obj/bench +verilator+seed+1 $${test//,/ } +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '%Error' $$log; then echo "$${test//,/ } pass"; \
	  else echo "$${test//,/ } FAIL, see $$log"; grep -m 3 '%Error\|FAIL' $$log; status=1; fi; \
	done; exit $$status
endef

# FIFO STATE CHECKS
# Every sign-off run again with tb/mer_fe_fifo_check.sv bound into both FIFOs.
# BENCH_FIFO_PATCH names a patch of tests/cases/fifo/.
BENCH_FIFO_PATCH ?=
BENCH_FIFO_DIR := $(call bench_dir,bench_fifo,$(BENCH_FIFO_PATCH))

bench-fifo:
	$(call bench_build,$(BENCH_FIFO_DIR),$(BENCH_FIFO_PATCH),tb/mer_fe_fifo_check.sv)
	$(call bench_run,$(BENCH_FIFO_DIR),$(BENCH_TESTS))

# SRAM WRAPPER CHECKS
# tb/mer_sram_check.sv bound into every SRAM wrapper watches the macro pins in
# scan shift and can hold a read bit of every macro stuck. The build runs the
# sign-off runs that shift and test the memories (reset_chip, bist) and two of
# its own: scan_macros (the bank sweep, traffic and a BIST start in shift) and
# bist_collars with +read_fault, in which BIST must report all 14 macros
# failing. BENCH_MACROS_PATCH names a patch of tests/cases/macros/.
BENCH_MACROS_PATCH ?=
BENCH_MACROS_DIR := $(call bench_dir,bench_macros,$(BENCH_MACROS_PATCH))
BENCH_MACROS_TESTS := +test=reset_chip +test=bist +test=scan_macros +test=bist_collars,+read_fault

bench-macros:
	$(call bench_build,$(BENCH_MACROS_DIR),$(BENCH_MACROS_PATCH),tb/mer_sram_check.sv)
	$(call bench_run,$(BENCH_MACROS_DIR),$(BENCH_MACROS_TESTS))

# LINK RESET ASSERTION CHECKS
# tb/mer_resets_check.sv bound into the reset block requires a link reset that
# falls while its own domain stays out of reset to fall in the time step of a
# rising edge of its clock, and a check bound into mer_mbist requires the BIST
# control word to hold while a request toggle is on its way to the core. The
# build runs the sign-off runs that reset one domain alone in traffic, and
# reset_tap_start, which pulses tap_trst_n with a start on its way.
BENCH_RESETS_DIR := build/bench_resets
BENCH_RESETS_TESTS := +test=reset_chip +test=reset_tap +test=reset_core +test=reset_fe +test=reset_fifo +test=breaks \
	+test=reset_tap_start

bench-resets:
	$(call bench_build,$(BENCH_RESETS_DIR),,tb/mer_resets_check.sv)
	$(call bench_run,$(BENCH_RESETS_DIR),$(BENCH_RESETS_TESTS))

check-floorplan:
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

clean:
	rm -rf $(BUILD)

# SIGN-OFF
# The chain to GDS and the hand-off views, then the sign-off command with the
# release bars and, beside it on the same database, the project's own checks:
# the netlist simulations of scan and BIST (zero-delay and timed), the own
# figures with the link reset paths, and the ATPG run with all its checks.
# Every part runs, and the target fails if any part failed. The command takes
# SIGNOFF_CORES cores and the own checks SIGNOFF_OWN_JOBS jobs at a time; the
# defaults fill 15 cores. SIGNOFF_ARGS replaces --release, for a working run.
SIGNOFF_ARGS ?= --release
SIGNOFF_CORES ?= 5
SIGNOFF_OWN_JOBS ?= 10
signoff: gds views
	status=0; \
	( $(MAKE) --no-print-directory -j $(SIGNOFF_OWN_JOBS) -O -k dft metrics atpg > $(LOGS)/own_checks.log 2>&1 ) & own=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) || status=1; \
	wait $$own || status=1; \
	cat $(LOGS)/own_checks.log; \
	exit $$status

# Clock tree, routing, finishing and ECO stages, the netlist simulations of
# scan and BIST, and the project's own figures
include flow/backend.mk
include flow/views.mk
include tests/dft/dft.mk
include metrics/metrics.mk
include atpg/run.mk
include atpg/prove.mk
include atpg/atpg.mk
