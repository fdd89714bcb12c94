"""Pick the layout nearer to the macro clock plan, before or after the trim."""
import argparse
import csv
import sys


def worst_error(path):
    worst = {}
    with open(path) as table:
        for row in csv.reader(table):
            if not row or row[0] != "MACRO_EARLY":
                continue
            if len(row) < 6:
                sys.exit("FAIL %s: short row %s" % (path, ",".join(row)))
            corner, error = row[2], abs(float(row[5]))
            worst[corner] = max(worst.get(corner, 0.0), error)
    if sorted(worst) != ["FF", "SS"]:
        sys.exit("FAIL %s: MACRO_EARLY errors for %s, not SS and FF" % (path, sorted(worst)))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()

    before = worst_error(arguments.before)
    after = worst_error(arguments.after)
    for name, worst in (("before", before), ("after", after)):
        print("trim %s: worst error SS %.1f ps, FF %.1f ps" % (name, worst["SS"], worst["FF"]))
    if max(after.values()) > max(before.values()):
        print("trim: the trimmed layout is further off plan, so the layout before the trim is kept")
        sys.exit(3)
    print("trim: the trimmed layout is kept")


if __name__ == "__main__":
    main()
