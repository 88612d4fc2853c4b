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
gate_pattern='^ICGx1_ASAP7_75t_(L|R|SL)$'
cells=$(grep -E '_ASAP7_75t_' "$build/masters.txt" | grep -v -E "$gate_pattern" | tr '\n' ' ')
others=$(grep -v -E '_ASAP7_75t_|^fakeram_256x64$|^fakeram7_128x64$' "$build/masters.txt" | tr '\n' ' ')
[ -z "$others" ] || fail "no model for $others"
cp tests/scan/ICGx1_ASAP7_75t_L.v "$build/gates.v" || fail "cannot copy the clock gate model"
for gate in $(grep -E "$gate_pattern" "$build/masters.txt" | grep -v '_L$'); do
  sed "s/ICGx1_ASAP7_75t_L/$gate/" tests/scan/ICGx1_ASAP7_75t_L.v >> "$build/gates.v" \
    || fail "cannot write the model of $gate"
done
libraries=""
for suffix in L R SL; do
  grep -q "_ASAP7_75t_${suffix}\$" "$build/masters.txt" || continue
  vt=${suffix}VT
  for group in AO INVBUF OA SEQ SIMPLE; do
    library=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2> /dev/null | head -n 1)
    [ -n "$library" ] || fail "no ${group} ${vt} Liberty in $liberty_dir"
    libraries="$libraries $library"
  done
done
yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $libraries; select $cells; \
    opt -full; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX,AOI3,OAI3,AOI4,OAI4; opt_clean; \
    write_verilog -noattr -selected $build/cells.v" > /dev/null \
  || fail "yosys could not build the cell models, see $build/cells.log"
wanted=$(echo $cells | wc -w)
built=$(grep -c '^module ' "$build/cells.v")
[ "$built" -eq "$wanted" ] || fail "$built cell models built for $wanted cells used, see $build/cells.log"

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
