CHECKS_BUILD ?= $(BUILD)/checks
CHECK_RTL := $(RTL_FILES)
export SIMULATE ?= $(CURDIR)/tools/simulate.sh

# layout that the netlist checks read: the routed one once it exists, else the tree's
CHECK_DEF ?= $(firstword $(wildcard $(FLOW_BUILD)/routed.def) $(FLOW_BUILD)/cts.def)
CHECK_NETLIST := $(CHECKS_BUILD)/$(notdir $(CHECK_DEF:.def=.v))
CHECK_CHAINS ?= $(FLOW_BUILD)/scan_chains.tsv

# parasitics for the clock tree check: a folder of CORNER.spef, else extracted
# from a routed layout, else the placement estimate
CLOCK_TREE_SPEF_DIR ?=
CLOCK_TREE_PARASITICS = $(if $(CLOCK_TREE_SPEF_DIR),--spef-dir $(CLOCK_TREE_SPEF_DIR),$(if $(findstring routed,$(notdir $(CHECK_DEF))),--extract))

# pending list for the clock-tree check; empty fails on every miss
CLOCK_TREE_PENDING ?=

# the hold run's log; empty runs it
HOLD_LOG ?=

.PHONY: checks checks-bad check-x check-x-layout check-x-rtl check-x-bad check-scan check-scan-bad \
  check-rate check-rate-rtl check-rate-bad check-clock-tree check-clock-tree-bad check-clock-tree-pending-bad \
  check-hold check-hold-bad check-slack-bad check-reset-probes check-netlist

checks: check-x check-x-layout check-scan check-rate check-clock-tree check-hold check-reset-probes

checks-bad: check-x-bad check-scan-bad check-rate-bad check-clock-tree-bad check-clock-tree-pending-bad check-hold-bad

check-netlist: $(CHECK_NETLIST)

$(CHECK_NETLIST): $(CHECK_DEF)
	mkdir -p $(CHECKS_BUILD)
	DEF=$< NETLIST=$@ openroad -threads 1 -no_init -exit scripts/def_to_verilog.tcl > $(@:.v=_netlist.log) 2>&1

# four-state reset check
check-x:
	scripts/x_check.py --build $(CHECKS_BUILD)/x --netlist $(SYNTH_NETLIST)

check-x-layout: $(CHECK_NETLIST)
	scripts/x_check.py --build $(CHECKS_BUILD)/x_layout --netlist $(CHECK_NETLIST) --stitched

check-x-rtl:
	scripts/x_check.py --build $(CHECKS_BUILD)/x_rtl --rtl $(CHECK_RTL)

check-x-bad:
	mkdir -p $(CHECKS_BUILD)
	scripts/x_check.py --build $(CHECKS_BUILD)/x_bad --rtl $(CHECK_RTL) --bad | tee $(CHECKS_BUILD)/x_bad.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^phy_tx_control_0 *unknown' $(CHECKS_BUILD)/x_bad.txt

# scan shift through every chain
check-scan: $(CHECK_NETLIST)
	scripts/scan_shift_check.py --build $(CHECKS_BUILD)/scan --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS)

check-scan-bad: $(CHECK_NETLIST)
	mkdir -p $(CHECKS_BUILD)
	scripts/scan_shift_check.py --build $(CHECKS_BUILD)/scan_bad --netlist $(CHECK_NETLIST) \
	  --chains $(CHECK_CHAINS) --bad | tee $(CHECKS_BUILD)/scan_bad.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^chain  3: trace stops' $(CHECKS_BUILD)/scan_bad.txt

# zero-delay rate switches
check-rate: $(CHECK_NETLIST)
	scripts/rate_switch_check.py --build $(CHECKS_BUILD)/rate --netlist $(CHECK_NETLIST)

check-rate-rtl:
	scripts/rate_switch_check.py --build $(CHECKS_BUILD)/rate_rtl --rtl $(CHECK_RTL)

