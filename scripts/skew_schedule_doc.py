"""Write the skew schedule hand-off document from the clock check's table."""
import argparse
import csv
import os
import sys
from collections import defaultdict

SCHEDULE_COLUMNS = ["offset", "sink", "corner", "planned_ps", "built_ps", "error_ps", "launching_registers",
                    "capturing_registers", "paths_served"]
# Pin groups of the schedule table and their pins at each corner.
PIN_GROUPS = [
    ("history bank clocks (32 fakeram7_256x32 clk)", 32),
    ("register file read clocks (3 fakeregfile_32x46 rclk)", 3),
    ("register file write clocks (3 fakeregfile_32x46 wclk)", 3),
]
CORNERS = ("SS", "FF")
SERVED_COLUMNS = ["corner", "group", "check", "rank", "startpoint", "endpoint", "clock_pin",
                  "clock_shift_ps", "slack_built_ps", "slack_without_ps"]
# Group, heading, output bus of a launching macro, paths expected per check. The register
# files' outputs are timed from rclk alone, so wclk launches no setup path.
SERVED_GROUPS = [
    ("fakeram7_256x32/clk", "History bank clocks", "rd_out[", {"setup": 5, "hold": 5}),
    ("fakeregfile_32x46/rclk", "Register file read clocks", "rdata_out[", {"setup": 5, "hold": 5}),
    ("fakeregfile_32x46/wclk", "Register file write clocks", None, {"setup": 0, "hold": 5}),
]
SHOWN = [("setup", "SS"), ("hold", "FF")]


def group_of(sink):
    if ".u_bank." in sink and sink.endswith("/clk"):
        return PIN_GROUPS[0][0]
    if sink.endswith("/rclk"):
        return PIN_GROUPS[1][0]
    if sink.endswith("/wclk"):
        return PIN_GROUPS[2][0]
    return None


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        sys.exit("FAIL: %s: %s" % (path, error))
    if not rows:
        sys.exit("FAIL: %s is empty" % path)
    if rows[0] != columns:
        sys.exit("FAIL: %s: header is not %s" % (path, ",".join(columns)))
    entries = []
    for line, row in enumerate(rows[1:], 2):
        where = "%s line %d" % (path, line)
        if len(row) != len(columns):
            sys.exit("FAIL: %s: %d fields, not %d" % (where, len(row), len(columns)))
        entries.append((where, dict(zip(columns, row))))
    return entries


def read_schedule(path):
    if not os.path.isfile(path):
        sys.exit("FAIL: missing " + path)
    entries = read_table(path, SCHEDULE_COLUMNS)
    if not entries:
        sys.exit("FAIL: %s holds no pins" % path)
    pins = defaultdict(set)
    for where, row in entries:
        group = group_of(row["sink"])
        if group is None:
            sys.exit("FAIL: %s: unknown macro clock sink %s" % (where, row["sink"]))
        if row["corner"] not in CORNERS:
            sys.exit("FAIL: %s: corner '%s'" % (where, row["corner"]))
        try:
            for column in ("planned_ps", "built_ps", "error_ps"):
                float(row[column])
            for column in ("launching_registers", "capturing_registers"):
                int(row[column])
        except ValueError as error:
            sys.exit("FAIL: %s: %s" % (where, error))
        if row["sink"] in pins[(group, row["corner"])]:
            sys.exit("FAIL: %s: %s listed twice at %s" % (where, row["sink"], row["corner"]))
        pins[(group, row["corner"])].add(row["sink"])
    for group, count in PIN_GROUPS:
        for corner in CORNERS:
            if len(pins[(group, corner)]) != count:
                sys.exit("FAIL: %s: %d pins of the %s at %s, expected %d"
                         % (path, len(pins[(group, corner)]), group, corner, count))
    return [row for _, row in entries]


