#!/usr/bin/env python3
"""Cut one output pin of an instance in a flat netlist and drive its net from a tie cell."""
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: tie_output.py INSTANCE PIN TIE_CELL TIE_PIN < netlist > copy")
target, pin, tie_cell, tie_pin = sys.argv[1:]
header = re.compile(r"^\s*\S+\s+(\S+)\s*\(")
connection = re.compile(r"\.%s\(([^)]*)\)" % re.escape(pin))

lines = sys.stdin.readlines()
start = next((number for number, line in enumerate(lines)
              if (match := header.match(line)) and match.group(1).lstrip("\\") == target), None)
if start is None:
    sys.exit("no instance %s" % target)
end = next(number for number in range(start, len(lines)) if lines[number].rstrip().endswith(");"))

net = None
for number in range(start, end + 1):
    found = connection.search(lines[number])
    if found:
        net = found.group(1).strip()
        lines[number] = lines[number][:found.start()] + ".%s()" % pin + lines[number][found.end():]
if not net:
    sys.exit("%s has no connected pin %s" % (target, pin))

tie_name = re.sub(r"\W", "_", target) + "_tie"
lines.insert(end + 1, " %s %s (.%s(%s));\n" % (tie_cell, tie_name, tie_pin, net))
sys.stdout.writelines(lines)
sys.stderr.write("%s/%s cut from %s, which %s now drives\n" % (target, pin, net, tie_cell))
