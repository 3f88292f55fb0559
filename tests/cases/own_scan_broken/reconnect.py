#!/usr/bin/env python3
# Copies a stitched netlist with the SI pin of the 100th flop of chain 3 taken from the 98th
# flop, so that the chain skips one flop.
import re
import sys

netlist, chain_list, output = sys.argv[1:4]

flops = []
chain = None
with open(chain_list) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "chain":
            chain = int(fields[1])
        elif chain == 3:
            flops.append(fields[0])

def statement_of(name, text):
    escaped = "\\" + name.replace("\\", "") if not re.fullmatch(r"\w+", name) else name
    start = text.index(" " + escaped + " ")
    return start, text.index(";", start)

with open(netlist) as handle:
    text = handle.read()
start, end = statement_of(flops[97], text)
source = re.search(r"\.QN\(([^()]*)\)", text[start:end]).group(1)
start, end = statement_of(flops[99], text)
patched = re.sub(r"\.SI\([^()]*\)", f".SI({source})", text[start:end])
with open(output, "w") as handle:
    handle.write(text[:start] + patched + text[end:])
print(f"{flops[99]} now takes SI from {source}")
