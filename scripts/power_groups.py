#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
import tomllib

MEMORIES = ("fakeram7_256x32", "fakeregfile_32x46")
HARDENED = ("zomba_lane",)
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
TOLERANCE = 1e-4

INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REGISTER_COLUMNS = ("instance", "cell", "internal_w", "clock_internal_w", "switching_w", "leakage_w")
CONNECTION_COLUMNS = ("instance", "cell", "pin", "direction", "net")

# Units by instance name, first match wins. Logic without a name of its own goes with the
# registers it feeds.
LANE_UNITS = [
    ("CORDIC", [r"u_cordic\."]),
    ("Delay filter and coefficients", [r"u_fd_filter\.", r"u_fd_coeff\.", r"tap_coef_q\["]),
    ("Path MAC", [r"u_path_mac\."]),
    ("Phase offset", [r"u_phase_offset\."]),
    ("Gain", [r"u_gain_scale\.", r"magnitude_q\["]),
    ("Pipe delays", [r"u_bank_delay\.", r"tag_q\["]),
    ("Output FIFO", [r"u_output_fifo\.", r"u_run_sync\.", r"fifo_core_run\$", r"fifo_reset_pending\$"]),
    ("Record register", [r"(delay|bank|gain|phase|freq)_q\["]),
    ("Clock gate control", [r"enable_q\$", r"period_active\$", r"drain_count\["]),
    ("Spare cells", [r"spare_"]),
    ("Scan lockup", [r"scan_lockup_"]),
]
TOP_UNITS = [
    ("Input buffers", [r"gen_carrier\[\d\]\.u_input_buffer\."]),
    ("History address and write data", [r"gen_carrier\[\d\]\.u_history\."]),
    ("Path engine", [r"u_path_engine\."]),
    ("Host bridge and registers", [r"u_ahb_regs\.", r"u_host_bridge\.", r"u_core_regs\.", r"core_rst_hclk_n\$"]),
    ("Clock controllers, resets, strobe", [r"u_clock_(core|sample|host)\.", r"u_reset_", r"gen_lane_reset\[",
                                           r"outputs_held\$", r"u_strobe_in\."]),
    ("Spare cells", [r"spare_"]),
    ("Scan lockup", [r"scan_lockup_"]),
]
CLOCK_UNIT = "Clock tree and gates"
GATE_UNIT = {"lane": "Clock gate control", "top": "Clock controllers, resets, strobe"}


class InputError(Exception):
    pass


