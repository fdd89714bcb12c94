#!/usr/bin/env python3
"""Write the top module of each netlist as an empty black box, with its ports alone."""
import re
import sys

for path in sys.argv[1:]:
    text = open(path).read()
    header = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        sys.exit("%s: no module" % path)
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit("%s: module %s has no end" % (path, header.group(1)))
    body = text[header.end():end]
    ports = [name.strip() for name in header.group(2).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", body, re.M)
    declared = set()
    for declaration in declarations:
        declared.update(name.strip() for name in re.sub(r"^\w+\s*(\[[^\]]*\])?", "", declaration)[:-1].split(","))
    missing = [port for port in ports if port not in declared]
    if missing:
        sys.exit("%s: ports without a direction: %s" % (path, " ".join(missing)))
    print("(* blackbox *)")
    print("module %s(%s);" % (header.group(1), ", ".join(ports)))
    for declaration in declarations:
        print("  " + " ".join(declaration.split()))
    print("endmodule")
