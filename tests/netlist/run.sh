#!/bin/bash
# Usage: tests/netlist/run.sh NETLIST [RUN ...], with NETLIST_BUILD naming the build folder.
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?netlist missing}
shift
runs=${*:-clip workload}
build=${NETLIST_BUILD:-build/netlist-sim}
liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "NETLIST FAIL $1"
  exit 1
}

for tool in iverilog vvp yosys timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$build" || fail "cannot create $build"

# CELL MODELS
# The masters are the first word of each instance line that OpenROAD's writer emits. An
# escaped instance name ends with a space of its own, so two spaces can come before the
# parenthesis.
grep -oE '^ +[A-Za-z0-9_]+ +[^ ]+ +\(' "$netlist" | awk '{print $1}' | sort -u > "$build/masters.txt"
[ -s "$build/masters.txt" ] || fail "no instances found in $netlist"
source tests/scan/cell_models.sh

# SIMULATION
# The testbench of the design, run on the netlist with the RTL's scan inputs at 0, under
# Icarus, so a second simulator judges the layout's function.
iverilog -g2012 -o "$build/bench.vvp" -s libeccio_duc_tb "$build/cells.v" "$build/gates.v" \
    tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv "$netlist" tb/libeccio_duc_tb.sv \
    > "$build/compile.log" 2>&1 \
  || fail "iverilog could not compile, see $build/compile.log"
failed=""
for run in $runs; do
  [ -f "tests/cases/${run}_out.hex" ] || fail "no case ${run}"
  log="$build/$run.log"
  start=$(date +%s)
  timeout 3600 vvp -n "$build/bench.vvp" +test="$run" +period_ns=0.941176 > "$log" 2>&1
  status=$?
  result=$(grep -m 1 '^RESULT' "$log")
  echo "NETLIST $run: ${result:-no RESULT line}, $(( $(date +%s) - start )) s"
  if [ $status -ne 0 ] || [ "$(tail -n 2 "$log" | grep -c '^BENCH PASS')" -ne 1 ] \
      || grep -q 'BENCH FAIL' "$log"; then
    failed="$failed $run"
  fi
done
[ -z "$failed" ] || fail "runs failed on the netlist:$failed, see $build"
echo "NETLIST PASS: $runs"
