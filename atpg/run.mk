# STUCK-AT ATPG
# The program runs on the netlist of DFT_DB (the final database) with a
# pinned seed and thread count, since the pattern set depends on both.
ATPG_DIR ?= $(BUILD)/atpg
ATPG_THREADS := 8
ATPG_SEED := 1
ATPG_RECORD := runs/atpg4
ATPG_SOURCES := atpg/atpg.py atpg/model.py atpg/crake_mer.json $(wildcard atpg/netlist.py atpg/liberty.py) \
  $(wildcard atpg/engine/*.cpp atpg/engine/*.hpp)

.PHONY: atpg atpg-run atpg-report atpg-repeat atpg-selftest

# The run against the committed summary, the program's own tests, the formal
# check of the untestable claims, and the patterns on the event simulator
atpg: atpg-repeat atpg-selftest atpg-prove atpg-simulations atpg-timed

atpg-run: $(ATPG_DIR)/faults.txt

$(ATPG_DIR)/faults.txt: $(DFT_DIR)/netlist.v $(ATPG_SOURCES)
	@mkdir -p $(ATPG_DIR)
	cp $(DFT_DIR)/chains.txt $(ATPG_DIR)/chains.txt
	python3 atpg/atpg.py --netlist $(DFT_DIR)/netlist.v --chains $(ATPG_DIR)/chains.txt --setup atpg/crake_mer.json \
	  --out $(ATPG_DIR) --threads $(ATPG_THREADS) --seed $(ATPG_SEED) > $(ATPG_DIR)/atpg.log 2>&1 \
	  || (tail -20 $(ATPG_DIR)/atpg.log; exit 1)
	tail -3 $(ATPG_DIR)/atpg.log

# The program writes the fault sites beside its results
$(ATPG_DIR)/sites.txt: $(ATPG_DIR)/faults.txt
	test -f $@

$(ATPG_DIR)/coverage.rst $(ATPG_DIR)/summary.json: $(ATPG_DIR)/faults.txt atpg/report.py
	python3 atpg/report.py --out $(ATPG_DIR) --setup atpg/crake_mer.json --report $(ATPG_DIR)/coverage.rst \
	  --summary $(ATPG_DIR)/summary.json

atpg-report: $(ATPG_DIR)/coverage.rst

# The run must give the committed pattern hash and class counts
atpg-repeat: $(ATPG_DIR)/summary.json
	diff $(ATPG_RECORD)/summary.json $(ATPG_DIR)/summary.json
	@echo "ATPG REPEATS: $$(grep -o '"pattern_sha256": "[0-9a-f]*' $< | cut -c20-35)..."

# Hand-written circuits with their expected classes
atpg-selftest:
	python3 -m pytest -q atpg
