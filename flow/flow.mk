FLOW_BUILD := $(BUILD)/$(DESIGN)
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
TAG_COUNT ?= 10
RTL_FILES ?= rtl/ssa_pkg.sv $(filter-out rtl/ssa_pkg.sv,$(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
ORFS_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN)/base

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) $(PNR_MAKE_VARS) \
  -o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route gds check-floorplan check-floorplan-bad

# wall clock of each stage
STAGE_TIME = /usr/bin/time -a -o $(FLOW_BUILD)/stage_times.txt -f "$@ %e s"

# synthesis
synth: $(SYNTH_NETLIST)

# The parameter file changes only with the value, so a new TAG_COUNT
# synthesizes again and the same one does not.
$(SYNTH_DIR)/parameters: FORCE
	mkdir -p $(SYNTH_DIR)
	echo "TAG_COUNT=$(TAG_COUNT)" | cmp -s - $@ || echo "TAG_COUNT=$(TAG_COUNT)" > $@

FORCE:

# Synthesis is redone when the content of its sources changes, not their dates.
$(SYNTH_DIR)/inputs.sum: FORCE
	mkdir -p $(SYNTH_DIR)
	cat $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) | md5sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum $(SYNTH_DIR)/parameters
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_TOP=$(DESIGN) TAG_COUNT=$(TAG_COUNT) \
	  RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/gen2.sdc \
	  $(STAGE_TIME) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1
	scripts/cell_counts.py $(SYNTH_DIR)/synth_cells.txt | tee $(SYNTH_DIR)/counts.txt

# starting utilization of the frozen core
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
FROZEN_CORE = $(shell sed -n 's/^export CORE_AREA = //p' flow/config.mk)
$(FLOW_BUILD)/utilization.txt: $(SYNTH_NETLIST) flow/utilization.py flow/config.mk
	mkdir -p $(FLOW_BUILD)
	flow/utilization.py --netlist $(SYNTH_NETLIST) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --core "$(FROZEN_CORE)" --output $@
	cat $@

# layout stages
# The stock flow is told that its own synthesis outputs are up to date, so a
# new netlist restarts it by removing the first database.
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) | $(FLOW_BUILD)/utilization.txt
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp constraints/gen2.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	rm -f $(ORFS_RESULTS)/1_synth.odb

# A stage's database is removed when the content of its scripts or settings
# changes, so that the stock flow redoes it and the stages after it. The stock
# flow itself goes by file times alone. The routing layers and their
# adjustments are set at the floorplan and kept in the database.
define stage_inputs
$(ORFS_RESULTS)/$(1).sum: FORCE
	mkdir -p $(ORFS_RESULTS)
	cat $(2) | md5sum > $$@.new
	cmp -s $$@.new $$@ || { rm -f $(ORFS_RESULTS)/$(1).odb; mv $$@.new $$@; }
	rm -f $$@.new
