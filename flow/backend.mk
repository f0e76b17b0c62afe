KLAYOUT ?= klayout
PYTHON_EXE ?= python3

# The back end runs with a fixed thread count, so that a rebuild from a clean
# checkout gives the same tree, repair and routing. The seal ring comes from
# the kit's own cell library, which klayout finds through KLAYOUT_PATH.
BACKEND_THREADS := 8
BACKEND_SDC := $(sort $(FLOW_SDC) $(SDC) constraints/at_speed.sdc) flow/link_resets.tcl
# The ECO and finishing stages time slow, typical and fast
CORNERS := $(COMMON) flow/corners.tcl flow/layers.tcl
ECO_SCRIPTS := flow/eco_common.tcl flow/extract_db.tcl $(CORNERS) $(BACKEND_SDC)

.PHONY: cts route eco finish gds picture channel

cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# INPUT STAMPS
$(BUILD)/cts.stamp: $(BUILD)/4_place.odb FORCE
	$(call stamp,flow/cts.tcl $(OPEN) $(BUILD)/4_place.odb $(BACKEND_SDC),$(BACKEND_THREADS) $(FLOW_SDC) $(SDC))
$(BUILD)/route_global.stamp: $(BUILD)/5_cts.odb FORCE
	$(call stamp,flow/route_global.tcl $(OPEN) $(BUILD)/5_cts.odb $(BACKEND_SDC),$(BACKEND_THREADS) $(SDC))
$(BUILD)/route.stamp: $(BUILD)/6_1_global_route.odb FORCE
	$(call stamp,flow/route.tcl $(OPEN) $(BUILD)/6_1_global_route.odb $(BACKEND_SDC),$(BACKEND_THREADS) $(SDC))
$(BUILD)/route_antenna.stamp: $(BUILD)/6_2_detail_route.odb FORCE
	$(call stamp,flow/route_antenna.tcl $(ECO_SCRIPTS) $(BUILD)/6_2_detail_route.odb,$(BACKEND_THREADS) $(SDC))
$(BUILD)/eco1.stamp: $(BUILD)/6_route.odb FORCE
	$(call stamp,flow/eco_structure.tcl $(ECO_SCRIPTS) $(BUILD)/6_route.odb $(BUILD)/reports/route_drc.rpt,$(BACKEND_THREADS) $(SDC))
$(BUILD)/eco2.stamp: $(BUILD)/6_eco1.odb FORCE
	$(call stamp,flow/eco_timing.tcl $(ECO_SCRIPTS) $(BUILD)/6_eco1.odb constraints/shift.sdc,$(BACKEND_THREADS) $(SDC) electrical)
$(BUILD)/eco3.stamp: $(BUILD)/6_eco2.odb FORCE
	$(call stamp,flow/eco_timing.tcl $(ECO_SCRIPTS) $(BUILD)/6_eco2.odb constraints/shift.sdc,$(BACKEND_THREADS) $(SDC) timing)
$(BUILD)/eco4.stamp: $(BUILD)/6_eco3.odb FORCE
	$(call stamp,flow/eco_timing.tcl $(ECO_SCRIPTS) $(BUILD)/6_eco3.odb constraints/shift.sdc,$(BACKEND_THREADS) $(SDC) timing)
$(BUILD)/eco5.stamp: $(BUILD)/6_eco4.odb FORCE
	$(call stamp,flow/eco_antenna.tcl flow/eco_drivers.tcl $(ECO_SCRIPTS) $(BUILD)/6_eco4.odb,$(BACKEND_THREADS) $(SDC) 1)
$(BUILD)/eco.stamp: $(BUILD)/6_eco5.odb FORCE
	$(call stamp,flow/eco_antenna.tcl flow/eco_drivers.tcl $(ECO_SCRIPTS) $(BUILD)/6_eco5.odb,$(BACKEND_THREADS) $(SDC) 2)
$(BUILD)/finish.stamp: $(BUILD)/6_eco.odb FORCE
	$(call stamp,flow/finish.tcl $(CORNERS) $(BUILD)/6_eco.odb $(BACKEND_SDC),$(BACKEND_THREADS) $(SDC))
$(BUILD)/gds.stamp: $(BUILD)/final.odb FORCE
	$(call stamp,flow/gds.py $(BUILD)/final.def,)

