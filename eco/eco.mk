# RELEASE 2.0: FULL-LAYER ECO ON THE BASE ROUTED DATABASE
# rtl/ and release 1.0's scripts build the base database and stay as they
# are. The RTL change is eco/observe.patch, applied here to a copy of rtl/, and
# the layout change is a chain of stages on a copy of the base final database,
# each in a session of its own with a checkpoint.
ECO := eco1
ECO_BUILD := build/$(DESIGN)_$(ECO)
ECO_LOGS := $(ECO_BUILD)/logs
ECO_RTL_FILES := $(addprefix $(ECO_BUILD)/,$(RTL_FILES))

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_BUILD)/rtl.stamp
eco-synth: $(ECO_BUILD)/synth.v

# PATCHED RTL
$(ECO_BUILD)/rtl-inputs.stamp: FORCE
	@mkdir -p $(ECO_LOGS)
	$(call stamp,eco/observe.patch $(RTL_FILES),)

$(ECO_BUILD)/rtl.stamp: $(ECO_BUILD)/rtl-inputs.stamp
	rm -rf $(ECO_BUILD)/rtl
	cp -r rtl $(ECO_BUILD)/rtl
	patch -s -d $(ECO_BUILD) -p1 < eco/observe.patch
	cp $< $@

# RESYNTHESIZED PATCHED RTL
# The release 1.0 synthesis script on the patched copy. Its netlist is what the
# equivalence check compares the ECO database with.
$(ECO_BUILD)/synth.stamp: $(ECO_BUILD)/rtl.stamp FORCE
	$(call stamp,flow/synth.tcl $(COMMON) $(ECO_RTL_FILES),$(ECO_RTL_FILES))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(ECO_LOGS)/synth.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/synth.log; exit 1)

# ECO STAGES
# Insertion of the test points, spare cells, antenna diodes and the new chain
# cut, then release 1.0's repair rounds on the ECO's own build folder:
# slew and capacitance, setup and hold twice, and two antenna rounds, then
# fill. The stage scripts of the rounds are release 1.0's, unchanged, with the
# ECO's constraints.
ECO_SDC := eco/constraints/func.sdc
ECO_ENV = BUILD_DIR=$(ECO_BUILD) THREADS=$(BACKEND_THREADS)
ECO_ROUND_INPUTS := $(ECO_SCRIPTS:$(SDC)=) eco/constraints/func.sdc eco/constraints/at_speed.sdc constraints/shift.sdc

.PHONY: eco-insert eco-route eco-finish eco-gds

eco-insert: $(ECO_BUILD)/1_insert.odb
eco-route: $(ECO_BUILD)/6_eco.odb
eco-finish: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# The base final database is the start, by content
$(ECO_BUILD)/base.stamp: $(BUILD)/final.odb FORCE
	@mkdir -p $(ECO_LOGS)
	$(call stamp,$(BUILD)/final.odb,)

$(ECO_BUILD)/0_base.odb: $(ECO_BUILD)/base.stamp
	cp $(BUILD)/final.odb $@

$(ECO_BUILD)/insert.stamp: $(ECO_BUILD)/0_base.odb FORCE
	$(call stamp,eco/flow/insert.tcl eco/flow/restitch.tcl $(ECO_SCRIPTS) $(ECO_BUILD)/0_base.odb,$(BACKEND_THREADS))

$(ECO_BUILD)/1_insert.odb: $(ECO_BUILD)/insert.stamp
	$(ECO_ENV) SDC=constraints/func.sdc $(OPENROAD) eco/flow/insert.tcl > $(ECO_LOGS)/insert.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/insert.log; exit 1)

# Repair rounds: input, output, the round's settings
define eco_round
$(ECO_BUILD)/$(2).stamp: $(ECO_BUILD)/$(1).odb FORCE
	$$(call stamp,$(3) $(ECO_ROUND_INPUTS) $(ECO_BUILD)/$(1).odb,$(BACKEND_THREADS) $(4))

$(ECO_BUILD)/$(2).odb: $(ECO_BUILD)/$(2).stamp
	rm -f $(ECO_BUILD)/reports/eco_drc_$(2).rpt $(ECO_BUILD)/reports/eco_drc_antenna$(5).rpt
	$(ECO_ENV) SDC=$(ECO_SDC) ECO_IN=$(1).odb ECO_OUT=$(2).odb $(4) $(OPENROAD) $(firstword $(3)) > $(ECO_LOGS)/$(2).log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/$(2).log; exit 1)
endef

