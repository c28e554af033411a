#!/bin/bash
# usage: tools/simulate.sh TOP[,TOP]... LOG SECONDS [FILE | -I DIR | +PLUSARG]...
set -o pipefail
top=$1
log=$2
seconds=$3
shift 3

tops=()
for name in ${top//,/ }; do
  tops+=(--top "$name")
done

timeout --kill-after=10 "$seconds" \
  poppy sim "${tops[@]}" -nospecify --threads 2 --build-threads 2 --timescale 1ns/1ps "$@" \
  > "$log" 2>&1
status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "simulator stopped after $seconds s" >> "$log"
fi
exit $status