# STAGES
$(BUILD)/5_cts.odb: $(BUILD)/cts.stamp
	THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)

# Routing in three sessions: global route with its repair, one detailed
# route, and diodes for the antennas that the detailed route left
$(BUILD)/6_1_global_route.odb: $(BUILD)/route_global.stamp
	THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/route_global.tcl > $(LOGS)/route_global.log 2>&1 || (tail -20 $(LOGS)/route_global.log; exit 1)

$(BUILD)/6_2_detail_route.odb: $(BUILD)/route.stamp
	THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; exit 1)

$(BUILD)/6_route.odb: $(BUILD)/route_antenna.stamp
	rm -f $(BUILD)/reports/eco_drc_antennaroute.rpt
	THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/route_antenna.tcl > $(LOGS)/route_antenna.log 2>&1 || (tail -20 $(LOGS)/route_antenna.log; exit 1)

# The ECO in six sessions: structure, slew and capacitance, two of setup and
# hold on the extracted routes (a clean database passes through unchanged),
# then two of the markers and antennas that the router left. A stage removes
# its marker report first, so that the next never reads a stale one.
$(BUILD)/6_eco1.odb: $(BUILD)/eco1.stamp
	THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/eco_structure.tcl > $(LOGS)/eco1.log 2>&1 || (tail -20 $(LOGS)/eco1.log; exit 1)

$(BUILD)/6_eco2.odb: $(BUILD)/eco2.stamp
	ECO_IN=6_eco1.odb ECO_OUT=6_eco2.odb ECO_REPAIR=electrical THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/eco_timing.tcl > $(LOGS)/eco2.log 2>&1 \
	  || (tail -20 $(LOGS)/eco2.log; exit 1)

$(BUILD)/6_eco3.odb: $(BUILD)/eco3.stamp
	ECO_IN=6_eco2.odb ECO_OUT=6_eco3.odb ECO_REPAIR=timing THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/eco_timing.tcl > $(LOGS)/eco3.log 2>&1 \
	  || (tail -20 $(LOGS)/eco3.log; exit 1)

$(BUILD)/6_eco4.odb: $(BUILD)/eco4.stamp
	rm -f $(BUILD)/reports/eco_drc_6_eco4.rpt
	ECO_IN=6_eco3.odb ECO_OUT=6_eco4.odb ECO_REPAIR=timing THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/eco_timing.tcl > $(LOGS)/eco4.log 2>&1 \
	  || (tail -20 $(LOGS)/eco4.log; exit 1)

$(BUILD)/6_eco5.odb: $(BUILD)/eco5.stamp
	rm -f $(BUILD)/reports/eco_drc_antenna1.rpt
	ECO_IN=6_eco4.odb ECO_OUT=6_eco5.odb ECO_ROUND=1 ECO_MARKERS=eco_drc_6_eco4.rpt THREADS=$(BACKEND_THREADS) \
	  $(OPENROAD) flow/eco_antenna.tcl > $(LOGS)/eco5.log 2>&1 || (tail -20 $(LOGS)/eco5.log; exit 1)

$(BUILD)/6_eco.odb: $(BUILD)/eco.stamp
	rm -f $(BUILD)/reports/eco_drc_antenna2.rpt
	ECO_IN=6_eco5.odb ECO_OUT=6_eco.odb ECO_ROUND=2 ECO_MARKERS=eco_drc_antenna1.rpt THREADS=$(BACKEND_THREADS) \
	  $(OPENROAD) flow/eco_antenna.tcl > $(LOGS)/eco.log 2>&1 || (tail -20 $(LOGS)/eco.log; exit 1)

$(BUILD)/final.odb: $(BUILD)/finish.stamp
	THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || (tail -20 $(LOGS)/finish.log; exit 1)

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
	  $(KLAYOUT) -n sg13g2 -zz -r flow/gds.py -rd build_dir=$(BUILD) > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)

picture: $(BUILD)/final.odb
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/final.def $(BUILD)/reports/layout.png

# The densest channel: the first gcell that global routing found over
# capacity, drawn from the final GDS
channel: $(BUILD)/final.gds
	$(PYTHON_EXE) flow/channel_picture.py $(BUILD)/final.gds $(BUILD)/reports/congestion.rpt $(BUILD)/reports/channel.png
