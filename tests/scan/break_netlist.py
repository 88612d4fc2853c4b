#!/usr/bin/env python3
import argparse
import json
import re
import sys

PIN = r"(\.{pin}\(\s*)(\\\S+\s|[^\s()]+)(\s*\))"


def token(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def reconnect(text, instance, pin, net):
    """Point one pin of one instance at another net."""
    start = re.search(r"^ \S+ " + re.escape(token(instance)) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"instance {instance} not found")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(PIN.format(pin=pin), lambda match: match.group(1) + net + match.group(3),
                             statement)
    if count != 1:
        sys.exit(f"{instance} has {count} {pin} pins")
    return text[:start.start()] + changed + text[end:]


def qn_net(text, instance):
    start = re.search(r"^ \S+ " + re.escape(token(instance)) + r"\s*\(", text, re.M)
    statement = text[start.start():text.index(";", start.end())]
    return re.search(PIN.format(pin="QN"), statement).group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chains.json of the intact netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True,
                        choices=["si-other-chain", "se-low", "se-floating", "out-short"])
    parser.add_argument("--chain", type=int, required=True)
    arguments = parser.parse_args()

    chains = json.load(open(arguments.chains))
    victim = chains[arguments.chain]["flops"]
    flop = victim[len(victim) // 2]
    text = open(arguments.netlist).read()

    if arguments.fault == "si-other-chain":
        donor = max((entry for entry in chains if entry["chain"] != arguments.chain),
                    key=lambda entry: entry["length"])
        source = donor["flops"][len(donor["flops"]) // 2]
        text = reconnect(text, flop, "SI", qn_net(text, source))
        print(f"{flop} (chain {arguments.chain}) takes SI from {source} (chain {donor['chain']})")
    elif arguments.fault == "se-low":
        text = reconnect(text, flop, "SE", "1'b0")
        print(f"{flop} (chain {arguments.chain}) has SE tied low")
    elif arguments.fault == "out-short":
        cell = f" TIELOx1_ASAP7_75t_L scan_short (.L(scan_out[{arguments.chain}]));\n"
        text = text[:text.rindex("endmodule")] + cell + text[text.rindex("endmodule"):]
        print(f"scan_out[{arguments.chain}] has a second driver, a tie to 0")
    else:
        text = reconnect(text, flop, "SE", "scan_floating")
        text = re.sub(r"^ wire ", " wire scan_floating;\n wire ", text, count=1, flags=re.M)
        print(f"{flop} (chain {arguments.chain}) has SE on an undriven net")
    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
