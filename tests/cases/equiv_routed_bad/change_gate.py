#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
register = re.compile(r"u_blend\.u_pipe\.destination_biased\[(\d+)\]")
opposite = {"XOR2": "XNOR2", "XNOR2": "XOR2"}

# DRIVERS AND REGISTERS
drivers = {}
registers = []
for match in instance.finditer(text):
    cell, name, body = match.groups()
    pins = dict(connection.findall(body))
    if "Y" in pins:
        drivers[pins["Y"]] = match
    bit = register.search(name)
    if bit and "D" in pins:
        registers.append((int(bit.group(1)), name, pins["D"]))

# CHANGE THE FIRST XOR THAT LOADS A REGISTER
for bit, name, net in sorted(registers):
    driver = drivers.get(net)
    if not driver:
        continue
    cell = driver.group(1)
    kind = cell.split("x")[0]
    if kind not in opposite:
        continue
    changed = opposite[kind] + cell[len(kind):]
    start = driver.start(1)
    text = text[:start] + changed + text[start + len(cell):]
    open(target, "w").write(text)
    print(f"{driver.group(2)}: {cell} changed to {changed}, which drives the D pin of {name.strip()}")
    sys.exit(0)

sys.exit(f"no XOR or XNOR gate drives a destination_biased register in {source}")
