#!/bin/bash
# Usage: tests/scan/run.sh NETLIST [CHAIN_LIST], with SCAN_BUILD naming the build folder.
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?netlist missing}
listed=${2:-}
build=${SCAN_BUILD:-build/scan/sim}
liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "SCAN FAIL $1"
  exit 1
}

for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/observed.txt" "$build/chains.json" "$build/pattern.hex"

# CHAINS
if [ -n "$listed" ]; then
  [ -f "$listed" ] || fail "no chain list at $listed"
  python3 tests/scan/scan_chains.py trace "$netlist" "$build" --listed "$listed" || exit 1
else
  python3 tests/scan/scan_chains.py trace "$netlist" "$build" || exit 1
fi
cycles=$(wc -l < "$build/pattern.hex")

# CELL MODELS
# Standard cells come from the kit's Liberty. read_liberty leaves out the clock gate, which
# has a model here (one for each threshold flavour in the netlist, renamed from the LVT one),
# and the macros use the behavioural models of the testbench. ABC maps each cell's function to
# a few gates, which simulates about twice as fast as the Liberty's terms.
source tests/scan/cell_models.sh

# SIMULATION
iverilog -g2012 -o "$build/scan.vvp" -s scan_tb "$build/cells.v" "$build/gates.v" \
    tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv "$netlist" tests/scan/scan_tb.sv \
    > "$build/compile.log" 2>&1 \
  || fail "iverilog could not compile, see $build/compile.log"
start=$(date +%s)
timeout 1800 vvp -n "$build/scan.vvp" +pattern="$build/pattern.hex" +cycles="$cycles" \
    +observed="$build/observed.txt" > "$build/run.log" 2>&1
status=$?
echo "SCAN simulation of $cycles cycles took $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "vvp exit status $status, see $build/run.log"
grep -q "^SCAN shift of $cycles cycles done" "$build/run.log" || fail "the shift did not finish, see $build/run.log"

# CHECK
python3 tests/scan/scan_chains.py check "$build" "$build/observed.txt"
