#!/usr/bin/env python3
import argparse
import re
import sys

# RULE TABLE
# Each rule names a class, a pattern for the instance's leaf name (after the last hierarchy
# divider) and a pattern for its master, both matched in full. Every instance must match
# exactly one rule, so the rules must never overlap.
KIT = r"_ASAP7_75t_(R|L|SL)"
COMBINATIONAL = r"(?!TIE|HB|ICG|SDF|DFF|FILLER|TAPCELL)[A-Z][A-Za-z0-9]*x\w+" + KIT
DRIVER = r"(BUF|INV|CKINVDC)x\w+" + KIT
SYNTHESIS_GATE = r"_\d+_"

RULES = [
    ("logic",        SYNTHESIS_GATE,                     COMBINATIONAL),
    ("flops",        r"\S*\$_\w+",                        r"(SDFH|DFFHQN)x\d+" + KIT),
    ("clock gates",  r"(\S+\.)?u_icg",                   r"ICGx\d+" + KIT),
    ("clock tree",   r"clkbuf_(?!macro_|step_)\w+",      DRIVER),
    ("clock tree",   r"clkbuf_macro_\d+",                DRIVER),   # SRAM clock buffers
    ("clock tree",   r"clkbuf_step_\w+",                 DRIVER),   # cfg_clk brought into step
    ("hold",         r"hold\d+",                         r"(HB\dxp67|BUFx\w+)" + KIT),
    # Repair after the clock tree can give a rebuffer a hold cell's master, since hold cells are
    # allowed from then on.
    ("delay cells",  r"input_delay\d+",                  r"(HB\dxp67|BUFx\w+)" + KIT),
    ("rebuffer",     r"rebuffer\d+",                     r"(BUF|INV|CKINVDC)x\w+|HB\dxp67" + KIT),
    ("load",         r"load_slew\d+|max_length\d+",      r"(BUF|INV|CKINVDC)x\w+|HB\dxp67" + KIT),
    ("other repair", r"remap\d+",                        COMBINATIONAL),
    ("port buffers", r"port_buffer\d*",                  r"BUFx\w+" + KIT),
    ("port buffers", r"scan_out_buffer_\d+",             r"BUFx\w+" + KIT),
    ("spares",       r"spare_[a-z]+\d*_(tie|topup\d+|[a-z0-9]+_\d+)", r"(?!FILLER|TAPCELL)\w+" + KIT),
    # Tie repair names each copy of a tie after the load it serves (u_macro_12, _34041__3930).
    ("ties",         r"(?!spare_)\S*_\d+_?",             r"TIE(HI|LO)x1" + KIT),
    ("macros",       r"(\S+\.)?u_macro",                 r"fakeram\w+|fakeregfile\w+"),
    ("macros",       r"u_part\d+",                       r"pbe_part"),
    ("fillers",      r"FILLER_\d+_\d+",                  r"FILLER(xp5)?" + KIT),
    ("taps",         r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+", r"TAPCELL" + KIT),
]
RULES = [(name, re.compile(leaf), re.compile(master)) for name, leaf, master in RULES]

CLASSES = ["logic", "flops", "clock gates", "clock tree", "hold", "delay cells", "rebuffer", "load", "other repair",
           "port buffers", "spares", "ties"]
APART = ["macros", "fillers", "taps"]
SCRIPT = "checks/own/cell_account.py"
SEQUENTIAL = re.compile(r"(SDFH|DFFHQN)x\d+" + KIT)


class AccountError(Exception):
    pass


# DEF COMPONENTS
def read_components(path):
    design = None
    declared = None
    statements = []
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["DESIGN"] and len(words) == 3:
                    design = words[1]
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise AccountError(f"line {number}: malformed COMPONENTS header")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if tokens:
                    raise AccountError(f"line {number}: statement before END COMPONENTS has no ';'")
                break
            for word in words:
                if word == ";":
                    statements.append((number, tokens))
                    tokens = []
                else:
                    tokens.append(word)
        else:
            if declared is None:
                raise AccountError("no COMPONENTS section")
            raise AccountError("COMPONENTS section has no END COMPONENTS")

    components = {}
    for number, words in statements:
        if len(words) < 3 or words[0] != "-":
            raise AccountError(f"line {number}: malformed component statement")
        name, master = words[1], words[2]
        if name in components:
            raise AccountError(f"line {number}: instance {name} appears twice")
        status = [word for word in words[3:] if word in ("PLACED", "FIXED", "COVER", "UNPLACED")]
        if status[:1] not in (["PLACED"], ["FIXED"], ["COVER"]):
            raise AccountError(f"line {number}: instance {name} is not placed")
        components[name] = master
    if len(components) != declared:
        raise AccountError(f"COMPONENTS declares {declared} instances, the section holds {len(components)}")
    return design, components


# LEF SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes


# The arbiter is kept as a module, so repair cells inside it carry its path (u_arbiter/rebuffer12).
def leaf_name(name):
    return re.split(r"(?<!\\)/", name)[-1]


def classify(components):
    counts = {}
    unmatched = []
    for name, master in components.items():
        leaf = leaf_name(name)
        matched = [rule for rule in RULES if rule[1].fullmatch(leaf) and rule[2].fullmatch(master)]
        if len(matched) != 1:
            unmatched.append((name, master, len(matched)))
            continue
        counts.setdefault(matched[0][0], []).append(master)
    if unmatched:
        lines = [f"  {name} {master}: {'no rule' if hits == 0 else f'{hits} rules'}"
                 for name, master, hits in unmatched[:20]]
        more = f"\n  and {len(unmatched) - 20} more" if len(unmatched) > 20 else ""
        raise AccountError(f"{len(unmatched)} instances match no rule or several:\n" + "\n".join(lines) + more)
    return counts


# TABLE
def table(rows, header):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.ljust(width) if column == 0 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border]


