"""Spare-cell inventory of the routed levels, written as doc/spare_cells.rst."""
import argparse
import collections
import re
import sys

SHARE = (1.0, 2.0)
FILL_PREFIXES = ("FILLER", "DECAP")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
SPARE = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
PIN = re.compile(r"\( (\S+) (\S+) \)")
CONNECTIONS_END = re.compile(r"(^|\s)\+\s|;")
KIND_ORDER = ["nand2", "nor2", "inv", "aoi21", "oai21", "aoi22", "ao22", "xor2", "buf", "dff", "dffr", "tielo",
              "tiehi"]
TIE_KINDS = ("tielo", "tiehi")
FLOP_KINDS = ("dff", "dffr")
INACTIVE_HIGH_PINS = ("RESETN", "SETN")  # set and reset of the reset flop, tied high when placed


class InventoryError(Exception):
    pass


def read_lefs(lef_paths):
    sizes, kinds, pins = {}, {}, {}
    for path in lef_paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = collections.OrderedDict()
                elif master and words[0] == "PIN":
                    pin = words[1]
                    pins[master][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif master and pin and words[0] in ("DIRECTION", "USE"):
                    pins[master][pin][words[0].lower()] = words[1]
                elif master and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif master and words[0] == "CLASS":
                    kinds[master] = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, kinds, pins


def read_def(path, sizes):
    units = None
    components = []
    nets = {}
    section = None
    net = None
    connections = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                if section == "nets" and connections is not None:
                    raise InventoryError("%s: net %s has no end" % (path, net))
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    raise InventoryError("%s: unparsed component line: %s" % (path, line.strip()))
                name, master, _, x, y, _ = match.groups()
                if master not in sizes:
                    raise InventoryError("%s: no LEF size for %s" % (path, master))
                components.append((name, master, int(x) / units, int(y) / units))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    if connections is not None:
                        raise InventoryError("%s: net %s has no end" % (path, net))
                    net = line.split()[1]
                    connections = []
                if connections is None:
                    continue
                end = CONNECTIONS_END.search(line)
                connections += PIN.findall(line[:end.start()] if end else line)
                if end:
                    # Only nets that reach a spare are kept, to hold the top's memory down.
                    if any(instance.startswith("spare_") for instance, _ in connections):
                        nets[net] = connections
                    connections = None
    if units is None or not components:
        raise InventoryError("%s: no units or no components" % path)
    return components, nets


def spare_state(name, kind, master, pin_nets, nets, master_of, pins, path):
    """FREE or USED, and the spare's wiring faults."""
    def driven_by_tie(net, spare_only):
        for instance, pin in nets.get(net, []):
            driver = master_of.get(instance)
            if driver and driver.startswith("TIE") and pins[driver].get(pin, {}).get("direction") == "OUTPUT":
                if not spare_only or instance.startswith("spare_"):
                    return True
        return False

    signal = [(pin, info) for pin, info in pins[master].items() if info["use"] in ("SIGNAL", "CLOCK")]
    for pin in pin_nets:
        if pin not in pins[master]:
            raise InventoryError("%s: %s has no pin %s in the LEF of %s" % (path, name, pin, master))
    outputs = [pin for pin, info in signal if info["direction"] == "OUTPUT"]
    inputs = [pin for pin, info in signal if info["direction"] == "INPUT" and info["use"] != "CLOCK"]

    if kind in TIE_KINDS:
        reached = [instance for instance, _ in nets.get(pin_nets.get(outputs[0]), [])
                   if not instance.startswith("spare_")]
        return ("USED" if reached else "FREE"), []

    if not any(pin in pin_nets for pin in outputs) and all(driven_by_tie(pin_nets.get(pin), False)
                                                          for pin in inputs):
        return "FREE", []

    # A spare in use must be wired in full. An input left on its cluster's tie net is a missed
    # connection, except the reset flop's set and reset, which a change may keep inactive. A
    # constant from a tie outside the clusters (the metal revision field's) is a wanted input.
    faults = []
    for pin in outputs:
        net = pin_nets.get(pin)
        if net is None:
            faults.append("output %s open" % pin)
        elif len(nets[net]) < 2:
            faults.append("output %s on net %s, which has no load" % (pin, net))
    for pin in inputs:
        net = pin_nets.get(pin)
        if net is None:
            faults.append("input %s open" % pin)
        elif driven_by_tie(net, True) and not (pin in INACTIVE_HIGH_PINS and net_is_high(net, nets, master_of)):
            faults.append("input %s left on tie net %s" % (pin, net))
    return "USED", faults


def net_is_high(net, nets, master_of):
    return any(master_of.get(instance, "").startswith("TIEHI") for instance, _ in nets[net])


def inventory(path, sizes, kinds, pins):
    components, nets = read_def(path, sizes)
    master_of = {name: master for name, master, _, _ in components}
    pin_nets = collections.defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in master_of:
                raise InventoryError("%s: net %s names no component %s" % (path, net, instance))
            if instance.startswith("spare_"):
                pin_nets[instance][pin] = net

    clusters = collections.OrderedDict()
    totals = collections.Counter()
    used = collections.Counter()
    used_cells = []
    faults = []
    masters = {}
    cell_area = spare_area = 0.0
    for name, master, x, y in components:
        if kinds.get(master) == "BLOCK" or master.startswith(FILL_PREFIXES):
            continue
        width, height = sizes[master]
        cell_area += width * height
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            raise InventoryError("%s: spare cell %s does not follow spare_CLUSTER_KIND_INDEX" % (path, name))
        cluster, kind, _ = match.groups()
        if kind not in KIND_ORDER:
            raise InventoryError("%s: spare cell %s of unknown kind %s" % (path, name, kind))
        entry = clusters.setdefault(cluster, {"cells": collections.Counter(), "xs": [], "ys": [], "clocks": set()})
        entry["cells"][kind] += 1
        entry["xs"].append(x + width / 2)
        entry["ys"].append(y + height / 2)
        if kind in FLOP_KINDS:
            if "CLK" not in pin_nets[name]:
                raise InventoryError("%s: spare flop %s has no clock" % (path, name))
            entry["clocks"].add(pin_nets[name]["CLK"])
        totals[kind] += 1
        masters[kind] = master
        spare_area += width * height

        state, cell_faults = spare_state(name, kind, master, pin_nets[name], nets, master_of, pins, path)
        faults += ["%s: spare %s half wired: %s" % (path, name, fault) for fault in cell_faults]
        if state == "USED":
            used[kind] += 1
            wiring = ["%s=%s" % (pin, pin_nets[name][pin].replace("\\", ""))
                      for pin in pins[master] if pin in pin_nets[name]]
            used_cells.append((name, kind, cluster, ", ".join(wiring)))
    if not clusters:
        raise InventoryError("%s: no spare cells" % path)
    revision = [(name, x, y) for name, master, x, y in components if ".u_metal_revision." in name]
    return clusters, totals, used, sorted(used_cells), faults, masters, cell_area, spare_area, revision


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def level_section(level, result):
    clusters, totals, used, used_cells, faults, masters, cell_area, spare_area, revision = result
    share = 100.0 * spare_area / cell_area
    lines = [level, "-" * len(level), ""]
    lines.append("%d clusters, %d cells, %.1f um2 of spares in %.1f um2 of standard cells (%.2f%%)." %
                 (len(clusters), sum(totals.values()), spare_area, cell_area, share))
    lines.append("%d of the spares are used." % sum(used.values()) if used else "Every spare is free.")
    lines.append("")
    rows = [[kind, masters[kind], str(totals[kind]), str(used[kind]), str(totals[kind] - used[kind])]
            for kind in KIND_ORDER if kind in totals]
    lines += table(["Kind", "Cell", "Count", "Used", "Free"], rows)
    if used_cells:
        lines += ["Spares in use:", ""]
        lines += table(["Cell", "Kind", "Cluster", "Nets on its pins"], [list(cell) for cell in used_cells])
    rows = []
    for cluster, entry in clusters.items():
        x = sum(entry["xs"]) / len(entry["xs"])
        y = sum(entry["ys"]) / len(entry["ys"])
        cells = ", ".join("%d %s" % (entry["cells"][kind], kind) for kind in KIND_ORDER if kind in entry["cells"])
        rows.append([cluster, "%.1f, %.1f" % (x, y), cells, ", ".join(sorted(entry["clocks"]))])
    lines += table(["Cluster", "Centre (um)", "Cells", "Flop clock net"], rows)
    if revision:
        centres = {cluster: (sum(e["xs"]) / len(e["xs"]), sum(e["ys"]) / len(e["ys"]))
                   for cluster, e in clusters.items() if cluster.startswith("host")}
        rows = []
        for name, x, y in sorted(revision):
            nearest = min(centres, key=lambda c: abs(centres[c][0] - x) + abs(centres[c][1] - y))
            distance = abs(centres[nearest][0] - x) + abs(centres[nearest][1] - y)
            rows.append([name.replace("\\", ""), "%.1f, %.1f" % (x, y), "%s, %.1f um" % (nearest, distance)])
        lines += ["The metal revision field's tie cells:", ""]
        lines += table(["Cell", "Place (um)", "Nearest host cluster"], rows)
    return lines, share, used, totals, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="the run that the routed levels come from")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes, kinds, pins = read_lefs(arguments.lef)
    lines = ["Spare cells", "===========", "",
             "Generated by scripts/spare_inventory.py from the routed levels of %s." % arguments.run,
             "The plan of the spares is in the specification's physical section.", "",
             "A spare gate or flop is free while each of its signal inputs, a flop's clock aside, lies on",
             "a net driven by a tie cell and its output is open. Otherwise it is used, and it must then be",
             "wired in full, with its output on a net and no input left on a net of the cluster's tie",
             "cells. The reset flop's set and reset may stay tied high. A tie cell is used once its net",
             "reaches a pin other than a spare's. Used spares still count as spare area.", ""]
    failed = False
    for level, path in arguments.level:
        try:
            section, share, used, totals, faults = level_section(level, inventory(path, sizes, kinds, pins))
        except (InventoryError, OSError) as error:
            print("FAIL %s" % error)
            failed = True
            continue
        lines += section
        verdict = "PASS" if SHARE[0] <= share <= SHARE[1] else "FAIL"
        failed |= verdict == "FAIL"
        print("%s spare share %s: %.2f%% of standard-cell area (band %.0f to %.0f%%)" %
              (verdict, level, share, SHARE[0], SHARE[1]))
        for fault in faults:
            print("FAIL %s" % fault)
        failed |= bool(faults)
        free = sum(totals.values()) - sum(used.values())
        kinds_used = ", ".join("%d %s" % (used[kind], kind) for kind in KIND_ORDER if used[kind]) or "none"
        print("%s spare wiring %s: %d used (%s), %d free" %
              ("FAIL" if faults else "PASS", level, sum(used.values()), kinds_used, free))
    if failed:
        sys.exit(1)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
