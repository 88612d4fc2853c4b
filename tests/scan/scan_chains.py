#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|\{[^}]*\}|[^\s()]+)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)$")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", re.S)
MARGIN = 64


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


class Netlist:
    """Single-bit connectivity of a flat netlist as written by OpenROAD."""

    def __init__(self, path):
        self.cells = {}  # instance -> master
        self.pins = {}  # instance -> {pin: net}
        self.loads = {}  # net -> [(instance, pin)]
        self.alias = {}
        self.port_bits = []
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] == "wire":
                continue
            match = DECLARATION.match(statement)
            if match:
                _, high, low, name = match.groups()
                if high is None:
                    self.port_bits.append(name)
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        self.port_bits.append(f"{name}[{bit}]")
                continue
            match = ASSIGN.match(statement)
            if match:
                self.alias[self.name(match.group(1))] = self.name(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                fail(f"unparsed netlist statement: {statement[:120]}")
            master, instance, connections = match.groups()
            instance = self.name(instance)
            self.cells[instance] = master
            self.pins[instance] = {}
            for pin, net in PIN.findall(connections):
                if net.startswith("{"):
                    continue
                net = self.name(net)
                self.pins[instance][pin] = net
        for port, net in list(self.alias.items()):
            self.alias[port] = self.resolve(net)
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                pins[pin] = self.resolve(net)
                self.loads.setdefault(pins[pin], []).append((instance, pin))
        self.ports = {}
        for port in self.port_bits:
            self.ports.setdefault(self.resolve(port), []).append(port)

    @staticmethod
    def name(token):
        token = token.strip()
        return token[1:] if token.startswith("\\") else token

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def reach(self, net):
        """Scan inputs and ports reached from net through buffers and inverters, with parity."""
        flops, ports = [], []
        stack, seen = [(net, 0, 0, 0)], set()
        while stack:
            net, parity, buffers, inverters = stack.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            for port in self.ports.get(net, []):
                ports.append((port, parity, buffers, inverters))
            for instance, pin in self.loads.get(net, []):
                master = self.cells[instance]
                output = self.pins[instance].get("Y")
                if SCAN_FLOP.match(master) and pin == "SI":
                    flops.append((instance, parity, buffers, inverters))
                elif BUFFER.match(master) and pin == "A" and output is not None:
                    stack.append((output, parity, buffers + 1, inverters))
                elif INVERTER.match(master) and pin == "A" and output is not None:
                    stack.append((output, parity ^ 1, buffers, inverters + 1))
        return flops, ports


def trace(netlist, chains):
    """Follow each chain from scan_in to scan_out through SI and QN."""
    result = []
    owner = {}
    for chain in range(chains):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = netlist.resolve(port_in)
        if net not in netlist.loads:
            fail(f"chain {chain}: {port_in} drives nothing")
        flops, parity, buffers, inverters = [], 0, 0, 0
        while True:
            reached, ports = netlist.reach(net)
            ports = [entry for entry in ports if entry[0].startswith("scan_out[")]
            where = f"after {flops[-1]} (position {len(flops) - 1})" if flops else f"at {port_in}"
            if len(reached) + len(ports) > 1:
                names = [entry[0] for entry in reached + ports]
                fail(f"chain {chain}: forks {where} into {', '.join(names)}")
            if ports:
                port, bit, path_buffers, path_inverters = ports[0]
                if port != port_out:
                    fail(f"chain {chain}: ends on {port} {where}")
                parity ^= bit
                buffers += path_buffers
                inverters += path_inverters
                break
            if not reached:
                fail(f"chain {chain}: breaks {where}, no scan input or {port_out} follows")
            flop, bit, path_buffers, path_inverters = reached[0]
            if flop in owner:
                fail(f"chain {chain}: reaches {flop} a second time, already in chain {owner[flop]}")
            owner[flop] = chain
            flops.append(flop)
            parity ^= bit ^ 1
            buffers += path_buffers
            inverters += path_inverters
            net = netlist.pins[flop].get("QN")
            if net is None:
                fail(f"chain {chain}: {flop} has no QN net")
        result.append({"chain": chain, "length": len(flops), "inverting": parity, "buffers": buffers,
                       "inverters": inverters, "flops": flops})
    stray = sorted(name for name, master in netlist.cells.items()
                   if SCAN_FLOP.match(master) and name not in owner)
    if stray:
        fail(f"{len(stray)} scan flops are on no chain, the first {stray[0]}")
    return result


def cross_check(result, path):
    """Compare with the chain list written by the flow, which may be from another run."""
    listed = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path} line {number} unparsed: {line.strip()}")
        listed.setdefault(int(fields[0]), []).append((int(fields[2]), fields[1], fields[3]))
    differences = 0
    for entry in result:
        chain = entry["chain"]
        order = [name for _, _, name in sorted(listed.get(chain, []))]
        netlist_names = [name.replace("\\", "") for name in entry["flops"]]
        if netlist_names == order:
            print(f"SCAN chain {chain}: same order as {path}")
            continue
        differences += 1
        common = len(set(netlist_names) & set(order))
        first = next((index for index, (a, b) in enumerate(zip(netlist_names, order)) if a != b),
                     min(len(order), len(netlist_names)))
        print(f"SCAN chain {chain}: differs from {path}: {len(netlist_names)} flops against "
              f"{len(order)}, {common} in common, first difference at position {first}")
    return differences


