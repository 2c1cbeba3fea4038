#!/usr/bin/env bash
# Full sign-off: both levels to GDS, the sign-off command and the project's own checks
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
threads="${THREADS:-8}"
log_dir=build/signoff_all
results=()
failed=0

# run one step in the foreground, its log in build/signoff_all
step() {
  local name="$1"
  shift
  echo "signoff: $name"
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    results+=("$name passed ($((SECONDS - started)) s)")
  else
    results+=("$name FAILED ($((SECONDS - started)) s), see $log_dir/$name.log")
    failed=$((failed + 1))
    tail -n 5 "$log_dir/$name.log"
  fi
}

# Build both levels, each at its own pinned thread count (6 for the slice, 12 for the
# top), so that the databases repeat the recorded runs. A level that fails to build
# stops everything after it.
step slice_layout make slice-eco
step slice_views make top-views
step top_layout make top-final
# the timing ECO on the routed top, on sign-off's own extraction of it
step top_parasitics signoff run signoff/alkes_mms.toml -D top_stage=base --only parasitics \
  --out build/signoff/alkes_mms_base
step top_eco make top-eco ECO_SPEF_DIR="$PWD/build/signoff/alkes_mms_base/parasitics"

if [ "$failed" -ne 0 ]; then
  printf '%s\n' "${results[@]}"
  echo "signoff: a level did not build"
  exit 1
fi

# the sign-off command at both levels, the slice first since the top needs its verdict
step signoff_slice signoff run signoff/alkes_slice.toml
step signoff_top signoff run signoff/alkes_mms.toml
step shift_ir_slice make shift-ir-slice
step shift_ir_top make shift-ir-top

# the project's own checks on the final databases
step chains make chains
step scan_shift_slice make scan-shift LEVEL=alkes_slice
step scan_shift_top make scan-shift LEVEL=alkes_mms
step flat_timing make flat-timing
step clock_report make clock-report
step slvt_share make slvt-share
step partition_shape make partition-shape
step well_taps make well-taps
step sram_pads make sram-pads
step fourstate make fourstate

# hand-off views from the final databases
step handoff make handoff NUM_CORES="$threads"

printf '%s\n' "${results[@]}"
echo "signoff: $failed steps failed"
test "$failed" -eq 0
