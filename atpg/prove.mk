# FORMAL CHECK OF UNTESTABLE CLAIMS
# The miters are built from the netlist and the kit's Liberty alone, never
# from the ATPG model, so that a fault of the model cannot prove itself.
ATPG_DIR ?= $(BUILD)/atpg
ATPG_PROVE_DIR ?= $(ATPG_DIR)/prove
ATPG_PROVE_SEED ?= 13
ATPG_PROVE_COUNT ?= 20
ATPG_PROVE_REDUNDANT ?= 100000
ATPG_PROVE_JOBS ?= 4
ATPG_PROVE_TIMEOUT ?= 600
# Claims that hold on the netlist under test (release 2.0 has its own file)
ATPG_PROVE_KNOWN ?= tests/cases/atpg/prove_known.txt
ATPG_PROVE = python3 atpg/prove.py --netlist $(DFT_DIR)/netlist.v --setup atpg/crake_mer.json \
  --jobs $(ATPG_PROVE_JOBS) --timeout $(ATPG_PROVE_TIMEOUT)

.PHONY: atpg-prove atpg-prove-known atpg-prove-bad

# Every redundant fault is checked, as their cones are small, and a sample of
# the untestable ones. The three targets run one after another, so that no
# more than ATPG_PROVE_JOBS Yosys processes run at once.
atpg-prove: atpg-prove-bad $(ATPG_DIR)/faults.txt $(ATPG_DIR)/sites.txt $(DFT_DIR)/netlist.v atpg/prove.py
	$(ATPG_PROVE) sample --faults $(ATPG_DIR)/faults.txt --sites $(ATPG_DIR)/sites.txt \
	  --seed $(ATPG_PROVE_SEED) --count $(ATPG_PROVE_COUNT) --count-redundant $(ATPG_PROVE_REDUNDANT) \
	  --out $(ATPG_PROVE_DIR)

# Claims on named cells of the netlist that the check must prove
atpg-prove-known: $(DFT_DIR)/netlist.v atpg/prove.py atpg/crake_mer.json $(ATPG_PROVE_KNOWN)
	@mkdir -p $(ATPG_PROVE_DIR)
	$(ATPG_PROVE) check --claims $(ATPG_PROVE_KNOWN) --out $(ATPG_PROVE_DIR)/known \
	  > $(ATPG_PROVE_DIR)/known.log 2>&1 || (cat $(ATPG_PROVE_DIR)/known.log; exit 1)
	@echo "ATPG PROVE KNOWN CLAIMS PROVEN"

# The check must refute each claim of the bad case for its own reason
atpg-prove-bad: atpg-prove-known tests/cases/atpg/bad/prove_testable.txt
	@mkdir -p $(ATPG_PROVE_DIR)/bad
	! $(ATPG_PROVE) check --claims tests/cases/atpg/bad/prove_testable.txt --out $(ATPG_PROVE_DIR)/bad \
	  > $(ATPG_PROVE_DIR)/bad/check.log 2>&1
	grep -q '^RE .* relaxed COUNTEREXAMPLE .* FAIL  g_res_data\[0\]\.u_pad/c2p SA0$$' $(ATPG_PROVE_DIR)/bad/report.txt
	grep -q '^UT .* held-frame COUNTEREXAMPLE .* FAIL  g_res_data\[0\]\.u_pad/c2p SA1$$' $(ATPG_PROVE_DIR)/bad/report.txt
	grep -q '^UT .* held-frame PROVEN  *PROVEN .* FAIL  clkload300/A SA1$$' $(ATPG_PROVE_DIR)/bad/report.txt
	grep -q '^RE .* relaxed COUNTEREXAMPLE .* FAIL  ANTENNA_1/A SA0$$' $(ATPG_PROVE_DIR)/bad/report.txt
	@echo "ATPG PROVE BAD CLAIMS REFUTED"