# READERS
def open_input(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise InputError("can't read %s: %s" % (path, error.strerror))


def read_table(path, columns):
    rows = []
    with open_input(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise InputError("%s is empty" % path)
        for column in columns:
            if column not in header:
                raise InputError("%s has no column %s" % (path, column))
        index = {column: header.index(column) for column in columns}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise InputError("%s line %d: %d fields, the header has %d" % (path, number, len(fields), len(header)))
            row = {column: fields[index[column]] for column in columns}
            for column in columns:
                if column.endswith("_w"):
                    try:
                        row[column] = float(row[column])
                    except ValueError:
                        raise InputError("%s line %d: %s is not a number: %r" % (path, number, column, row[column]))
            rows.append(row)
    if not rows:
        raise InputError("%s has no rows" % path)
    return rows


def read_report(run):
    path = "%s/report.json" % run
    with open_input(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError("%s: %s" % (path, error))
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        raise InputError("%s: the power check did not pass" % path)
    figures = {}
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "leakage_power_mw", "workload_ns"):
        if name not in report.get("figures", {}):
            raise InputError("%s has no figure %s" % (path, name))
        figures[name] = float(report["figures"][name])
    return report.get("name", run), figures


def read_groups(run):
    path = "%s/power/clocks.log" % run
    groups = {"clock": set(), "sequential": set()}
    clocks = {}
    with open_input(path) as handle:
        finished = False
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("GROUP "):
                match = re.fullmatch(r"GROUP (clock|sequential) (\S+)", line)
                if not match:
                    raise InputError("%s line %d: unparsed group line %r" % (path, number, line))
                groups[match.group(1)].add(match.group(2))
            elif line.startswith("CLOCK "):
                match = re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line)
                if not match:
                    raise InputError("%s line %d: unparsed clock line %r" % (path, number, line))
                clocks[match.group(1)] = (float(match.group(2)) * 1e9, int(match.group(3)))
            elif line == "SCRIPT FINISHED":
                finished = True
            elif not line.startswith("[WARNING STA-1212]"):
                raise InputError("%s line %d: unparsed line %r" % (path, number, line))
    if not finished:
        raise InputError("%s: the session did not finish" % path)
    if not groups["sequential"] or "clk_core" not in clocks:
        raise InputError("%s: no registers or no clk_core" % path)
    return groups, clocks


def read_activity(run):
    path = "%s/activity/activity.tcl" % run
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open_input(path) as handle:
        in_code = False
        for number, line in enumerate(handle, start=1):
            if line.startswith("foreach "):
                in_code = True
            if in_code:
                continue
            match = pattern.fullmatch(line.rstrip("\n"))
            if not match:
                raise InputError("%s line %d: unparsed line %r" % (path, number, line.rstrip("\n")))
            name = match.group(1).replace("\\", "")
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError("%s line %d: unparsed activity %r" % (path, number, line.rstrip("\n")))
    if not activity:
        raise InputError("%s holds no activity" % path)
    return activity


def read_macro_settings(paths):
    settings = {}
    for path in paths:
        with open_input(path) as handle:
            try:
                data = tomllib.loads(handle.read())
            except tomllib.TOMLDecodeError as error:
                raise InputError("%s: %s" % (path, error))
        settings.update(data.get("power", {}).get("macro_mw", {}))
    return settings


# CLASSES
def threshold(cell):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    return THRESHOLDS[match.group(1)] if match else None


def unit_of(name, units):
    for unit, patterns in units:
        if any(re.match(pattern, name) for pattern in patterns):
            return unit
    return None


class Level:
    def __init__(self, kind, run, derived, settings, lane_mw, period_ns):
        self.kind = kind
        self.name, self.figures = read_report(run)
        self.instances = read_table("%s/power/instances.tsv" % run, INSTANCE_COLUMNS)
        self.groups, self.clocks = read_groups(run)
        self.activity = read_activity(run)
        registers = read_table("%s/registers.tsv" % derived, REGISTER_COLUMNS)
        self.register_clock = {row["instance"]: row for row in registers}
        self.connections = read_table("%s/connections.tsv" % derived, CONNECTION_COLUMNS)
        self.macro_mw = settings
        self.lane_mw = lane_mw
        self.cycles = self.figures["workload_ns"] / period_ns
        self.classify()
        self.check_figures()

    def classify(self):
        self.rows = {}
        for row in self.instances:
            name, cell = row["instance"], row["cell"]
            if cell in MEMORIES or cell in HARDENED:
                row["group"] = cell
            elif name in self.groups["clock"]:
                row["group"] = "clock gate" if cell.startswith("ICG") else "clock tree"
            elif name in self.groups["sequential"]:
                row["group"] = "register"
                if name not in self.register_clock:
                    raise InputError("register %s has no clock power in registers.tsv" % name)
                derived = self.register_clock[name]
                if abs(derived["internal_w"] - row["internal_w"]) > TOLERANCE * max(row["internal_w"], 1e-9):
                    raise InputError("register %s: internal power %.4g W in registers.tsv, %.4g W in instances.tsv"
                                     % (name, derived["internal_w"], row["internal_w"]))
                row["clock_w"] = derived["clock_internal_w"]
            else:
                row["group"] = "logic"
            self.rows[name] = row

    def extra_mw(self, row):
        if row["cell"] in MEMORIES:
            if row["cell"] not in self.macro_mw:
                raise InputError("no power.macro_mw for %s" % row["cell"])
            return float(self.macro_mw[row["cell"]])
        if row["cell"] in HARDENED:
            return self.lane_mw
        return 0.0

    def check_figures(self):
        # A top run whose lane run is not a whole passing one takes the lanes from their Liberty, which
        # carries no power. Their power is then added here as the lane's own run gives it.
        self.lanes = len([row for row in self.rows.values() if row["cell"] in HARDENED])
        memories = sum(row["total_w"] * 1e3 + self.extra_mw(row) for row in self.rows.values()
                       if row["cell"] in MEMORIES)
        in_report = self.figures["macro_power_mw"] - memories
        if self.lanes and abs(in_report - self.lanes * self.lane_mw) < 1e-3 * self.lanes * self.lane_mw:
            self.lanes_in_report = True
        elif abs(in_report) < 1e-3 * max(memories, 1.0):
            self.lanes_in_report = False
        else:
            raise InputError("%s: macro power %.3f mW fits neither %d lanes at %.3f mW nor none"
                             % (self.name, self.figures["macro_power_mw"], self.lanes, self.lane_mw))
        sums = collections.Counter()
        for row in self.rows.values():
            group = row["group"]
            key = {"clock tree": "clock", "clock gate": "clock", "register": "sequential",
                   "logic": "combinational"}.get(group, "macro")
            sums[key] += row["total_w"] * 1e3 + self.extra_mw(row)
        sums["total"] = sum(sums.values())
        for key, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                            ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
                            ("total", "power_mw")):
            expected = self.figures[figure]
            if figure in ("macro_power_mw", "power_mw") and not self.lanes_in_report:
                expected += self.lanes * self.lane_mw
            if abs(sums[key] - expected) > 1e-3 * max(expected, 1e-3):
                raise InputError("%s: %s sums to %.3f mW, the report gives %.3f mW"
                                 % (self.name, figure, sums[key], expected))
        self.total_mw = sums["total"]

    # GROUPS
    # Each row holds the instance count and its internal, switching and leakage power in mW. A
    # memory's power.macro_mw stands in its internal column.
    def group_table(self):
        order = ["Clock tree buffers and inverters", "Clock gates", "Register clock pins", "Registers, data",
                 "Combinational logic"] + ["%s (estimate)" % cell for cell in MEMORIES] + \
                ["Lanes (the lane's own run)"] + ["Leakage, %s cells" % flavour for flavour in THRESHOLDS.values()]
        rows = collections.OrderedDict((label, [0, 0.0, 0.0, 0.0]) for label in order)

        def add(label, count, internal, switching, leakage):
            entry = rows[label]
            entry[0] += count
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage

        for row in self.rows.values():
            internal = row["internal_w"] * 1e3
            switching = row["switching_w"] * 1e3
            group = row["group"]
            if group == "clock tree":
                add("Clock tree buffers and inverters", 1, internal, switching, 0.0)
            elif group == "clock gate":
                add("Clock gates", 1, internal, switching, 0.0)
            elif group == "register":
                add("Register clock pins", 0, row["clock_w"] * 1e3, 0.0, 0.0)
                add("Registers, data", 1, internal - row["clock_w"] * 1e3, switching, 0.0)
            elif group == "logic":
                if row["total_w"] > 0.0 or not re.match(r"(FILLER|TAPCELL|DECAP)", row["cell"]):
                    add("Combinational logic", 1, internal, switching, 0.0)
            elif group in MEMORIES:
                add("%s (estimate)" % group, 1, internal + self.extra_mw(row), switching, row["leakage_w"] * 1e3)
            elif group in HARDENED:
                add("Lanes (the lane's own run)", 1, self.extra_mw(row), 0.0, 0.0)
            if group not in MEMORIES and group not in HARDENED and row["leakage_w"] > 0.0:
                flavour = threshold(row["cell"])
                if flavour is None:
                    raise InputError("no threshold voltage in cell %s of %s" % (row["cell"], row["instance"]))
                add("Leakage, %s cells" % flavour, 0, 0.0, 0.0, row["leakage_w"] * 1e3)
        return collections.OrderedDict((label, entry) for label, entry in rows.items() if any(entry))

    def register_names(self, count):
        table = collections.defaultdict(lambda: [0, 0.0])
        for row in self.rows.values():
            if row["group"] == "register":
                base = re.sub(r"\[\d+\]", "[*]", row["instance"].split("$")[0])
                table[base][0] += 1
                table[base][1] += row["clock_w"] * 1e3
        return sorted(table.items(), key=lambda item: -item[1][1])[:count]

    def buffer_table(self):
        kinds = collections.OrderedDict([
            ("Hold buffers (hold*)", r"hold\d+$"),
            ("Repair buffers and inverters (rebuffer*, split*)", r"(rebuffer|split)\d+$"),
            ("Slew and load buffers (load_slew*, max_length*, wire*)", r"(load_slew|max_length|wire)\d+$"),
            ("Port buffers (input*, output*, port_buffer*)", r"(input|output|port_buffer)\d+$"),
            ("Gates remapped by repair (remap*)", r"remap\d+$"),
        ])
        table = collections.OrderedDict((label, [0, 0.0]) for label in kinds)
        for row in self.rows.values():
            if row["group"] != "logic":
                continue
            for label, pattern in kinds.items():
                if re.match(pattern, row["instance"]):
                    table[label][0] += 1
                    table[label][1] += row["total_w"] * 1e3
                    break
        return table

    def enabled_registers(self):
        # Synthesis names a register with a load enable $_DFFE_ or $_SDFFE_, and builds its hold as a
        # feedback mux, so it is clocked in every cycle of its clock.
        table = collections.OrderedDict([("Registers with a load enable", [0, 0.0]), ("Other registers", [0, 0.0])])
        for row in self.rows.values():
            if row["group"] == "register":
                label = "Registers with a load enable" if re.search(r"\$_S?DFFE_", row["instance"]) \
                    else "Other registers"
                table[label][0] += 1
                table[label][1] += row["clock_w"] * 1e3
        return table

    # UNITS
    def unit_table(self, units):
        drivers = {}
        loads = collections.defaultdict(list)
        outputs = collections.defaultdict(list)
        inputs = collections.defaultdict(list)
        for link in self.connections:
            if link["direction"] == "output":
                drivers[link["net"]] = link["instance"]
                outputs[link["instance"]].append(link["net"])
            elif link["direction"] == "input":
                loads[link["net"]].append(link["instance"])
                inputs[link["instance"]].append(link["net"])
            else:
                raise InputError("connection %s/%s has direction %s" % (link["instance"], link["pin"], link["direction"]))

        # A memory or lane counts on a row of its own, and the logic that feeds it goes with the unit
        # that drives it (the history for a bank, the path engine for a register file).
        own = {}
        feeds = {}
        for name, row in self.rows.items():
            if row["group"] in ("clock tree", "clock gate"):
                own[name] = CLOCK_UNIT
                feeds[name] = GATE_UNIT[self.kind] if row["group"] == "clock gate" else CLOCK_UNIT
            elif row["group"] in HARDENED:
                own[name] = "Lanes (the lane's own run)"
                feeds[name] = "Top logic into the lanes"
            elif row["group"] == "register" or row["group"] in MEMORIES:
                unit = unit_of(name, units)
                if unit is None:
                    raise InputError("register %s matches no unit" % name)
                own[name] = "%s (estimate)" % row["cell"] if row["group"] in MEMORIES else unit
                feeds[name] = unit

        def cone(start, step, found):
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if name in found:
                    continue
                if done:
                    units_here = set()
                    for neighbour in step(name):
                        if neighbour in own:
                            units_here.add(feeds[neighbour])
                        else:
                            units_here |= found.get(neighbour, set())
                    found[name] = units_here
                    continue
                stack.append((name, True))
                for neighbour in step(name):
                    if neighbour not in own and neighbour not in found:
                        stack.append((neighbour, False))

        forward = lambda name: [load for net in outputs[name] for load in loads[net]]
        backward = lambda name: [drivers[net] for net in inputs[name] if net in drivers]
        fed = {}
        feeding = {}
        for name in self.rows:
            if name not in own and name not in fed:
                cone(name, forward, fed)
        order = [unit for unit, _ in units] + [CLOCK_UNIT]
        if self.kind == "top":
            order += ["Top logic into the lanes"] + ["%s (estimate)" % cell for cell in MEMORIES] + \
                ["Lanes (the lane's own run)"]
        table = collections.OrderedDict((unit, [0, 0.0, 0.0, 0.0, 0.0]) for unit in order)
        shared_mw = 0.0
        for name, row in self.rows.items():
            total = row["total_w"] * 1e3 + self.extra_mw(row)
            if total == 0.0:
                continue
            leakage = row["leakage_w"] * 1e3
            if name in own:
                entry = table.setdefault(own[name], [0, 0.0, 0.0, 0.0, 0.0])
                if row["group"] == "register":
                    entry[0] += 1
                    entry[1] += row["clock_w"] * 1e3
                    entry[2] += (row["internal_w"] + row["switching_w"] - row["clock_w"]) * 1e3
                else:
                    entry[3] += total - leakage
                entry[4] += leakage
                continue
            targets = fed.get(name, set())
            if not targets:
                if name not in feeding:
                    cone(name, backward, feeding)
                targets = feeding.get(name, set())
            if not targets:
                targets = {"Ports and unconnected"}
            if len(targets) > 1:
                shared_mw += total
            for unit in sorted(targets):
                entry = table.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0])
                entry[3] += (total - leakage) / len(targets)
                entry[4] += leakage / len(targets)
        return table, shared_mw

    # WORKLOAD
    def duty(self, name):
        if name not in self.activity:
            raise InputError("%s: no activity for %s" % (self.name, name))
        return self.activity[name][1]

    def register_name(self, pattern):
        matches = sorted(name for name in self.groups["sequential"] if re.fullmatch(pattern, name))
        if len(matches) != 1:
            raise InputError("%s: %d registers match %s" % (self.name, len(matches), pattern))
        return matches[0]

    def register_high(self, pattern):
        name = self.register_name(pattern)
        if "%s.QN" % name in self.activity:
            return 1.0 - self.duty("%s.QN" % name)
        return self.duty("%s.Q" % name)

    def density(self, name):
        if name not in self.activity:
            raise InputError("%s: no activity for %s" % (self.name, name))
        return self.activity[name][0]

    def pulses(self, name):
        return self.density(name) * self.figures["workload_ns"] * 1e-9 / 2.0


