# ATPG PATTERNS ON THE EVENT SIMULATOR
# The engine's results in ATPG_DIR become the tester's cycles, as a vector file
# for the bench and as STIL, and run on the final netlist
ATPG_DIR ?= $(BUILD)/atpg
ATPG_SIM_DIR ?= $(ATPG_DIR)/sim
ATPG_MODEL ?= $(ATPG_DIR)/model.txt
ATPG_PATTERNS ?= $(ATPG_DIR)/patterns.txt
ATPG_RESULTS ?= $(ATPG_DIR)/faults.txt
ATPG_CHAINS ?= $(ATPG_DIR)/chains.txt
ATPG_VECTORS ?= $(ATPG_DIR)/vectors.txt
ATPG_STIL ?= $(ATPG_DIR)/crake_mer.stil

# Parallel parts of the full run, the fill of the second run, and the runs
# side by side in the fault injection (at most 6)
ATPG_CHUNKS ?= 8
ATPG_SECOND_FILL ?= random
ATPG_FILL_SEED ?= 1
ATPG_JOBS ?= 4
ATPG_SAMPLE_PER_STRATUM ?= 12
ATPG_SAMPLE_SEED ?= 1
ATPG_SAMPLE_MINIMUM ?= 100
ATPG_FAULT_LIST ?= $(ATPG_SIM_DIR)/sample.txt

.PHONY: atpg-simulations atpg-vectors atpg-sim atpg-sim-fill atpg-inject atpg-timed atpg-cases

# Everything but the timed runs, which take hours
atpg-simulations: atpg-vectors atpg-sim atpg-sim-fill atpg-inject atpg-cases

# VECTORS AND STIL
# Both come from one cycle list, and the check expands the STIL again and
# compares it with the vector file cycle by cycle. The engine's run writes
# faults.txt last, beside the model, the patterns and the chain list, so that
# file stands for all four.
$(ATPG_VECTORS) $(ATPG_STIL) &: $(ATPG_RESULTS) atpg/vectors.py atpg/stil.py
	python3 atpg/vectors.py write --model $(ATPG_MODEL) --chains $(ATPG_CHAINS) --patterns $(ATPG_PATTERNS) \
	  --vectors $(ATPG_VECTORS) --stil $(ATPG_STIL)
	python3 atpg/vectors.py check --vectors $(ATPG_VECTORS) --stil $(ATPG_STIL)

atpg-vectors: $(ATPG_VECTORS) $(ATPG_STIL)

# BENCH
# The zero-delay bench is compiled once and run in parts: bench, output, the
# sources and the compiler if not the zero-delay one
define atpg_compile
	@mkdir -p $(@D)
	$(or $(3),$(DFT_IVERILOG)) -s atpg_tb -o $@ tests/dft/atpg_tb.sv $(1) $(DFT_NETLIST_MODELS) -I $(@D) $(2) \
	  > $(@:.vvp=.compile.log) 2>&1 || (grep -v 'sorry' $(@:.vvp=.compile.log) | head -20; exit 1)
endef

# Run a compiled bench with its plusargs into a log: bench, log, plusargs
define atpg_run
	@mkdir -p $(dir $(2))
	start=$$SECONDS; vvp -n $(1) +vectors=$(ATPG_VECTORS) $(3) > $(2) 2>&1; status=$$?; \
	  echo "run time $$((SECONDS - start)) s" >> $(2); \
	  grep -v '\$$finish called\|^FATAL\|^ *Time:' $(2); \
	  test $$status -eq 0 && grep -q '^ATPG PASS$$' $(2)
endef

$(ATPG_SIM_DIR)/atpg_fill.svh: $(DFT_DIR)/netlist.v tests/dft/bench_names.py
	@mkdir -p $(@D)
	python3 tests/dft/bench_names.py fill $< $@

$(ATPG_SIM_DIR)/atpg_tb.vvp: tests/dft/atpg_tb.sv $(DFT_DIR)/netlist.v $(ATPG_SIM_DIR)/atpg_fill.svh \
  $(DFT_NETLIST_MODELS)
	$(call atpg_compile,$(DFT_DIR)/netlist.v)

# FULL SET
# Every pattern stands alone, so the set runs in chunks side by side, the
# chain test with the first. The second run fills the macros otherwise, and
# every unmasked strobe must still pass.
ATPG_CHUNK_NUMBERS := $(shell seq 0 $$(($(ATPG_CHUNKS) - 1)))

atpg-sim: $(addprefix atpg-sim-,$(ATPG_CHUNK_NUMBERS))
atpg-sim-fill: $(addprefix atpg-sim-fill-,$(ATPG_CHUNK_NUMBERS))

