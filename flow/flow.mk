FLOW_BUILD := $(BUILD)/$(DESIGN)
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
TAG_COUNT ?= 32
RTL_FILES ?= rtl/ssa_pkg.sv $(filter-out rtl/ssa_pkg.sv,$(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
ORFS_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN)/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) $(PNR_MAKE_VARS) \
  -o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route gds check-floorplan check-floorplan-bad

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_TOP=$(DESIGN) TAG_COUNT=$(TAG_COUNT) \
	  RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/gen2.sdc \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1
	scripts/cell_counts.py $(SYNTH_DIR)/synth_cells.txt | tee $(SYNTH_DIR)/counts.txt

# layout stages
# The stock flow is told that its own synthesis outputs are up to date, so a
# new netlist restarts it by removing the first database.
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp constraints/gen2.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	rm -f $(ORFS_RESULTS)/1_synth.odb

floorplan: $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan
	DB=$(ORFS_RESULTS)/2_floorplan.odb DEF=$(FLOW_BUILD)/floorplan.def $(PNR_RUN) flow/write_def.tcl

place: floorplan
	$(ORFS) place
	DB=$(ORFS_RESULTS)/3_place.odb DEF=$(FLOW_BUILD)/placed.def $(PNR_RUN) flow/write_def.tcl
	cp $(ORFS_RESULTS)/scan_chains.tsv $(FLOW_BUILD)/scan_chains.tsv

# The scan feeds are balanced and shift hold is repaired on the tree's
# database, under the shift constraints that the stock flow does not read.
cts: place $(FLOW_BUILD)/scan_balance.log

$(FLOW_BUILD)/scan_balance.log: $(ORFS_RESULTS)/3_place.odb flow/scan_balance.tcl
	$(ORFS) cts
	DB=$(ORFS_RESULTS)/4_cts.odb $(PNR_RUN) flow/scan_balance.tcl > $@.tmp 2>&1
	mv $@.tmp $@
	DB=$(ORFS_RESULTS)/4_cts.odb DEF=$(FLOW_BUILD)/cts.def $(PNR_RUN) flow/write_def.tcl

route: cts
	$(ORFS) route
	DB=$(ORFS_RESULTS)/5_route.odb DEF=$(FLOW_BUILD)/routed.def $(PNR_RUN) flow/write_def.tcl

gds: route
	$(ORFS) finish
	DB=$(ORFS_RESULTS)/6_final.odb DEF=$(FLOW_BUILD)/final.def $(PNR_RUN) flow/write_def.tcl
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds

# floorplan and scan targets
check-floorplan:
	scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def --chains $(FLOW_BUILD)/scan_chains.tsv --config flow/config.mk

check-floorplan-bad:
	! scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --chains tests/cases/floorplan_bad/scan_chains.tsv --config tests/cases/floorplan_bad/config.mk

# timing by mode at a saved stage
STAGE ?= place
STAGE_DB_place = 3_place.odb
STAGE_DB_cts = 4_cts.odb
STAGE_DB_route = 5_route.odb

.PHONY: timing
timing:
	mkdir -p $(FLOW_BUILD)/timing
	for mode in gen2 gen1 shift; do for corner in slow fast; do \
	  DB=$(ORFS_RESULTS)/$(STAGE_DB_$(STAGE)) MODE=$$mode CORNER=$$corner STAGE=$(STAGE) \
	    REPORT=$(FLOW_BUILD)/timing/$(STAGE)_$${mode}_$$corner \
	    $(PNR_RUN) flow/timing.tcl > $(FLOW_BUILD)/timing/$(STAGE)_$${mode}_$$corner.log 2>&1 || exit 1; \
	  grep "^result" $(FLOW_BUILD)/timing/$(STAGE)_$${mode}_$$corner.log; \
	done; done
