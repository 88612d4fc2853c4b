#!/bin/bash
# Usage: tests/eq_lanes/run.sh [CASES_DIR], with EQ_LANES_BUILD naming the build folder.
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=${1:-tests/eq_lanes/cases}
build=${EQ_LANES_BUILD:-build/eq_lanes}
rtl="rtl/duc_eq_sched.sv rtl/duc_eq_hist.sv rtl/duc_coef_rf.sv rtl/duc_eq_lane.sv rtl/duc_eq_release.sv rtl/duc_eq.sv"

for tool in verilator yosys python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "EQ LANES FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

failed=0
for lanes in 1 2 3; do
  # PORTS OF THE COEFFICIENT FILE
  # Lane ports are the 48-bit groups of lane_coef. Client ports are the distinct registers that
  # drive the three client data outputs, so clients sharing a port count once.
  json="$build/coef_rf_$lanes.json"
  if ! yosys -q -l "$build/coef_rf_$lanes.log" \
      -p "read_slang rtl/duc_coef_rf.sv -G LANES=$lanes; hierarchy -top duc_coef_rf; proc; opt_clean; write_json $json"; then
    echo "EQ LANES FAIL: LANES=$lanes, yosys could not elaborate duc_coef_rf"
    failed=1
    continue
  fi
  python3 - "$json" "$lanes" <<'PYTHON' || failed=1
import json
import sys

path, lanes = sys.argv[1], int(sys.argv[2])
module = json.load(open(path))["modules"]["duc_coef_rf"]
ports = module["ports"]
flops = {}
for cell in module["cells"].values():
    if cell["type"] in ("$dff", "$sdff", "$dffe", "$sdffe"):
        for bit in cell["connections"]["Q"]:
            flops[bit] = cell
lane_ports = len(ports["lane_coef"]["bits"]) // 48
client_drivers = set()
for client in ("corr", "save", "axi"):
    bits = ports[f"{client}_rd_data"]["bits"]
    if not all(bit in flops for bit in bits):
        sys.exit(f"EQ LANES FAIL: LANES={lanes}, {client}_rd_data is not driven by a register")
    client_drivers.add(tuple(bits))
write_ports = [name for name in ports if name.startswith("w") and name.endswith("_ack")
               and all(bit in flops for bit in ports[name]["bits"])]
read_ports = lane_ports + len(client_drivers)
print(f"LANES={lanes}: read ports {lane_ports} lane + {len(client_drivers)} client = {read_ports}, "
      f"write ports {len(write_ports)} ({', '.join(sorted(write_ports))})")
if lane_ports != lanes or read_ports != 4 or len(write_ports) != 2:
    sys.exit(f"EQ LANES FAIL: LANES={lanes}, the file needs {lanes} lane ports, 4 read ports and 2 write ports")
PYTHON

  # SIMULATION AGAINST THE MODEL
  vectors="$cases/eq_lanes_$lanes.hex"
  if [ ! -f "$vectors" ]; then
    echo "EQ LANES FAIL: $vectors not found"
    failed=1
    continue
  fi
  obj="$build/obj_$lanes"
  if ! verilator --binary --timing --timescale 1ns/1ps -GLANES="$lanes" --top-module duc_eq_lanes_tb \
      -j 4 --Mdir "$obj" -o duc_eq_lanes_tb $rtl tests/eq_lanes/duc_eq_lanes_tb.sv > "$build/build_$lanes.log" 2>&1; then
    echo "EQ LANES FAIL: LANES=$lanes, build failed, see $build/build_$lanes.log"
    failed=1
    continue
  fi
  log="$build/run_$lanes.log"
  timeout 120 "$obj/duc_eq_lanes_tb" +cases="$vectors" > "$log" 2>&1
  status=$?
  grep "^EQ " "$log"
  if [ $status -ne 0 ] || ! grep -qx "EQ PASS LANES=$lanes" "$log" || grep -q "EQ FAIL\|%Error" "$log"; then
    echo "EQ LANES FAIL: LANES=$lanes, exit status $status, see $log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "EQ LANES FAIL"
  exit 1
fi
echo "EQ LANES PASS"
