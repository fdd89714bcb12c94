#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from decimal import Decimal, InvalidOperation

LEVELS = ["zomba_lane", "zomba_fe"]
MANIFEST_NAME = "manifest.txt"
SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)")
ENV_READ = re.compile(r"::env\b|\benv\(|\bglobal\s+env\b")
CORE_CLOCK = re.compile(r"^\s*create_clock\b.*\s-name\s+clk_core(\s|$)")
CORE_CLOCK_USE = re.compile(r"\bget_clocks\s+(\{[^}]*\bclk_core\b[^}]*\}|clk_core\b)|\$\{?clk_core_period\b")


def expected_files(levels):
    files = []
    for level in levels:
        names = [level + ".gds", level + ".odb", level + ".v", level + ".lef",
                 level + "_ss.lib", level + "_tt.lib", level + "_ff.lib",
                 level + "_slow.spef", level + "_fast.spef",
                 level + ".func.sdc", level + ".shift.sdc"]
        files.extend(level + "/" + name for name in names)
    files.append("skew_schedule.rst")
    files.append("spare_cells.rst")
    return files


def present_files(folder):
    found = []
    for directory, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(directory, name), folder).replace(os.sep, "/")
            if path != MANIFEST_NAME:
                found.append(path)
    return sorted(found)


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(repository, *arguments):
    result = subprocess.run(["git", "-C", repository] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("git %s: %s" % (" ".join(arguments), result.stderr.strip() or "exit %d" % result.returncode))
    return result.stdout


# The constraints read a helper from outside the project; it is named in the manifest, not copied.
def sourced_helpers(folder, files):
    helpers = set()
    for path in files:
        if path.endswith(".sdc"):
            with open(os.path.join(folder, path)) as handle:
                for line in handle:
                    match = SOURCE_LINE.match(line)
                    if match:
                        helpers.add(match.group(1))
    return sorted(helpers)


def tcl_commands(path):
    commands, pending, start = [], "", None
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            if start is None:
                start = index
            pending += line.rstrip("\n")
            if pending.endswith("\\"):
                pending = pending[:-1] + " "
                continue
            if not pending.lstrip().startswith("#"):
                commands.append((start, pending))
            pending, start = "", None
    if pending and not pending.lstrip().startswith("#"):
        commands.append((start, pending))
    return commands


def number(text):
    if not re.fullmatch(r"\d+(\.\d+)?", text):
        return None
    try:
        return Decimal(text)
    except InvalidOperation:
        return None


# The period of clk_core as the file alone gives it: a literal, or a variable set once to a literal.
# Returns the period, or None where the mode creates no clk_core clock, and raises ValueError otherwise.
def core_period(path, name):
    commands = tcl_commands(path)
    reads = [str(line) for line, text in commands if ENV_READ.search(text)]
    if reads:
        raise ValueError("%s reads ::env at line %s" % (name, ", ".join(reads)))
    clocks = [(line, text) for line, text in commands if CORE_CLOCK.match(text)]
    if not clocks:
        uses = [str(line) for line, text in commands if CORE_CLOCK_USE.search(text)]
        if uses:
            raise ValueError("%s names clock clk_core or its period at line %s but creates no clk_core clock"
                             % (name, ", ".join(uses)))
        if name.endswith(".func.sdc"):
            raise ValueError("%s is mode func and creates no clk_core clock" % name)
        return None
    if len(clocks) > 1:
        raise ValueError("%s creates clk_core %d times" % (name, len(clocks)))
    line, text = clocks[0]
    match = re.search(r"\s-period\s+(\S+)", text)
    if not match:
        raise ValueError("%s creates clk_core without -period at line %d" % (name, line))
    period = match.group(1)
    variable = re.fullmatch(r"\$\{?(?:::)?(\w+)\}?", period)
    if variable:
        setting = re.compile(r"\bset\s+(?:::)?%s(\s|$)" % re.escape(variable.group(1)))
        settings = [text for _, text in commands if setting.search(text)]
        if len(settings) != 1:
            raise ValueError("%s sets $%s %d times, not once" % (name, variable.group(1), len(settings)))
        value = re.fullmatch(r"\s*set\s+(?:::)?\w+\s+(\S+)\s*", settings[0])
        period = value.group(1) if value else settings[0].strip()
    value = number(period)
    if value is None:
        raise ValueError("%s gives clk_core the period %s, which is not a number by itself" % (name, period))
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("--period", required=True, help="clk_core period of the grade in ps")
    parser.add_argument("--repository", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments = parser.parse_args()

    # Drop an old manifest first, so that a failed run leaves none behind.
    if os.path.isfile(arguments.out):
        os.remove(arguments.out)
    failures = []
    period = number(arguments.period)
    if period is None:
        print("FAIL hand-off manifest: period %s is not a number of picoseconds" % arguments.period)
        sys.exit(1)

    # CONTENTS
    if not os.path.isdir(arguments.folder):
        print("FAIL hand-off manifest: no folder %s" % arguments.folder)
        sys.exit(1)
    expected = expected_files(LEVELS)
    present = present_files(arguments.folder)
    for path in expected:
        full = os.path.join(arguments.folder, path)
        if not os.path.isfile(full):
            failures.append("missing %s" % path)
        elif os.path.getsize(full) == 0:
            failures.append("empty %s" % path)
    for path in present:
        if path not in expected:
            failures.append("unexpected %s" % path)

    # HELPERS
    listed = [path for path in expected if os.path.isfile(os.path.join(arguments.folder, path))]
    helpers = sourced_helpers(arguments.folder, listed)
    for helper in helpers:
        if not os.path.isfile(helper):
            failures.append("helper %s, which the constraints source, is not on this machine" % helper)

    # CLOCK PERIOD
    # Every SDC must time clk_core at the grade's period by itself, since integration reads it
    # without the variables that the sign-off configurations set.
    periods = []
    for path in present:
        if path.endswith(".sdc"):
            try:
                found = core_period(os.path.join(arguments.folder, path), path)
            except ValueError as error:
                failures.append(str(error))
                continue
            if found is not None and found != period:
                failures.append("%s times clk_core at %s ps, not at %s ps" % (path, found, arguments.period))
            periods.append((path, found))

    # COMMIT
    try:
        commit = git(arguments.repository, "rev-parse", "HEAD").strip()
        changes = [line for line in git(arguments.repository, "status", "--porcelain").splitlines() if line.strip()]
    except (RuntimeError, OSError) as error:
        failures.append("no commit: %s" % error)
        commit, changes = None, []

    if failures:
        for failure in failures:
            print("FAIL %s" % failure)
        print("FAIL hand-off manifest: %d of its checks failed in %s" % (len(failures), arguments.folder))
        sys.exit(1)

    # MANIFEST
    lines = ["Zomba-FE hand-off", "", "commit %s" % commit]
    if changes:
        lines.append("work tree dirty: %d changed or untracked paths at hand-off" % len(changes))
        lines.extend("  %s" % change for change in changes)
    else:
        lines.append("work tree clean")
    lines.append("")
    lines.append("clk_core period %s ps" % arguments.period)
    for path, found in periods:
        lines.append("  %-40s  %s" % (path, "%s ps" % found if found is not None else "no clk_core clock in this mode"))
    lines.append("")
    for helper in helpers:
        lines.append("the constraints source %s (sha256 %s), which is not included" % (helper, sha256_of(helper)))
    lines.append("")
    lines.append("%12s  %-64s  %s" % ("bytes", "sha256", "file"))
    for path in expected:
        full = os.path.join(arguments.folder, path)
        lines.append("%12d  %s  %s" % (os.path.getsize(full), sha256_of(full), path))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    state = "dirty" if changes else "clean"
    print("PASS hand-off manifest: %d files, commit %s (%s), %s" % (len(expected), commit[:7], state, arguments.out))


if __name__ == "__main__":
    main()