$(eval $(call eco_round,1_insert,2_electrical,flow/eco_timing.tcl,ECO_REPAIR=electrical))
$(eval $(call eco_round,2_electrical,3_timing,flow/eco_timing.tcl,ECO_REPAIR=timing))
$(eval $(call eco_round,3_timing,4_timing,flow/eco_timing.tcl,ECO_REPAIR=timing))
$(eval $(call eco_round,4_timing,5_antenna,flow/eco_antenna.tcl flow/eco_drivers.tcl,ECO_ROUND=1 ECO_MARKERS=eco_drc_4_timing.rpt,1))
$(eval $(call eco_round,5_antenna,6_antenna,flow/eco_antenna.tcl flow/eco_drivers.tcl,ECO_ROUND=2 ECO_MARKERS=eco_drc_antenna1.rpt,2))

# Clock buffers of the observation flops (sign-off's clock-pin slew in shift
# and capture), then release 1.0's timing round on the scan shift constraints
# and on the capture constraints for the hold of the later clock (the
# shortest tap paths into the observation flops missed hold in capture by up
# to 0.056 ns at fast), and one more antenna round
$(ECO_BUILD)/observe_clock.stamp: $(ECO_BUILD)/6_antenna.odb FORCE
	$(call stamp,eco/flow/observe_clock.tcl $(ECO_SCRIPTS:$(SDC)=) eco/constraints/func.sdc $(ECO_BUILD)/6_antenna.odb,$(BACKEND_THREADS))

$(ECO_BUILD)/7_clock.odb: $(ECO_BUILD)/observe_clock.stamp
	$(ECO_ENV) SDC=$(ECO_SDC) ECO_IN=6_antenna.odb ECO_OUT=7_clock.odb $(OPENROAD) eco/flow/observe_clock.tcl \
	  > $(ECO_LOGS)/7_clock.log 2>&1 || (tail -20 $(ECO_LOGS)/7_clock.log; exit 1)

$(eval $(call eco_round,7_clock,7_clock_hold,flow/eco_timing.tcl eco/constraints/shift.sdc,ECO_REPAIR=timing SDC=eco/constraints/shift.sdc))
$(eval $(call eco_round,7_clock_hold,7_capture_hold,flow/eco_timing.tcl eco/constraints/capture.sdc,ECO_REPAIR=timing SDC=eco/constraints/capture.sdc))
$(eval $(call eco_round,7_capture_hold,7_clock_antenna,flow/eco_antenna.tcl flow/eco_drivers.tcl,ECO_ROUND=3 ECO_MARKERS=eco_drc_7_capture_hold.rpt,3))

# Supply pins of the dont_touch spare cells, which global_connect skips; the
# result is 6_eco.odb, which release 1.0's finishing script reads
$(ECO_BUILD)/supply.stamp: $(ECO_BUILD)/7_clock_antenna.odb FORCE
	$(call stamp,eco/flow/supply.tcl $(ECO_BUILD)/7_clock_antenna.odb,)

$(ECO_BUILD)/6_eco.odb: $(ECO_BUILD)/supply.stamp
	BUILD_DIR=$(ECO_BUILD) ECO_IN=7_clock_antenna.odb ECO_OUT=6_eco.odb $(OPENROAD) eco/flow/supply.tcl > $(ECO_LOGS)/supply.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/supply.log; exit 1)
	grep '^ECO supply' $(ECO_LOGS)/supply.log

# FILL AND GDS
$(ECO_BUILD)/finish.stamp: $(ECO_BUILD)/6_eco.odb FORCE
	$(call stamp,flow/finish.tcl $(CORNERS) $(ECO_SDC) eco/constraints/at_speed.sdc $(ECO_BUILD)/6_eco.odb,$(BACKEND_THREADS))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/finish.stamp
	$(ECO_ENV) SDC=$(ECO_SDC) $(OPENROAD) flow/finish.tcl > $(ECO_LOGS)/finish.log 2>&1 || (tail -20 $(ECO_LOGS)/finish.log; exit 1)

$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.odb FORCE
	$(call stamp,flow/gds.py $(ECO_BUILD)/final.def,)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
	  $(KLAYOUT) -n sg13g2 -zz -r flow/gds.py -rd build_dir=$(ECO_BUILD) > $(ECO_LOGS)/gds.log 2>&1 || (tail -20 $(ECO_LOGS)/gds.log; exit 1)

