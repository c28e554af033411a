VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_DB ?= $(ORFS_RESULTS)/6_final.odb
VIEWS_DEF ?= $(FLOW_BUILD)/final.def
VIEWS_GDS ?= $(FLOW_BUILD)/final.gds
VIEWS_WORK = $(VIEWS_DIR)/work

# The sign-off's extraction is the reference, and is copied where a sign-off
# run left it. Without one, each corner is extracted from the final layout.
VIEWS_SPEF_DIR ?= $(wildcard $(BUILD)/signoff/$(DESIGN)/parasitics)

VIEWS_MODES := gen2 gen1 shift
VIEWS_TIMING_MODES := gen2 gen1
VIEWS_SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_CORNER_slow := slow_1p08V_125C
VIEWS_CORNER_fast := fast_1p32V_m40C
VIEWS_SDC_SOURCES := $(wildcard constraints/*.sdc)

VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(DESIGN)_$(mode).sdc)
VIEWS_SPEF := $(foreach corner,$(VIEWS_SPEF_CORNERS),$(VIEWS_DIR)/spef/$(DESIGN)_$(corner).spef)
VIEWS_LIBERTY := $(foreach mode,$(VIEWS_TIMING_MODES),$(foreach corner,slow fast,$(VIEWS_DIR)/lib/$(DESIGN)_$(mode)_$(VIEWS_CORNER_$(corner)).lib))
VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN).odb $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef \
  $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_power.v $(VIEWS_SDC) $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_DIR)/pin_order.rst

.PHONY: views views-clean

views: $(VIEWS_FILES)
	cd $(VIEWS_DIR) && ls -l $(DESIGN).odb $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_power.v pin_order.rst sdc spef lib

views-clean:
	rm -rf $(VIEWS_DIR)

# database and layout
$(VIEWS_DIR)/$(DESIGN).odb: $(VIEWS_DB)
	mkdir -p $(@D)
	cp $< $@

# the finish stage has merged the SRAM layouts into this file
$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# abstract
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DB) flow/views_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	DB=$(VIEWS_DB) LEF=$@.tmp $(PNR_RUN) flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1
	mv $@.tmp $@

# netlists
$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_power.v &: $(VIEWS_DB) flow/views_netlist.tcl
	mkdir -p $(VIEWS_WORK)
	DB=$(VIEWS_DB) NETLIST=$(VIEWS_DIR)/$(DESIGN).v POWER_NETLIST=$(VIEWS_DIR)/$(DESIGN)_power.v \
	  $(PNR_RUN) flow/views_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1

# south-edge pin order, for the interface document
$(VIEWS_DIR)/pin_order.rst: $(VIEWS_DEF) scripts/pin_order.py
	mkdir -p $(@D)
	scripts/pin_order.py --def $(VIEWS_DEF) --output $@

# constraints by mode, with the sourced files inlined
$(VIEWS_DIR)/sdc/$(DESIGN)_%.sdc: constraints/%.sdc $(VIEWS_SDC_SOURCES) flow/flatten_sdc.py
	mkdir -p $(@D)
	flow/flatten_sdc.py constraints/$*.sdc --output $@

# The timing views are written without the port drivers, because the chip's own
# drivers take their place and a driver here would count twice.
$(VIEWS_WORK)/$(DESIGN)_%_model.sdc: constraints/%.sdc $(VIEWS_SDC_SOURCES) flow/flatten_sdc.py
	mkdir -p $(@D)
	flow/flatten_sdc.py constraints/$*.sdc --without-driving-cells --output $@

# parasitics
ifneq ($(VIEWS_SPEF_DIR),)
$(VIEWS_DIR)/spef/$(DESIGN)_%.spef: $(VIEWS_SPEF_DIR)/%.spef
	mkdir -p $(@D)
	cp $< $@
else
# The platform's extraction rules hold one corner, so the three files come out
# equal to the sign-off's typical one.
$(VIEWS_DIR)/spef/$(DESIGN)_%.spef: $(VIEWS_DEF) scripts/extract_parasitics.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	DEF=$(VIEWS_DEF) SPEF=$@ taskset -c $(FLOW_CPUS) openroad -threads 1 -no_init -exit \
	  scripts/extract_parasitics.tcl > $(VIEWS_WORK)/extract_$*.log 2>&1
endif

# timing views, one session for each mode and corner
define timing_view
$(VIEWS_DIR)/lib/$(DESIGN)_$(1)_$(VIEWS_CORNER_$(2)).lib: $(VIEWS_DB) $(VIEWS_WORK)/$(DESIGN)_$(1)_model.sdc \
  $(VIEWS_DIR)/spef/$(DESIGN)_$(VIEWS_CORNER_$(2)).spef flow/views_timing.tcl
	mkdir -p $$(@D)
	DB=$(VIEWS_DB) CORNER=$(2) SDC=$(VIEWS_WORK)/$(DESIGN)_$(1)_model.sdc \
	  SPEF=$(VIEWS_DIR)/spef/$(DESIGN)_$(VIEWS_CORNER_$(2)).spef LIBRARY=$(DESIGN)_$(1)_$(VIEWS_CORNER_$(2)) \
	  LIBERTY=$$@.tmp $(PNR_RUN) flow/views_timing.tcl > $(VIEWS_WORK)/timing_$(1)_$(2).log 2>&1
	mv $$@.tmp $$@
endef
$(foreach mode,$(VIEWS_TIMING_MODES),$(foreach corner,slow fast,$(eval $(call timing_view,$(mode),$(corner)))))
