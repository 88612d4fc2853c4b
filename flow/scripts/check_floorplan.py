#!/usr/bin/env python3
import json
import math
import re
import sys

# TARGETS
SIZING_UTILIZATION = 0.50
SIZING_TOLERANCE = 0.01
DIE_ASPECT = 1.6
DIE_SIZE = (200.88, 125.82)
DIE_AREA_MAX = 25275.0
ASPECT_TOLERANCE = 0.01
# The clock tree and hold repair still add cells after placement, so the
# placed design must leave room below 65%.
PLACED_UTILIZATION_MAX = 0.65
CLK_CORNER_MAX_UM = 5.0
TAP_DISTANCE_UM = 30.0
SCAN_CHAINS = 8
MAX_ROUTING_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"},
               "north": {"M5", "M7"}, "south": {"M5", "M7"}}
CAPTURE_ORDER = ["u_ref0", "u_ref1", "u_fb0", "u_fb1"]
SETS_FLANK_MAX_UM = 10.0

# A macro whose M4 pins must sit on tracks can stand up to eight rows above
# the core edge (2.16 um) and still count as flush.
FLUSH_UM = 2.16

# Channel between a facing pair: the 64 read registers of each macro and
# five BUFx2 hold buffers on each of its 74 inputs, at 60% density over the
# macro height, plus a halo on each side.
SDFH_AREA = 0.3645
BUF_AREA = 0.08748
CAPTURE_HEIGHT = 42.0
CHANNEL_MIN_UM = (2 * (64 * SDFH_AREA + 74 * 5 * BUF_AREA) / 0.60 / CAPTURE_HEIGHT) + 2 * 1.08

# Pin edge and rd_out end of a fakeram in each orientation (pins on the
# west edge and rd_out at the south end in R0).
ORIENT_PIN_SIDE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}
ORIENT_RD_OUT = {"R0": "south", "MX": "north", "MY": "south", "R180": "north"}

PORT_EDGES = [
    (re.compile(r"^(band0_|band1_|fb_|clk$)"), "west"),
    (re.compile(r"^out_"), "east"),
    (re.compile(r"^s_axi_"), "north"),
    (re.compile(r"^(rst_n$|scan_|test_mode$)"), "south"),
]

results = []


def rule(name, ok, detail=""):
    results.append((name, bool(ok), detail))


def read_settings(path):
    """Read the settings file, which holds only 'set NAME VALUE' lines."""
    settings = {}
    unread = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"^set\s+(\w+)\s+(\{[^{}]*\}|[^\s;]+)\s*(;\s*#.*)?$", text)
            if not match:
                unread.append(f"line {number}: {text}")
                continue
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    rule("settings file read completely", not unread, "; ".join(unread))
    return settings


def unit_of(name):
    match = re.search(r"(u_ref0|u_ref1|u_fb0|u_fb1|u_sets)[./]u_macro$", name)
    return match.group(1) if match else None


def near(a, b, tolerance=0.002):
    return abs(a - b) <= tolerance


