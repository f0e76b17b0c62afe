KLAYOUT ?= klayout
PYTHON_EXE ?= python3

# The back end runs with a fixed thread count, so that a rebuild from a clean
# checkout gives the same tree, repair and routing. The seal ring comes from
# the kit's own cell library, which klayout finds through KLAYOUT_PATH.
BACKEND_THREADS := 8
BACKEND_SDC := $(sort $(FLOW_SDC) $(SDC) constraints/at_speed.sdc)

.PHONY: cts route eco finish gds picture

cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# INPUT STAMPS
$(BUILD)/cts.stamp: $(BUILD)/4_place.odb FORCE
	$(call stamp,flow/cts.tcl $(OPEN) $(BUILD)/4_place.odb $(BACKEND_SDC),$(BACKEND_THREADS) $(FLOW_SDC) $(SDC))
$(BUILD)/route.stamp: $(BUILD)/5_cts.odb FORCE
	$(call stamp,flow/route.tcl flow/extract.tcl $(OPEN) $(BUILD)/5_cts.odb $(BACKEND_SDC),$(BACKEND_THREADS) $(SDC))
$(BUILD)/eco.stamp: $(BUILD)/6_route.odb FORCE
	$(call stamp,flow/eco.tcl flow/extract.tcl $(OPEN) $(BUILD)/6_route.odb $(BUILD)/6_route_slow.spef $(BUILD)/6_route_fast.spef $(BACKEND_SDC),$(BACKEND_THREADS) $(SDC))
$(BUILD)/finish.stamp: $(BUILD)/6_eco.odb FORCE
	$(call stamp,flow/finish.tcl flow/extract.tcl $(OPEN) $(BUILD)/6_eco.odb $(BACKEND_SDC),$(BACKEND_THREADS) $(SDC))
$(BUILD)/gds.stamp: $(BUILD)/final.odb FORCE
	$(call stamp,flow/gds.py $(BUILD)/final.def,)

# STAGES
$(BUILD)/5_cts.odb: $(BUILD)/cts.stamp
	THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)

$(BUILD)/6_route.odb: $(BUILD)/route.stamp
	THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; exit 1)

# The ECO repairs what the extracted routes still miss, and passes a clean
# database through unchanged.
$(BUILD)/6_eco.odb: $(BUILD)/eco.stamp
	THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || (tail -20 $(LOGS)/eco.log; exit 1)

$(BUILD)/final.odb: $(BUILD)/finish.stamp
	THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || (tail -20 $(LOGS)/finish.log; exit 1)

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
	  $(KLAYOUT) -n sg13g2 -zz -r flow/gds.py -rd build_dir=$(BUILD) > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)

picture: $(BUILD)/final.odb
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/final.def $(BUILD)/reports/layout.png