.PHONY: $(addprefix atpg-sim-,$(ATPG_CHUNK_NUMBERS)) $(addprefix atpg-sim-fill-,$(ATPG_CHUNK_NUMBERS))
$(addprefix atpg-sim-,$(ATPG_CHUNK_NUMBERS)): atpg-sim-%: $(ATPG_SIM_DIR)/atpg_tb.vvp $(ATPG_VECTORS)
	$(call atpg_run,$<,$(ATPG_SIM_DIR)/x_$*.log,+fill=x \
	  $$(python3 atpg/vectors.py select $(ATPG_VECTORS) --chunk $* $(ATPG_CHUNKS)))

$(addprefix atpg-sim-fill-,$(ATPG_CHUNK_NUMBERS)): atpg-sim-fill-%: $(ATPG_SIM_DIR)/atpg_tb.vvp $(ATPG_VECTORS)
	$(call atpg_run,$<,$(ATPG_SIM_DIR)/$(ATPG_SECOND_FILL)_$*.log,+fill=$(ATPG_SECOND_FILL) +seed=$(ATPG_FILL_SEED) \
	  $$(python3 atpg/vectors.py select $(ATPG_VECTORS) --chunk $* $(ATPG_CHUNKS)))

# FAULT INJECTION
# A fixed-seed sample of detected faults for each mechanism, the reset capture
# and the observation flops among them, injected into one copy of the netlist
# that the bench switches by fault number. Each fault runs its own pattern and
# must miss at the strobe that faults.txt names.
$(ATPG_SIM_DIR)/sample.txt: $(ATPG_RESULTS) $(DFT_DIR)/netlist.v tests/dft/atpg_inject.py atpg/crake_mer.json
	@mkdir -p $(@D)
	python3 tests/dft/atpg_inject.py sample --model $(ATPG_MODEL) --chains $(ATPG_CHAINS) --netlist $(DFT_DIR)/netlist.v \
	  --results $(ATPG_RESULTS) --patterns $(ATPG_PATTERNS) --setup atpg/crake_mer.json \
	  --per-stratum $(ATPG_SAMPLE_PER_STRATUM) --seed $(ATPG_SAMPLE_SEED) --minimum $(ATPG_SAMPLE_MINIMUM) --out $@

$(ATPG_SIM_DIR)/fault/netlist.v: $(ATPG_FAULT_LIST) $(ATPG_RESULTS) $(DFT_DIR)/netlist.v tests/dft/atpg_inject.py
	@mkdir -p $(@D)
	python3 tests/dft/atpg_inject.py netlist --model $(ATPG_MODEL) --netlist $(DFT_DIR)/netlist.v --list $< --out $@ \
	  --cells $(filter-out %_udp.v,$(DFT_NETLIST_MODELS))

$(ATPG_SIM_DIR)/fault/atpg_tb.vvp: tests/dft/atpg_tb.sv $(ATPG_SIM_DIR)/fault/netlist.v $(ATPG_SIM_DIR)/atpg_fill.svh \
  $(DFT_NETLIST_MODELS)
	$(call atpg_compile,$(ATPG_SIM_DIR)/fault/netlist.v,-DATPG_FAULTS -I $(ATPG_SIM_DIR))

# The report stays only when every fault passed
atpg-inject: $(ATPG_SIM_DIR)/fault/report.txt

$(ATPG_SIM_DIR)/fault/report.txt: $(ATPG_SIM_DIR)/fault/atpg_tb.vvp $(ATPG_VECTORS) $(ATPG_RESULTS) $(ATPG_FAULT_LIST)
	python3 tests/dft/atpg_inject.py run --model $(ATPG_MODEL) --chains $(ATPG_CHAINS) --results $(ATPG_RESULTS) \
	  --list $(ATPG_FAULT_LIST) --vectors $(ATPG_VECTORS) --vvp $< --logs $(ATPG_SIM_DIR)/fault/logs --out $@ \
	  --jobs $(ATPG_JOBS)

# TIMED RUNS
# The chain test, the first 8 patterns (two to a run) and the last pattern at
# each corner, with the SDF of the dft-timed runs, as runs of their own so
# that they can go side by side. A timed cycle takes about 50 times as long as
# a zero-delay one, so the full set is left to the zero-delay runs.
ATPG_TIMED_DIR ?= $(ATPG_SIM_DIR)/timed
ATPG_TIMED_PAIRS := 0 1 2 3
ATPG_TIMED_PARTS := chaintest $(addprefix first-,$(ATPG_TIMED_PAIRS)) last
ATPG_TIMED_SELECT_chaintest := --chaintest
$(foreach pair,$(ATPG_TIMED_PAIRS),$(eval ATPG_TIMED_SELECT_first-$(pair) := --range $(shell echo $$((2 * $(pair)))) \
  $(shell echo $$((2 * $(pair) + 1)))))
