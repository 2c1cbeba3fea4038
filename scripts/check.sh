#!/usr/bin/env bash
# Landing checks: sign-off of function and constraints, and the flow through placement
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/check
threads="${THREADS:-8}"
failed=0
passed=0

# run one step in the background, its log in build/check
start() {
  local name="$1"
  shift
  echo "check: start $name"
  ( "$@" > "build/check/$name.log" 2>&1; echo $? > "build/check/$name.rc" ) &
}

# wait for every step started so far and count the results
finish() {
  wait
  for rc_file in build/check/*.rc; do
    local name
    name="$(basename "$rc_file" .rc)"
    if [ "$(cat "$rc_file")" = "0" ]; then
      echo "check: $name passed"
      passed=$((passed + 1))
    else
      echo "check: $name FAILED, last lines of build/check/$name.log:"
      tail -n 25 "build/check/$name.log"
      failed=$((failed + 1))
    fi
    rm -f "$rc_file"
  done
}

rm -f build/check/*.rc

# the design's sources, release 1.1 with the patches in eco/ applied
make design-src > build/check/design_src.log 2>&1 || { cat build/check/design_src.log; echo "check: design-src FAILED"; exit 1; }

# function at both levels, and the slice flow through placement, side by side
start function_top signoff run signoff/alkes_mms.toml --only lock,design,bench,mutants,coverage
start function_slice signoff run signoff/alkes_slice.toml --only lock,design,bench,mutants,coverage
start slice_place make slice-place SLICE_NUM_CORES="$threads"
start fourstate make fourstate
finish

# constraints on the placed slice and on the top, synthesized on the placed slice's views,
# and the floorplan targets
start early_slice signoff run signoff/alkes_slice.toml --early build/flow/alkes_slice/results/asap7/alkes_slice/base/3_place.odb
start early_top bash -c 'make top-views top-synth NUM_CORES=2 && signoff run signoff/alkes_mms.toml --early build/flow/alkes_mms/results/asap7/alkes_mms/base/1_2_yosys.v'
start floorplan make check-floorplan-slice check-floorplan-selftest fourstate-selftest
start scan_selftest make scan-shift-selftest SCAN_STAGE=3_place
finish

echo "$passed passed, $failed failed"
test "$failed" -eq 0
