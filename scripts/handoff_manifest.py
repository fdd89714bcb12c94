#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

LEVELS = ["zomba_lane", "zomba_fe"]
MANIFEST_NAME = "manifest.txt"
SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("--repository", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments = parser.parse_args()

    # Drop an old manifest first, so that a failed run leaves none behind.
    if os.path.isfile(arguments.out):
        os.remove(arguments.out)
    failures = []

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
