#!/usr/bin/env bash
# N-well tap check self-test

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source_gds=${1:?usage: well_taps_selftest.sh SLICE_GDS WORK}
work=${2:?usage: well_taps_selftest.sh SLICE_GDS WORK}
python=${PYTHON_EXE:-python3}
failures=0
mkdir -p "$work"

fail() {
  echo "selftest:   FAIL, $1"
  failures=$((failures + 1))
}

if [ ! -f "$source_gds" ]; then
  echo "selftest: FAIL, no GDS $source_gds"
  exit 2
fi

# Slice-local band whose taps are removed, and the rows above it
band=0,40,185.49,60
north=0,60,185.49,123.66

# Run the check on one input and compare its status and one line of output.
check_case() {
  local case_name=$1 gds=$2 expected_status=$3 expected=$4
  shift 4
  local log=$work/$case_name.log
  echo "selftest: $case_name case"
  "$python" scripts/well_taps.py "$gds" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne "$expected_status" ]; then
    fail "exit $status where $expected_status was expected (see $log)"
    return 1
  elif ! grep -qF -- "$expected" "$log"; then
    fail "no line '$expected' in $log"
    return 1
  fi
  echo "selftest:   exits $status as expected: $(grep -F -- "$expected" "$log" | head -n 1)"
}

# Copy the slice unchanged
echo "selftest: copying $source_gds"
cp "$source_gds" "$work/good.gds"
check_case good "$work/good.gds" 0 "well-taps: PASS" --areas band=$band north=$north

# Remove the taps of one band of rows
echo "selftest: removing the taps inside $band um"
"$python" tests/cases/well_taps/remove_taps.py "$work/good.gds" "$work/band.gds" --box $band \
  > "$work/band_write.log" 2>&1 || fail "could not write the band case (see $work/band_write.log)"
echo "selftest:   $(grep 'instances removed' "$work/band_write.log")"
if check_case band "$work/band.gds" 1 "well-taps: miss:" --areas band=$band north=$north; then
  total=$(sed -n 's/^well-taps: n-wells .* untapped n-wells \([0-9]*\)$/\1/p' "$work/band.log")
  in_band=$(awk '$2 == "band" {print $NF}' "$work/band.log")
  in_north=$(awk '$2 == "north" {print $NF}' "$work/band.log")
  if [ -z "$total" ] || [ "$total" -eq 0 ]; then
    fail "no count of untapped n-wells in $work/band.log"
  elif [ "$in_band" != "$total" ] || [ "$in_north" != "0" ]; then
    fail "$total untapped n-wells, $in_band of them in the band and $in_north north of it (see $work/band.log)"
  else
    echo "selftest:   all $total untapped n-wells lie in the band, none north of it"
  fi
fi

# Remove every tap
"$python" tests/cases/well_taps/remove_taps.py "$work/good.gds" "$work/no_taps.gds" --all \
  > "$work/no_taps_write.log" 2>&1 || fail "could not write the no-taps case (see $work/no_taps_write.log)"
check_case no_taps "$work/no_taps.gds" 2 "cannot run: $work/no_taps.gds holds no cell named after a tap master"

# Cut the GDS short, and name one that is not there
head -c 1000000 "$work/good.gds" > "$work/truncated.gds"
check_case truncated "$work/truncated.gds" 2 "cannot run: $work/truncated.gds cannot be read"
check_case missing "$work/no_such.gds" 2 "cannot run: $work/no_such.gds not found"

rm -f "$work"/*.gds
if [ $failures -gt 0 ]; then
  echo "selftest: $failures cases failed"
  exit 1
fi
echo "selftest: the unchanged copy passes and every bad case fails as expected"
