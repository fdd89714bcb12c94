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
KIND_ORDER = ["nand2", "nor2", "inv", "aoi21", "oai21", "aoi22", "ao22", "xor2", "buf", "dff", "dffr", "tielo",
              "tiehi"]


class InventoryError(Exception):
    pass


def read_sizes(lef_paths):
    sizes, kinds = {}, {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "CLASS":
                    kinds[master] = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, kinds


def read_def(path, sizes, kinds):
    units = None
    components = []
    clock_of = {}
    section = None
    net = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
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
                    net = line.split()[1]
                for instance, pin in PIN.findall(line):
                    if pin == "CLK" and instance.startswith("spare_"):
                        clock_of[instance] = net
    if units is None or not components:
        raise InventoryError("%s: no units or no components" % path)
    return components, clock_of


def inventory(path, sizes, kinds):
    components, clock_of = read_def(path, sizes, kinds)
    clusters = collections.OrderedDict()
    totals = collections.Counter()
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
        if kind in ("dff", "dffr"):
            if name not in clock_of:
                raise InventoryError("%s: spare flop %s has no clock" % (path, name))
            entry["clocks"].add(clock_of[name])
        totals[kind] += 1
        masters[kind] = master
        spare_area += width * height
    if not clusters:
        raise InventoryError("%s: no spare cells" % path)
    revision = [(name, x, y) for name, master, x, y in components if ".u_metal_revision." in name]
    return clusters, totals, masters, cell_area, spare_area, revision


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def level_section(level, result):
    clusters, totals, masters, cell_area, spare_area, revision = result
    share = 100.0 * spare_area / cell_area
    lines = [level, "-" * len(level), ""]
    lines.append("%d clusters, %d cells, %.1f um2 of spares in %.1f um2 of standard cells (%.2f%%)." %
                 (len(clusters), sum(totals.values()), spare_area, cell_area, share))
    lines.append("")
    rows = [[kind, masters[kind], str(totals[kind])] for kind in KIND_ORDER if kind in totals]
    lines += table(["Kind", "Cell", "Count"], rows)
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
    return lines, share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="the run that the routed levels come from")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes, kinds = read_sizes(arguments.lef)
    lines = ["Spare cells", "===========", "",
             "Generated by scripts/spare_inventory.py from the routed levels of %s." % arguments.run,
             "The plan of the spares is in the specification's physical section.", ""]
    failed = False
    for level, path in arguments.level:
        try:
            section, share = level_section(level, inventory(path, sizes, kinds))
        except (InventoryError, OSError) as error:
            print("FAIL %s" % error)
            failed = True
            continue
        lines += section
        verdict = "PASS" if SHARE[0] <= share <= SHARE[1] else "FAIL"
        failed |= verdict == "FAIL"
        print("%s spare share %s: %.2f%% of standard-cell area (band %.0f to %.0f%%)" %
              (verdict, level, share, SHARE[0], SHARE[1]))
    if failed:
        sys.exit(1)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
