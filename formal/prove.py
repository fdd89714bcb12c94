#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELL_MODELS = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/TIEHIx1_ASAP7_75t_R.v",
               "tb/models/TIELOx1_ASAP7_75t_R.v"]


def contexts(config):
    context = config.get("context", [])
    return [context] if isinstance(context, str) else context


def sources(config):
    files = json.loads((ROOT / config["design"]).read_text())["files"]
    return files + CELL_MODELS + [f for f in contexts(config) if f not in files]


def read_rtl(files):
    return "read_slang --ignore-assertions --ignore-timing --single-unit " + " ".join(files)


# MUTATED COPY
# Each edit replaces text that must occur exactly once on its line, so a moved line stops the run.
def mutate(config, work):
    lines = (ROOT / config["file"]).read_text().splitlines(keepends=True)
    changed = []
    for edit in config["edits"]:
        index = edit["line"] - 1
        if lines[index].count(edit["old"]) != 1:
            sys.exit(f"ERROR: '{edit['old']}' is not found exactly once on line {edit['line']} "
                     f"of {config['file']}")
        lines[index] = lines[index].replace(edit["old"], edit["new"])
        changed.append(f"{edit['line']}: {lines[index].strip()}")
    text = "".join(lines)
    module = config.get("mutated_module", config["module"])
    text, renamed = re.subn(rf"^module\s+{module}\b", f"module {module}_mutant", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"ERROR: module {module} is not declared once in {config['file']}")
    copies = [work / f"{module}_mutant.sv"]
    copies[0].write_text(text)

    # Each context wraps the module before it as the design wires it; its copy instantiates the
    # mutated one. The last context is the module that the proof compares.
    inner = module
    for context_file in contexts(config):
        context = (ROOT / context_file).read_text()
        outer = re.search(r"^module\s+(\w+)", context, flags=re.M).group(1)
        context = re.sub(rf"^module\s+{outer}\b", f"module {outer}_mutant", context, flags=re.M)
        instance = rf"\s+{config['instance']}\b" if "instance" in config else r"\s"
        context, instances = re.subn(rf"^(\s*){inner}({instance})", rf"\1{inner}_mutant\2", context,
                                     flags=re.M)
        if instances != 1:
            sys.exit(f"ERROR: {context_file} must instantiate {inner} once")
        copies.append(work / f"{outer}_mutant.sv")
        copies[-1].write_text(context)
        inner = outer
    if inner != config["module"]:
        sys.exit(f"ERROR: the proof compares {config['module']}, but the mutation ends in {inner}")
    return copies, changed


