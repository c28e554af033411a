# synthesis
SYNTHESIS := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = taskset -c $(FLOW_CPUS) $(SYNTHESIS) $(SYNTH_SCRIPT)

# place and route
PLACE_AND_ROUTE := $(shell command -v laypnr)
PNR_RUN = taskset -c $(FLOW_CPUS) $(PLACE_AND_ROUTE) -exit
# The router's own optimization settings are set by pnr_settings.tcl at the
# floorplan, and late_nets.tcl gives late long nets their layers before global
# routing.
PNR_MAKE_VARS = OPENROAD_EXE=$(PLACE_AND_ROUTE) PNR_SETTINGS=$(CURDIR)/tools/pnr_settings.tcl \
  PNR_LATE_NETS=$(CURDIR)/tools/late_nets.tcl

# routed-timing ECO
# The routed database is repaired on the router's own extraction, with the
# rules scaled to the corner of each pass: setup and limits in gen2 at the slow
# corner, then hold in gen2 and in shift at the fast corner. The gen2 hold pass
# starts no setup repair above -0.5 ns, which its fast-corner wires read too
# well.
ECO_SCRIPT := tools/eco.tcl
ECO_VARS = ECO_SDC=constraints/gen2.sdc ECO_RULES=$(ECO_RULES_DIR)/slow.rules ECO_ROUNDS=3 \
  ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.1 ECO_SLEW_MARGIN=20
ECO_HOLD_VARS = ECO_SDC=constraints/gen2.sdc ECO_RULES=$(ECO_RULES_DIR)/fast.rules ECO_ROUNDS=2 \
  ECO_SETUP_MARGIN=-0.5 ECO_HOLD_MARGIN=0.05 ECO_SLEW_MARGIN=20
ECO_SHIFT_VARS = ECO_SDC=constraints/shift.sdc ECO_RULES=$(ECO_RULES_DIR)/fast.rules ECO_ROUNDS=2 \
  ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0.1 ECO_SLEW_MARGIN=20

# equivalence
EQUIVALENCE := eqcheck
EQUIVALENCE_JOB := tools/equivalence.yaml
EQUIVALENCE_LAYOUT_JOB := tools/equivalence_layout.yaml

# simulation
SIMULATOR := poppy

# equivalence with the RTL
# EQUIV_NETLIST is the synthesized netlist or a layout (DEF) of it with the scan
# chains stitched. The checker refuses inputs in its own folder and paths
# through links, so each job runs in a real folder with its inputs in in/.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SYNTH ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_CPUS ?= $(FLOW_CPUS)
EQUIV_THREADS ?= $(FLOW_THREADS)
EQUIV_DIR ?= $(shell realpath -m $(BUILD)/$(DESIGN)/equivalence)
EQUIV_LAYOUT = $(filter %.def,$(EQUIV_NETLIST))
EQUIV_RTL_DIR = $(EQUIV_DIR)/rtl
EQUIV_LAYOUT_DIR = $(EQUIV_DIR)/layout
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQUIV_LIBS = $(addprefix $(PLATFORM_LIB)/,sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib)
EQUIV_COPY = taskset -c $(EQUIV_CPUS) openroad -threads 1 -no_init -exit

# A layout is proved in two jobs, because the synthesis stages do not reach it:
# the RTL against its synthesized netlist, and that netlist against the layout
# register by register. Both netlists lose their scan outputs, which the RTL
# ties low, and the reference loses them too.
define equiv_layout_copies
mkdir -p $(EQUIV_LAYOUT_DIR)/in
NETLIST_IN=$(EQUIV_SYNTH) TOP=$(DESIGN) PROOF_DEF=$(EQUIV_DIR)/synthesized.def \
  $(EQUIV_COPY) scripts/equivalence_netlist.tcl > $(EQUIV_DIR)/copies.log 2>&1
DEF=$(EQUIV_DIR)/synthesized.def NETLIST=$(EQUIV_RTL_DIR)/in/netlist.v \
  $(EQUIV_COPY) scripts/def_to_verilog.tcl >> $(EQUIV_DIR)/copies.log 2>&1
NETLIST_IN=$(EQUIV_NETLIST) PROOF_DEF=$(EQUIV_DIR)/layout.def \
  $(EQUIV_COPY) scripts/equivalence_netlist.tcl >> $(EQUIV_DIR)/copies.log 2>&1
DEF=$(EQUIV_DIR)/layout.def NETLIST=$(EQUIV_LAYOUT_DIR)/in/layout.v \
  $(EQUIV_COPY) scripts/def_to_verilog.tcl >> $(EQUIV_DIR)/copies.log 2>&1
cp $(EQUIV_RTL_DIR)/in/netlist.v $(EQUIV_LAYOUT_DIR)/in/synthesized.v
cp $(EQUIV_LIBS) $(EQUIV_LAYOUT_DIR)/in/
sed 's/^threads:.*/threads: $(EQUIV_THREADS)/' $(EQUIVALENCE_LAYOUT_JOB) > $(EQUIV_LAYOUT_DIR)/job.yaml
endef

# the netlist variables are set in files read after this one
.SECONDEXPANSION:
.PHONY: equivalence
equivalence: $$(EQUIV_NETLIST) $$(if $$(EQUIV_LAYOUT),$$(EQUIV_SYNTH))
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_RTL_DIR)/in
	cp $(EQUIV_LIBS) $(EQUIV_RTL_DIR)/in/
	cp -r $(EQUIV_STAGES) $(EQUIV_RTL_DIR)/in/stages
	taskset -c $(EQUIV_CPUS) $(SYNTHESIS) ref --top $(DESIGN) -G TAG_COUNT=$(TAG_COUNT) \
	  $(addprefix --lib $(EQUIV_RTL_DIR)/in/,$(notdir $(EQUIV_LIBS))) $(if $(EQUIV_LAYOUT),--remove-port scan_out) \
	  --findings $(EQUIV_RTL_DIR)/findings.txt -o $(EQUIV_RTL_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_RTL_DIR)/reference.log 2>&1
	$(if $(EQUIV_LAYOUT),$(equiv_layout_copies),cp $(EQUIV_NETLIST) $(EQUIV_RTL_DIR)/in/netlist.v)
	sed 's/^threads:.*/threads: $(EQUIV_THREADS)/' $(EQUIVALENCE_JOB) > $(EQUIV_RTL_DIR)/job.yaml
	cd $(EQUIV_RTL_DIR) && taskset -c $(EQUIV_CPUS) $(EQUIVALENCE) --config job.yaml
	$(if $(EQUIV_LAYOUT),cd $(EQUIV_LAYOUT_DIR) && taskset -c $(EQUIV_CPUS) $(EQUIVALENCE) --config job.yaml)
