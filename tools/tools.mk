# synthesis
SYNTHESIS := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = taskset -c $(FLOW_CPUS) $(SYNTHESIS) $(SYNTH_SCRIPT)

# place and route
PLACE_AND_ROUTE := $(shell command -v laypnr)
PNR_RUN = taskset -c $(FLOW_CPUS) $(PLACE_AND_ROUTE) -exit
PNR_MAKE_VARS = OPENROAD_EXE=$(PLACE_AND_ROUTE)

# equivalence
EQUIVALENCE := eqcheck
EQUIVALENCE_JOB := tools/equivalence.yaml

# simulation
SIMULATOR := poppy

# equivalence of the synthesized netlist with the RTL
# eqcheck refuses inputs in its own folder and paths through links, so the
# inputs are copied one folder below a real working folder.
EQUIV_DIR = $(realpath $(BUILD))/$(DESIGN)/equivalence
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: equivalence
equivalence: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(EQUIV_DIR)/in/
	$(SYNTHESIS) ref --top $(DESIGN) -G TAG_COUNT=$(TAG_COUNT) --lib $(EQUIV_DIR)/in/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --lib $(EQUIV_DIR)/in/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
	cp $(EQUIVALENCE_JOB) $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && taskset -c $(FLOW_CPUS) $(EQUIVALENCE) --config job.yaml