def on_grid(value, origin, step):
    steps = (value - origin) / step
    return abs(steps - round(steps)) < 1e-3


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings(settings):
    def setting(key):
        if key not in settings:
            rule(f"setting {key} present", False, "missing")
            return None
        return settings[key]

    value = setting("core_utilization")
    if value is not None:
        rule("setting core_utilization is 0.50", float(value) == SIZING_UTILIZATION, value)
    value = setting("die_aspect")
    if value is not None:
        rule("setting die_aspect is 1.6", float(value) == DIE_ASPECT, value)
    value = setting("die_size")
    if value is not None:
        rule("setting die_size is 200.88 x 125.82 um",
             tuple(float(v) for v in value) == DIE_SIZE, value)
    value = setting("max_routing_layer")
    if value is not None:
        rule("setting max_routing_layer is M7", value == MAX_ROUTING_LAYER, value)
    value = setting("pdn_pin_layer")
    if value is not None:
        rule("setting pdn_pin_layer is M9", value == SUPPLY_PIN_LAYER, value)
    value = setting("pin_layers_we")
    if value is not None:
        rule("setting pin_layers_we is M4 M6", set(value) == EDGE_LAYERS["west"], value)
    value = setting("pin_layers_ns")
    if value is not None:
        rule("setting pin_layers_ns is M5 M7", set(value) == EDGE_LAYERS["north"], value)
    value = setting("scan_chains")
    if value is not None:
        rule("setting scan_chains is 8", int(value) == SCAN_CHAINS, value)

    order = setting("capture_order")
    orient = setting("capture_orient")
    if order is not None and orient is not None:
        rule("setting capture_order", order == CAPTURE_ORDER, " ".join(order))
        plan = dict(zip(orient[0::2], orient[1::2]))
        for position, unit in enumerate(CAPTURE_ORDER):
            want = "east" if position % 2 == 0 else "west"
            got = plan.get(unit)
            ok = got in ORIENT_PIN_SIDE and ORIENT_PIN_SIDE[got] == want \
                and ORIENT_RD_OUT[got] == "north"
            rule(f"setting orientation of macro {unit} faces its pair, rd_out north", ok,
                 f"{got}: pins {ORIENT_PIN_SIDE.get(got)}, rd_out {ORIENT_RD_OUT.get(got)}")


def check_floorplan(facts):
    die = facts["die"]
    core = facts["core"]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    rule("die is the fixed outline, 200.88 x 125.82 um",
         abs(die_w - DIE_SIZE[0]) < 0.005 and abs(die_h - DIE_SIZE[1]) < 0.005,
         f"{die_w:.2f} x {die_h:.2f} um")
    rule(f"die area at most {DIE_AREA_MAX:.0f} um2", die_w * die_h <= DIE_AREA_MAX,
         f"{die_w * die_h:.1f} um2")
    aspect = die_w / die_h
    rule("die aspect 1.6:1 east-west", abs(aspect - DIE_ASPECT) <= ASPECT_TOLERANCE,
         f"{die_w:.2f} x {die_h:.2f} um, {aspect:.3f}")
    if facts["synth_cell_area"] is None or facts["synth_macro_area"] is None:
        rule("core filled at most 50% after synthesis", False, "synthesis areas not in the database")
    else:
        # The outline was sized for 50% at RTL freeze and stays fixed, so a later synthesis
        # may fill less of it but never more.
        sizing = (facts["synth_cell_area"] + facts["synth_macro_area"]) / core_area
        rule("core filled at most 50% after synthesis",
             sizing <= SIZING_UTILIZATION + SIZING_TOLERANCE, f"{100 * sizing:.1f}%")
    placed = (facts["cell_area"] + facts["tap_area"] + facts["macro_area"]) / core_area
    rule(f"placed utilization at most {100 * PLACED_UTILIZATION_MAX:.0f}%",
         placed <= PLACED_UTILIZATION_MAX, f"{100 * placed:.1f}%")
    rule("no row cell farther than 30 um from a tap on either well",
         facts["tap_far_cells"] == 0 and facts["tap_worst_distance"] <= TAP_DISTANCE_UM,
         f"worst {facts['tap_worst_distance']:.2f} um, {facts['tap_far_cells']} cells in "
         f"{facts['tap_far_rows']} rows")
    return die, core