def read_served(clocks, corner):
    folder = os.path.join(clocks, corner)
    table = os.path.join(folder, "served_paths.csv")
    if not os.path.isfile(table):
        reason = os.path.join(folder, "served_paths.error")
        if os.path.isfile(reason):
            sys.exit("FAIL: no served paths at %s: %s" % (corner, open(reason).read().strip()))
        sys.exit("FAIL: missing " + table)

    paths = defaultdict(list)
    for where, entry in read_table(table, SERVED_COLUMNS):
        if entry["corner"] != corner:
            sys.exit("FAIL: %s: corner %s in the %s folder" % (where, entry["corner"], corner))
        if entry["check"] not in ("setup", "hold"):
            sys.exit("FAIL: %s: check '%s'" % (where, entry["check"]))
        if "/" not in entry["clock_pin"]:
            sys.exit("FAIL: %s: clock pin '%s' names no macro" % (where, entry["clock_pin"]))
        try:
            entry["rank"] = int(entry["rank"])
            for column in ("clock_shift_ps", "slack_built_ps", "slack_without_ps"):
                entry[column] = float(entry[column])
        except ValueError as error:
            sys.exit("FAIL: %s: %s" % (where, error))
        paths[(entry["group"], entry["check"])].append((where, entry))

    known = {(group, check) for group, _, _, counts in SERVED_GROUPS for check in counts}
    for key in paths:
        if key not in known:
            sys.exit("FAIL: %s: unknown group and check %s %s" % (table, key[0], key[1]))
    for group, _, output, counts in SERVED_GROUPS:
        clock = group.split("/")[1]
        for check, count in counts.items():
            found = paths[(group, check)]
            if len(found) != count:
                sys.exit("FAIL: %s: %d %s paths for %s, expected %d" % (table, len(found), check, group, count))
            for rank, (where, entry) in enumerate(found, 1):
                macro, pin = entry["clock_pin"].rsplit("/", 1)
                macro_pin = entry["startpoint"] if check == "setup" else entry["endpoint"]
                if entry["rank"] != rank:
                    sys.exit("FAIL: %s: rank %d out of order" % (where, entry["rank"]))
                if pin != clock:
                    sys.exit("FAIL: %s: clock pin %s is not a %s pin" % (where, entry["clock_pin"], clock))
                if rank > 1 and entry["slack_built_ps"] < found[rank - 2][1]["slack_built_ps"]:
                    sys.exit("FAIL: %s: paths not sorted by slack" % where)
                if not macro_pin.startswith(macro + "/") or macro_pin == entry["clock_pin"]:
                    sys.exit("FAIL: %s: %s is not a data pin of %s" % (where, macro_pin, macro))
                if check == "setup" and not macro_pin.startswith(macro + "/" + output):
                    sys.exit("FAIL: %s: setup path starts at %s, not at a macro output" % (where, macro_pin))
    return paths