def account(def_path, lef_paths):
    design, components = read_components(def_path)
    counts = classify(components)
    sizes = read_sizes(lef_paths)
    missing = sorted({master for master in components.values() if master not in sizes})
    if missing:
        raise AccountError(f"no LEF size for {len(missing)} masters: {' '.join(missing[:10])}")

    placed = sum(len(counts.get(name, [])) for name in CLASSES)
    placed_area = sum(sizes[master] for name in CLASSES for master in counts.get(name, []))
    if placed == 0:
        raise AccountError("no placed cells outside macros, fillers and taps")

    rows = []
    for name in CLASSES:
        masters = counts.get(name, [])
        area = sum(sizes[master] for master in masters)
        rows.append((name, f"{len(masters):,}", f"{100.0 * len(masters) / placed:.1f}",
                     f"{area:,.1f}", f"{100.0 * area / placed_area:.1f}"))
    rows.append(("placed cells", f"{placed:,}", "100.0", f"{placed_area:,.1f}", "100.0"))
    for name in APART:
        masters = counts.get(name, [])
        area = sum(sizes[master] for master in masters)
        rows.append((name, f"{len(masters):,}", "", f"{area:,.1f}", ""))
    header = ("Class", "Cells", "% cells", "Area um2", "% area")

    flops = sum(1 for name in CLASSES for master in counts.get(name, []) if SEQUENTIAL.fullmatch(master))
    spare_flops = sum(1 for master in counts.get("spares", []) if SEQUENTIAL.fullmatch(master))
    title = f"Cells of {design or 'unnamed design'}"
    lines = [f".. Generated by {SCRIPT} from {def_path}; do not edit.", "", title, "=" * len(title), ""]
    lines += table(rows, header)
    lines += ["", f"All flops: {flops:,}, of which {spare_flops:,} are spares. "
              f"Shares are of the placed cells, which leave out macros, fillers and taps."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("out_path", metavar="OUT")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes, repeated")
    args = parser.parse_args()
    try:
        text = account(args.def_path, args.lef)
    except (AccountError, OSError) as error:
        print(f"cell_account: {args.def_path}: {error}", file=sys.stderr)
        return 1
    with open(args.out_path, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
