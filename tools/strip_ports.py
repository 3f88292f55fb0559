#!/usr/bin/env python3
"""Copy a flat netlist with the named outputs turned into plain wires."""
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"module {top} not found in {source}")
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) != len(names) - len(ports):
    sys.exit(f"ports {ports} not all found in {top}")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in ports:
    text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration for {port}")

open(target, "w").write(text)