ATPG_TIMED_SELECT_last := --last

$(ATPG_TIMED_DIR)/atpg_fill.svh: $(DFT_TIMED_DIR)/netlist.v tests/dft/bench_names.py
	@mkdir -p $(@D)
	python3 tests/dft/bench_names.py fill $< $@

define atpg_timed
$(ATPG_TIMED_DIR)/$(1)/atpg_tb.vvp: tests/dft/atpg_tb.sv $(DFT_TIMED_DIR)/netlist.v $(ATPG_TIMED_DIR)/atpg_fill.svh \
  $(DFT_NETLIST_MODELS)
	$$(call atpg_compile,$(DFT_TIMED_DIR)/netlist.v,-I $(ATPG_TIMED_DIR),$(call DFT_TIMED_IVERILOG,$(1)))

$(foreach part,$(ATPG_TIMED_PARTS),$(call atpg_timed_part,$(1),$(part)))
endef

define atpg_timed_part
.PHONY: atpg-timed-$(1)-$(2)
atpg-timed: atpg-timed-$(1)-$(2)
atpg-timed-$(1)-$(2): $(ATPG_TIMED_DIR)/$(1)/atpg_tb.vvp $(DFT_TIMED_DIR)/$(1).sdf $(ATPG_VECTORS)
	$$(call atpg_run,$$<,$(ATPG_TIMED_DIR)/$(1)/$(2).log,+sdf=$(DFT_TIMED_DIR)/$(1).sdf \
	  $$$$(python3 atpg/vectors.py select $(ATPG_VECTORS) $(ATPG_TIMED_SELECT_$(2))))
	$$(call dft_annotated,$(ATPG_TIMED_DIR)/$(1)/$(2).log)

endef
$(foreach corner,$(DFT_CORNERS),$(eval $(call atpg_timed,$(corner))))

# BAD INPUTS
# Each check is run once on an input made wrong on purpose and passes here
# only when it fails there: one expected bit flipped, in the first pattern and
# in the first reset capture, an expected 1 on a flop that captures a macro's
# X read data, one load bit changed in the STIL, and two confirmed faults named
# at another strobe.
ATPG_CASE_DIR ?= $(ATPG_SIM_DIR)/cases
ATPG_CASE_FLOP ?= class_rdata[11]$$_DFF_P_

.PHONY: atpg-case-flipped atpg-case-reset atpg-case-unknown atpg-case-stil atpg-case-observation
atpg-cases: atpg-case-flipped atpg-case-reset atpg-case-unknown atpg-case-stil atpg-case-observation

# The miss line must name the edited cycle and output: fields 7 and 10
define atpg_case_miss
	awk -v cycle="$(2)," -v output="$(3)" -v got="$(4)" \
	  '$$1 == "miss" && $$7 == cycle && $$10 == output && (got == "" || $$14 == got) { found = 1 } \
	   END { exit !found }' $(1)
endef

atpg-case-flipped: $(ATPG_SIM_DIR)/atpg_tb.vvp $(ATPG_VECTORS)
	@mkdir -p $(ATPG_CASE_DIR)
	set -- $$(python3 tests/cases/atpg/bad_inputs.py flip $(ATPG_VECTORS) $(ATPG_CASE_DIR)/flipped.txt); \
	  vvp -n $< +vectors=$(ATPG_CASE_DIR)/flipped.txt $$1 $$2 > $(ATPG_CASE_DIR)/flipped.log 2>&1; status=$$?; \
	  grep '^miss\|^ATPG' $(ATPG_CASE_DIR)/flipped.log; \
	  test $$status -ne 0 && grep -q '^ATPG FAIL 1 misses in 1 patterns$$' $(ATPG_CASE_DIR)/flipped.log && \
	  $(call atpg_case_miss,$(ATPG_CASE_DIR)/flipped.log,$$3,$$4,)

