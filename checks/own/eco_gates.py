#!/usr/bin/env python3
"""Count the spare cells that a metal-only change uses, against its routed base."""
import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Verilog escapes a whole name and DEF each bracket, so names are compared without escapes.
def plain_name(name):
    return name.strip().replace("\\", "")


# NETLIST
# Instances of a flat netlist with the net on each pin. A pin left open has no entry.
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path, top):
    text = read_text(path)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"module {top} not found in {path}")
    body = match.group(1)
    instances = {}
    assigns = set()
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "assign":
            assigns.add(" ".join(statement.split()))
            continue
        if word in KEYWORDS:
            continue
        found = INSTANCE.match(statement + ";")
        if not found:
            raise ValueError(f"unparsed statement in {path}: {statement[:120]}")
        master, name, pins_text = found.groups()
        pins = {}
        for pin, net in PIN.findall(pins_text.strip()):
            net = " ".join(net.split())
            if net:
                pins[pin] = net
        instances[plain_name(name)] = (master, pins)
    if not instances:
        raise ValueError(f"no instance in {path}")
    return instances, assigns


# PLACEMENT
def read_components(path):
    text = read_text(path)
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"no COMPONENTS in {path}")
    components = {}
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3:
            raise ValueError(f"unparsed component in {path}: {statement[:120]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[plain_name(fields[1])] = (fields[2], place.groups() if place else None)
    if len(components) != int(match.group(1)):
        raise ValueError(f"{path} declares {match.group(1)} components and holds {len(components)}")
    return components


# CELL PINS
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def lef_pins(path):
    """The PIN blocks of an abstract, as text."""
    blocks = {}
    name = None
    lines = []
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            lines = []
        elif name and words == ["END", name]:
            blocks[name] = "\n".join(lines)
            name = None
        elif name:
            lines.append(" ".join(words))
    if not blocks:
        raise ValueError(f"no PIN in {path}")
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--base-lef")
    parser.add_argument("--lef")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--max-gates", type=int, default=30)
    args = parser.parse_args()
    key = args.key

    try:
        base, base_assigns = read_netlist(args.base_netlist, args.top)
        new, new_assigns = read_netlist(args.netlist, args.top)
        base_places = read_components(args.base_def)
        new_places = read_components(args.def_file)
        directions = read_directions(args.cell_lef)
        pins = (lef_pins(args.base_lef), lef_pins(args.lef)) if args.base_lef or args.lef else None
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL {key}: {error}")
        return 1

    faults = []

    # CELLS
    added = sorted(set(new_places) - set(base_places))
    removed = sorted(set(base_places) - set(new_places))
    resized = sorted(name for name in set(base_places) & set(new_places)
                     if base_places[name][0] != new_places[name][0])
    moved = sorted(name for name in set(base_places) & set(new_places)
                   if base_places[name][1] != new_places[name][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"cells {label}: {len(names)} {' '.join(names[:10])}")
        if names:
            faults.append(f"{len(names)} cells {label} (first {names[0]})")
    for name in sorted(set(new) - set(new_places)):
        faults.append(f"netlist instance {name} is not in the layout")

    # CONNECTIONS
    used = []
    released = []
    for name in sorted(set(base) | set(new)):
        if name not in base or name not in new:
            faults.append(f"instance {name} is in only one netlist")
            continue
        master, base_pins = base[name]
        new_pins = new[name][1]
        if base_pins == new_pins:
            continue
        if name.startswith(args.spare_prefix):
            used.append((name, master))
            continue
        changed = sorted(pin for pin in set(base_pins) | set(new_pins) if base_pins.get(pin) != new_pins.get(pin))
        opened = [pin for pin in changed if pin not in new_pins and directions.get((master, pin)) == "OUTPUT"]
        if opened == changed:
            released.append(f"{name}/{','.join(opened)}")
        else:
            details = ", ".join(f"{pin} {base_pins.get(pin, 'open')} -> {new_pins.get(pin, 'open')}" for pin in changed)
            faults.append(f"{name} is no spare and was reconnected: {details}")
    if base_assigns != new_assigns:
        faults.append(f"{len(base_assigns ^ new_assigns)} assignments differ")

    kinds = {}
    for name, master in used:
        kind = master.split("_")[0]
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"spares used: {len(used)} ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")
    for name, master in used:
        print(f"  {name} {master}")
    print(f"base drivers released: {len(released)} {' '.join(released)}")
    if len(used) > args.max_gates:
        faults.append(f"{len(used)} spares used, more than {args.max_gates}")
    if not used:
        faults.append("no spare is used")

    # ABSTRACT PINS
    if pins:
        base_pins, new_pins = pins
        differing = sorted(name for name in set(base_pins) | set(new_pins) if base_pins.get(name) != new_pins.get(name))
        print(f"abstract pins: {len(new_pins)}, {len(differing)} differ from the base")
        if differing:
            faults.append(f"{len(differing)} abstract pins differ from the base (first {differing[0]})")

    print(f"FIGURE {key}_spares {len(used)}")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL {key}: {faults[0]}" + (f" and {len(faults) - 1} more" if len(faults) > 1 else ""))
        return 1
    print(f"PASS {key}: {len(used)} spares of at most {args.max_gates}, {len(released)} base drivers released, "
          f"no cell added, removed, moved or resized")
    return 0


if __name__ == "__main__":
    sys.exit(main())
