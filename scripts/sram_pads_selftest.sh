#!/usr/bin/env bash
# SRAM pad check self-test

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
usage="usage: sram_pads_selftest.sh SLICE_GDS SLICE_DEF LAYER_MAP WORK LEF..."
gds=${1:?$usage}
def=${2:?$usage}
layer_map=${3:?$usage}
work=${4:?$usage}
shift 4
lefs=("$@")
[ ${#lefs[@]} -gt 0 ] || { echo "$usage"; exit 2; }
python=${PYTHON_EXE:-python3}
failures=0
mkdir -p "$work"

fail() {
  echo "selftest:   FAIL, $1"
  failures=$((failures + 1))
}

for input in "$gds" "$def" "$layer_map" "${lefs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "selftest: FAIL, no input $input"
    exit 2
  fi
done

# Run the check on one case and hold it to the expected status and line.
check_case() {
  local case_name=$1 expected_status=$2 expected=$3
  shift 3
  local log=$work/$case_name.log
  echo "selftest: $case_name"
  "$python" scripts/sram_pads.py "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne "$expected_status" ]; then
    fail "exit $status where $expected_status was expected (see $log)"
  elif ! grep -qF -- "$expected" "$log"; then
    fail "no line holds '$expected' (see $log)"
  elif [ "$expected_status" -eq 0 ]; then
    echo "selftest:   passes as expected: $(grep -F -- "$expected" "$log" | head -n 1)"
  else
    echo "selftest:   fails as expected: $(grep -F -- "$expected" "$log" | head -n 1)"
  fi
}

lef_of() {
  local lef
  for lef in "${lefs[@]}"; do
    if [ "$(basename "$lef" .lef)" = "$1" ]; then
      echo "$lef"
      return
    fi
  done
}

metal=$(grep -o "'M4 : [0-9]*/[0-9]*'" "$layer_map" | grep -o '[0-9]*/[0-9]*')
if [ -z "$metal" ]; then
  echo "selftest: FAIL, no M4 entry in $layer_map"
  exit 2
fi

# Write a broken copy of the slice GDS. A stray pad is added half a rail pitch (0.192 um)
# off a supply via over one SRAM, or that via itself is moved by as much.
break_gds() {
  local case_name=$1 instance=$2 master=$3
  local lef
  lef=$(lef_of "$master")
  [ -n "$lef" ] || { fail "no LEF of $master given"; return 1; }
  rm -f "$work/$case_name.gds"
  "$python" - "$gds" "$work/$case_name.gds" "$case_name" "$instance" "$lef" "$metal" \
    > "$work/break_$case_name.log" 2>&1 <<'EOF'
import re
import sys

import klayout.db as db

source, output, case_name, instance, lef, metal = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
offset = int(round(0.192 / layout.dbu))

# Find the SRAM's outline from its LEF size
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
width, height = (int(round(float(value) / layout.dbu)) for value in size.groups())
sram = [inst for inst in top.each_inst() if inst.property(1) == instance][0]
outline = db.Box(0, 0, width, height).transformed(sram.cplx_trans)

# Pick the supply via nearest the SRAM's centre
vias = [inst for inst in top.each_inst()
        if inst.cell.name.endswith("VIA45_1_5_58_58") and outline.contains(inst.trans.disp.to_p())]
via = min(vias, key=lambda inst: inst.trans.disp.to_p().distance(outline.center()))
layer = layout.layer(*(int(value) for value in metal.split("/")))
pad = via.cell.bbox_per_layer(layer).transformed(via.trans).moved(0, offset)

# Add a stray pad or move the via
if case_name == "stray":
    top.shapes(layer).insert(pad)
else:
    via.transform(db.Trans(0, offset))
layout.write(output)
center = pad.center()
print(f"break: {case_name} pad at ({center.x * layout.dbu:.3f} {center.y * layout.dbu:.3f}) um over {instance}")
EOF
  if [ $? -ne 0 ] || [ ! -f "$work/$case_name.gds" ]; then
    fail "could not write the $case_name case (see $work/break_$case_name.log)"
    return 1
  fi
  echo "selftest:   $(grep '^break:' "$work/break_$case_name.log")"
}

common=(--def "$def" --layer-map "$layer_map" --lef "${lefs[@]}")

# The slice as built
check_case good 0 "PASS, " --gds "$gds" "${common[@]}"

# A stray pad between two rails of the recent-block bank
echo "selftest: writing the stray case"
if break_gds stray u_fingerprint.u_bank.u_macro fakeram_256x128; then
  where=$(sed -n 's/^break: stray pad at \(([^)]*)\) um.*/\1/p' "$work/break_stray.log")
  check_case stray 1 "uncovered: u_fingerprint.u_bank.u_macro (fakeram_256x128) at $where um, on no pin" \
    --gds "$work/stray.gds" "${common[@]}"
fi

# A supply via of the staging SRAM moved off its rail
echo "selftest: writing the moved case"
if break_gds moved u_ingress.u_staging.u_macro fakeram7_64x256; then
  where=$(sed -n 's/^break: moved pad at \(([^)]*)\) um.*/\1/p' "$work/break_moved.log")
  check_case moved 1 "uncovered: u_ingress.u_staging.u_macro (fakeram7_64x256) at $where um, on no pin" \
    --gds "$work/moved.gds" "${common[@]}"
fi

# The DEF with VDD and VSS swapped, so that every pad sits on the other net's rail
echo "selftest: writing the swapped DEF"
sed -e 's/^\( *- \)VDD \((.*USE POWER\)/\1SWAP_VSS \2/' -e 's/^\( *- \)VSS \((.*USE GROUND\)/\1VDD \2/' \
  -e 's/^\( *- \)SWAP_VSS /\1VSS /' "$def" > "$work/swapped.def"
check_case swapped 1 "wrong rail: " --gds "$gds" --def "$work/swapped.def" --layer-map "$layer_map" \
  --lef "${lefs[@]}"

# One SRAM master without its LEF, and a missing GDS
reduced=()
for lef in "${lefs[@]}"; do
  [ "$(basename "$lef" .lef)" = fakeram_256x64 ] || reduced+=("$lef")
done
check_case no_lef 2 "cannot run: placed SRAM cells with no LEF: fakeram_256x64" \
  --gds "$gds" --def "$def" --layer-map "$layer_map" --lef "${reduced[@]}"
check_case no_gds 2 "cannot run: GDS $work/no_such.gds not found" \
  --gds "$work/no_such.gds" "${common[@]}"

if [ $failures -gt 0 ]; then
  echo "selftest: $failures cases failed"
  exit 1
fi
echo "selftest: every case ends as expected"
