# SCAN AND BIST SIMULATIONS
# The routed database by default, DFT_DB=$(BUILD)/4_place.odb before it exists
DFT_DB ?= $(BUILD)/final.odb

# A case script that edits the database after the chains are traced, so that
# the netlist no longer matches its description
DFT_EDIT ?=
DFT_DIR ?= $(BUILD)/dft/$(basename $(notdir $(DFT_DB)))$(if $(DFT_EDIT),-$(basename $(notdir $(DFT_EDIT))))
DFT_RTL_FILES ?= $(RTL_FILES)
DFT_RTL_DIR ?= $(BUILD)/dft/rtl

DFT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_SRAM_MODELS := $(addprefix $(DFT_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
DFT_CELL_MODELS := $(BUILD)/dft/sg13g2_stdcell_q.v $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
DFT_NETLIST_MODELS := $(DFT_CELL_MODELS) $(DFT_KIT)/sg13g2_io/verilog/sg13g2_io.v $(DFT_SRAM_MODELS)
DFT_RTL_MODELS := tests/dft/rtl_pads.v $(DFT_CELL_MODELS) $(DFT_SRAM_MODELS)
DFT_IVERILOG := iverilog -g2012 -DFUNCTIONAL -I tests/dft

.PHONY: dft dft-netlist dft-scan dft-scan-macros dft-capture dft-bist dft-bist-fault dft-reset-x dft-reset-x-rtl \
  dft-reset-x-netlist dft-timed

dft: dft-scan dft-scan-macros dft-capture dft-bist dft-bist-fault dft-reset-x dft-timed
dft-netlist: $(DFT_DIR)/netlist.v
dft-reset-x: dft-reset-x-rtl dft-reset-x-netlist

# With zero delays Icarus can let a flop behind more clock buffers take its
# neighbour's new Q. Every flop and latch output gets 0.1 ns in a copy of the
# kit's models, and clock gates stay at zero so that gated and free branches
# still clock together.
$(BUILD)/dft/sg13g2_stdcell_q.v: $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed 's/^\tbuf (\(Q\|Q_N\), /\tbuf #(0.1) (\1, /' $< > $@
	test $$(grep -c 'buf #(0.1)' $@) -gt 10

$(DFT_DIR)/netlist.v: $(DFT_DB) tests/dft/write_netlist.tcl $(DFT_EDIT)
	@mkdir -p $(@D)
	DFT_DB=$(DFT_DB) DFT_DIR=$(DFT_DIR) DFT_EDIT=$(DFT_EDIT) $(OPENROAD) tests/dft/write_netlist.tcl > $(DFT_DIR)/netlist.log 2>&1; \
	  status=$$?; grep '^DFT' $(DFT_DIR)/netlist.log; exit $$status

# Compile a bench with its sources, run it and keep its log: bench, output
# folder, sources, plusargs, the line that passes, and the compiler if not the
# zero-delay one
define dft_run
	@mkdir -p $(2)
	$(or $(6),$(DFT_IVERILOG)) -s $(1) -o $(2)/$(1).vvp tests/dft/$(1).sv $(3) > $(2)/$(1).compile.log 2>&1 \
	  || (grep -v 'sorry' $(2)/$(1).compile.log | head -20; exit 1)
	start=$$SECONDS; vvp -n $(2)/$(1).vvp $(4) > $(2)/$(1).log 2>&1; status=$$?; \
	  echo "run time $$((SECONDS - start)) s" >> $(2)/$(1).log; \
	  grep -v '\$$finish called\|^FATAL\|^ *Time:' $(2)/$(1).log; \
	  test $$status -eq 0 && grep -q '^$(5)$$' $(2)/$(1).log
endef

dft-scan: $(DFT_DIR)/netlist.v $(DFT_NETLIST_MODELS)
	$(call dft_run,scan_shift_tb,$(DFT_DIR),$(DFT_DIR)/netlist.v $(DFT_NETLIST_MODELS),+chains=$(DFT_DIR)/chains.txt,SCAN PASS)

dft-bist: $(DFT_DIR)/netlist.v $(DFT_NETLIST_MODELS)
	$(call dft_run,bist_tb,$(DFT_DIR),$(DFT_DIR)/netlist.v $(DFT_NETLIST_MODELS),,BIST PASS)

dft-reset-x-netlist: $(DFT_DIR)/netlist.v $(DFT_NETLIST_MODELS)
	$(call dft_run,reset_x_tb,$(DFT_DIR),$(DFT_DIR)/netlist.v $(DFT_NETLIST_MODELS),,RESET X PASS)

dft-reset-x-rtl: $(DFT_RTL_FILES) $(DFT_RTL_MODELS)
	@mkdir -p $(DFT_RTL_DIR)
	$(call dft_run,reset_x_tb,$(DFT_RTL_DIR),$(DFT_RTL_FILES) $(DFT_RTL_MODELS),,RESET X PASS)

# CAPTURE
# The reference is the synthesized netlist before scan insertion, with each
# flop behind a wrapper that lets the bench load the scan state into it.
DFT_SYNTH ?= $(BUILD)/synth.v
DFT_CAPTURE_SOURCES = $(DFT_DIR)/reference.v tests/dft/reference_flop.v $(DFT_NETLIST_MODELS)

$(DFT_DIR)/reference.v: $(DFT_SYNTH)
	@mkdir -p $(@D)
	sed -e 's/^module crake_mer(/module crake_mer_reference(/' -e 's/^\( *\)sg13g2_dfrbpq_1 /\1reference_flop /' $< > $@
	grep -q '^module crake_mer_reference(' $@
	! grep -q '^ *sg13g2_s*df' $@

$(DFT_DIR)/capture_tables.svh: $(DFT_DIR)/netlist.v $(DFT_DIR)/reference.v tests/dft/bench_names.py
	python3 tests/dft/bench_names.py capture $(DFT_DIR)/chains.txt $< $@ --reference $(DFT_DIR)/reference.v

dft-capture: $(DFT_DIR)/netlist.v $(DFT_DIR)/capture_tables.svh $(DFT_DIR)/reference.v $(DFT_NETLIST_MODELS)
	$(call dft_run,scan_capture_tb,$(DFT_DIR),$(DFT_DIR)/netlist.v $(DFT_CAPTURE_SOURCES) -I $(DFT_DIR),,CAPTURE PASS)

# BIST WITH A FAULTY MACRO
# One memory cell of one macro is held stuck from the bench, and the run passes
# when BIST reports that macro alone as failing
DFT_STUCK_MACRO ?= u_ti.u_pilot[1]
DFT_STUCK_CELL ?= 613 37 1

$(DFT_DIR)/fault/stuck_cell.svh: $(DFT_DIR)/netlist.v tests/dft/bench_names.py
	@mkdir -p $(@D)
	python3 tests/dft/bench_names.py stuck $< '$(DFT_STUCK_MACRO)' $(DFT_STUCK_CELL) $@

dft-bist-fault: $(DFT_DIR)/netlist.v $(DFT_DIR)/fault/stuck_cell.svh $(DFT_NETLIST_MODELS)
	$(call dft_run,bist_tb,$(DFT_DIR)/fault,$(DFT_DIR)/netlist.v $(DFT_NETLIST_MODELS) -DSTUCK_CELL -I $(DFT_DIR)/fault,,BIST FAULT DETECTED)

# The same run once for every macro, each with its own cell and stuck value,
# so that every macro's collar compare is seen to report its own fault. Words
# and bits stay inside the smallest macro (256 words of 32 bits).
DFT_FAULT_MACROS := u_ti.u_cell[0] u_ti.u_cell[1] u_ti.u_cell[2] u_ti.u_cell[3] u_ti.u_pilot[0] u_ti.u_pilot[1] \
  u_acc.u_chan[0] u_acc.u_chan[1] u_acc.u_err[0] u_acc.u_err[1] u_acc.u_err[2] u_acc.u_err[3] u_eq.u_level u_fe.u_class
DFT_FAULT_NUMBERS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13

.PHONY: dft-bist-fault-all $(addprefix dft-bist-fault-,$(DFT_FAULT_NUMBERS))
dft-bist-fault-all: $(addprefix dft-bist-fault-,$(DFT_FAULT_NUMBERS))

$(addprefix dft-bist-fault-,$(DFT_FAULT_NUMBERS)): dft-bist-fault-%: $(DFT_DIR)/netlist.v tests/dft/bench_names.py $(DFT_NETLIST_MODELS)
	@mkdir -p $(DFT_DIR)/fault_$*
	python3 tests/dft/bench_names.py stuck $< '$(word $(shell echo $$(($* + 1))),$(DFT_FAULT_MACROS))' \
	  $$(( (97 * $* + 13) % 256 )) $$(( (7 * $* + 3) % 32 )) $$(( $* % 2 )) $(DFT_DIR)/fault_$*/stuck_cell.svh
	$(call dft_run,bist_tb,$(DFT_DIR)/fault_$*,$(DFT_DIR)/netlist.v $(DFT_NETLIST_MODELS) -DSTUCK_CELL -I $(DFT_DIR)/fault_$*,,BIST FAULT DETECTED)

# MACROS IN SHIFT
# The shift run again with every macro filled beforehand and watched: no clock
# edge may find A_MEN or A_BIST_MEN high, and no word may change
$(DFT_DIR)/macros/macro_watch.svh: $(DFT_DIR)/netlist.v tests/dft/bench_names.py
	@mkdir -p $(@D)
	python3 tests/dft/bench_names.py watch $< $@

dft-scan-macros: $(DFT_DIR)/netlist.v $(DFT_DIR)/macros/macro_watch.svh $(DFT_NETLIST_MODELS)
	$(call dft_run,scan_shift_tb,$(DFT_DIR)/macros,$(DFT_DIR)/netlist.v $(DFT_NETLIST_MODELS) -DMACRO_WATCH -I $(DFT_DIR)/macros,+chains=$(DFT_DIR)/chains.txt,SCAN MACROS PASS)

# TIMED RUNS
# Shift, capture and BIST again with the delays of the routed database, one SDF
# a corner, each written by OpenSTA in a session of its own after reading that
# corner's SPEF. The macros' timing view is compiled in place of FUNCTIONAL so
# that their clock-to-output paths take the SDF too. Icarus takes the largest
# delay of each triple at slow and the smallest at fast. It drops COND entries
# and every TIMINGCHECK, see doc/test_procedures.rst.
DFT_CORNERS := slow fast
DFT_DELAY_slow := max
DFT_DELAY_fast := min
DFT_TIMED_DIR ?= $(DFT_DIR)/timed
DFT_TIMED_IVERILOG = iverilog -g2012 -gspecify -ginterconnect -T$(DFT_DELAY_$(1)) -I tests/dft

$(DFT_TIMED_DIR)/netlist.v: $(DFT_DIR)/netlist.v tests/dft/bench_names.py
	@mkdir -p $(@D)
	python3 tests/dft/bench_names.py timed $< $@

$(DFT_TIMED_DIR)/%.sdf: $(DFT_DB) $(DFT_DB:.odb=_%.spef) tests/dft/write_sdf.tcl tests/dft/bench_names.py
	@mkdir -p $(@D)
	DFT_CORNER=$* DFT_DB=$(DFT_DB) DFT_SPEF=$(DFT_DB:.odb=_$*.spef) DFT_SDF=$(@D)/$*_opensta.sdf \
	  $(OPENROAD) tests/dft/write_sdf.tcl > $(@D)/sdf_$*.log 2>&1 || (tail -20 $(@D)/sdf_$*.log; exit 1)
	grep '^DFT' $(@D)/sdf_$*.log
	python3 tests/dft/bench_names.py sdf $(@D)/$*_opensta.sdf $@
	rm $(@D)/$*_opensta.sdf

$(DFT_TIMED_DIR)/capture_tables.svh: $(DFT_TIMED_DIR)/netlist.v $(DFT_DIR)/reference.v tests/dft/bench_names.py
	python3 tests/dft/bench_names.py capture $(DFT_DIR)/chains.txt $< $@ --reference $(DFT_DIR)/reference.v

# A run whose annotation left out an entry fails, even when its bench passed
define dft_annotated
	! grep -m 5 'SDF ERROR\|SDF WARNING\|VPI error' $(1)
endef

define dft_timed
.PHONY: dft-scan-$(1) dft-capture-$(1) dft-bist-$(1)
dft-timed: dft-scan-$(1) dft-capture-$(1) dft-bist-$(1)

dft-scan-$(1): $(DFT_TIMED_DIR)/netlist.v $(DFT_TIMED_DIR)/$(1).sdf $(DFT_NETLIST_MODELS)
	$$(call dft_run,scan_shift_tb,$(DFT_TIMED_DIR)/$(1),$(DFT_TIMED_DIR)/netlist.v $(DFT_NETLIST_MODELS),+chains=$(DFT_DIR)/chains.txt +sdf=$(DFT_TIMED_DIR)/$(1).sdf,SCAN PASS,$(call DFT_TIMED_IVERILOG,$(1)))
	$$(call dft_annotated,$(DFT_TIMED_DIR)/$(1)/scan_shift_tb.log)

dft-capture-$(1): $(DFT_TIMED_DIR)/netlist.v $(DFT_TIMED_DIR)/$(1).sdf $(DFT_TIMED_DIR)/capture_tables.svh $(DFT_DIR)/reference.v $(DFT_NETLIST_MODELS)
	$$(call dft_run,scan_capture_tb,$(DFT_TIMED_DIR)/$(1),$(DFT_TIMED_DIR)/netlist.v $(DFT_CAPTURE_SOURCES) -I $(DFT_TIMED_DIR),+sdf=$(DFT_TIMED_DIR)/$(1).sdf,CAPTURE PASS,$(call DFT_TIMED_IVERILOG,$(1)))
	$$(call dft_annotated,$(DFT_TIMED_DIR)/$(1)/scan_capture_tb.log)

dft-bist-$(1): $(DFT_TIMED_DIR)/netlist.v $(DFT_TIMED_DIR)/$(1).sdf $(DFT_NETLIST_MODELS)
	$$(call dft_run,bist_tb,$(DFT_TIMED_DIR)/$(1),$(DFT_TIMED_DIR)/netlist.v $(DFT_NETLIST_MODELS),+sdf=$(DFT_TIMED_DIR)/$(1).sdf,BIST PASS,$(call DFT_TIMED_IVERILOG,$(1)))
	$$(call dft_annotated,$(DFT_TIMED_DIR)/$(1)/bist_tb.log)
endef
$(foreach corner,$(DFT_CORNERS),$(eval $(call dft_timed,$(corner))))