# PORTS OF THE MODULE
def ports(config, files, work):
    script = work / "ports.ys"
    script.write_text(f"{read_rtl(files)} --top {config['module']}\n"
                      f"write_json -noscopeinfo {work / 'ports.json'}\n")
    run = subprocess.run(["yosys", "-q", "-s", str(script)], cwd=ROOT, capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit("ERROR: the module does not elaborate\n" + run.stdout[-2000:] + run.stderr[-2000:])
    module = json.loads((work / "ports.json").read_text())["modules"][config["module"]]
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


# MITER
def miter(config, port_list, work):
    module = config["module"]
    clocks = config.get("clocks", [])
    resets = config.get("resets", {})
    warm_steps = 2 * config.get("reset_edges", 4)
    inputs = [p for p in port_list if p[1] == "input"]
    outputs = [p for p in port_list if p[1] == "output"]
    tied = config.get("tie", {})

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    lines = ["module miter ("]
    lines.append(",\n".join(f"  input wire {vector(w)}{name}" for name, _, w in inputs if name not in tied))
    lines.append(");")
    lines.append("")
    # A tied input is a constant of both copies, so that what it alone feeds drops out.
    for name, _, width in inputs:
        if name in tied:
            lines.append(f"  wire {vector(width)}{name} = {width}'d{tied[name]};")
    lines.append("")
    lines.append("  // GLOBAL STEP")
    lines.append("  (* gclk *) reg global_clock;")
    lines.append("  reg [7:0] step = 8'd0;")
    lines.append("  always @(posedge global_clock) if (step != 8'hff) step <= step + 8'd1;")
    lines.append(f"  wire warm = step < 8'd{warm_steps};")
    lines.append("")
    lines.append("  // PROBES")
    for name, width, _ in config.get("probes", []):
        lines.append(f"  wire {vector(width)}{name};")
    lines.append("")
    lines.append("  // COPIES")
    for copy in ("gold", "mutant"):
        for name, _, width in outputs:
            lines.append(f"  wire {vector(width)}{copy}_{name};")
    for copy, name in (("gold", module), ("mutant", f"{module}_mutant")):
        connections = [f"    .{p}({p})" for p, _, _ in inputs]
        connections += [f"    .{p}({copy}_{p})" for p, _, _ in outputs]
        lines.append(f"  {name} {copy} (\n" + ",\n".join(connections) + "\n  );")
    lines.append("")
    lines.append("  // ENVIRONMENT")
    for environment in config.get("environment", []):
        lines.extend("  " + line for line in (ROOT / environment).read_text().strip().splitlines())
    lines.append("  always @* begin")
    lines.append("    if (warm) begin")
    for clock in clocks:
        lines.append(f"      assume ({clock} == step[0]);")
    for name, level in resets.items():
        lines.append(f"      assume ({name} == 1'b{level});")
    lines.append("    end")
    for condition in config.get("assume", []):
        lines.append(f"    assume ({condition});")
    lines.append("  end")
    lines.append("")
    lines.append("  // OUTPUTS")
    gold = ", ".join(f"gold_{name}" for name, _, _ in outputs)
    mutant = ", ".join(f"mutant_{name}" for name, _, _ in outputs)
    # Checks of the config are proved with the outputs, in the same assertion.
    checks = "".join(f" && ({check})" for check in config.get("checks", []))
    lines.append(f"  always @* assert (({{{gold}}} == {{{mutant}}}){checks});")
    lines.append("endmodule")
    path = work / "miter.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


# SHARED DATAPATH
# A block listed under "share" feeds the mutated copy from the original copy's outputs, and its
# own outputs become free values. This holds only where the mutation lies outside the block's
# inputs and clock, so that both copies would compute the same values; each such config says why.
def share(config):
    commands = []
    prefix = config.get("share_prefix", "")
    for output in config.get("share", []):
        gold, mutant = f"gold.{prefix}{output}", f"mutant.{prefix}{output}"
        commands.append(f"connect -set {mutant} {gold}")
        commands.append(f"select w:{gold}")
        commands.append("cutpoint")
        commands.append("select -clear")
    if commands:
        commands = ["cd miter"] + commands + ["cd ..", "opt_clean"]
    return "".join(command + "\n" for command in commands)


# PROBES
# A probe is a wire of the miter that carries a signal inside a copy, so that a check can read it.
# Probes are connected after the memories are mapped, so that a word reads as copy.name[index].
def probes(config):
    commands = [f"connect -set {name} {path}" for name, _, path in config.get("probes", [])]
    if commands:
        commands = ["cd miter"] + commands + ["cd .."]
    return "".join(command + "\n" for command in commands)


# MODEL
# The miter is flattened, its clocks become ordinary inputs sampled at every global step, and
# every register starts at zero.
def model(config, files, copies, wrapper, work):
    rtl = [str(ROOT / f) for f in files] + [str(copy) for copy in copies]
    script = work / "model.ys"
    module = config["module"]
    script.write_text(f"""{read_rtl(rtl)} --top {module} --top {module}_mutant
read_verilog -formal -sv {wrapper}
hierarchy -top miter
setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
memory_nordff
memory_map
{probes(config)}{share(config)}clk2fflogic
opt_clean
setundef -zero -init
chformal -cover -live -fair -remove
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map {work / 'miter.aim'} {work / 'miter.aig'}
""")
    run = subprocess.run(["yosys", "-l", str(work / "model.log"), "-q", "-s", str(script)], cwd=ROOT,
                         capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit("ERROR: the miter does not build\n" + run.stdout[-2000:] + run.stderr[-2000:])
    return work / "miter.aig"


# PROOF
# Signal correspondence first merges the registers that the two copies share, then PDR looks
# for an inductive invariant or a counterexample.
def prove(config, aig, work, budget):
    steps = config.get("engine", "&get; &scorr; &put; pdr -T {budget}").format(budget=budget)
    command = f"read_aiger {aig}; fold; strash; print_stats; {steps}; print_status"
    (work / "abc.cmd").write_text(command + "\n")
    # A run that ends without a verdict line, or crashes, is an error and never passes.
    try:
        run = subprocess.run(["yosys-abc", "-c", command], cwd=work, capture_output=True, text=True,
                             timeout=2 * budget + 120)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        output = output.decode() if isinstance(output, bytes) else output
        output += "\nrun stopped at twice the budget: UNDECIDED\n"
    (work / "abc.log").write_text(output)
    verdict_line = "no verdict line"
    verdict = "error"
    for line in output.splitlines():
        text = line.strip()
        if text.startswith("Property proved") or "Networks are equivalent" in text:
            verdict_line, verdict = text, "equivalent"
        elif "was asserted in frame" in text or text.startswith("Networks are NOT EQUIVALENT"):
            verdict_line, verdict = text, "differs"
        elif verdict == "error" and ("UNDECIDED" in text or "Resource limit reached" in text):
            verdict_line, verdict = text, "undecided"
    return verdict, re.sub(r"\s+", " ", verdict_line)


# TRACE OF A DIFFERENCE
# A bounded run of the same model to the frame of the difference, which writes its waves.
def trace(config, files, copies, wrapper, work, depth):
    rtl = [str(ROOT / f) for f in files] + [str(copy) for copy in copies]
    module = config["module"]
    (work / "trace.sby").write_text(f"""[options]
mode bmc
multiclock on
depth {depth}

[engines]
smtbmc yices

[script]
{read_rtl(rtl)} --top {module} --top {module}_mutant
read_verilog -formal -sv {wrapper}
hierarchy -top miter
setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
memory_nordff
memory_map
{probes(config)}{share(config)}setundef -zero -init
""")
    subprocess.run(["sby", "-f", str(work / "trace.sby")], cwd=work, capture_output=True, text=True)
    found = list((work / "trace").glob("engine_0/trace*.vcd"))
    return found[0] if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int)
    parser.add_argument("--trace", action="store_true", help="write the waves of a difference")
    parser.add_argument("--trace-depth", type=int, help="only write the waves, to this depth")
    args = parser.parse_args()

    config_path = pathlib.Path(args.config)
    config = tomllib.loads(config_path.read_text())
    name = config_path.stem
    work = pathlib.Path(args.work).resolve() / name
    work.mkdir(parents=True, exist_ok=True)
    budget = args.budget or config.get("budget_s", 600)

    files = sources(config)
    copies, changed = mutate(config, work)
    wrapper = miter(config, ports(config, files, work), work)
    if args.trace_depth:
        print(f"{name}: waves of the difference: {trace(config, files, copies, wrapper, work, args.trace_depth)}")
        return 0
    start = time.time()
    aig = model(config, files, copies, wrapper, work)
    verdict, verdict_line = prove(config, aig, work, budget)
    seconds = time.time() - start

    for line in changed:
        print(f"{name}: {config['file']}:{line}")
    print(f"{name}: {verdict_line} ({seconds:.0f} s, budget {budget} s)")
    if verdict == "differs" and args.trace:
        frame = re.search(r"frame (\d+)", verdict_line)
        waves = trace(config, files, copies, wrapper, work, int(frame.group(1)) + 2 if frame else 60)
        print(f"{name}: waves of the difference: {waves}")

    expect = config["expect"]
    print(f"{name}: {verdict}, recorded as {expect}")
    if verdict != expect:
        print(f"FAIL {name}: {verdict}, recorded as {expect}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
