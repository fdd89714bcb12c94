#!/usr/bin/env python3
"""Hold a placed design (DEF) and its flow settings to the floorplan and scan targets."""
import argparse
import json
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TARGETS = {
    "zomba_lane": {"utilization": (56.0, 60.0), "top_layer": "M6", "die": (65.556, 113.04)},
    "zomba_fe": {"utilization": None, "top_layer": "M7", "die": None},
}
FILL_PREFIXES = ("FILLER", "DECAP")
KEEP_OUT_UM = 12.0
LANE_GAP_UM = 12.0
ORIENTS = {"zomba_lane": {"N"}, "fakeram7_256x32": {"N", "FN"}, "fakeregfile_32x46": {"N", "FN"}}
SCAN_EXCLUDE = re.compile(r"(^|\.)stage1(\\?\[[0-9]+\\?\])?\$|^u_clock_(core|sample|host)\.")
SCAN_CHAINS = {"zomba_lane": [0, 1], "zomba_fe": [16, 17]}
NORTH_TOP_PREFIXES = ("clk_core", "smp_clk", "hclk", "scan_clk", "rst_", "hresetn", "hsel", "haddr",
                      "htrans", "hwrite", "hsize", "hwdata", "hready", "hresp", "hrdata", "scan_")

failures = []
pending = {}
open_items = []