check-rate-bad:
	mkdir -p $(CHECKS_BUILD)
	scripts/rate_switch_check.py --build $(CHECKS_BUILD)/rate_bad --rtl $(CHECK_RTL) --bad | tee $(CHECKS_BUILD)/rate_bad.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^lclk_core root .* [1-9][0-9]* under' $(CHECKS_BUILD)/rate_bad.txt

# insertion and skew after the tree
check-clock-tree:
	scripts/clock_tree_check.py --build $(CHECKS_BUILD)/clock_tree --def $(CHECK_DEF) $(CLOCK_TREE_PARASITICS) \
	  $(if $(CLOCK_TREE_PENDING),--pending $(CLOCK_TREE_PENDING))

check-clock-tree-bad:
	mkdir -p $(CHECKS_BUILD)
	scripts/clock_tree_check.py --build $(CHECKS_BUILD)/clock_tree_bad --def $(CHECK_DEF) --bad $(CLOCK_TREE_PARASITICS) \
	  | tee $(CHECKS_BUILD)/clock_tree_bad.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -Eq '^lclk_core gen2 slow +over limit .*skew [1-9][0-9]*\.[0-9]+ ns' $(CHECKS_BUILD)/clock_tree_bad.txt

# recorded misses of a group and figure that no row names, and one row for the whole check
check-clock-tree-pending-bad:
	mkdir -p $(CHECKS_BUILD)
	scripts/clock_tree_check.py --build $(CHECKS_BUILD)/clock_tree_pending_bad --recorded tests/cases/clock_tree_bad \
	  --pending signoff/pending | tee $(CHECKS_BUILD)/clock_tree_pending_bad.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^FAIL clock_tree/lclk_core/insertion: gen1 slow' $(CHECKS_BUILD)/clock_tree_pending_bad.txt \
	  && grep -q '^FAIL clock_tree/hclk/insertion: gen2 slow' $(CHECKS_BUILD)/clock_tree_pending_bad.txt
	scripts/clock_tree_check.py --build $(CHECKS_BUILD)/clock_tree_pending_bad --recorded tests/cases/clock_tree_bad \
	  --pending tests/cases/clock_tree_bad/pending | tee $(CHECKS_BUILD)/clock_tree_pending_bad_row.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^FAIL the row clock_tree names no group and figure' $(CHECKS_BUILD)/clock_tree_pending_bad_row.txt

# hold response on every port
check-hold:
	scripts/hold_bound_check.py --build $(CHECKS_BUILD)/hold $(if $(HOLD_LOG),--log $(HOLD_LOG))

check-hold-bad:
	mkdir -p $(CHECKS_BUILD)
	scripts/hold_bound_check.py --build $(CHECKS_BUILD)/hold_bad --log tests/cases/hold_bound_bad/hold.log \
	  | tee $(CHECKS_BUILD)/hold_bad.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^port 2 *over the bound' $(CHECKS_BUILD)/hold_bad.txt

# slack misses in CI that the pending list does not name, and a slack row without its item
check-slack-bad:
	mkdir -p $(CHECKS_BUILD)
	scripts/ci_slack.py tests/cases/slack_bad/timing.txt signoff/pending --hold | tee $(CHECKS_BUILD)/slack_bad.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^FAIL hold/gen1/fast_' $(CHECKS_BUILD)/slack_bad.txt \
	  && grep -q '^FAIL setup/gen1/slow_' $(CHECKS_BUILD)/slack_bad.txt
	scripts/ci_slack.py tests/cases/slack_bad/timing.txt tests/cases/slack_bad/pending --hold \
	  | tee $(CHECKS_BUILD)/slack_bad_row.txt; \
	  test $${PIPESTATUS[0]} -ne 0 && grep -q '^FAIL the row harleston_ssa:slack names no item' $(CHECKS_BUILD)/slack_bad_row.txt

# reset tests with probes inside the design, on the RTL
check-reset-probes:
	scripts/reset_probe_check.py --build $(CHECKS_BUILD)/reset_probes --rtl $(CHECK_RTL)