atpg-case-reset: $(ATPG_SIM_DIR)/atpg_tb.vvp $(ATPG_VECTORS) $(ATPG_RESULTS)
	@mkdir -p $(ATPG_CASE_DIR)
	set -- $$(python3 tests/cases/atpg/bad_inputs.py flip $(ATPG_VECTORS) $(ATPG_CASE_DIR)/flipped_reset.txt \
	  --pattern "$$(awk '$$1 == "pattern" && $$4 == "reset" { print $$2; exit }' $(ATPG_PATTERNS))"); \
	  vvp -n $< +vectors=$(ATPG_CASE_DIR)/flipped_reset.txt $$1 $$2 > $(ATPG_CASE_DIR)/flipped_reset.log 2>&1; \
	  status=$$?; grep '^miss\|^ATPG' $(ATPG_CASE_DIR)/flipped_reset.log; \
	  test $$status -ne 0 && grep -q '^ATPG FAIL 1 misses in 1 patterns$$' $(ATPG_CASE_DIR)/flipped_reset.log && \
	  $(call atpg_case_miss,$(ATPG_CASE_DIR)/flipped_reset.log,$$3,$$4,)

atpg-case-unknown: $(ATPG_SIM_DIR)/atpg_tb.vvp $(ATPG_VECTORS) $(ATPG_RESULTS)
	@mkdir -p $(ATPG_CASE_DIR)
	set -- $$(python3 tests/cases/atpg/bad_inputs.py unknown $(ATPG_VECTORS) $(ATPG_MODEL) $(ATPG_CHAINS) \
	  '$(ATPG_CASE_FLOP)' $(ATPG_CASE_DIR)/unknown.txt); \
	  vvp -n $< +vectors=$(ATPG_CASE_DIR)/unknown.txt $$1 $$2 +fill=x > $(ATPG_CASE_DIR)/unknown.log 2>&1; status=$$?; \
	  grep '^miss\|^ATPG' $(ATPG_CASE_DIR)/unknown.log; \
	  test $$status -ne 0 && grep -q '^ATPG FAIL 1 misses in 1 patterns$$' $(ATPG_CASE_DIR)/unknown.log && \
	  $(call atpg_case_miss,$(ATPG_CASE_DIR)/unknown.log,$$3,$$4,x)

atpg-case-stil: $(ATPG_VECTORS) $(ATPG_STIL)
	@mkdir -p $(ATPG_CASE_DIR)
	python3 tests/cases/atpg/bad_inputs.py stil $(ATPG_STIL) $(ATPG_CASE_DIR)/changed_load.stil
	python3 atpg/vectors.py check --vectors $(ATPG_VECTORS) --stil $(ATPG_CASE_DIR)/changed_load.stil \
	  > $(ATPG_CASE_DIR)/changed_load.log 2>&1; status=$$?; cat $(ATPG_CASE_DIR)/changed_load.log; \
	  test $$status -ne 0 && grep -q '^ATPG VECTORS FAIL cycle [0-9]* differs' $(ATPG_CASE_DIR)/changed_load.log

# Two faults that the injection run confirmed, each named at a point of its
# pattern where its log shows no miss
atpg-case-observation: $(ATPG_SIM_DIR)/fault/report.txt $(ATPG_SIM_DIR)/fault/atpg_tb.vvp $(ATPG_VECTORS) \
  $(ATPG_RESULTS)
	@mkdir -p $(ATPG_CASE_DIR)
	grep ' pattern [0-9]* .*: detected, ' $< | head -2 | awk '{print $$2}' \
	  > $(ATPG_CASE_DIR)/moved.list
	test $$(wc -l < $(ATPG_CASE_DIR)/moved.list) -eq 2
	python3 tests/cases/atpg/bad_inputs.py observation $(ATPG_MODEL) $(ATPG_RESULTS) $(ATPG_CASE_DIR)/moved.list \
	  $(ATPG_CASE_DIR)/moved_faults.txt --chains $(ATPG_CHAINS) --vectors $(ATPG_VECTORS) \
	  --logs $(ATPG_SIM_DIR)/fault/logs
	python3 tests/dft/atpg_inject.py run --model $(ATPG_MODEL) --chains $(ATPG_CHAINS) \
	  --results $(ATPG_CASE_DIR)/moved_faults.txt --list $(ATPG_CASE_DIR)/moved.list --vectors $(ATPG_VECTORS) \
	  --vvp $(ATPG_SIM_DIR)/fault/atpg_tb.vvp --logs $(ATPG_CASE_DIR)/moved_logs \
	  --out $(ATPG_CASE_DIR)/moved_report.txt --jobs 2 \
	  > $(ATPG_CASE_DIR)/moved.log 2>&1; status=$$?; cat $(ATPG_CASE_DIR)/moved.log; \
	  test $$status -ne 0 && test $$(grep -c ': MISSED' $(ATPG_CASE_DIR)/moved_report.txt) -eq 2
