FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = harleston_ssa
export DESIGN_NICKNAME = harleston_ssa
export PLATFORM = ihp-sg13g2

# netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/gen2.sdc
export HARLESTON_SDC = $(SDC_FILE)
export HARLESTON_SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc

# libraries and macros
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# floorplan
# The outline was fixed at RTL freeze, for 62% of the cells and SRAMs then
# measured, with 11 um from the die edge to the core for the pins.
export DIE_AREA = 0 0 2937.60 1958.40
export CORE_AREA = 11.04 11.34 2926.56 1946.70
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/preplace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# parasitic estimates for every stage, fitted to run Q's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# placement
# At 0.68 the first layout of the mended link handshakes had 27% of the die over
# what detailed routing can fill, in the strip north of the SRAM band, and the
# router stalled near 130 violations after 90 minutes.
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
# Extracted load on the long nets of run Q was 1.18 times the global-route
# estimate at the median and 1.27 at the upper quartile.
export CAP_MARGIN = 20
# Repair before routing aims at 1.0 ns of slew, 40% of the library's 2.5 ns.
# On run BC's routed layout after the ECO, the worst write path into bank 0 had
# an a22oi_1 driving 0.171 pF at 2.2 ns of slew, 1.7 ns of its stage delay, and
# run BA's worst band crossings had stages at 0.65 to 1.38 ns.
export SLEW_MARGIN = 60

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing and finish
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
