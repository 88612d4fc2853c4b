#!/bin/bash
# Usage: tests/xprop/run.sh [RTL_DIR], with XPROP_BUILD naming the build folder.
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${1:-rtl}
build=${XPROP_BUILD:-build/xprop}

fail() {
  echo "XPROP FAIL: $1"
  exit 1
}

for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "iverilog ${version:-of unknown version} found, 13 or later is needed"
mkdir -p "$build" || fail "cannot create $build"

# ELABORATION
# Icarus 13 cannot read parts of the RTL (an unpacked array parameter in duc_hb_stage, among
# others), so yosys turns it into plain Verilog first. The macros and the clock gate stay black
# boxes there and are simulated from their models.
rtl=$(python3 -c "import json; print(' '.join('$rtl_dir/' + f.split('/')[-1] for f in json.load(open('design.json'))['files']))") \
  || fail "cannot read the file list from design.json"
netlist="$build/libeccio_duc_rtl.v"
yosys -q -l "$build/elaborate.log" -p "read_slang --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_128x64 \
    --blackboxed-module ICGx1_ASAP7_75t_L tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv \
    tests/xprop/ICGx1_ASAP7_75t_L.v $rtl; hierarchy -top libeccio_duc; proc; write_verilog -noattr $netlist" \
  || fail "yosys could not elaborate the RTL, see $build/elaborate.log"

# SIMULATION
iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv \
    tests/xprop/ICGx1_ASAP7_75t_L.v "$netlist" tests/xprop/xprop_tb.sv > "$build/compile.log" 2>&1 \
  || fail "iverilog could not compile, see $build/compile.log"
log="$build/run.log"
timeout 600 vvp -n "$build/xprop.vvp" > "$log" 2>&1
status=$?
grep "^XPROP" "$log"
[ $status -eq 0 ] || fail "vvp exit status $status, see $log"
grep -qx "XPROP PASS" "$log" || fail "the simulation did not reach its end without unknowns, see $log"

# RTL ASSERTIONS
# vvp reports a failed assertion as an ERROR line followed by its time. Assertions see unknown
# values until the core reset acts, so only later failures count.
python3 - "$log" <<'PYTHON' || fail "an RTL assertion failed after the core reset, see $log"
import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"^XPROP core reset acts at (\d+) ps", text, re.M)
if not start:
    sys.exit("XPROP FAIL: no time for the core reset in the log")
late = [(place, int(time)) for place, time in re.findall(r"^ERROR: (\S+)\s*\n\s*Time: (\d+)", text, re.M)
        if int(time) >= int(start.group(1))]
early = len(re.findall(r"^ERROR:", text, re.M)) - len(late)
print(f"XPROP assertions: {early} failures before the core reset acts, {len(late)} after")
for place, time in late[:10]:
    print(f"XPROP FAIL assertion {place} at {time} ps")
sys.exit(1 if late else 0)
PYTHON
echo "XPROP PASS: no control output unknown after the resets"