def check_macros(facts, settings, die, core):
    site_w, row_h = facts["site"]
    grid = facts["manufacturing_grid"]
    macros = {}
    for macro in facts["macros"]:
        unit = unit_of(macro["name"])
        if unit is None:
            rule(f"macro {macro['name']} is a known unit", False, macro["master"])
            continue
        macros[unit] = macro
    for unit in CAPTURE_ORDER + ["u_sets"]:
        rule(f"macro {unit} found", unit in macros)
    if any(unit not in macros for unit in CAPTURE_ORDER + ["u_sets"]):
        return macros

    halo = [float(v) for v in settings["macro_halo"]]
    plan = dict(zip(settings["capture_orient"][0::2], settings["capture_orient"][1::2]))
    plan["u_sets"] = settings["sets_orient"]
    blockages = facts["blockages"]

    for unit, macro in macros.items():
        box = macro["bbox"]
        rule(f"macro {unit} fixed", macro["status"] in ("FIRM", "LOCKED", "COVER"), macro["status"])
        rule(f"macro {unit} inside the core", box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6
             and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6, str(box))
        rule(f"macro {unit} on the manufacturing, site and row grids",
             on_grid(box[0], 0, grid) and on_grid(box[1], 0, grid)
             and on_grid(box[0], core[0], site_w) and on_grid(box[1], core[1], row_h),
             f"({box[0]:.3f}, {box[1]:.3f})")
        rule(f"macro {unit} pins on M4 tracks", macro["pins_off_track"] == 0,
             f"{macro['pins_off_track']} off track")
        rule(f"macro {unit} orientation as planned", macro["orient"] == plan.get(unit),
             f"{macro['orient']}, planned {plan.get(unit)}")
        centre_x = (box[0] + box[2]) / 2
        pin_x0, pin_x1 = macro["signal_pin_x"]
        if near(pin_x0, box[0]) and pin_x1 < centre_x:
            side = "west"
        elif near(pin_x1, box[2]) and pin_x0 > centre_x:
            side = "east"
        else:
            side = "mixed"
        macro["pin_side"] = side
        macro["rd_out_end"] = "north" if macro["rd_out_centre_y"] > (box[1] + box[3]) / 2 else "south"

        keep = macro["halo"]
        rule(f"macro {unit} halo at least {halo[0]} x {halo[1]} um",
             keep is not None and min(keep[0], keep[2]) >= halo[0] - 1e-6
             and min(keep[1], keep[3]) >= halo[1] - 1e-6, str(keep))
        if keep is not None:
            outer = [box[0] - keep[0], box[1] - keep[1], box[2] + keep[2], box[3] + keep[3]]
            covered = any(not b["soft"] and b["bbox"][0] <= outer[0] + 1e-6
                          and b["bbox"][1] <= outer[1] + 1e-6 and b["bbox"][2] >= outer[2] - 1e-6
                          and b["bbox"][3] >= outer[3] - 1e-6 for b in blockages)
            rule(f"macro {unit} under a hard placement blockage with its halo", covered)

    for a in macros:
        for b in macros:
            if a < b:
                rule(f"macros {a} and {b} do not overlap",
                     not overlaps(macros[a]["bbox"], macros[b]["bbox"]))

    # CAPTURE ROW
    row = [macros[unit] for unit in CAPTURE_ORDER]
    rule("capture macros flush with the south core edge",
         all(abs(m["bbox"][1] - core[1]) < FLUSH_UM + 1e-6 and near(m["bbox"][1], row[0]["bbox"][1])
             for m in row), ", ".join(f"{m['bbox'][1]:.3f}" for m in row))
    centre_x = (die[0] + die[2]) / 2
    rule("capture macros in the west half", all(m["bbox"][2] <= centre_x + 1e-6 for m in row),
         f"row ends at {max(m['bbox'][2] for m in row):.2f} um, centre at {centre_x:.2f} um")
    rule("capture macros in order " + " ".join(CAPTURE_ORDER) + " from west",
         all(row[i]["bbox"][2] <= row[i + 1]["bbox"][0] + 1e-6 for i in range(3)))
    channels = []
    for west, east in ((row[0], row[1]), (row[2], row[3])):
        w_unit, e_unit = unit_of(west["name"]), unit_of(east["name"])
        rule(f"macro {w_unit} pins face east to its pair", west["pin_side"] == "east", west["pin_side"])
        rule(f"macro {e_unit} pins face west to its pair", east["pin_side"] == "west", east["pin_side"])
        for unit, macro in ((w_unit, west), (e_unit, east)):
            rule(f"macro {unit} rd_out at the north end", macro["rd_out_end"] == "north",
                 macro["rd_out_end"])
        width = east["bbox"][0] - west["bbox"][2]
        channels.append((west["bbox"][2] + keep_x(west), east["bbox"][0] - keep_x(east)))
        rule(f"channel {w_unit}-{e_unit} at least {CHANNEL_MIN_UM:.2f} um wide",
             width >= CHANNEL_MIN_UM, f"{width:.2f} um")

    # Soft blockages are allowed only across a channel at the row's north end.
    top = row[0]["bbox"][3]
    soft = [b for b in facts["blockages"] if b["soft"]]
    mouths = 0
    strays = []
    for blockage in soft:
        x0, y0, x1, y1 = blockage["bbox"]
        at_mouth = any(x0 >= lo - 1e-6 and x1 <= hi + 1e-6 for lo, hi in channels) \
            and y0 < top < y1
        if at_mouth:
            mouths += 1
        else:
            strays.append(str(blockage["bbox"]))
    rule("soft blockages only at the channel mouths", not strays, "; ".join(strays))
    rule("each channel mouth has a soft blockage", mouths == len(channels), f"{mouths} found")
    rule("no cell inside a macro halo", facts["cells_in_halos_count"] == 0,
         f"{facts['cells_in_halos_count']}: " + " ".join(facts["cells_in_halos"][:5]))
    return macros


