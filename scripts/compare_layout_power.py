#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_groups  # noqa: E402

STAGES = ("floorplan", "place", "cts", "route", "eco", "trim", "final")
PHYSICAL = r"(FILLER|TAPCELL|DECAP)"
OWN_GROUPS = ("clock tree", "clock gate", "register", "logic")
MW_PER_W = 1e3

# Cells that the layout adds, by name. A repair buffer or inverter passes a net on and counts with
# the tree of the net that it buffers.
KINDS = [
    ("hold", r"hold\d+$"),
    ("rebuffer", r"(rebuffer|split)\d+$"),
    ("slew", r"(load_slew|max_length|wire)\d+$"),
    ("remap", r"remap\d+$"),
    ("port", r"(input|output|port_buffer)\d+$"),
    ("tree", r"(clkbuf_|clkload|cts_|.*_delay\d*$|macro_clock_gate)"),
    ("scan enable", r"scan_enable_"),
    ("spare", r"spare_"),
]
PASSING = ("hold", "rebuffer", "slew", "port")
ROUTE_STEPS = ("global_route", "repair_design", "setup", "hold")


class InputError(power_groups.InputError):
    pass


# READERS
def def_components(path):
    names = {}
    with power_groups.open_input(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                names[fields[1].replace("\\", "")] = fields[2]
    if not names:
        raise InputError("%s has no components" % path)
    return names


def netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with power_groups.open_input(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise InputError("%s has no cells" % path)
    return cells


def master_areas(run):
    areas = {}
    path = "%s/layout/export.log" % run
    with power_groups.open_input(path) as handle:
        for line in handle:
            if line.startswith("MASTER "):
                fields = line.split()
                areas[fields[1]] = float(fields[4])
    if not areas:
        raise InputError("%s has no MASTER lines" % path)
    return areas


def size_and_threshold(cell):
    match = re.fullmatch(r"(.+)_ASAP7_75t_(L|R|SL)", cell)
    return (match.group(1), match.group(2)) if match else (cell, "")


# LAYOUT
class Layout:
    def __init__(self, label, run, derived, stages, settings, lane_mw, period_ns, steps=None):
        self.label = label
        self.steps = steps
        self.level = power_groups.Level("top", run, derived, settings, lane_mw, period_ns)
        self.areas = master_areas(run)
        self.synthesis = netlist_cells("%s/synth/zomba_fe.v" % stages)
        self.first_stage = {}
        for stage in STAGES:
            path = "%s/%s/zomba_fe.def" % (stages, stage)
            if not os.path.exists(path):
                continue
            for name in def_components(path):
                self.first_stage.setdefault(name, stage)
        self.own = {name: row for name, row in self.level.rows.items()
                    if row["group"] in OWN_GROUPS and not re.match(PHYSICAL, row["cell"])}
        for name, row in self.own.items():
            row["origin"] = self.origin(name)
            row["area"] = self.areas.get(row["cell"], 0.0)
            row["mw"] = row["total_w"] * MW_PER_W
        self.destinations = {}
        self.graph()

    def origin(self, name):
        if name in self.synthesis:
            return "synthesis"
        for kind, pattern in KINDS:
            if re.match(pattern, name):
                return kind
        if re.sub(r"_\d+$", "", name) in self.synthesis:
            return "tie copy"
        return "other"

    def graph(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for link in self.level.connections:
            if link["direction"] == "output":
                self.driver[link["net"]] = link["instance"]
                self.outputs[link["instance"]].append(link["net"])
            else:
                self.loads[link["net"]].append((link["instance"], link["pin"]))
                self.inputs[link["instance"]].append(link["net"])

    def passing(self, name):
        row = self.own.get(name)
        return row is not None and row["origin"] in PASSING

    # A repair cell's root is the first driver ahead of it that the layout did not add for repair.
    def root_of(self, name):
        seen = set()
        while self.passing(name) and name not in seen:
            seen.add(name)
            nets = self.inputs.get(name, [])
            if len(nets) != 1 or nets[0] not in self.driver:
                return "port %s" % (nets[0] if nets else "?")
            name = self.driver[nets[0]]
        return name

    # Final loads of a driver through its repair cells.
    def sinks_of(self, name):
        found = []
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in self.outputs.get(current, []):
                for load, pin in self.loads.get(net, []):
                    if self.passing(load):
                        stack.append(load)
                    else:
                        found.append((load, pin))
        return found

    # Where a logic cell's net ends, through the repair cells. A repair cell counts with its root.
    def destination(self, name):
        root = self.root_of(name) if self.passing(name) else name
        if root not in self.destinations:
            self.destinations[root] = sink_class(self, self.sinks_of(name if root.startswith("port ") else root))
        return self.destinations[root]

    # Combinational fan-in of a set of pins, up to registers, clock cells, memories, lanes and ports.
    def fan_in(self, pins):
        cone = set()
        stack = []
        for instance, pin in pins:
            stack.extend(self.pin_drivers(instance, pin))
        while stack:
            current = stack.pop()
            if current in cone or current not in self.own or self.own[current]["group"] != "logic":
                continue
            cone.add(current)
            for net in self.inputs.get(current, []):
                if net in self.driver:
                    stack.append(self.driver[net])
        return cone

    def pin_drivers(self, instance, pin):
        nets = [link["net"] for link in self.pin_links.get((instance, pin), [])]
        return [self.driver[net] for net in nets if net in self.driver]

    def index_pins(self):
        self.pin_links = collections.defaultdict(list)
        for link in self.level.connections:
            self.pin_links[(link["instance"], link["pin"])].append(link)


# TABLES
def groups_table(layouts):
    tables = [layout.level.group_table() for layout in layouts]
    labels = ["Clock tree buffers and inverters", "Clock gates", "Register clock pins", "Registers, data",
              "Combinational logic", "Leakage, LVT cells", "Leakage, RVT cells", "Leakage, SLVT cells"]
    rows = []
    totals = [0.0, 0.0]
    for label in labels:
        figures = [sum(table.get(label, [0, 0.0, 0.0, 0.0])[1:]) for table in tables]
        counts = [table.get(label, [0])[0] for table in tables]
        totals = [total + figure for total, figure in zip(totals, figures)]
        rows.append((label, counts, figures))
    rows.append(("Own cells", ["", ""], totals))
    return rows


def by_origin(layouts):
    table = collections.OrderedDict()
    for index, layout in enumerate(layouts):
        for row in layout.own.values():
            stage = "synthesis" if row["origin"] == "synthesis" else layout.first_stage.get(row["instance"], "?")
            key = (row["origin"], stage, row["group"])
            entry = table.setdefault(key, [[0, 0.0, 0.0], [0, 0.0, 0.0]])
            entry[index][0] += 1
            entry[index][1] += row["area"]
            entry[index][2] += row["mw"]
    return table


def shared_names(layouts):
    before, after = layouts
    table = collections.defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    for name, row in before.own.items():
        entry = table[row["origin"]]
        if name in after.own:
            entry[0] += 1
        else:
            entry[1] += 1
            entry[2] += row["mw"]
    for name, row in after.own.items():
        if name not in before.own:
            entry = table[row["origin"]]
            entry[3] += 1
            entry[4] += row["mw"]
    return table


def synthesis_cells(layouts):
    before, after = layouts
    table = collections.OrderedDict((label, [0, 0.0, 0.0, 0.0, 0.0]) for label in
                                    ("same master", "threshold only", "size changed", "one side only"))
    for name, row in after.own.items():
        if row["origin"] != "synthesis" or row["group"] != "logic":
            continue
        old = before.own.get(name)
        if old is None:
            label = "one side only"
            old = {"internal_w": 0.0, "switching_w": 0.0, "mw": 0.0}
        elif old["cell"] == row["cell"]:
            label = "same master"
        elif size_and_threshold(old["cell"])[0] == size_and_threshold(row["cell"])[0]:
            label = "threshold only"
        else:
            label = "size changed"
        entry = table[label]
        entry[0] += 1
        entry[1] += old["mw"]
        entry[2] += row["mw"]
        entry[3] += (row["internal_w"] - old["internal_w"]) * MW_PER_W
        entry[4] += (row["switching_w"] - old["switching_w"]) * MW_PER_W
    return table


# A net that reaches several lane inputs counts with the first of them by name.
def sink_class(layout, sinks):
    classes = set()
    for instance, pin in sinks:
        row = layout.level.rows.get(instance)
        if row is None:
            classes.add("other")
        elif row["cell"] in power_groups.HARDENED:
            classes.add("lane %s" % re.sub(r"\[\d+\]", "", pin))
        elif row["cell"] in power_groups.MEMORIES:
            classes.add("memory")
        elif row["group"] == "register":
            classes.add("register %s" % ("D" if pin in ("D", "SI") else pin))
        else:
            classes.add("logic")
    if any(one.startswith("lane ") for one in classes):
        return sorted(one for one in classes if one.startswith("lane "))[0]
    if len(classes) == 1:
        return classes.pop()
    if not classes:
        return "port or open"
    return "mixed"


def logic_by_destination(layouts):
    table = collections.defaultdict(lambda: [[0, 0.0, 0, 0.0], [0, 0.0, 0, 0.0]])
    for index, layout in enumerate(layouts):
        for name, row in layout.own.items():
            if row["group"] != "logic":
                continue
            entry = table[layout.destination(name)][index]
            if row["origin"] == "synthesis":
                entry[0] += 1
                entry[1] += row["mw"]
            else:
                entry[2] += 1
                entry[3] += row["mw"]
    return table


def tree_members(layout, classes):
    return [name for name, row in layout.own.items()
            if row["group"] == "logic" and layout.passing(name) and layout.destination(name) in classes]


def read_masters(path):
    masters = {}
    with power_groups.open_input(path) as handle:
        for line in handle:
            name, master = line.rstrip("\n").split("\t")
            masters[name.replace("\\", "")] = master
    return masters


# Masters of the trees' cells after each step of the route stage's repairs, and the final power of
# the cells by the step that last changed their master.
def route_steps(layout, folder, classes, steps):
    members = tree_members(layout, classes)
    masters = {step: read_masters("%s/masters_%s.tsv" % (folder, step)) for step in steps}
    sizes = collections.OrderedDict()
    for step in steps:
        sizes[step] = collections.Counter(size_and_threshold(masters[step][name])[0] if name in masters[step]
                                          else "absent" for name in members)
    changed = collections.OrderedDict()
    for name in members:
        last = "before the route stage"
        previous = None
        for step in steps:
            current = masters[step].get(name)
            if previous is None and current is not None and step != steps[0]:
                last = "%s, added" % step
            elif previous is not None and current != previous:
                last = step
            previous = current
        if previous != layout.own[name]["cell"]:
            last = "after the route stage"
        entry = changed.setdefault(last, [0, 0.0])
        entry[0] += 1
        entry[1] += layout.own[name]["mw"]
    return len(members), sizes, changed


def lane_cones(layouts, bases):
    results = collections.OrderedDict()
    for base in bases:
        results[base] = []
    results["any lane input"] = []
    results["no lane input"] = []
    for layout in layouts:
        layout.index_pins()
        lanes = [name for name, row in layout.level.rows.items() if row["cell"] in power_groups.HARDENED]
        by_base = collections.defaultdict(list)
        for (instance, pin), links in layout.pin_links.items():
            if instance in lanes and links[0]["direction"] == "input":
                by_base[re.sub(r"\[\d+\]", "", pin)].append((instance, pin))
        union = set()
        for base in bases:
            cone = layout.fan_in(by_base.get(base, []))
            union |= cone
            results[base].append(cone_figures(layout, cone))
        for base, pins in by_base.items():
            union |= layout.fan_in(pins)
        results["any lane input"].append(cone_figures(layout, union))
        rest = {name for name, row in layout.own.items() if row["group"] == "logic"} - union
        results["no lane input"].append(cone_figures(layout, rest))
    return results


def cone_figures(layout, cone):
    rows = [layout.own[name] for name in cone]
    added = [row for row in rows if row["origin"] != "synthesis"]
    return (len(rows), sum(row["mw"] for row in rows), len(added), sum(row["mw"] for row in added),
            sum(row["area"] for row in rows))


def masters(layouts):
    table = collections.defaultdict(lambda: [[0, 0.0], [0, 0.0]])
    for index, layout in enumerate(layouts):
        for row in layout.own.values():
            if row["group"] != "logic":
                continue
            size, _ = size_and_threshold(row["cell"])
            entry = table[size][index]
            entry[0] += 1
            entry[1] += row["mw"]
    return table


def activity_check(layouts):
    before, after = (layout.level.activity for layout in layouts)
    common = set(before) & set(after)
    differ = [name for name in common if before[name] != after[name]]
    return len(common), len(differ), sorted(differ)[:5]


# OUTPUT
def write(out, layouts, bases, trees):
    first, second = (layout.label for layout in layouts)
    lines = []

    def emit(text=""):
        lines.append(text)

    emit("GROUPS (mW), %s -> %s" % (first, second))
    for label, counts, figures in groups_table(layouts):
        emit("%-36s %7s %7s %9.3f %9.3f %+8.3f" % (label, counts[0], counts[1], figures[0], figures[1],
                                                  figures[1] - figures[0]))
    for layout in layouts:
        figures = layout.level.figures
        emit("%s power_mw - macro_power_mw %.3f" % (layout.label, figures["power_mw"] - figures["macro_power_mw"]))

    common, differ, examples = activity_check(layouts)
    emit()
    emit("ACTIVITY %d common names, %d differ %s" % (common, differ, " ".join(examples)))

    emit()
    emit("OWN CELLS BY ORIGIN: origin, stage added, group; count, area um2, mW in each; change of mW")
    table = by_origin(layouts)
    for key in sorted(table, key=lambda key: -abs(table[key][1][2] - table[key][0][2])):
        (count0, area0, power0), (count1, area1, power1) = table[key]
        emit("%-12s %-10s %-10s %6d %8.1f %8.3f | %6d %8.1f %8.3f | %+7.3f" % (
            key + (count0, area0, power0, count1, area1, power1, power1 - power0)))
    kinds = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for (origin, stage, group), ((count0, _, power0), (count1, _, power1)) in table.items():
        if group == "logic":
            entry = kinds[(origin, stage)]
            entry[0] += count0
            entry[1] += power0
            entry[2] += count1
            entry[3] += power1
    emit()
    emit("COMBINATIONAL GROUP BY ORIGIN AND STAGE")
    for key in sorted(kinds, key=lambda key: -abs(kinds[key][3] - kinds[key][1])):
        count0, power0, count1, power1 = kinds[key]
        emit("%-12s %-10s %6d %8.3f | %6d %8.3f | %+7.3f" % (key + (count0, power0, count1, power1,
                                                                  power1 - power0)))

    emit()
    emit("NAMES: in both, only before and their mW, only after and their mW")
    for origin, (both, only0, power0, only1, power1) in sorted(shared_names(layouts).items()):
        emit("%-12s %6d %6d %8.3f %6d %8.3f" % (origin, both, only0, power0, only1, power1))

    emit()
    emit("SYNTHESIS LOGIC CELLS: count, mW before, mW after, change of internal, change of switching")
    for label, (count, power0, power1, internal, switching) in synthesis_cells(layouts).items():
        emit("%-16s %6d %8.3f %8.3f %+7.3f %+7.3f" % (label, count, power0, power1, internal, switching))

    emit()
    emit("LOGIC BY WHERE ITS NET ENDS: synthesis cells and mW, added cells and mW in each; change of mW")
    table = logic_by_destination(layouts)
    for label in sorted(table, key=lambda label: -abs(sum(table[label][1][1::2]) - sum(table[label][0][1::2]))):
        (synth0, synthpower0, added0, addedpower0), (synth1, synthpower1, added1, addedpower1) = table[label]
        emit("%-22s %6d %7.3f %6d %7.3f | %6d %7.3f %6d %7.3f | %+7.3f %+7.3f" % (
            label, synth0, synthpower0, added0, addedpower0, synth1, synthpower1, added1, addedpower1,
            synthpower1 - synthpower0, addedpower1 - addedpower0))

    emit()
    emit("FAN-IN OF LANE INPUTS: logic cells, mW, added cells, their mW, area um2")
    for base, figures in lane_cones(layouts, bases).items():
        (count0, power0, added0, addedpower0, area0), (count1, power1, added1, addedpower1, area1) = figures
        emit("%-18s %6d %8.3f %6d %8.3f %8.1f | %6d %8.3f %6d %8.3f %8.1f | %+7.3f" % (
            base, count0, power0, added0, addedpower0, area0, count1, power1, added1, addedpower1, area1,
            power1 - power0))

    emit()
    emit("LOGIC BY MASTER SIZE, largest changes: count and mW")
    sizes = masters(layouts)
    for size in sorted(sizes, key=lambda size: -abs(sizes[size][1][1] - sizes[size][0][1]))[:25]:
        (count0, power0), (count1, power1) = sizes[size]
        emit("%-18s %6d %8.3f | %6d %8.3f | %+7.3f" % (size, count0, power0, count1, power1, power1 - power0))

    for layout in layouts:
        members = [layout.own[name] for name in tree_members(layout, trees)]
        sizes = collections.defaultdict(lambda: [0, 0.0])
        for row in members:
            entry = sizes[size_and_threshold(row["cell"])[0]]
            entry[0] += 1
            entry[1] += row["mw"]
        emit()
        emit("TREES INTO %s, %s: %d cells, %.3f mW, internal %.3f, switching %.3f, area %.1f um2" % (
            ", ".join(trees), layout.label, len(members), sum(row["mw"] for row in members),
            sum(row["internal_w"] for row in members) * MW_PER_W,
            sum(row["switching_w"] for row in members) * MW_PER_W, sum(row["area"] for row in members)))
        emit("  " + ", ".join("%s %d %.3f" % (size, count, power) for size, (count, power) in
                              sorted(sizes.items(), key=lambda item: -item[1][1])))

    for layout in layouts:
        if layout.steps is None:
            continue
        count, sizes, changed = route_steps(layout, layout.steps, trees, ROUTE_STEPS)
        emit()
        emit("ROUTE STAGE STEPS, %s: %d repair cells in the trees into %s" % (layout.label, count, ", ".join(trees)))
        for step, counter in sizes.items():
            emit("%-14s %s" % (step, " ".join("%s %d" % pair for pair in counter.most_common())))
        emit("final mW by the step that last set the master:")
        for step, (cells, power) in changed.items():
            emit("  %-24s %5d %8.3f" % (step, cells, power))

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=4, action="append", required=True,
                        metavar=("LABEL", "RUN", "DERIVED", "STAGES"),
                        help="a sign-off power folder, its registers and connections, and its stage folders")
    parser.add_argument("--settings", action="append", default=[], help="TOML with power.macro_mw")
    parser.add_argument("--lane-mw", type=float, required=True, help="the lane's own run, for the totals")
    parser.add_argument("--period-ns", type=float, default=0.8889)
    parser.add_argument("--lane-pins", default="rec_valid,rec_first,rst_core_n,iq_out_ready")
    parser.add_argument("--steps", nargs=2, action="append", default=[], metavar=("LABEL", "FOLDER"),
                        help="masters after each repair of the route stage (scripts/route_repair_steps.tcl)")
    parser.add_argument("--trees", default="rec_delay,rec_phase,rec_gain",
                        help="lane inputs whose repair trees are followed through the route stage's steps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if len(arguments.layout) != 2:
        parser.error("give --layout twice, before and after")
    try:
        settings = power_groups.read_macro_settings(arguments.settings)
        steps = dict(arguments.steps)
        layouts = [Layout(label, run, derived, stages, settings, arguments.lane_mw, arguments.period_ns,
                          steps.get(label)) for label, run, derived, stages in arguments.layout]
        if layouts[0].synthesis != layouts[1].synthesis:
            print("note: the two synthesis netlists differ")
        write(arguments.out, layouts, arguments.lane_pins.split(","),
              ["lane %s" % pin for pin in arguments.trees.split(",")])
    except power_groups.InputError as error:
        print("FAIL layout power: %s" % error)
        sys.exit(1)
    print("layout power: tables in %s" % arguments.out)


if __name__ == "__main__":
    main()