# OUTPUT
def list_table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(value):
    return "%.3f" % value


def share(value, total):
    return "%.1f%%" % (100.0 * value / total)


def group_section(level, title):
    rows = level.group_table()
    body = []
    clock = sum(sum(rows[label][1:]) for label in ("Clock tree buffers and inverters", "Clock gates",
                                                   "Register clock pins") if label in rows)
    for label, (count, internal, switching, leakage) in rows.items():
        total = internal + switching + leakage
        body.append([label, "%d" % count if count else "", mw(internal), mw(switching), mw(leakage), mw(total),
                     share(total, level.total_mw)])
    body.append(["Clock network (the first three rows)", "", "", "", "", mw(clock), share(clock, level.total_mw)])
    body.append(["Total", "", "", "", "", "**%s**" % mw(level.total_mw), "100%"])
    headers = ["Group", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"]
    text = "%s\n%s\n\n%s" % (title, "~" * len(title), list_table(headers, body))
    if not level.lanes_in_report and level.lanes:
        text += ("\nThe sign-off run of this level gave %.3f mW without its lanes, whose own run gives %.3f mW "
                 "each.\n" % (level.figures["power_mw"], level.lane_mw))
    registers = [[label, "%d" % count, mw(power)] for label, (count, power) in level.enabled_registers().items()]
    names = [["``%s``" % name, "%d" % count, mw(power)] for name, (count, power) in level.register_names(10)]
    buffers = [[label, "%d" % count, mw(power)] for label, (count, power) in level.buffer_table().items()]
    text += "\n" + list_table(["Register clock pins by kind", "Registers", "Power (mW)"], registers, [60, 20, 20])
    text += "\n" + list_table(["Register clock pins, largest ten by name", "Registers", "Power (mW)"], names,
                              [60, 20, 20])
    text += "\n" + list_table(["Cells added by the layout", "Instances", "Power (mW)"], buffers, [60, 20, 20])
    return text


def unit_section(level, units, title):
    table, shared_mw = level.unit_table(units)
    body = []
    total = 0.0
    for unit, (registers, clock, data, logic, leakage) in table.items():
        unit_total = clock + data + logic + leakage
        if unit_total < 0.0005 and registers == 0:
            continue
        total += unit_total
        body.append([unit, "%d" % registers, mw(clock), mw(data), mw(logic), mw(leakage), mw(unit_total),
                     share(unit_total, level.total_mw)])
    if abs(total - level.total_mw) > 1e-3 * level.total_mw:
        raise InputError("%s: units sum to %.3f mW, the groups to %.3f mW" % (level.name, total, level.total_mw))
    body.append(["Total", "", "", "", "", "", "**%s**" % mw(total), "100%"])
    note = ("Logic in the fan-in of more than one unit is shared out evenly among them: %.3f mW.\n"
            % shared_mw)
    headers = ["Unit", "Registers", "Register clock pins (mW)", "Register data (mW)", "Logic (mW)",
               "Leakage (mW)", "Total (mW)", "Share"]
    return "%s\n%s\n\n%s\n%s" % (title, "~" * len(title), list_table(headers, body), note)


def workload_section(lane, top):
    cycles = lane.cycles
    samples = lane.pulses(lane.register_name(r"u_output_fifo\.write_q\$.*") + ".QN")
    gate_duty = lane.duty("u_clock_gate.u_icg.ENA")
    gated_share = lane.density("u_clock_gate.u_icg.GCLK") / lane.density("u_clock_gate.u_icg.CLK")
    stages = [
        ("Record register", "tag_q[0][2]", r"tag_q\[0\]\[2\]\$.*"),
        ("Phase offset, gain, coefficients", "tag_q[1][2]", r"tag_q\[1\]\[2\]\$.*"),
        ("CORDIC", "tag_q[4][2]", r"tag_q\[4\]\[2\]\$.*"),
        ("Delay filter", "tag_q[10][2]", r"tag_q\[10\]\[2\]\$.*"),
        ("Path MAC", "u_path_mac.valid_q[0]", r"u_path_mac\.valid_q\[0\]\$.*"),
        ("Output FIFO, write side", "u_output_fifo.write_q", r"u_output_fifo\.write_q\$.*"),
    ]
    rows = [["Lane clock gate open", "%.3f" % gate_duty,
             "``u_clock_gate`` enable (gated pulses in %.3f of cycles)" % gated_share]]
    for label, signal, pattern in stages:
        rows.append([label, "%.3f" % lane.register_high(pattern), "``%s``" % signal])
    text = [list_table(["Lane unit at work", "Share of clk_core cycles", "Valid flag"], rows, [35, 20, 45])]
    records = lane.register_high(r"tag_q\[0\]\[2\]\$.*") * cycles
    text.append("The workload lasts %.1f ns, %d clk_core cycles, in which the lane takes %d records and "
                "writes %d samples (%.2f records a sample).\n"
                % (lane.figures["workload_ns"], round(cycles), round(records), round(samples), records / samples))
    if top is not None:
        memory_rows = []
        for cell, read_pin, write_pin, enable_is_read in (("fakeram7_256x32", "ce_in", "we_in", False),
                                                          ("fakeregfile_32x46", "ren_in", "wen_in", True)):
            names = sorted(row["instance"] for row in top.rows.values() if row["cell"] == cell)
            if not names:
                raise InputError("%s: no %s" % (top.name, cell))
            groups = [(cell, names)]
            if cell == "fakeregfile_32x46":
                groups += [("``%s``" % name.split(".")[1], [name]) for name in names]
            for label, members in groups:
                enable = sum(top.duty("%s.%s" % (name, read_pin)) for name in members)
                writes = sum(top.duty("%s.%s" % (name, write_pin)) for name in members)
                reads = enable if enable_is_read else enable - writes
                memory_rows.append([label, "%d" % len(members), "%.3f" % reads, "%.3f" % writes,
                                    "%.3f" % (reads / len(members)), "%.4f" % (writes / len(members))])
        text.append(list_table(["Memory", "Instances", "Reads per cycle, all", "Writes per cycle, all",
                                "Reads per cycle, each", "Writes per cycle, each"], memory_rows))
        gates = sorted(row["instance"] for row in top.rows.values() if row["group"] == "clock gate")
        gate_rows = [[name, "%.3f" % top.duty("%s.ENA" % name)] for name in gates]
        text.append(list_table(["Top clock gate", "Enable duty"], gate_rows, [70, 30]))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's sign-off power folder")
    parser.add_argument("--lane-derived", required=True, help="registers.tsv and connections.tsv of the lane")
    parser.add_argument("--top", help="the top's sign-off power folder")
    parser.add_argument("--top-derived")
    parser.add_argument("--settings", action="append", default=[], help="TOML with power.macro_mw")
    parser.add_argument("--run", required=True, help="the run record that the tables go with")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, default=0.8889, help="the clk_core period of the workload run")
    arguments = parser.parse_args()
    try:
        settings = read_macro_settings(arguments.settings)
        lane = Level("lane", arguments.lane, arguments.lane_derived, settings, 0.0, arguments.period_ns)
        top = None
        if arguments.top:
            if not arguments.top_derived:
                raise InputError("--top needs --top-derived")
            top = Level("top", arguments.top, arguments.top_derived, settings, lane.total_mw, arguments.period_ns)
        sections = ["Power by group and unit, %s. Written by ``scripts/power_groups.py``.\n" % arguments.run,
                    group_section(lane, "Lane by group"),
                    unit_section(lane, LANE_UNITS, "Lane by unit")]
        if top is not None:
            sections += [group_section(top, "Top by group"), unit_section(top, TOP_UNITS, "Top by block")]
        sections.append("Workload\n~~~~~~~~\n\n" + workload_section(lane, top))
    except InputError as error:
        print("FAIL power groups: %s" % error)
        sys.exit(1)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(sections))
    line = "power groups: lane %.3f mW" % lane.total_mw
    if top is not None:
        line += ", top %.3f mW with the lanes" % top.total_mw
    print("%s, tables in %s" % (line, arguments.out))


if __name__ == "__main__":
    main()
