#!/bin/bash
set -euo pipefail

config=signoff/harleston_ssa.toml
out=build/signoff
flow=build/harleston_ssa

# sources, bench, mutants and lock
signoff run $config --only lock,design,bench,mutants --out $out/ci_bench

# full-size flow as far as it reaches
make synth
make place
make timing STAGE=place | tee $flow/timing_place.txt
scripts/ci_slack.py $flow/timing_place.txt signoff/pending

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

# the last netlist against the RTL
# an undecided or failed proof stays a miss; CI goes on only while the pending list names it
if ! make equivalence; then
  if grep -q '^equivalence ' signoff/pending; then
    echo "equivalence: not proved, listed in signoff/pending"
  else
    exit 1
  fi
fi
