#!/bin/bash
set -euo pipefail

config=signoff/harleston_ssa.toml
out=build/signoff

# sources, bench and lock
signoff run $config --only lock,design,bench --out $out/ci_bench

# full-size flow as far as it reaches
make synth
make equivalence
make place
make timing STAGE=place | tee build/harleston_ssa/timing_place.txt
scripts/ci_slack.py build/harleston_ssa/timing_place.txt signoff/pending

# floorplan and scan targets, and their bad input
make check-floorplan
make check-floorplan-bad

# constraints and placement against the sign-off
signoff run $config --early build/harleston_ssa/placed.def --out $out/ci_early
signoff run $config --only placement,macros,grid -D layout=build/harleston_ssa/placed.def --out $out/ci_layout
