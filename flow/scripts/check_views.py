import argparse
import re
import sys

# Nominal supply of the kit's corners, in volts
CORNER_VOLTS = {"slow": 0.63, "fast": 0.77}


def netlist_ports(path, design):
    with open(path) as netlist:
        text = netlist.read()
    start = text.find(f"module {design}")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.MULTILINE):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_lef(path, design, ports, supply_layer):
    errors = []
    with open(path) as lef:
        text = lef.read()
    if not re.search(rf"^MACRO {re.escape(design)}\s*$", text, re.MULTILINE):
        errors.append(f"{path}: no MACRO {design}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL):
        pins[name] = body
    for port in sorted(set(ports) - set(pins)):
        errors.append(f"{path}: no pin {port}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        body = pins.get(supply, "")
        if f"USE {use}" not in body or not re.search(rf"LAYER {supply_layer}\b", body):
            errors.append(f"{path}: no {use.lower()} pin {supply} on {supply_layer}")
    return errors


def check_liberty(path, design, ports, corner):
    errors = []
    with open(path) as liberty:
        text = liberty.read()
    if not re.search(rf'cell\s*\(\s*"?{re.escape(design)}"?\s*\)', text):
        errors.append(f"{path}: no cell {design}")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if voltage is None or abs(float(voltage.group(1)) - CORNER_VOLTS[corner]) > 1e-3:
        found = voltage.group(1) if voltage else "none"
        errors.append(f"{path}: nom_voltage {found}, {corner} corner is {CORNER_VOLTS[corner]}")
    names = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
    buses = set(re.findall(r'\bbus\s*\(\s*"?([^")\s]+)"?\s*\)', text))
    for port in sorted(ports):
        if port not in names and port.split("[")[0] not in buses:
            errors.append(f"{path}: no pin {port}")
    arcs = len(re.findall(r"\btiming\s*\(", text))
    if arcs == 0:
        errors.append(f"{path}: no timing arc")
    return errors


def check_spef(path, design):
    errors = []
    nets = 0
    with open(path) as spef:
        head = spef.read(4096)
        spef.seek(0)
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
    if f'*DESIGN "{design}"' not in head:
        errors.append(f"{path}: design is not {design}")
    if nets == 0:
        errors.append(f"{path}: no net")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--spef", nargs="*", default=[])
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.design)
    errors = [] if ports else [f"{args.netlist}: no port of {args.design}"]
    signal_ports = {name: kind for name, kind in ports.items() if name not in ("VDD", "VSS")}
    errors += check_lef(args.lef, args.design, signal_ports, args.supply_layer)
    for corner, path in args.liberty:
        errors += check_liberty(path, args.design, signal_ports, corner)
    for path in args.spef:
        errors += check_spef(path, args.design)

    print(f"ports {len(signal_ports)}")
    for error in errors:
        print(f"FAIL {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