def keep_x(macro):
    return macro["halo"][0] if macro["halo"] else 0.0


def check_region(facts, macros, core):
    regions = facts["regions"]
    rule("one fence region u_eq", len(regions) == 1 and regions[0]["name"] == "u_eq",
         ", ".join(r["name"] for r in regions))
    if len(regions) != 1:
        return
    region = regions[0]
    rule("fence u_eq is exclusive", region["type"] == "EXCLUSIVE", region["type"])
    box = region["boxes"][0]
    rule("fence inside the core", box[0] >= core[0] and box[1] >= core[1]
         and box[2] <= core[2] and box[3] <= core[3], str(box))
    core_centre_x = (core[0] + core[2]) / 2
    rule("fence west of the core centre", (box[0] + box[2]) / 2 < core_centre_x,
         f"centre {(box[0] + box[2]) / 2:.2f} um, core centre {core_centre_x:.2f} um")
    height = core[3] - core[1]
    centre_y = (box[1] + box[3]) / 2
    rule("fence mid-die", core[1] + 0.25 * height <= centre_y <= core[1] + 0.75 * height,
         f"centre {centre_y:.2f} um")
    rule("fence clear of the macros", not any(overlaps(box, m["bbox"]) for m in macros.values()))
    rule("every u_eq register in the fence", region["u_eq_named_members"] == region["u_eq_flops"],
         f"{region['u_eq_named_members']} of {region['u_eq_flops']}")
    rule("fence members placed inside it", region["members_outside"] == 0,
         f"{region['members_outside']} outside of {region['members']}")
    rule("no other cell inside the fence", region["other_cells_inside"] == 0,
         str(region["other_cells_inside"]))

    sets = macros.get("u_sets")
    if sets is None:
        return
    sbox = sets["bbox"]
    sets_centre_y = (sbox[1] + sbox[3]) / 2
    rule("u_sets at the height of the fence", box[1] <= sets_centre_y <= box[3],
         f"u_sets centre {sets_centre_y:.2f} um, fence {box[1]:.2f} to {box[3]:.2f} um")
    if sbox[2] <= box[0]:
        gap, facing = box[0] - sbox[2], sets["pin_side"] == "east"
    elif sbox[0] >= box[2]:
        gap, facing = sbox[0] - box[2], sets["pin_side"] == "west"
    else:
        gap, facing = math.inf, False
    rule("u_sets on the flank of the fence", gap <= SETS_FLANK_MAX_UM, f"gap {gap:.2f} um")
    rule("macro u_sets pins face the fence", facing, sets["pin_side"])