def literal(name):
    return "``%s``" % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule")
    parser.add_argument("--run", help="commit or run that built the layout")
    parser.add_argument("--clocks", required=True, help="folder with SS/ and FF/ from the flat clock sessions")
    parser.add_argument("--out")
    parser.add_argument("--check-served", action="store_true", help="judge the served paths only, write nothing")
    arguments = parser.parse_args()

    if arguments.check_served:
        for corner in CORNERS:
            paths = read_served(arguments.clocks, corner)
            print("PASS served paths %s: %d paths in %d pin groups"
                  % (corner, sum(len(found) for found in paths.values()), len(SERVED_GROUPS)))
        return
    if None in (arguments.schedule, arguments.run, arguments.out):
        parser.error("--schedule, --run and --out are needed to write the document")

    rows = read_schedule(arguments.schedule)
    groups = defaultdict(list)
    served = {}
    for row in rows:
        key = (row["offset"], group_of(row["sink"]), row["corner"])
        groups[key].append(row)
        served[row["offset"]] = row["paths_served"]

    lines = [
        "Skew schedule",
        "=============",
        "",
        "This file is generated by ``scripts/skew_schedule_doc.py`` from the clock",
        "check's table (``make check-clocks``) for the layout of %s." % arguments.run,
        "Offsets are the late clock arrival at each macro clock pin minus the mean",
        "arrival at the clk_core registers that launch into that macro or capture",
        "from it, flat across the hierarchy with the 5% derate. The tolerance is",
        "20 ps.",
        "",
    ]
    for offset, paths in sorted(served.items()):
        lines += ["%s serves: %s." % (offset, paths), ""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Offset",
        "     - Sinks",
        "     - Corner",
        "     - Planned (ps)",
        "     - Built (ps)",
        "     - Worst error (ps)",
        "     - Registers launching, capturing",
    ]
    for (offset, group, corner), members in sorted(groups.items()):
        built = [float(row["built_ps"]) for row in members]
        errors = [abs(float(row["error_ps"])) for row in members]
        planned = {row["planned_ps"] for row in members}
        if len(planned) != 1:
            sys.exit("FAIL: several plans in one group: %s" % group)
        launch = sorted({int(row["launching_registers"]) for row in members})
        capture = sorted({int(row["capturing_registers"]) for row in members})
        lines += [
            "   * - " + offset,
            "     - " + group,
            "     - " + corner,
            "     - " + planned.pop(),
            "     - %.1f to %.1f" % (min(built), max(built)),
            "     - %.1f" % max(errors),
            "     - %s, %s" % ("/".join(map(str, launch)), "/".join(map(str, capture))),
        ]
    served = {corner: read_served(arguments.clocks, corner) for corner in ("SS", "FF")}
    residual = max(abs(entry["slack_built_ps"] - entry["slack_without_ps"] - entry["clock_shift_ps"])
                   for check, corner in SHOWN for (group, kind), found in served[corner].items()
                   if kind == check for _, entry in found)
    lines += [
        "",
        "Paths served",
        "------------",
        "",
        "The tables below list, for each group of macro clock pins, the five worst",
        "setup paths launched at the macro outputs at SS and the five worst hold",
        "paths captured at the macro inputs at FF, one path per endpoint. The",
        "register files' outputs are timed from rclk alone, so the write clocks",
        "launch no setup path and their table holds hold paths only.",
        "",
        "The slack without the offset is measured, not estimated. In the same flat",
        "session, every macro clock pin is moved later to the mean late arrival of",
        "its partner registers, which takes out its MACRO_EARLY offset, and the",
        "same start and end points are timed again. Clock latency set on a sink pin",
        "is ignored under propagated clocks, so the pin is moved by an assigned",
        "delay on the net that feeds it. The timer derates that delay like any",
        "wire, so it is set once, the gain is read back at the pin and it is set",
        "again. The late arrival at every pin must land within 0.5 ps of the mean",
        "before the paths are timed. It is the late arrival that launches these",
        "setup paths and captures these hold paths. The early arrival moves about",
        "0.9 times as far, because the same delay takes the early derate, and no",
        "path in the tables uses it. The clock tree above the pin does not change,",
        "so neither does the reconvergence credit.",
        "",
        "A later macro clock launches a setup path from the macro outputs later",
        "and captures a hold path at the macro inputs later, so both slacks fall",
        "by the clock move, which is the pin's offset as built. In the tables the",
        "two slacks differ by the clock move to within %.2f ps." % residual,
    ]
    for group, heading, _, _ in SERVED_GROUPS:
        lines += [
            "",
            heading,
            "~" * len(heading),
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - Check",
            "     - Startpoint",
            "     - Endpoint",
            "     - Clock moved (ps)",
            "     - Slack built (ps)",
            "     - Slack without offset (ps)",
        ]
        for check, corner in SHOWN:
            for _, entry in served[corner][(group, check)]:
                lines += [
                    "   * - %s %s" % (check, corner),
                    "     - " + literal(entry["startpoint"]),
                    "     - " + literal(entry["endpoint"]),
                    "     - %.1f" % entry["clock_shift_ps"],
                    "     - %.1f" % entry["slack_built_ps"],
                    "     - %.1f" % entry["slack_without_ps"],
                ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
