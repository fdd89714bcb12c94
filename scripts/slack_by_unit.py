#!/usr/bin/env python3
"""Endpoint setup slack by class and unit, from endpoint_slack.tcl's table of a placed level."""
import argparse
import re
import sys

BINS = [-200, -150, -100, -75, -50, -25, 0, 25, 50, 100]

LANE_CLASSES = [
    ("Lane ports", lambda e, s: "/" not in e or "/" not in s),
    ("Path sum", lambda e, s: re.match(r"u_path_mac\.sum_[iq]", e)),
    ("Multiplier", lambda e, s: e.startswith("u_path_mac.")),
    ("Fractional-delay filter", lambda e, s: e.startswith("u_fd_filter.")),
    ("Delay coefficients", lambda e, s: e.startswith("u_fd_coeff.") or e.startswith("tap_coef_q")),
    ("CORDIC", lambda e, s: e.startswith("u_cordic.")),
    ("Phase offset", lambda e, s: e.startswith("u_phase_offset.")),
    ("Gain", lambda e, s: e.startswith("u_gain_scale.")),
    ("Output FIFO", lambda e, s: e.startswith("u_output_fifo.") or e.startswith("u_run_sync.")),
    ("Clock gates", lambda e, s: "u_stage_gate" in e or "u_sum_gate" in e or "u_clock_gate" in e
     or "gate" in e.split("/")[0]),
    ("Record and control", lambda e, s: True),
]

LANE_PIN = re.compile(r"^u_lane_\d/")
MACRO = re.compile(r"u_bank\.u_bank/|u_regfile/")


def top_class(endpoint, startpoint):
    if "/" not in endpoint or "/" not in startpoint:
        if "u_regfile/" in startpoint or "u_regfile/" in endpoint:
            return "Register files"
        return "Top ports"
    if LANE_PIN.match(endpoint):
        if "u_bank.u_bank/" in startpoint:
            return "History read data into the lanes"
        return "Into the lanes"
    if LANE_PIN.match(startpoint):
        return "Out of the lanes"
    if "u_regfile/" in endpoint:
        return "Register-file write"
    if "u_regfile/" in startpoint:
        return "Register-file read"
    if "u_bank.u_bank/" in endpoint:
        return "History write and address"
    if "u_bank.u_bank/" in startpoint:
        return "History read, inside the top"
    if endpoint.startswith("u_path_engine."):
        return "Path engine"
    if ".u_input_buffer." in endpoint:
        return "Input buffers"
    if ".u_history." in endpoint:
        return "History control"
    if re.match(r"u_(ahb_regs|host_bridge|core_regs)\.", endpoint):
        return "Host bridge and registers"
    return "Clocks, resets and strobe"


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "startpoint", "slack_ps", "clock"]:
            raise SystemExit("FAIL slack by unit: %s has an unknown header" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit("FAIL slack by unit: %s line %d is not four fields" % (path, number))
            rows.append((fields[0], fields[1], float(fields[2]), fields[3]))
    if not rows:
        raise SystemExit("FAIL slack by unit: %s has no endpoint" % path)
    return rows


def read_signoff(path):
    """Setup rows of the sign-off command's timing table: slack in ns, endpoint, startpoint."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                raise SystemExit("FAIL slack by unit: %s line %d is not a slack row of seven fields" % (path, number))
            rows.append((fields[5], fields[6], 1000.0 * float(fields[4]), "clk_core"))
    if not rows:
        raise SystemExit("FAIL slack by unit: %s has no setup row" % path)
    return rows


def classify(rows, level):
    classes = {}
    order = []
    for endpoint, startpoint, slack, clock in rows:
        if clock != "clk_core":
            name = "Other clocks (%s)" % (clock or "none")
        elif level == "lane":
            name = next(label for label, test in LANE_CLASSES if test(endpoint, startpoint))
        else:
            name = top_class(endpoint, startpoint)
        if name not in classes:
            classes[name] = []
            order.append(name)
        classes[name].append((slack, endpoint, startpoint))
    return classes


def bin_label(index):
    if index == 0:
        return "< %d" % BINS[0]
    if index == len(BINS):
        return ">= %d" % BINS[-1]
    return "%d to %d" % (BINS[index - 1], BINS[index])


def bin_of(slack):
    for index, edge in enumerate(BINS):
        if slack < edge:
            return index
    return len(BINS)


def table(title, header, rows):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--endpoints", help="endpoint_slack.tcl's table")
    source.add_argument("--signoff-tsv", help="the sign-off command's timing table of one mode and corner, whose "
                        "rows carry no clock, so every endpoint is classed as clk_core's")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rows = read(arguments.endpoints) if arguments.endpoints else read_signoff(arguments.signoff_tsv)
    classes = classify(rows, arguments.level)
    names = sorted(classes, key=lambda name: min(s for s, _, _ in classes[name]))

    summary = []
    histogram = []
    worst = []
    for name in names:
        entries = sorted(classes[name])
        failing = [s for s, _, _ in entries if s < 0]
        summary.append([name, len(entries), len(failing), "%.1f" % entries[0][0], "%.0f" % sum(failing)])
        counts = [0] * (len(BINS) + 1)
        for slack, _, _ in entries:
            counts[bin_of(slack)] += 1
        histogram.append([name] + counts)
        slack, endpoint, startpoint = entries[0]
        worst.append([name, "%.1f" % slack, "``%s``" % startpoint, "``%s``" % endpoint])

    text = [
        table(arguments.title + ", by class", ["Class", "Endpoints", "Failing", "Worst (ps)", "Total negative (ps)"],
              summary),
        table(arguments.title + ", endpoints by slack (ps)", ["Class"] + [bin_label(i) for i in range(len(BINS) + 1)],
              histogram),
        table(arguments.title + ", worst path of each class", ["Class", "Slack (ps)", "From", "To"], worst),
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    total = sum(len(v) for v in classes.values())
    failing = sum(1 for v in classes.values() for s, _, _ in v if s < 0)
    print("slack by unit: %d endpoints, %d failing, tables in %s" % (total, failing, arguments.out))


if __name__ == "__main__":
    sys.exit(main())
