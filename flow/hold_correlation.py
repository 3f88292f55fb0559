"""Compares clock arrivals, hold slack and parasitics between the flow's extraction and sign-off's."""
import collections
import re
import statistics
import sys

flow_table, signoff_table, flow_spef, signoff_spef = sys.argv[1:5]
timing_dir = sys.argv[5] if len(sys.argv) > 5 else None
NEAR_PS = 30.0


def read_table(path):
    clocks, holds, clock_nets = {}, {}, set()
    with open(path) as handle:
        for line in handle:
            kind, name, branch, first, second = line.rstrip("\n").split("\t")
            if kind == "clock":
                clocks[name] = (branch, float(first), float(second))
            elif kind == "hold":
                holds[name] = float(first)
            elif kind == "net":
                clock_nets.add(name)
            else:
                raise SystemExit(f"{path}: unknown line kind {kind}")
    if not clocks or not holds:
        raise SystemExit(f"{path}: no clock pins or no hold ends")
    return clocks, holds, clock_nets


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of every net."""
    names, nets, net = {}, {}, None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(cap) * 1e3, 0.0, 0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
                continue
            if section == "map":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    names[parts[0]] = parts[1]
                elif line.strip():
                    section = None
            elif section == "res" and net is not None:
                parts = line.split()
                if len(parts) == 4:
                    nets[net][1] += float(parts[3])
                    nets[net][2] += 1
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def branch_kind(branch, pin):
    if "u_macro" in pin:
        return "macro clock pins"
    if branch == "root":
        return "ungated registers"
    return "gated, " + branch.split()[0]


flow_clocks, flow_holds, clock_nets = read_table(flow_table)
signoff_clocks, signoff_holds, _ = read_table(signoff_table)
if set(flow_clocks) != set(signoff_clocks) or set(flow_holds) != set(signoff_holds):
    raise SystemExit("the two tables name different pins")

print("Clock arrival at the fast corner, sign-off less flow (ps)")
print(f"{'branch':32s} {'sinks':>6s} {'mean':>7s} {'min':>7s} {'max':>7s}")
kinds = collections.defaultdict(list)
branches = collections.defaultdict(list)
for pin, (branch, early, _late) in flow_clocks.items():
    delta = signoff_clocks[pin][1] - early
    kinds[branch_kind(branch, pin)].append(delta)
    branches[branch].append(delta)
for kind in sorted(kinds):
    values = kinds[kind]
    print(f"{kind:32s} {len(values):6d} {statistics.mean(values):7.1f} {min(values):7.1f} {max(values):7.1f}")
spread = [statistics.mean(values) for values in branches.values()]
print(f"branch means spread from {min(spread):.1f} to {max(spread):.1f} ps over {len(branches)} branches")
for branch, values in sorted(branches.items(), key=lambda item: -statistics.mean(item[1]))[:5]:
    print(f"  latest: {branch:40s} {len(values):5d} sinks, mean {statistics.mean(values):6.1f}")

print()
print("Hold slack at the fast corner (ps)")
deltas = {pin: signoff_holds[pin] - slack for pin, slack in flow_holds.items()}
near = [pin for pin, slack in flow_holds.items() if slack < NEAR_PS]
worst_flow = min(flow_holds, key=flow_holds.get)
worst_signoff = min(signoff_holds, key=signoff_holds.get)
print(f"worst end, flow:     {flow_holds[worst_flow]:7.1f} at {worst_flow}")
print(f"worst end, sign-off: {signoff_holds[worst_signoff]:7.1f} at {worst_signoff}")
print(f"ends within {NEAR_PS:.0f} ps in the flow: {len(near)}")
if near:
    near_deltas = sorted(deltas[pin] for pin in near)
    worst = min(near, key=deltas.get)
    print(f"  sign-off less flow: mean {statistics.mean(near_deltas):.1f}, lowest {near_deltas[0]:.1f} at {worst}, "
          f"1st percentile {near_deltas[len(near_deltas) // 100]:.1f}")
    print(f"margin that covers every such end: {max(0.0, -near_deltas[0]):.1f} ps")

print()
print("Parasitics, sign-off over flow")
flow_nets = read_spef(flow_spef)
signoff_nets = read_spef(signoff_spef)
classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for net, (cap, res, _) in flow_nets.items():
    if net not in signoff_nets:
        continue
    if net in clock_nets:
        kind = "clock nets"
    elif cap < 1.0:
        kind = "signal nets under 1 fF"
    elif cap < 5.0:
        kind = "signal nets 1 to 5 fF"
    else:
        kind = "signal nets over 5 fF"
    entry = classes[kind]
    entry[0] += 1
    entry[1] += cap
    entry[2] += signoff_nets[net][0]
    entry[3] += res
    entry[4] += signoff_nets[net][1]
print(f"{'class':28s} {'nets':>7s} {'cap flow':>10s} {'cap ratio':>10s} {'res flow':>11s} {'res ratio':>10s}")
for kind in sorted(classes):
    count, cap, signoff_cap, res, signoff_res = classes[kind]
    print(f"{kind:28s} {count:7d} {cap:10.0f} {signoff_cap / cap:10.3f} {res:11.0f} "
          f"{(signoff_res / res if res else float('nan')):10.3f}")

# SIGN-OFF'S OWN HOLD SLACK
# Sign-off's timer picks its own reference register for the port budgets at each corner, so the
# ends fed from ports are compared apart from those fed from registers.
if timing_dir:
    print()
    print("Hold slack of sign-off's own timing against the flow's, ends within %.0f ps in the flow (ps)" % NEAR_PS)
    print(f"{'corner':8s} {'start':10s} {'ends':>6s} {'mean':>7s} {'lowest':>7s}  at")
    plain = {pin.replace("\\", ""): slack for pin, slack in flow_holds.items()}
    for corner in ("FF", "SS"):
        rows = collections.defaultdict(list)
        found = 0
        with open(f"{timing_dir}/{corner}/sta.tsv") as handle:
            for line in handle:
                parts = line.rstrip("\n").split("\t")
                if parts[:3] != ["slack", "min", "hold"]:
                    continue
                found += 1
                end, start = parts[5], parts[6]
                if end not in plain or plain[end] >= NEAR_PS:
                    continue
                kind = "register" if "/" in start or start.startswith("u_") else "port"
                rows[kind].append((float(parts[4]) * 1e3 - plain[end], end, start))
        if not found:
            raise SystemExit(f"{timing_dir}/{corner}/sta.tsv: no hold slack")
        for kind in ("port", "register"):
            if rows[kind]:
                worst = min(rows[kind])
                mean = statistics.mean(delta for delta, _, _ in rows[kind])
                print(f"{corner:8s} {kind:10s} {len(rows[kind]):6d} {mean:7.1f} {worst[0]:7.1f}  {worst[1]} from {worst[2]}")
