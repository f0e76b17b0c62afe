# HAND-OFF VIEWS
# The GDS view is $(BUILD)/final.gds itself. No target here builds the
# database: a missing one fails.
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS ?= $(BUILD)/views
VIEWS_THREADS ?= 3
# The ECO's views read its own constraints
VIEWS_CONSTRAINTS ?= constraints
VIEWS_CORNERS := slow typical fast

# The finishing stage's parasitics, at PREFIX_CORNER.spef beside the database
VIEWS_SPEF ?= $(basename $(VIEWS_DB))

VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS) VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS) THREADS=$(VIEWS_THREADS)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEWS_PARASITICS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

# A case script that edits the database in the pinout session only
PINOUT_EDIT ?=
PINOUT_OUT := $(VIEWS)/pinout$(if $(PINOUT_EDIT),-$(basename $(notdir $(PINOUT_EDIT)))).rst

.PHONY: views views-lef views-liberty views-netlist views-spef views-sdc pinout views-update

views: views-lef views-liberty views-netlist views-spef views-sdc pinout
views-lef: $(VIEWS)/$(DESIGN).lef
views-liberty: $(VIEWS_LIBERTY)
views-netlist: $(VIEWS)/$(DESIGN).v
views-spef: $(VIEWS_PARASITICS)
views-sdc: $(VIEWS_SDC)

# Run a view script with its log in the views folder: script, log name, extra
# environment
define views_run
	@mkdir -p $(VIEWS)/logs
	$(VIEWS_ENV) $(3) $(OPENROAD) $(1) > $(VIEWS)/logs/$(2).log 2>&1 || (tail -20 $(VIEWS)/logs/$(2).log; exit 1)
endef

# The database is a prerequisite by its size and date only, so that its own
# rule never starts the flow from here.
$(VIEWS)/database.stamp: FORCE
	@mkdir -p $(@D)
	@stat -c '%s %Y %n' $(VIEWS_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# VIEWS
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/database.stamp flow/views_lef.tcl flow/views_open.tcl
	$(call views_run,flow/views_lef.tcl,lef)

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_supplies.v &: $(VIEWS)/database.stamp flow/views_netlist.tcl flow/views_open.tcl
	$(call views_run,flow/views_netlist.tcl,netlist)

# A database whose finishing stage wrote no SPEF of a corner, such as one from
# before the typical corner was added, is extracted afresh for it.
$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/database.stamp flow/views_spef.tcl flow/views_open.tcl
	@mkdir -p $(VIEWS)/logs
	if [ -f $(VIEWS_SPEF)_$*.spef ]; then cp $(VIEWS_SPEF)_$*.spef $@; \
	else $(VIEWS_ENV) VIEWS_CORNER=$* $(OPENROAD) flow/views_spef.tcl > $(VIEWS)/logs/spef_$*.log 2>&1 \
	  || (tail -20 $(VIEWS)/logs/spef_$*.log; exit 1); fi

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef flow/views_liberty.tcl flow/views_open.tcl constraints/func.sdc constraints/at_speed.sdc
	$(call views_run,flow/views_liberty.tcl,liberty_$*,VIEWS_CORNER=$*)

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/database.stamp flow/views_sdc.tcl flow/views_open.tcl constraints/%.sdc constraints/at_speed.sdc
	$(call views_run,flow/views_sdc.tcl,sdc_$*,VIEWS_MODE=$*)

# PINOUT
# Pads and scan chains of the database, held to the specification's pad plan
pinout:
	@mkdir -p $(VIEWS)/logs
	$(VIEWS_ENV) PINOUT_EDIT=$(PINOUT_EDIT) PINOUT_OUT=$(PINOUT_OUT) $(OPENROAD) flow/pinout.tcl \
	  > $(VIEWS)/logs/$(basename $(notdir $(PINOUT_OUT))).log 2>&1; status=$$?; \
	  grep '^PINOUT\|^FAIL\|^Error' $(VIEWS)/logs/$(basename $(notdir $(PINOUT_OUT))).log; exit $$status

# COMMITTED COPIES
# The LEF, the Liberty and the pinout are kept in the repository, and the
# sign-off run holds each copy to the view built from the final database.
views-update: views-lef views-liberty pinout
	@mkdir -p views
	cp $(VIEWS)/$(DESIGN).lef $(VIEWS_LIBERTY) views/
	cp $(VIEWS)/pinout.rst doc/pinout.rst
