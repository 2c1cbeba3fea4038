#!/usr/bin/env bash
# Scan chain and shift self-test

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
database=${1:?usage: scan_shift_selftest.sh SLICE_ODB WORK}
work=${2:?usage: scan_shift_selftest.sh SLICE_ODB WORK}
openroad_run="openroad -no_init -exit -threads 2"
failures=0
mkdir -p "$work"

fail() {
  echo "selftest:   FAIL, $1"
  failures=$((failures + 1))
}

if [ ! -f "$database" ]; then
  echo "selftest: FAIL, no database $database"
  exit 2
fi

# chain definitions of the real database
echo "selftest: chain definitions of $database"
good_chains=$work/good_chains.txt
CHAINS_ODB=$database CHAINS_FILE=$good_chains CHAINS_COMMAND="scripts/scan_shift_selftest.sh" \
  $openroad_run flow/scan/write_chains.tcl > "$work/good_chains.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$good_chains" ]; then
  echo "selftest: FAIL, the real database gives no chain definitions (see $work/good_chains.log)"
  exit 2
fi
echo "selftest:   $(tail -n 1 "$work/good_chains.log")"

# Write a broken copy of the database for one case.
break_database() {
  local case_name=$1
  rm -f "$work/$case_name.odb"
  BREAK_ODB=$database BREAK_CHAINS=$good_chains BREAK_CASE=$case_name BREAK_OUTPUT=$work/$case_name.odb \
    $openroad_run tests/cases/scan/break_chains.tcl > "$work/break_$case_name.log" 2>&1
  if [ $? -ne 0 ] || [ ! -f "$work/$case_name.odb" ]; then
    fail "could not write the $case_name case (see $work/break_$case_name.log)"
    return 1
  fi
  echo "selftest:   $(grep '^break:' "$work/break_$case_name.log")"
}

# Each broken database must stop the chain writer with exit 1 and the expected reason.
chain_case() {
  local case_name=$1 expected=$2
  echo "selftest: chain writer on the $case_name case"
  break_database "$case_name" || return
  local log=$work/chains_$case_name.log
  CHAINS_ODB=$work/$case_name.odb CHAINS_FILE=$work/chains_$case_name.txt \
    $openroad_run flow/scan/write_chains.tcl > "$log" 2>&1
  local status=$?
  if [ $status -ne 1 ]; then
    fail "exit $status where 1 was expected (see $log)"
  elif ! grep -qE "$expected" "$log"; then
    fail "no line matches '$expected' (see $log)"
  elif [ -f "$work/chains_$case_name.txt" ]; then
    fail "definitions were written despite the fault"
  else
    echo "selftest:   fails as expected: $(grep -E "$expected" "$log" | head -n 1)"
  fi
}

rm -f "$work"/chains_*.txt
chain_case cut "chain 3 is broken: stops after bit 9"
joined=$(awk -F, '$2 ~ /^scan_in/ && ($1 == 0 || $1 == 1) {sum += $4} END {print sum}' "$good_chains")
chain_case long "chain 0 holds $joined flops, over 800"
chain_case sync "chain 6 ends on the synchronizer stage"
chain_case orphan "1 flops and latches on no chain, first orphan_flop"

# The netlist with two scan inputs swapped must fail the shift on chains 2 and 5 alone.
echo "selftest: shift simulation on the swap case"
if break_database swap; then
  NETLIST_ODB=$work/swap.odb NETLIST_FILE=$work/swap.v $openroad_run flow/scan/write_netlist.tcl \
    > "$work/swap_netlist.log" 2>&1 || fail "could not write the swapped netlist (see $work/swap_netlist.log)"
  log=$work/shift_swap.log
  python3 scripts/scan_shift.py --level alkes_slice --odb "$database" --chains "$good_chains" \
    --netlist "$work/swap.v" --work "$work/alkes_slice" > "$log" 2>&1
  status=$?
  failed_chains=$(sed -n 's/^scan_shift: chain *\([0-9]*\) .* \([0-9]*\) mismatches$/\1 \2/p' "$log" \
    | awk '$2 > 0 {print $1}' | paste -sd ' ')
  if [ $status -ne 1 ]; then
    fail "exit $status where 1 was expected (see $log)"
  elif [ "$failed_chains" != "2 5" ]; then
    fail "chains '$failed_chains' failed where 2 and 5 were expected (see $log)"
  else
    echo "selftest:   fails as expected: $(grep -E '^[0-9]+ chains passed' "$log"), on chains $failed_chains"
  fi
fi

if [ $failures -gt 0 ]; then
  echo "selftest: $failures cases failed"
  exit 1
fi
echo "selftest: all cases fail as expected"
