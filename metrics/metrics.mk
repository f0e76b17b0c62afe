# PROJECT FIGURES
# The targets that the sign-off command does not judge, measured on METRICS_DB
# (the routed database by default). METRICS_EDIT names a case script that
# changes the database in the measuring session only. The simulations reuse the
# netlist models and compiler of tests/dft/dft.mk, which is included first.
# No target here builds the database: a missing one fails.
METRICS_DB ?= $(BUILD)/final.odb
METRICS_EDIT ?=
# Cells that an ECO added, by a pattern on their names, for the utilization
METRICS_ADDED ?=
# Constraints of the insertion delay (the ECO passes its own)
METRICS_SDC ?= $(SDC)
METRICS_RUN := $(BUILD)/metrics/$(basename $(notdir $(METRICS_DB)))
METRICS_OUT := $(METRICS_RUN)$(if $(METRICS_EDIT),-$(basename $(notdir $(METRICS_EDIT))))
METRICS_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff-index --quiet HEAD -- || echo ' with local changes')
METRICS_ENV = METRICS_DB=$(METRICS_DB) METRICS_EDIT=$(METRICS_EDIT) METRICS_RUN=$(METRICS_RUN) METRICS_ADDED='$(METRICS_ADDED)' \
  METRICS_OUT=$(METRICS_OUT) METRICS_COMMIT="$(METRICS_COMMIT)"

.PHONY: metrics metrics-insertion metrics-hold metrics-utilization metrics-ir metrics-ir-shift metrics-ir-bist metrics-floorplan \
  metrics-link-resets metrics-tm2-space metrics-tm2-space-cases

metrics: metrics-insertion metrics-hold metrics-utilization metrics-ir metrics-floorplan metrics-link-resets metrics-tm2-space
metrics-ir: metrics-ir-shift metrics-ir-bist

# Run a script, then print its report, or a failure if it wrote none: script,
# report name, extra environment
define metrics_run
	@mkdir -p $(METRICS_OUT)
	@rm -f $(METRICS_OUT)/$(2).txt
	@$(METRICS_ENV) $(3) $(OPENROAD) $(1) > $(METRICS_OUT)/$(2).log 2>&1; status=$$?; \
	  if [ -s $(METRICS_OUT)/$(2).txt ]; then cat $(METRICS_OUT)/$(2).txt; \
	  else tail -5 $(METRICS_OUT)/$(2).log; echo "$(2) FAIL: no report, see $(METRICS_OUT)/$(2).log"; status=1; fi; \
	  exit $$status
endef

# DATABASE FIGURES
metrics-insertion: $(METRICS_RUN)/parasitics.txt
	$(call metrics_run,metrics/insertion_delay.tcl,insertion_delay,SDC=$(METRICS_SDC))

metrics-hold:
	$(call metrics_run,metrics/hold_buffers.tcl,hold_buffers)

metrics-utilization:
	$(call metrics_run,metrics/utilization.tcl,utilization)

# Paths from the link resets' assertion through clear arcs, which sign-off
# does not time: every mode at every corner, one session each. A session's
# recipe passes once it has written its report; the summary judges them.
LINK_RESET_RUNS := $(foreach mode,func shift capture bist tap,$(foreach corner,slow typical fast,$(mode)_$(corner)))
LINK_RESET_REPORTS := $(foreach run,$(LINK_RESET_RUNS),$(METRICS_OUT)/link_resets_$(run).txt)

$(METRICS_OUT)/link_resets_%.txt: $(METRICS_RUN)/parasitics.txt FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/link_resets_$*_paths.txt
	@$(METRICS_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) metrics/link_resets.tcl > $(@D)/link_resets_$*.log 2>&1; \
	  test -s $@ || (tail -5 $(@D)/link_resets_$*.log; echo "link resets $* FAIL: no report"; exit 1)

metrics-link-resets: $(LINK_RESET_REPORTS)
	@status=0; for report in $^; do cat $$report; grep -q '^LINK RESETS PASS' $$report || status=1; done; \
	  echo "METRICS LINK RESETS $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# TOPMETAL2 WIDE-LINE SPACE
# The kit's recommended rule TM2.bR on the final GDS, which the sign-off
# command's DRC leaves out (metrics/tm2_space.py says why the rule is written
# there). The check runs only once it has failed on its bad case, with the
# expected markers, and passed its good one. No target here builds the GDS: a
# missing one fails.
METRICS_GDS ?= $(BUILD)/final.gds
TM2_CASES := build/tm2_space_cases

