#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

output_dir=$1
cut_reset=${2:-}
step_seconds=150

# Exit 1 when the bench reports a failure, and 2 when the check cannot run.
fail_to_run() {
  echo "fourstate: $1"
  echo "0 passed, 1 failed"
  exit 2
}

# Check the tools and the kit
for tool in yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail_to_run "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail_to_run "FLOW_HOME is not set"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$kit_cells/asap7sc7p5t_AO_RVT_TT_201020.v $kit_cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for file in $cells; do
  [ -f "$file" ] || fail_to_run "kit model $file not found"
done

mkdir -p "$output_dir" || fail_to_run "cannot create $output_dir"
rm -f "$output_dir"/alkes_mms.v "$output_dir"/sim.vvp "$output_dir"/*.log

# Elaborate the RTL into a plain netlist
rtl_dir=${FOURSTATE_RTL_DIR:-rtl}
[ -f "$rtl_dir/alkes_gear_pkg.sv" ] || fail_to_run "no RTL in $rtl_dir"
export FOURSTATE_RTL="$rtl_dir/alkes_gear_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v "^$rtl_dir/alkes_gear_pkg.sv\$" | tr '\n' ' ')"
export FOURSTATE_MACROS="models/fakeram7_64x256.sv models/fakeram_256x128.sv models/fakeram_256x64.sv models/fakeregfile_128x64.sv"
export FOURSTATE_NETLIST=$output_dir/alkes_mms.v
export FOURSTATE_CUT_RESET=$cut_reset
if [ -n "$cut_reset" ]; then
  echo "fourstate: elaborating with the reset of $cut_reset removed"
else
  echo "fourstate: elaborating the RTL"
fi
timeout $step_seconds yosys -q -l "$output_dir/elaborate.log" -c scripts/fourstate_elaborate.tcl > /dev/null \
  || fail_to_run "elaboration failed, see $output_dir/elaborate.log"
grep -i "cutting the reset" "$output_dir/elaborate.log"

# Compile the bench with the macro and kit models
echo "fourstate: compiling with Icarus"
timeout $step_seconds iverilog -g2012 -s alkes_mms_x_tb -o "$output_dir/sim.vvp" \
  tests/fourstate/alkes_mms_x_tb.sv "$FOURSTATE_NETLIST" $FOURSTATE_MACROS $cells \
  > "$output_dir/compile.log" 2>&1 || { cat "$output_dir/compile.log"; fail_to_run "compilation failed"; }
# Hide the kit models' notes on ifnone edge paths. Icarus drops those specify paths, which
# carry no delay in zero-delay simulation anyway.
grep -v "sorry: ifnone with an edge-sensitive path" "$output_dir/compile.log"

# Run the bench
echo "fourstate: simulating"
timeout $step_seconds vvp -n "$output_dir/sim.vvp" 2>&1 | tee "$output_dir/sim.log"
status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$output_dir/sim.log" | tail -n 1)
[ -n "$summary" ] || fail_to_run "the bench ended without its summary (exit $status)"
echo "$summary"
if [ $status -eq 0 ] && [ "${summary#* passed, }" = "0 failed" ]; then
  exit 0
fi
exit 1
