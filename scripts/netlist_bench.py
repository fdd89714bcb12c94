#!/usr/bin/env python3
"""Write the file list that runs the bench on the lane's netlist, under the top's RTL or the top's netlist."""
import argparse
import os
import re
import sys

from scan_shift import cell_models, read_ports, simulation_netlist
from top_scan_shift import digest, lane_instances

LANES = 8


def modules(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    top = parser.add_mutually_exclusive_group(required=True)
    top.add_argument("--top-netlist")
    top.add_argument("--top-rtl", nargs="+", help="the top's RTL files, without the lane's")
    parser.add_argument("--bench", nargs="+", required=True, help="the bench's files")
    parser.add_argument("--models", required=True, help="folder of the cell models")
    parser.add_argument("--macros", required=True, help="folder of the macro models")
    parser.add_argument("--timescale", default="1ns/1ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlists = [arguments.lane_netlist] + ([arguments.top_netlist] if arguments.top_netlist else [])
    for path in netlists + (arguments.top_rtl or []) + arguments.bench:
        if not os.path.isfile(path):
            sys.exit("FAIL: missing %s" % path)
    sources = ["netlist %s sha256 %s" % (path, digest(path)) for path in netlists]
    with open(arguments.lane_netlist) as handle:
        lane = simulation_netlist(handle.read())
    read_ports(lane, "zomba_lane")
    os.makedirs(arguments.out, exist_ok=True)
    local = [os.path.join(arguments.out, "zomba_lane.v")]
    with open(local[0], "w") as handle:
        handle.write(lane)

    # TOP
    if arguments.top_netlist:
        with open(arguments.top_netlist) as handle:
            top = simulation_netlist(handle.read())
        read_ports(top, "zomba_fe")
        lanes = lane_instances(top)
        if sorted(lanes) != list(range(LANES)):
            sys.exit("the top netlist holds lanes %s, not 0 to %d" % (sorted(lanes), LANES - 1))
        local.append(os.path.join(arguments.out, "zomba_fe.v"))
        with open(local[1], "w") as handle:
            handle.write(top)
        design = []
    else:
        design = [os.path.abspath(path) for path in arguments.top_rtl]
        for path in design:
            if "zomba_lane" in modules(path):
                sys.exit("%s defines zomba_lane, which the netlist replaces" % path)
        sources.append("top RTL, %d files" % len(design))

    # MACROS
    # The kit's models stand for every cell of its own, the clock gate and tie cells of the RTL
    # included, and the bench's models for the memories.
    models = cell_models(arguments.models)
    kit = set()
    for path in models:
        kit |= modules(path)
    macros = []
    for name in sorted(os.listdir(arguments.macros)):
        path = os.path.join(arguments.macros, name)
        if name.endswith(".v") and not modules(path) & kit:
            macros.append(os.path.abspath(path))
    if not macros:
        sys.exit("no memory models in %s" % arguments.macros)

    bench = [os.path.abspath(path) for path in arguments.bench]
    with open(os.path.join(arguments.out, "sources.txt"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("--timescale %s\n" % arguments.timescale)
        for path in models + macros + [os.path.abspath(path) for path in local] + design + bench:
            handle.write(path + "\n")
    print("\n".join(sources))


if __name__ == "__main__":
    main()