STAGE_SUMS += $(ORFS_RESULTS)/$(1).sum
endef
$(eval $(call stage_inputs,2_1_floorplan,flow/config.mk flow/wire_rc.tcl flow/pins.tcl flow/tracks.tcl flow/routing.tcl flow/scan_swap.tcl tools/pnr_settings.tcl constraints/*.sdc))
$(eval $(call stage_inputs,2_2_floorplan_macro,flow/macros.tcl flow/preplace.tcl flow/return_region.tcl))
$(eval $(call stage_inputs,2_4_floorplan_pdn,flow/pdn.tcl))
$(eval $(call stage_inputs,3_1_place_gp_skip_io,tools/tools.mk flow/scan_stitch.tcl flow/clock_root.tcl flow/global_place_post.tcl flow/resize_post.tcl flow/place_post.tcl))
$(eval $(call stage_inputs,4_1_cts,flow/cts_pre.tcl flow/cts_post.tcl flow/clock_root.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/latency.tcl \
  flow/scan_balance.tcl flow/scan_inputs.tcl))
$(eval $(call stage_inputs,5_1_grt,flow/routing.tcl flow/global_route_layers.tcl flow/global_route_pre.tcl tools/late_nets.tcl flow/global_route_post.tcl))
$(eval $(call stage_inputs,5_2_route,flow/route_post.tcl))

floorplan: $(ORFS_RESULTS)/1_2_yosys.v $(STAGE_SUMS)
	$(STAGE_TIME) $(ORFS) floorplan
	DB=$(ORFS_RESULTS)/2_floorplan.odb DEF=$(FLOW_BUILD)/floorplan.def $(PNR_RUN) flow/write_def.tcl

place: floorplan
	$(STAGE_TIME) $(ORFS) place
	DB=$(ORFS_RESULTS)/3_place.odb DEF=$(FLOW_BUILD)/placed.def $(PNR_RUN) flow/write_def.tcl
	cp $(ORFS_RESULTS)/scan_chains.tsv $(FLOW_BUILD)/scan_chains.tsv

# The scan feeds are balanced and shift hold is repaired on the tree's
# database, under the shift constraints that the stock flow does not read.
cts: place $(FLOW_BUILD)/scan_balance.log

$(FLOW_BUILD)/scan_balance.log: $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/4_1_cts.sum flow/scan_balance.tcl flow/scan_inputs.tcl
	$(STAGE_TIME) $(ORFS) cts
	DB=$(ORFS_RESULTS)/4_cts.odb $(PNR_RUN) flow/scan_balance.tcl > $@.tmp 2>&1
	DB=$(ORFS_RESULTS)/4_cts.odb $(PNR_RUN) flow/scan_inputs.tcl >> $@.tmp 2>&1
	mv $@.tmp $@
	DB=$(ORFS_RESULTS)/4_cts.odb DEF=$(FLOW_BUILD)/cts.def $(PNR_RUN) flow/write_def.tcl

grt: cts
	$(STAGE_TIME) $(ORFS) grt

route: grt
	$(STAGE_TIME) $(ORFS) route
	$(MAKE) --no-print-directory $(ORFS_RESULTS)/5_4_eco.odb
	DB=$(ORFS_RESULTS)/5_route.odb DEF=$(FLOW_BUILD)/routed.def $(PNR_RUN) flow/write_def.tcl

# The last setup misses are repaired on the routed and filled database, and the
# result stands in as the stage's database for the finish.
# Register clock pins over the slew limit first get a leaf of their own, so that
# the timing passes see the final clock tree. In run BE the leaf came last and
# gave four read-return registers their clock 0.168 ns earlier, which took the
# sign-off's gen2 setup from about -0.15 ns to -0.321 ns.
# Setup, slew and hold are then repaired in gen2. The PHY port registers' tree
# and the scan_clk feeds are then rebuilt from the routed wires
# (flow/clock_port.tcl), and hold is repaired in gen2 and in shift, whose paths
# between the roots' scan feeds gen2 does not time. Each pass
# extracts with the kit's rules scaled to its corner. A last look at the clock
# pins adds a leaf only where a pass has pushed a pin over the limit again.
ECO_RULES_DIR = $(FLOW_BUILD)/rules
KIT_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

$(ECO_RULES_DIR)/slow.rules: flow/corner_rules.py
	mkdir -p $(ECO_RULES_DIR)
	flow/corner_rules.py --rules $(KIT_RULES) --scale 1.12 --output $@

$(ECO_RULES_DIR)/fast.rules: flow/corner_rules.py
	mkdir -p $(ECO_RULES_DIR)
	flow/corner_rules.py --rules $(KIT_RULES) --scale 0.88 --output $@

# An ECO pass is redone when the content of its script, rules or settings
# changes, as the stages before it are.
define eco_inputs
$(ORFS_RESULTS)/5_4_$(1).sum: $(2) FORCE
	mkdir -p $(ORFS_RESULTS)
	{ cat $(2); echo '$(3)'; } | md5sum > $$@.new
	cmp -s $$@.new $$@ || mv $$@.new $$@
	rm -f $$@.new
endef
$(eval $(call eco_inputs,leaf,flow/clock_leaf.tcl))
$(eval $(call eco_inputs,port,flow/clock_port.tcl flow/clock_root.tcl))
$(eval $(call eco_inputs,eco_gen2,$(ECO_SCRIPT) $(ECO_RULES_DIR)/slow.rules,$(ECO_VARS)))
$(eval $(call eco_inputs,eco_hold,$(ECO_SCRIPT) $(ECO_RULES_DIR)/fast.rules,$(ECO_HOLD_VARS)))
$(eval $(call eco_inputs,eco_shift,$(ECO_SCRIPT) $(ECO_RULES_DIR)/fast.rules,$(ECO_SHIFT_VARS)))
$(eval $(call eco_inputs,eco,flow/clock_leaf.tcl))

ECO_DB = $(ORFS_RESULTS)/5_4

$(ECO_DB)_leaf.odb: $(ORFS_RESULTS)/5_3_fillcell.odb $(ECO_DB)_leaf.sum
	rm -f $(FLOW_BUILD)/eco_leaf_drc.rpt
	ECO_DB_IN=$< ECO_DB_OUT=$@ ECO_DRC_REPORT=$(FLOW_BUILD)/eco_leaf_drc.rpt \
	  $(STAGE_TIME) $(PNR_RUN) flow/clock_leaf.tcl > $(FLOW_BUILD)/eco_leaf.log 2>&1
	grep "^leaf: " $(FLOW_BUILD)/eco_leaf.log

$(ECO_DB)_port.odb: $(ECO_DB)_eco_gen2.odb $(ECO_DB)_port.sum
	rm -f $(FLOW_BUILD)/eco_port_drc.rpt
	ECO_DB_IN=$< ECO_DB_OUT=$@ ECO_DRC_REPORT=$(FLOW_BUILD)/eco_port_drc.rpt \
	  $(STAGE_TIME) $(PNR_RUN) flow/clock_port.tcl > $(FLOW_BUILD)/eco_port.log 2>&1
	grep "^port: " $(FLOW_BUILD)/eco_port.log

$(ECO_DB)_eco_gen2.odb: $(ECO_DB)_leaf.odb $(ECO_DB)_eco_gen2.sum
	$(ECO_VARS) ECO_DB_IN=$< ECO_DB_OUT=$@ ECO_DRC_REPORT=$(FLOW_BUILD)/eco_gen2_drc.rpt \
	  $(STAGE_TIME) $(PNR_RUN) $(ECO_SCRIPT) > $(FLOW_BUILD)/eco_gen2.log 2>&1
	grep "^eco " $(FLOW_BUILD)/eco_gen2.log

$(ECO_DB)_eco_hold.odb: $(ECO_DB)_port.odb $(ECO_DB)_eco_hold.sum
	$(ECO_HOLD_VARS) ECO_DB_IN=$< ECO_DB_OUT=$@ ECO_DRC_REPORT=$(FLOW_BUILD)/eco_hold_drc.rpt \
	  $(STAGE_TIME) $(PNR_RUN) $(ECO_SCRIPT) > $(FLOW_BUILD)/eco_hold.log 2>&1
	grep "^eco " $(FLOW_BUILD)/eco_hold.log

$(ECO_DB)_eco_shift.odb: $(ECO_DB)_eco_hold.odb $(ECO_DB)_eco_shift.sum
	$(ECO_SHIFT_VARS) ECO_DB_IN=$< ECO_DB_OUT=$@ ECO_DRC_REPORT=$(FLOW_BUILD)/eco_shift_drc.rpt \
	  $(STAGE_TIME) $(PNR_RUN) $(ECO_SCRIPT) > $(FLOW_BUILD)/eco_shift.log 2>&1
	grep "^eco " $(FLOW_BUILD)/eco_shift.log

$(ECO_DB)_eco.odb: $(ECO_DB)_eco_shift.odb $(ECO_DB)_eco.sum
	rm -f $(FLOW_BUILD)/eco_leaf_last_drc.rpt
	ECO_DB_IN=$< ECO_DB_OUT=$@ ECO_DRC_REPORT=$(FLOW_BUILD)/eco_leaf_last_drc.rpt \
	  $(STAGE_TIME) $(PNR_RUN) flow/clock_leaf.tcl > $(FLOW_BUILD)/eco_leaf_last.log 2>&1
	grep "^leaf: " $(FLOW_BUILD)/eco_leaf_last.log
	cp $@ $(ORFS_RESULTS)/5_route.odb

gds: route
	$(STAGE_TIME) $(ORFS) finish
	DB=$(ORFS_RESULTS)/6_final.odb DEF=$(FLOW_BUILD)/final.def $(PNR_RUN) flow/write_def.tcl
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds

# floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/utilization.txt
	scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def --chains $(FLOW_BUILD)/scan_chains.tsv --config flow/config.mk \
	  --utilization $(FLOW_BUILD)/utilization.txt

check-floorplan-bad:
	! scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --chains tests/cases/floorplan_bad/scan_chains.tsv --config tests/cases/floorplan_bad/config.mk \
	  --utilization tests/cases/floorplan_bad/utilization.txt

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
	  grep "^result\|^outputs" $(FLOW_BUILD)/timing/$(STAGE)_$${mode}_$$corner.log; \
	done; done

# layout picture
IMAGE_DEF ?= $(FLOW_BUILD)/placed.def
IMAGE_ROUTES ?= 0
.PHONY: layout-image
layout-image:
	DEF=$(IMAGE_DEF) IMAGE=$(FLOW_BUILD)/layout.png IMAGE_ROUTES=$(IMAGE_ROUTES) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(FLOW_CPUS) openroad -no_init -threads $(FLOW_THREADS) -exit flow/layout_image.tcl
