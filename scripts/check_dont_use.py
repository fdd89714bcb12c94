#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import sys

from layout_cells import InputError, read_instances

SHOWN = 10


def barred_by(master, patterns):
    for pattern in patterns:
        if fnmatch.fnmatchcase(master, pattern):
            return pattern
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--input", required=True, help="DEF, or a gate-level netlist")
    parser.add_argument("--dont-use", required=True, help="the flow's dont-use patterns, separated by spaces")
    parser.add_argument("--allow", action="append", default=[],
                        help="pattern of masters that a stage places on purpose despite the list")
    arguments = parser.parse_args()

    patterns = arguments.dont_use.split()
    if not patterns:
        print("FAIL dont-use %s: no dont-use pattern given" % arguments.level)
        sys.exit(1)
    try:
        instances = read_instances(arguments.input, arguments.level)
    except (InputError, OSError) as error:
        print("FAIL dont-use %s: can't read: %s" % (arguments.level, error))
        sys.exit(1)
    if not instances:
        print("FAIL dont-use %s: no cells in %s" % (arguments.level, arguments.input))
        sys.exit(1)

    barred = []
    allowed = collections.Counter()
    for name, master in instances:
        pattern = barred_by(master, patterns)
        if pattern is None:
            continue
        if barred_by(master, arguments.allow):
            allowed[master] += 1
        else:
            barred.append((name, master, pattern))

    if allowed:
        print("  placed on purpose: %s" % ", ".join("%s %d" % item for item in sorted(allowed.items())))
    if not barred:
        print("PASS dont-use %s: no barred cell among %d cells of %s"
              % (arguments.level, len(instances), arguments.input))
        sys.exit(0)

    by_master = collections.Counter(master for _, master, _ in barred)
    pattern_of = {master: pattern for _, master, pattern in barred}
    print("FAIL dont-use %s: %d barred cells among %d cells of %s"
          % (arguments.level, len(barred), len(instances), arguments.input))
    for master, count in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
        print("  %s %d (barred by %s)" % (master, count, pattern_of[master]))
    for name, master, _ in barred[:SHOWN]:
        print("  %s %s" % (name, master))
    if len(barred) > SHOWN:
        print("  and %d more" % (len(barred) - SHOWN))
    sys.exit(1)


if __name__ == "__main__":
    main()