# CHECKS AND VIEWS OF THE ECO DATABASE
# The project's own simulations, figures, ATPG and views, run on the ECO's
# database through their folder settings. BUILD itself stays release 1.0's,
# so that no rule of release 1.0's stages can start in the ECO's folder.
ECO_ADDED := ^spare_|^eco1_|_eco1_|observe|_(0_base|1_insert|2_electrical|3_timing|4_timing|5_antenna|6_antenna|7_clock|7_clock_hold|7_capture_hold)_[0-9]+$$
# SDC itself is not set here: release 1.0's stage stamps hold it, so a sub-make
# that set it would build release 1.0's stages again when it checks them.
ECO_CHECK_VARS = METRICS_SDC=$(ECO_SDC) \
  DFT_DB=$(ECO_BUILD)/final.odb DFT_DIR=$(ECO_BUILD)/dft/final DFT_RTL_DIR=$(ECO_BUILD)/dft/rtl \
  DFT_SYNTH=$(ECO_BUILD)/synth.v DFT_RTL_FILES="$(ECO_RTL_FILES)" \
  METRICS_DB=$(ECO_BUILD)/final.odb METRICS_RUN=$(ECO_BUILD)/metrics/final METRICS_ADDED='$(ECO_ADDED)' \
  ATPG_DIR=$(ECO_BUILD)/atpg ATPG_RECORD=runs/atpg2 ATPG_PROVE_KNOWN=tests/cases/atpg/prove_known_eco1.txt \
  VIEWS_DB=$(ECO_BUILD)/final.odb VIEWS=$(ECO_BUILD)/views VIEWS_CONSTRAINTS=eco/constraints
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_CHECK_VARS)

.PHONY: eco-views eco-dft eco-metrics eco-atpg eco-views-update eco-pinout-check signoff-release1

eco-views: $(ECO_BUILD)/final.gds
	$(ECO_MAKE) views

eco-dft eco-metrics eco-atpg: eco-%: $(ECO_BUILD)/final.odb $(ECO_BUILD)/synth.v
	$(ECO_MAKE) $*

# The committed LEF and Liberty of release 2.0, and its pinout beside release
# 1.0's
eco-views-update: eco-views
	@mkdir -p views/eco1
	cp $(ECO_BUILD)/views/$(DESIGN).lef $(foreach corner,$(VIEWS_CORNERS),$(ECO_BUILD)/views/$(DESIGN)_$(corner).lib) views/eco1/
	cp $(ECO_BUILD)/views/pinout.rst views/eco1/pinout.rst

# The pads keep their places: the pinout differs from release 1.0's only in
# the table of scan chains
eco-pinout-check: eco-views
	python3 eco/pinout_check.py doc/pinout.rst $(ECO_BUILD)/views/pinout.rst

# SPARE-CELL REACH
# Every sampled row point within about 200 um of a spare group (220 um: half
# the diagonal of the 300 um grid square is 212 um, and legalization moves a
# group by a few um), and the specification's table of
# groups. The bad input leaves every second group out and must fail.
SPARE_REACH_UM := 220
SPARE_ENV = SPARE_DB=$(ECO_BUILD)/final.odb SPARE_REACH_UM=$(SPARE_REACH_UM)

.PHONY: eco-spare eco-spare-case eco-spare-update

eco-spare: $(ECO_BUILD)/final.odb
	$(SPARE_ENV) SPARE_OUT=$(ECO_BUILD)/spare $(OPENROAD) eco/spare_reach.tcl

eco-spare-case: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/spare_case
	! $(SPARE_ENV) SPARE_OUT=$(ECO_BUILD)/spare_case SPARE_DROP="$$(seq 0 2 200)" $(OPENROAD) eco/spare_reach.tcl \
	  > $(ECO_BUILD)/spare_case/log.txt 2>&1
	grep '^SPARE REACH FAIL' $(ECO_BUILD)/spare_case/log.txt

eco-spare-update: eco-spare
	cp $(ECO_BUILD)/spare/spare_groups.inc doc/spare_groups.inc

# FLOORPLAN AND SCAN CHECK: make eco-metrics runs it (metrics-floorplan).
# Its bad input: a non-scan flop outside the spare cells must fail the check
.PHONY: eco-check-floorplan-case
eco-check-floorplan-case: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/check_case
	CHECK_SOURCE=$(ECO_BUILD)/final.odb CHECK_DB=$(ECO_BUILD)/check_case/unchained_flop.odb \
	  $(OPENROAD) tests/cases/unchained_flop.tcl > $(ECO_BUILD)/check_case/edit.log 2>&1
	! CHECK_DB=$(ECO_BUILD)/check_case/unchained_flop.odb $(OPENROAD) flow/check_floorplan.tcl \
	  > $(ECO_BUILD)/check_case/check.log 2>&1
	grep '^FAIL u_fe.unchained_flop is a non-scan flop' $(ECO_BUILD)/check_case/check.log

# Layout picture of the ECO database, spare groups in magenta
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.odb
	$(PYTHON_EXE) flow/layout_picture.py $(ECO_BUILD)/final.def $(ECO_BUILD)/reports/layout.png
