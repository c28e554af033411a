#!/bin/bash
set -euo pipefail

config=signoff/harleston_ssa.toml
out=build/signoff
flow=build/harleston_ssa

mkdir -p $out
section() {
  echo "== $1 at $SECONDS s"
}

# sources, bench, mutants and lock, beside the flow on the cores it leaves free
section bench
taskset -c 8-14 signoff run $config --only lock,design,bench,coverage,mutants --out $out/ci_bench > $out/ci_bench.log 2>&1 &
bench=$!

# full-size flow as far as it reaches
section flow
make synth
make place
make timing STAGE=place | tee $flow/timing_place.txt
scripts/ci_slack.py $flow/timing_place.txt signoff/pending --stage placement
make check-slack-bad

# floorplan and scan targets, and their bad input
make check-floorplan
make check-floorplan-bad

# constraints and placement against the sign-off
signoff run $config --early $flow/placed.def --out $out/ci_early
signoff run $config --only placement,macros,grid -D layout=$flow/placed.def --out $out/ci_layout

# clock tree and global route
make cts
make timing STAGE=cts | tee $flow/timing_cts.txt
scripts/ci_slack.py $flow/timing_cts.txt signoff/pending --hold
make grt

# detailed route: a router violation fails unless signoff/pending lists routing
section route
make route
reports=$flow/reports/ihp-sg13g2/harleston_ssa/base
logs=$flow/logs/ihp-sg13g2/harleston_ssa/base
scripts/ci_route_drc.py $reports/5_route_drc.rpt $logs/5_2_route.log signoff/pending
# the clock leaf steps route only when some clock pin is over the slew limit
for step in leaf port gen2 hold shift leaf_last; do
  if [[ $step == leaf* ]] && [ ! -f $flow/eco_${step}_drc.rpt ]; then
    continue
  fi
  scripts/ci_route_drc.py $flow/eco_${step}_drc.rpt $flow/eco_$step.log signoff/pending
done
bad=tests/cases/route_drc_bad
if scripts/ci_route_drc.py $bad/5_route_drc.rpt $bad/5_2_route.log $bad/pending; then
  echo "ci_route_drc.py passed its bad input"
  exit 1
fi

# clock trees of the routed layout and the check's bad input, beside the rest
section "clock trees"
make -j 2 check-clock-tree check-clock-tree-bad CLOCK_TREE_PENDING=signoff/pending > $out/ci_clock_tree.log 2>&1 &
clock_trees=$!

# the project's own checks on the routed netlist, in two lanes beside the rest;
# one that fails must stand in signoff/pending under its row, and each must
# fail on its bad input
own_check() {
  if ! make $1; then
    if grep -q "^$2 " signoff/pending; then
      echo "$1: failed, listed in signoff/pending as $2"
    else
      echo "$1: failed, and signoff/pending has no row $2"
      exit 1
    fi
  fi
}
section "own checks"
make check-netlist
(
  own_check check-x x_check
  own_check check-x-layout x_check
  own_check check-scan scan_shift
  make check-x-bad check-scan-bad
) > $out/ci_own_checks_1.log 2>&1 &
own_checks_1=$!
(
  own_check check-rate rate_switch
  own_check check-hold hold_bound
  own_check check-reset-probes reset_probes
  make check-rate-bad check-clock-tree-pending-bad check-hold-bad
) > $out/ci_own_checks_2.log 2>&1 &
own_checks_2=$!

# the bench's verdict
section "bench wait"
if ! wait $bench; then
  cat $out/ci_bench.log
  exit 1
fi
cat $out/ci_bench.log

# the last netlist of the flow against the RTL, through the synthesized netlist,
# beside the routed timing
section routed
make equivalence EQUIV_NETLIST=$flow/routed.def > $out/ci_equivalence.log 2>&1 &
equivalence=$!

# routed timing on the sign-off's own extraction; a miss fails unless pending lists it
taskset -c 8-14 signoff run $config --only parasitics,slack -D layout=$flow/routed.def --out $out/ci_routed

if ! wait $equivalence; then
  tail -100 $out/ci_equivalence.log
  exit 1
fi
tail -20 $out/ci_equivalence.log

section "own checks wait"
for lane in 1 2; do
  pid_name=own_checks_$lane
  if ! wait ${!pid_name}; then
    cat $out/ci_own_checks_$lane.log
    exit 1
  fi
  cat $out/ci_own_checks_$lane.log
done

# the clock-tree check reads its rows by group and figure itself
section "clock trees wait"
if ! wait $clock_trees; then
  cat $out/ci_clock_tree.log
  exit 1
fi
cat $out/ci_clock_tree.log
section end