metrics-tm2-space: metrics-tm2-space-cases
	@mkdir -p $(METRICS_OUT)
	@rm -f $(METRICS_OUT)/tm2_space.txt
	python3 metrics/tm2_space.py $(METRICS_GDS) $(DESIGN) $(METRICS_OUT)/tm2_space.txt

metrics-tm2-space-cases:
	@rm -rf $(TM2_CASES) && mkdir -p $(TM2_CASES)
	python3 tests/cases/drc_recommended/make_gds.py $(TM2_CASES)
	! python3 metrics/tm2_space.py $(TM2_CASES)/tm2_br_bad.gds crake_mer $(TM2_CASES)/bad.txt > /dev/null
	grep -qx 'TM2.bR at (50.00, 11.50): space 3.00 um over 100.00 um' $(TM2_CASES)/bad.txt
	grep -qx 'TM2.bR at (50.00, 111.50): space 3.00 um over 100.00 um' $(TM2_CASES)/bad.txt
	grep -qx 'TM2.BR FAIL: 2 markers in crake_mer' $(TM2_CASES)/bad.txt
	python3 metrics/tm2_space.py $(TM2_CASES)/tm2_br_good.gds crake_mer $(TM2_CASES)/good.txt > /dev/null
	@echo "TM2.BR CASES PASS: the bad case fails with its two markers, the good case passes"

# Pads, keep-outs, macro strips, routing layers and chains, held on the
# routed database by the placement check
metrics-floorplan:
	@mkdir -p $(METRICS_OUT)
	CHECK_DB=$(METRICS_DB) $(OPENROAD) flow/check_floorplan.tcl > $(METRICS_OUT)/floorplan.log 2>&1; status=$$?; \
	  grep '^FAIL\|^scan\|^FLOORPLAN' $(METRICS_OUT)/floorplan.log; exit $$status

# PARASITICS AND NETLIST
# The database is a prerequisite by its size and date only, so that its own
# rule never starts the flow from here.
$(METRICS_RUN)/database.stamp: FORCE
	@mkdir -p $(@D)
	@stat -c '%s %Y %n' $(METRICS_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METRICS_RUN)/parasitics.txt: $(METRICS_RUN)/database.stamp metrics/extract.tcl
	@mkdir -p $(@D)
	$(METRICS_ENV) $(OPENROAD) metrics/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)

$(METRICS_RUN)/netlist.v: $(METRICS_RUN)/database.stamp tests/dft/write_netlist.tcl
	@mkdir -p $(@D)
	DFT_DB=$(METRICS_DB) DFT_DIR=$(@D) DFT_EDIT= $(OPENROAD) tests/dft/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail -20 $(@D)/netlist.log; exit 1)

# ACTIVITY WINDOWS
$(METRICS_RUN)/shift.vcd: $(METRICS_RUN)/netlist.v metrics/shift_window.v tests/dft/scan_shift_tb.sv $(DFT_NETLIST_MODELS)
	$(DFT_IVERILOG) -s scan_shift_tb -s shift_window -o $(@D)/shift.vvp tests/dft/scan_shift_tb.sv metrics/shift_window.v \
	  $< $(DFT_NETLIST_MODELS) > $(@D)/shift_compile.log 2>&1 || (grep -v sorry $(@D)/shift_compile.log | head -20; exit 1)
	vvp -n $(@D)/shift.vvp +chains=$(@D)/chains.txt +vcd=$@ > $(@D)/shift_sim.log 2>&1; grep '^WINDOW' $(@D)/shift_sim.log

$(METRICS_RUN)/bist.vcd: $(METRICS_RUN)/netlist.v metrics/bist_window.v tests/dft/bist_tb.sv $(DFT_NETLIST_MODELS)
	$(DFT_IVERILOG) -s bist_tb -s bist_window -o $(@D)/bist.vvp tests/dft/bist_tb.sv metrics/bist_window.v \
	  $< $(DFT_NETLIST_MODELS) > $(@D)/bist_compile.log 2>&1 || (grep -v sorry $(@D)/bist_compile.log | head -20; exit 1)
	vvp -n $(@D)/bist.vvp +vcd=$@ > $(@D)/bist_sim.log 2>&1; grep '^WINDOW' $(@D)/bist_sim.log

# IR DROP BY MODE
metrics-ir-shift: $(METRICS_RUN)/parasitics.txt $(METRICS_RUN)/shift.vcd
	$(call metrics_run,metrics/ir_drop.tcl,ir_shift,MODE=shift)

metrics-ir-bist: $(METRICS_RUN)/parasitics.txt $(METRICS_RUN)/bist.vcd
	$(call metrics_run,metrics/ir_drop.tcl,ir_bist,MODE=bist)
