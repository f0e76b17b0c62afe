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

.PHONY: dft dft-netlist dft-scan dft-bist dft-reset-x dft-reset-x-rtl dft-reset-x-netlist

dft: dft-scan dft-bist dft-reset-x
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
# folder, sources, plusargs, the line that passes
define dft_run
	$(DFT_IVERILOG) -s $(1) -o $(2)/$(1).vvp tests/dft/$(1).sv $(3) > $(2)/$(1).compile.log 2>&1 \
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
