CHECKS_BUILD := $(BUILD)/checks
CHECK_RTL := $(RTL_FILES)
ROUTED_DEF := $(FLOW_BUILD)/routed.def
ROUTED_NETLIST := $(CHECKS_BUILD)/routed.v
export SIMULATE ?= $(CURDIR)/tools/simulate.sh

.PHONY: checks checks-bad check-x check-x-rtl check-x-bad check-scan check-scan-bad \
  check-rate check-rate-rtl check-rate-bad check-clock-tree check-clock-tree-bad

checks: check-x check-scan check-rate check-clock-tree

checks-bad: check-x-bad check-scan-bad check-rate-bad check-clock-tree-bad

# four-state reset check
check-x:
	scripts/x_check.py --build $(CHECKS_BUILD)/x --netlist $(SYNTH_NETLIST)

check-x-rtl:
	scripts/x_check.py --build $(CHECKS_BUILD)/x_rtl --rtl $(CHECK_RTL)

check-x-bad:
	scripts/x_check.py --build $(CHECKS_BUILD)/x_bad --rtl $(CHECK_RTL) --bad | tee $(CHECKS_BUILD)/x_bad.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^phy_tx_control_0 *unknown' $(CHECKS_BUILD)/x_bad.txt

# scan shift through every chain
check-scan:
	scripts/scan_shift_check.py --build $(CHECKS_BUILD)/scan --def $(FLOW_BUILD)/placed.def \
	  --chains $(FLOW_BUILD)/scan_chains.tsv

check-scan-bad:
	scripts/scan_shift_check.py --build $(CHECKS_BUILD)/scan_bad --def $(FLOW_BUILD)/placed.def \
	  --chains $(FLOW_BUILD)/scan_chains.tsv --bad | tee $(CHECKS_BUILD)/scan_bad.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^chain  3: trace stops' $(CHECKS_BUILD)/scan_bad.txt

# zero-delay rate switches
$(ROUTED_NETLIST): $(ROUTED_DEF)
	mkdir -p $(CHECKS_BUILD)
	DEF=$< NETLIST=$@ openroad -threads 1 -no_init -exit scripts/def_to_verilog.tcl > $(CHECKS_BUILD)/routed_netlist.log 2>&1

check-rate: $(ROUTED_NETLIST)
	scripts/rate_switch_check.py --build $(CHECKS_BUILD)/rate --netlist $(ROUTED_NETLIST)

check-rate-rtl:
	scripts/rate_switch_check.py --build $(CHECKS_BUILD)/rate_rtl --rtl $(CHECK_RTL)

check-rate-bad:
	scripts/rate_switch_check.py --build $(CHECKS_BUILD)/rate_bad --rtl $(CHECK_RTL) --bad | tee $(CHECKS_BUILD)/rate_bad.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^lclk_core root .* [1-9][0-9]* under' $(CHECKS_BUILD)/rate_bad.txt

# insertion and skew after the tree
check-clock-tree:
	scripts/clock_tree_check.py --build $(CHECKS_BUILD)/clock_tree --def $(FLOW_BUILD)/cts.def

check-clock-tree-bad:
	scripts/clock_tree_check.py --build $(CHECKS_BUILD)/clock_tree_bad --def $(FLOW_BUILD)/cts.def --bad \
	  | tee $(CHECKS_BUILD)/clock_tree_bad.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^lclk_core gen2 slow *over limit' $(CHECKS_BUILD)/clock_tree_bad.txt
