#!/usr/bin/env bash
# Full sign-off: both levels to GDS, the sign-off command and the project's own checks
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/signoff_all
mkdir -p "$log_dir"
results_file="$log_dir/results.txt"
: > "$results_file"
# threads of the hand-off views, which run after every other step
handoff_threads="${HANDOFF_THREADS:-8}"

# run one step, its log in build/signoff_all and its result in results.txt; returns
# the step's failure so that a lane can stop
step() {
  local name="$1"
  shift
  echo "signoff: $name started at $(date -u +%H:%M:%S)"
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "$name passed ($((SECONDS - started)) s)" >> "$results_file"
  else
    echo "$name FAILED ($((SECONDS - started)) s), see $log_dir/$name.log" >> "$results_file"
    tail -n 5 "$log_dir/$name.log"
    return 1
  fi
}

# wait for every background lane and print the results; fails if any step failed
finish() {
  wait
  cat "$results_file"
  local failed
  failed=$(grep -c ' FAILED ' "$results_file")
  echo "signoff: $failed steps failed"
  test "$failed" -eq 0
}

# Build both levels, each at its own pinned thread count (6 for the slice, 12 for the
# top), so that the databases repeat the recorded runs. A level that fails to build
# stops everything after it.
# SIGNOFF_FROM=top starts at the top's build, on the slice's results and views already
# in the build folder and its sign-off run there; it is for a run whose top failed.
if [ "${SIGNOFF_FROM:-slice}" != top ]; then
  step slice_layout make slice-eco && step slice_views make top-views || { finish; exit 1; }

  # the slice's sign-off beside the top's build, on 3 threads (6 and 12 for the builds
  # would oversubscribe the machine's cores otherwise)
  (
    step signoff_slice signoff run signoff/alkes_slice.toml -j 3 --record
    step shift_ir_slice make shift-ir-slice
  ) &
  slice_lane=$!
else
  # the top's sign-off reads the slice's sign-off report (see below): stop now, not
  # after the top's build, if it is missing
  step slice_report test -s build/signoff/alkes_slice/report.json || { finish; exit 1; }
fi

# the top, then the timing ECO on sign-off's own extraction of the routed top
step top_layout make top-final &&
  step top_parasitics signoff run signoff/alkes_mms.toml -D top_stage=base --only parasitics \
    --out build/signoff/alkes_mms_base &&
  step top_eco make top-eco ECO_SPEF_DIR="$PWD/build/signoff/alkes_mms_base/parasitics" &&
  # A second round of the ECO on sign-off's extraction of the first round's routed top.
  # The first round repairs on the routed clock wires but on estimated data wires, and
  # on eco-18's first round a clock stage above a lookup queue's gate read 70 ps at FF
  # on sign-off's extraction, which left 13 scan inputs 0.9 to 19.4 ps short of hold.
  step top_parasitics_eco1 signoff run signoff/alkes_mms.toml --only parasitics \
    --out build/signoff/alkes_mms_eco1 &&
  step top_eco2 make top-eco ECO_INPUT_DB="$PWD/build/flow/alkes_mms/results/asap7/alkes_mms/eco/6_final.odb" \
    ECO_SPEF_DIR="$PWD/build/signoff/alkes_mms_eco1/parasitics" ||
  { echo "signoff: the top did not build"; finish; exit 1; }

# The top's sign-off counts each slice copy with the power of the slice's own sign-off
# run, which it reads from build/signoff/alkes_slice/report.json; without that report it
# counts the slices at their Liberty power alone (16.9 mW for the whole block, against
# 575 mW) and judges IR at that load. So the slice's lane ends first, and a missing
# report stops the top's sign-off step.
if [ -n "${slice_lane:-}" ]; then
  wait "$slice_lane"
fi
step slice_report test -s build/signoff/alkes_slice/report.json || { finish; exit 1; }

# Three lanes side by side on the final databases: the top's sign-off command; shift IR
# and the timing checks; the scan chains, which write the committed chain files and so
# run one after another. The hand-off views come last, since they take the chain
# definitions and both IR reports of the final databases.
step signoff_top signoff run signoff/alkes_mms.toml -j 8 --record &
(
  step shift_ir_top make shift-ir-top
  step flat_timing make flat-timing
  step scan_enable make scan-enable
  step clock_report make clock-report
  step slvt_share make slvt-share
  step partition_shape make partition-shape
  step well_taps make well-taps
  step sram_pads make sram-pads
  step fourstate make fourstate
) &
(
  step chains make chains
  step scan_shift_slice make scan-shift LEVEL=alkes_slice
  step scan_shift_top make scan-shift LEVEL=alkes_mms
) &
wait
step handoff make handoff NUM_CORES="$handoff_threads"
finish
