#!/usr/bin/env python3
import json
import sys

LIMIT_PCT = 28.0
SUFFIXES = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}
NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 2:
        print("usage: check_vt_share.py CELL_USAGE_JSON")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            usage = json.load(handle)["cell_usage_info"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the cell usage report: {error}")
        return 1

    # Macros have no flavour and are left out, as are taps and fill.
    counts = {}
    for entry in usage:
        name = entry["name"]
        if name.startswith(NOT_COUNTED):
            continue
        flavour = next((label for suffix, label in SUFFIXES.items() if name.endswith(suffix)), None)
        if flavour is None:
            if name.startswith("fakeram"):
                continue
            print(f"FAIL cell {name} has no known flavour")
            return 1
        counts[flavour] = counts.get(flavour, 0) + int(entry["count"])

    total = sum(counts.values())
    if total == 0:
        print("FAIL no standard cells in the report")
        return 1
    share = 100.0 * counts.get("SLVT", 0) / total
    for flavour in sorted(counts):
        print(f"{flavour:5} {counts[flavour]:8d}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