def fail(message):
    failures.append(message)
    print("FAIL: " + message)


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def read_lef_sizes(paths):
    sizes, kinds = {}, {}
    for path in paths:
        macro = None
        with open(os.path.expandvars(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    kinds[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, kinds


def sections(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))
    components = []
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components.append({
            "name": words[1], "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        })
    pins = []
    for item in sections(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        pins.append({
            "name": words[1], "layer": layer.group(1) if layer else None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
        })
    special_layers = set(re.findall(r"^\s*(?:\+ ROUTED|NEW) (M\d)", text[text.find("SPECIALNETS"):], re.M))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "special_layers": special_layers}


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def oriented_size(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


def check(level, design, settings, sizes, kinds):
    target = TARGETS[level]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    if not design["rows"]:
        fail("no rows")
        return
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + 0.27

    # OUTLINE
    width, height = die_x1 - die_x0, die_y1 - die_y0
    print("die %.3f x %.3f um, %.0f um2" % (width, height, width * height))
    if target["die"] and (abs(width - target["die"][0]) > 1e-3 or abs(height - target["die"][1]) > 1e-3):
        fail("die %.3f x %.3f um, not the fixed outline %.3f x %.3f um" % ((width, height) + target["die"]))

    # UTILIZATION
    # Fill and decap cells are left out, so that a routed layout reads as its placement did.
    cell_area, spare_area, macros = 0.0, 0.0, []
    for component in design["components"]:
        if component["master"] not in sizes:
            fail("no LEF size for %s" % component["master"])
            continue
        if component["status"] == "UNPLACED":
            fail("%s is not placed" % component["name"])
            continue
        width, height = oriented_size(sizes[component["master"]], component["orient"])
        if kinds.get(component["master"]) == "BLOCK":
            macros.append(dict(component, x1=component["x"] + width, y1=component["y"] + height))
        elif not component["master"].startswith(FILL_PREFIXES):
            cell_area += width * height
            if component["name"].startswith("spare_"):
                spare_area += width * height
    macro_area = sum((m["x1"] - m["x"]) * (m["y1"] - m["y"]) for m in macros)
    utilization = 100.0 * cell_area / ((core_x1 - core_x0) * (core_y1 - core_y0) - macro_area)
    cells = "cells %.1f um2, spares %.1f um2 of them" % (cell_area, spare_area)
    print("utilization %.1f%% (%s, target 58%%)" % (utilization, cells)
          if target["utilization"] else "utilization %.1f%% (%s)" % (utilization, cells))
    if target["utilization"]:
        low, high = target["utilization"]
        outside = not low <= utilization <= high
        miss = "utilization %.1f%% outside %.0f to %.0f%%" % (utilization, low, high)

        # A miss listed in signoff/pending stays open, printed with its row, as long as the row
        # gives the figure measured now. A row under which nothing fails must go.
        key = "%s_utilization" % level
        listed = pending.get(key)
        if listed is None:
            if outside:
                fail(miss)
        elif not outside:
            fail("signoff/pending lists %s, but utilization %.1f%% is met: remove the row" % (key, utilization))
        elif listed.split()[0] != "%.1f%%" % utilization:
            fail("%s, and signoff/pending lists %s at %s" % (miss, key, listed.split()[0] if listed else "no figure"))
        else:
            open_items.append(key)
            print("OPEN: %s (signoff/pending, %s)" % (miss, key))

    # MACROS
    for macro in macros:
        allowed = ORIENTS.get(macro["master"])
        if allowed and macro["orient"] not in allowed:
            fail("%s has orientation %s" % (macro["name"], macro["orient"]))
    lanes = sorted((m for m in macros if m["master"] == "zomba_lane"), key=lambda m: m["x"])
    others = [m for m in macros if m["master"] != "zomba_lane"]
    for lane in lanes:
        for other in others:
            gap = max(other["x"] - lane["x1"], lane["x"] - other["x1"], other["y"] - lane["y1"], lane["y"] - other["y1"])
            if gap < KEEP_OUT_UM - 1e-6:
                fail("%s is %.2f um from %s" % (lane["name"], gap, other["name"]))
    channels = [east["x"] - west["x1"] for west, east in zip(lanes, lanes[1:])]
    if channels:
        print("channels %s um (at most %.0f um)" % (" ".join("%.3f" % gap for gap in channels), LANE_GAP_UM))
    for west, east, gap in zip(lanes, lanes[1:], channels):
        if gap > LANE_GAP_UM + 1e-6 or gap < 0:
            fail("lanes %s and %s are %.3f um apart" % (west["name"], east["name"], gap))
    if level == "zomba_fe":
        if len(lanes) != 8:
            fail("%d lanes, not 8" % len(lanes))
        if len(channels) != 7:
            fail("%d channels measured, not 7" % len(channels))
        order = [int(re.findall(r"\d+", lane["name"])[-1]) for lane in lanes]
        if order != sorted(order):
            fail("lanes west to east are carriers %s" % order)
        print("lanes %d, macros %d" % (len(lanes), len(others)))

    # PIN SIDES
    for pin in design["pins"]:
        if pin["y"] is None:
            fail("pin %s is not placed" % pin["name"])
            continue
        south = abs(pin["y"] - die_y0) < 1.0
        north = abs(pin["y"] - die_y1) < 1.0
        base = pin["name"].split("[")[0]
        if level == "zomba_lane":
            want_south = base.startswith("iq_out_")
        else:
            want_south = base.startswith(("iq_in_", "iq_out_")) or base == "timebase_strobe"
            if not want_south and not base.startswith(NORTH_TOP_PREFIXES):
                fail("pin %s belongs to no interface" % pin["name"])
        if want_south and not south:
            fail("pin %s is not on the south edge" % pin["name"])
        if not want_south and not north:
            fail("pin %s is not on the north edge" % pin["name"])
        if pin["layer"] and layer_index(pin["layer"]) > layer_index(target["top_layer"]):
            fail("pin %s is on %s" % (pin["name"], pin["layer"]))
    if level == "zomba_fe":
        expected = []
        for carrier in range(8):
            expected += ["iq_in_valid[%d]" % carrier, "iq_in_ready[%d]" % carrier]
            expected += ["iq_in_data[%d]" % bit for bit in range(32 * carrier, 32 * carrier + 32)]
        expected.append("timebase_strobe")
        for carrier in range(7, -1, -1):
            expected += ["iq_out_valid[%d]" % carrier, "iq_out_ready[%d]" % carrier]
            expected += ["iq_out_data[%d]" % bit for bit in range(32 * carrier, 32 * carrier + 32)]
        south = sorted((p for p in design["pins"] if p["y"] is not None and abs(p["y"] - die_y0) < 1.0),
                       key=lambda p: p["x"])
        if [p["name"].replace("\\", "") for p in south] != expected:
            fail("south edge order differs from the specification")

    # SCAN
    # Spare flops stay out of the chains.
    spares = [c for c in design["components"] if c["name"].startswith("spare_") and c["master"].startswith("DFF")]
    plain = [c for c in design["components"] if c["master"].startswith("DFFHQN") and c not in spares]
    unexpected = [c["name"] for c in plain if not SCAN_EXCLUDE.search(c["name"])]
    scan = sum(1 for c in design["components"] if c["master"].startswith("SDFH"))
    print("scan flops %d, plain flops kept by rule %d, spare flops %d" % (scan, len(plain) - len(unexpected), len(spares)))
    if unexpected:
        fail("%d flops not swapped to scan, first %s" % (len(unexpected), unexpected[0]))
    report = settings.get("scan_chains")
    if not report or not os.path.exists(report):
        fail("no scan chain report")
    else:
        lengths = {}
        with open(report) as handle:
            next(handle)
            for line in handle:
                words = line.split()
                if words:
                    lengths[int(words[0])] = int(words[1])
        print("scan chains %s" % ", ".join("%d: %d" % item for item in sorted(lengths.items())))
        if sorted(lengths) != SCAN_CHAINS[level]:
            fail("scan chains %s, not %s" % (sorted(lengths), SCAN_CHAINS[level]))
        if sum(lengths.values()) != scan:
            fail("scan chains hold %d flops of %d" % (sum(lengths.values()), scan))
        if lengths and max(lengths.values()) - min(lengths.values()) > 1:
            fail("scan chains differ in length by more than one flop")

    # ROUTING LAYERS
    top = target["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        if layer_index(highest) > layer_index(top):
            fail("%s reach %s, above %s" % (key, highest, top))
    for layer in design["special_layers"]:
        if layer_index(layer) > layer_index(top):
            fail("supply wires on %s, above %s" % (layer, top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    pending.update(read_pending(arguments.pending))
    with open(arguments.settings) as handle:
        settings = json.load(handle)
    sizes, kinds = read_lef_sizes(settings["lefs"])
    check(arguments.level, read_def(arguments.def_file), settings, sizes, kinds)
    if failures:
        print("%s: %d floorplan checks failed" % (arguments.level, len(failures)))
        sys.exit(1)
    if open_items:
        print("%s: floorplan and scan targets met but for %s, open in signoff/pending"
              % (arguments.level, ", ".join(open_items)))
    else:
        print("%s: floorplan and scan targets met" % arguments.level)


if __name__ == "__main__":
    main()