def edge_of(bbox, die):
    x = (bbox[0] + bbox[2]) / 2
    y = (bbox[1] + bbox[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_ports(facts, die):
    wrong = []
    unplaced = []
    supply = []
    for port in facts["ports"]:
        if port["use"] in ("POWER", "GROUND"):
            if port["layer"] != SUPPLY_PIN_LAYER:
                supply.append(f"{port['name']} on {port['layer']}")
            continue
        if port["bbox"] is None:
            unplaced.append(port["name"])
            continue
        edge = edge_of(port["bbox"], die)
        expected = next((side for pattern, side in PORT_EDGES if pattern.search(port["name"])), None)
        if expected is None or edge != expected or port["layer"] not in EDGE_LAYERS[edge]:
            wrong.append(f"{port['name']} {edge} {port['layer']} (wants {expected})")
    rule("every signal port placed", not unplaced, " ".join(unplaced[:10]))
    rule("ports on their edges and layers", not wrong, "; ".join(wrong[:10]))
    rule("supply pins on M9 only", not supply and any(p["use"] == "POWER" for p in facts["ports"]),
         "; ".join(supply[:10]))
    clk = [p for p in facts["ports"] if p["name"] == "clk" and p["bbox"]]
    if clk:
        box = clk[0]["bbox"]
        distance = math.hypot(box[0] - die[0], box[1] - die[1])
        rule("clk within 5 um of the southwest corner", distance <= CLK_CORNER_MAX_UM,
             f"{distance:.2f} um")
    else:
        rule("clk within 5 um of the southwest corner", False, "clk not placed")
    rule("routing stops at M7", facts["max_routing_layer"] == MAX_ROUTING_LAYER,
         facts["max_routing_layer"])
    rule("no signal wire above M7", facts["signal_wires_above_max_layer"] == 0,
         str(facts["signal_wires_above_max_layer"]))


def check_scan(facts):
    rule("every flop is a scan flop", facts["non_scan_count"] == 0,
         " ".join(facts["non_scan_flops"][:5]))
    rule("every scan enable on scan_en", facts["se_not_on_scan_en_count"] == 0,
         " ".join(facts["se_not_on_scan_en"][:5]))
    others = facts["clock_gates_off_scan_en"]
    rule("clock gate test enables on scan_en (the AXI gate on test_mode)",
         all(entry.startswith("u_clkrst") and entry.endswith(":test_mode") for entry in others)
         and len(others) <= 1, " ".join(others))
    chains = facts["chains"]
    rule("eight chains traced", len(chains) == SCAN_CHAINS, str(len(chains)))
    broken = [f"{c['index']}: {c['error']}" for c in chains if c["error"]]
    rule("each chain runs from scan_in to scan_out", not broken, "; ".join(broken))
    rule("every flop on a chain", facts["chained_flops"] == facts["flops"],
         f"{facts['chained_flops']} of {facts['flops']}")
    mixed = [str(c["index"]) for c in chains if c["clk"] and c["axi_clk"]]
    rule("each chain on one clock domain", not mixed, " ".join(mixed))
    first_stages = set(facts["sync_first_stages"])
    rule("synchronizer first stages found", len(first_stages) >= 2, " ".join(sorted(first_stages)))
    ending = [f"{c['index']}: {c['last']}" for c in chains if c["last"] in first_stages]
    rule("no chain ends on a synchronizer first stage", not ending, "; ".join(ending))

    lengths = {"clk": [], "axi_clk": []}
    for chain in chains:
        lengths["axi_clk" if chain["axi_clk"] else "clk"].append(chain["length"])
    total = facts["domain_flops"]["clk"] + facts["domain_flops"]["axi_clk"]
    axi_chains = max(1, round(SCAN_CHAINS * facts["domain_flops"]["axi_clk"] / max(total, 1)))
    rule("chains split by domain in proportion, one at least for axi_clk",
         len(lengths["axi_clk"]) == axi_chains and len(lengths["clk"]) == SCAN_CHAINS - axi_chains,
         f"clk {len(lengths['clk'])}, axi_clk {len(lengths['axi_clk'])}, expected axi_clk {axi_chains}")
    for domain, values in lengths.items():
        if values:
            rule(f"{domain} chains balanced", max(values) - min(values) <= 1,
                 " ".join(str(v) for v in values))


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py FACTS.json SETTINGS.tcl")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            facts = json.load(handle)
        settings = read_settings(sys.argv[2])
        check_settings(settings)
        die, core = check_floorplan(facts)
        macros = check_macros(facts, settings, die, core)
        check_region(facts, macros, core)
        check_ports(facts, die)
        check_scan(facts)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        rule("facts and settings readable", False, f"{type(error).__name__}: {error}")

    failed = 0
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}" + (f" ({detail})" if detail else ""))
        failed += not ok
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
