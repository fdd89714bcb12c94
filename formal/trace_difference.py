#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import tomllib

import prove

DEFAULT_SIGNALS = ["clk_core", "smp_clk", "rst_core_n", "rst_smp_n", "rec_valid", "rec_first", "rec_last",
                   "cfg_enable", "iq_out_ready", "gold_.*", "mutant_.*"]


# MODEL WITH A WITNESS MAP
# The model script of the proof is run again with a witness map and a copy of the netlist before
# techmap, so that the counterexample can be replayed on named signals.
def witness_model(config, files, copies, wrapper, work):
    aig = prove.model(config, files, copies, wrapper, work)
    script = (work / "model.ys").read_text()
    script = script.replace("write_aiger -zinit -map", f"write_aiger -zinit -ywmap {work / 'miter.ywa'} -map")
    script = script.replace("techmap\n", f"write_rtlil {work / 'replay.il'}\ntechmap\n", 1)
    (work / "witness.ys").write_text(script)
    run = subprocess.run(["yosys", "-q", "-l", str(work / "witness.log"), "-s", str(work / "witness.ys")],
                         cwd=prove.ROOT, capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit("ERROR: the miter does not build with a witness map\n" + run.stderr[-2000:])
    return aig


# BOUNDED SEARCH
def search(aig, work, budget):
    witness = work / "difference.aiw"
    witness.unlink(missing_ok=True)
    command = f"read_aiger {aig}; fold; strash; bmc3 -T {budget}; print_status; write_cex -a {witness}"
    try:
        run = subprocess.run(["yosys-abc", "-c", command], cwd=work, capture_output=True, text=True,
                             timeout=2 * budget + 120)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        output = "run stopped at twice the budget"
    (work / "search.log").write_text(output)
    found = re.search(r"asserted in frame (\d+)", output)
    if not found or not witness.exists():
        sys.exit(f"ERROR: no difference found within {budget} s, so there is nothing to replay")
    return witness, int(found.group(1))


# REPLAY
def replay(witness, work):
    trace = work / "difference.yw"
    waves = work / "difference.vcd"
    run = subprocess.run(["yosys-witness", "aiw2yw", str(witness), str(work / "miter.ywa"), str(trace)],
                         capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit("ERROR: the witness does not convert\n" + run.stderr[-2000:])
    run = subprocess.run(["yosys", "-p", f"read_rtlil {work / 'replay.il'}; sim -r {trace} -hdlname -a -vcd {waves}"],
                         cwd=work, capture_output=True, text=True)
    (work / "replay.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        sys.exit("ERROR: the replay did not run\n" + run.stderr[-2000:])
    if not re.search(r"Assertion miter\.\S+ .* failed", run.stdout + run.stderr):
        sys.exit("ERROR: the replay does not reach the difference")
    return waves


# WAVES AS A TABLE
def read_waves(path):
    names = {}
    scope = []
    values = {}
    steps = []
    time = None
    for line in path.read_text().splitlines():
        word = line.split()
        if not word:
            continue
        if word[0] == "$scope":
            scope.append(word[2])
        elif word[0] == "$upscope":
            scope.pop()
        elif word[0] == "$var":
            names.setdefault(word[3], []).append(".".join(scope[1:] + [word[4]]))
        elif word[0].startswith("#"):
            if time is not None:
                steps.append(dict(values))
            time = int(word[0][1:])
        elif word[0][0] == "b":
            for name in names.get(word[1], []):
                values[name] = word[0][1:]
        elif word[0][0] in "01xz":
            for name in names.get(word[0][1:], []):
                values[name] = word[0][0]
    steps.append(dict(values))
    return sorted({name for group in names.values() for name in group}), steps


def table(waves, patterns):
    names, steps = read_waves(waves)
    columns = []
    for pattern in patterns:
        matched = [name for name in names if re.fullmatch(pattern, name) and "$" not in name]
        if not matched:
            sys.exit(f"ERROR: no signal matches '{pattern}'")
        columns += [name for name in matched if name not in columns]

    def show(value):
        if value is None:
            return "-"
        if len(value) > 1 and set(value) <= set("01"):
            return format(int(value, 2), "x")
        return value

    rows = [["step"] + columns]
    rows += [[str(step)] + [show(values.get(name)) for name in columns] for step, values in enumerate(steps)]
    widths = [max(len(row[i]) for row in rows) for i in range(len(columns) + 1)]
    return "\n".join(" ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int)
    parser.add_argument("--signals", nargs="+", default=DEFAULT_SIGNALS,
                        help="regular expressions on hierarchical names, such as 'gold.u_lane.tag_q.*'")
    args = parser.parse_args()

    config_path = pathlib.Path(args.config)
    config = tomllib.loads(config_path.read_text())
    name = config_path.stem
    work = pathlib.Path(args.work).resolve() / name
    work.mkdir(parents=True, exist_ok=True)
    budget = args.budget or config.get("budget_s", 600)

    files = prove.sources(config)
    copies, changed = prove.mutate(config, work)
    wrapper = prove.miter(config, prove.ports(config, files, work), work)
    aig = witness_model(config, files, copies, wrapper, work)
    witness, frame = search(aig, work, budget)
    waves = replay(witness, work)
    text = table(waves, args.signals)
    (work / "difference.txt").write_text(text + "\n")

    for line in changed:
        print(f"{name}: {config['file']}:{line}")
    print(f"{name}: outputs differ in frame {frame}, replayed in {waves}")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
