#!/usr/bin/env python3
import re
import sys

sys.path.insert(0, "tests/scan")
from break_netlist import reconnect  # noqa: E402


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    text = open(netlist).read()

    # CLIP FLAG FLOP
    names = re.findall(r"^ \S+ \\?((?:u_combine\.)?clipped_reg)\s*\(", text, re.M)
    if len(names) != 1:
        sys.exit(f"expected one clip flag flop in {netlist}, found {len(names)}: {names}")

    text = reconnect(text, names[0], "D", "1'b0")
    open(output, "w").write(text)
    print(f"{names[0]} has D tied low")


if __name__ == "__main__":
    main()