def write_pattern(result, path, seed):
    """One pseudo-random bit stream per chain, long enough to fill and then empty the longest."""
    cycles = 2 * (max(entry["length"] for entry in result) + MARGIN)
    streams = []
    for entry in result:
        generator = random.Random(seed * 100 + entry["chain"])
        streams.append([generator.getrandbits(1) for _ in range(cycles)])
    with open(path, "w") as out:
        for cycle in range(cycles):
            word = sum(stream[cycle] << chain for chain, stream in enumerate(streams))
            out.write(f"{word:02x}\n")
    return cycles


def check(result, pattern_path, observed_path):
    """scan_out after edge t must be scan_in of edge t - length + 1, inverted by the parity."""
    pattern = [int(line, 16) for line in open(pattern_path) if line.strip()]
    observed = []
    for number, line in enumerate(open(observed_path), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or not re.fullmatch(r"[01xXzZ]{8}", fields[1]):
            fail(f"{observed_path} line {number} unparsed: {line.strip()}")
        observed.append(fields[1][::-1])
    if len(observed) != len(pattern):
        fail(f"the shift run recorded {len(observed)} cycles of {len(pattern)}")
    failed = 0
    print(f"{'chain':>5} {'length':>6} {'parity':>6} {'compared':>8} {'mismatch':>8} {'unknown':>7}  result")
    for entry in result:
        chain, length, parity = entry["chain"], entry["length"], entry["inverting"]
        mismatches, unknowns = [], []
        compared = 0
        for cycle in range(length - 1, len(pattern)):
            bit = observed[cycle][chain]
            expected = ((pattern[cycle - length + 1] >> chain) & 1) ^ parity
            compared += 1
            if bit not in "01":
                unknowns.append(cycle)
            elif int(bit) != expected:
                mismatches.append((cycle, bit, expected))
        verdict = "PASS" if not mismatches and not unknowns and compared > length else "FAIL"
        print(f"{chain:>5} {length:>6} {parity:>6} {compared:>8} {len(mismatches):>8} {len(unknowns):>7}  {verdict}")
        if verdict == "PASS":
            continue
        failed += 1
        if compared <= length:
            print(f"SCAN FAIL chain {chain}: only {compared} cycles compared")
            continue
        message = f"SCAN FAIL chain {chain}: {len(mismatches)} mismatches"
        if mismatches:
            cycle, bit, expected = mismatches[0]
            message += f" (first at cycle {cycle}, scan_out[{chain}] = {bit}, expected {expected})"
        message += f", {len(unknowns)} unknown"
        if unknowns:
            message += f" (first at cycle {unknowns[0]})"
        print(message)
    return failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("netlist")
    trace_command.add_argument("build")
    trace_command.add_argument("--chains", type=int, default=8)
    trace_command.add_argument("--listed", help="chain list of the flow, to compare with")
    trace_command.add_argument("--seed", type=int, default=1)
    check_command = commands.add_parser("check")
    check_command.add_argument("build")
    check_command.add_argument("observed")
    arguments = parser.parse_args()

    if arguments.command == "trace":
        netlist = Netlist(arguments.netlist)
        result = trace(netlist, arguments.chains)
        for entry in result:
            print(f"SCAN chain {entry['chain']}: {entry['length']} flops, {entry['buffers']} buffers, "
                  f"{entry['inverters']} inverters, {'inverting' if entry['inverting'] else 'not inverting'}")
        if arguments.listed:
            differences = cross_check(result, arguments.listed)
            print(f"SCAN {differences} of {len(result)} chains differ from {arguments.listed}")
        cycles = write_pattern(result, f"{arguments.build}/pattern.hex", arguments.seed)
        json.dump(result, open(f"{arguments.build}/chains.json", "w"), indent=1)
        masters = sorted(set(netlist.cells.values()))
        open(f"{arguments.build}/masters.txt", "w").write("\n".join(masters) + "\n")
        print(f"SCAN {cycles} shift cycles")
    else:
        result = json.load(open(f"{arguments.build}/chains.json"))
        failed = check(result, f"{arguments.build}/pattern.hex", arguments.observed)
        if failed:
            print(f"SCAN FAIL {failed} of {len(result)} chains")
            sys.exit(1)
        print(f"SCAN PASS {len(result)} chains")


if __name__ == "__main__":
    main()
