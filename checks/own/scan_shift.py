#!/usr/bin/env python3
import argparse
import os
import re
import sys

WINDOW = 64

# Kit cells that pass a chain on, and the pins that they pass it through.
REPEATERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTERS = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOPS = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MACRO_OUTPUTS = {"rd_out", "rdata_out"}


# NETLIST
def strip_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [strip_name(part) for part in text[1:-1].split(",")]
    return [strip_name(text)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        ports = {}
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                width = 1
                if declaration.group(2):
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                for port in declaration.group(5).split(","):
                    ports[strip_name(port)] = (declaration.group(1), width)
                continue
            if statement.startswith(("wire", "assign", "reg")) or "(" not in statement:
                if statement.startswith("assign"):
                    raise SystemExit(f"{path}: assign statements are not traced: {statement[:80]}")
                continue
            head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", head.group(3)):
                pins[pin.group(1)] = split_nets(pin.group(2))
            instances.append((head.group(1), strip_name(head.group(2)), pins))
        modules[name] = {"ports": ports, "instances": instances}
    return modules


def read_chain_list(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[3])
    return lengths


# TRACE
# A chain is followed back from its scan_out bit to a scan_in bit through scan flops, repeaters,
# inverters and hardened blocks, counting flops and inversions.
def trace(module, modules, block_chains):
    drivers = {}
    for master, name, pins in module["instances"]:
        for pin, nets in pins.items():
            output = pin in CELL_OUTPUTS or pin in MACRO_OUTPUTS
            if master in modules:
                output = modules[master]["ports"].get(pin, ("input", 0))[0] == "output"
            if not output:
                continue
            for position, net in enumerate(nets):
                bit = len(nets) - 1 - position
                drivers[net] = (master, name, pins, pin, bit)

    chains = {}
    visited = set()
    width = module["ports"]["scan_out"][1]
    for chain in range(width):
        net = f"scan_out[{chain}]"
        flops = 0
        inverters = 0
        fault = None
        steps = 0
        while fault is None:
            start = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if start:
                if int(start.group(1)) != chain:
                    fault = f"starts at scan_in[{start.group(1)}]"
                break
            if net not in drivers:
                fault = f"net {net} has no driver"
                break
            master, name, pins, pin, bit = drivers[net]
            if SCAN_FLOPS.match(master) and pin == "QN":
                visited.add(name)
                flops += 1
                inverters += 1
                net = pins["SI"][0]
            elif REPEATERS.match(master):
                net = pins["A"][0]
            elif INVERTERS.match(master):
                inverters += 1
                net = pins["A"][0]
            elif master in block_chains and pin == "scan_out":
                inner_flops, inner_inverters, inner_fault = block_chains[master][bit]
                if inner_fault:
                    fault = f"{name} chain {bit}: {inner_fault}"
                    break
                flops += inner_flops
                inverters += inner_inverters
                scan_in = pins["scan_in"]
                net = scan_in[len(scan_in) - 1 - bit]
            else:
                fault = f"passes through {master} {name} pin {pin}"
            steps += 1
            if steps > 100000:
                fault = "does not end"
        chains[chain] = (flops, inverters, fault)
    unchained = [name for master, name, pins in module["instances"]
                 if SCAN_FLOPS.match(master) and name not in visited]
    return chains, unchained


# TESTBENCH
def write_testbench(path, key, top, module, expected, inverted, sources):
    chains = len(expected)
    cycles = max(expected) + WINDOW
    clocks = {"core_clk", "cfg_clk"}
    held_high = {"core_rst_n", "cfg_rst_n", "part_rst_n", "scan_en"}
    connections = []
    for port, (direction, width) in module["ports"].items():
        if port in clocks:
            connections.append(f".{port}(clk)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            value = "1'b1" if port in held_high else f"{width}'d0"
            connections.append(f".{port}({value})")
        else:
            connections.append(f".{port}()")
    lengths = ", ".join(str(value) for value in expected)
    inversions = ", ".join(str(int(value)) for value in inverted)
    ports = ",\n    ".join(connections)
    with open(path, "w") as handle:
        handle.write(f"""// Shifts a random pattern through every scan chain of {top} and compares it at the outputs.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int WINDOW = {WINDOW};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inversions}}};

  // Shift mode drives both clocks from one source, with scan_en high and the resets released.
  logic clk = 0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] history [CYCLES];
  int matched [CHAINS];
  int checked [CHAINS];
  int failing = 0;

  {top} dut (
    {ports}
  );

  // A bit driven before edge k leaves chain c after edge k + LENGTH[c] - 1, so it is compared
  // LENGTH[c] cycles after it was driven.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c] && cycle < LENGTH[c] + WINDOW) begin
          checked[c]++;
          if (scan_out[c] === (history[cycle - LENGTH[c]][c] ^ INVERT[c])) begin
            matched[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = $urandom_range(0, 1);
      end
      history[cycle] = scan_in;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (matched[c] != WINDOW || checked[c] != WINDOW) begin
        failing++;
      end
      $display("%s chain %0d: %0d of %0d bits out after %0d edges%s",
               (matched[c] == WINDOW && checked[c] == WINDOW) ? "PASS" : "FAIL", c, matched[c], WINDOW,
               LENGTH[c], INVERT[c] ? ", inverted" : "");
    end
    $display("FIGURE scan_chains_failing_{key} %0d", failing);
    if (failing == 0) begin
      $display("PASS scan_shift_{key}: %0d chains shift ({sources})", CHAINS);
    end else begin
      $display("FAIL scan_shift_{key}: %0d of %0d chains do not shift ({sources})", failing, CHAINS);
      $error("scan chains broken");
    end
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top module")
    parser.add_argument("--key", default=None, help="the name in the verdict, by default the top")
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--chains", required=True, help="the flow's chain list of the level")
    parser.add_argument("--block", default=None, help="NAME:NETLIST:CHAINS of a hardened block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    key = args.key or args.top

    modules = {}
    block_chains = {}
    block_lengths = {}
    problems = []
    if args.block:
        name, netlist, chain_list = args.block.split(":")
        modules.update(read_netlist(netlist))
        if name not in modules:
            raise SystemExit(f"{netlist} has no module {name}")
        block_chains[name] = trace(modules[name], modules, {})[0]
        block_lengths = read_chain_list(chain_list)
    modules.update({key: value for key, value in read_netlist(args.netlist).items() if key == args.top})
    if args.top not in modules:
        raise SystemExit(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    lengths = read_chain_list(args.chains)
    chains, unchained = trace(top, modules, block_chains)
    print(f"{sum(1 for master, name, pins in top['instances'] if SCAN_FLOPS.match(master))} scan flops in "
          f"{args.top}, {len(unchained)} in no chain")
    if unchained:
        problems.append(f"{len(unchained)} scan flops of {args.top} in no chain: {' '.join(unchained[:4])}")

    # The flow's list gives each chain's length. A chain of the top that enters a block takes
    # the block's chain of the same index within the block.
    expected = []
    inverted = []
    for chain in sorted(chains):
        flops, inverters, fault = chains[chain]
        if chain in lengths:
            length = lengths[chain]
        elif block_lengths:
            length = block_lengths.get(chain % len(block_lengths))
        else:
            length = None
        if length is None:
            problems.append(f"chain {chain}: not in the flow's chain list")
            length = max(flops, 1)
        if fault:
            problems.append(f"chain {chain}: {fault}")
        elif flops != length:
            problems.append(f"chain {chain}: {flops} flops in the netlist, {length} in the flow's list")
        # Each scan flop inverts, and so does each inverter between them.
        expected.append(length)
        inverted.append((inverters - flops + length) % 2 == 1)
        print(f"chain {chain}: {length} flops, {inverters - flops} inverters")

    sources = " and ".join(os.path.basename(path) for path in [args.netlist] + ([netlist] if args.block else []))
    write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), key, args.top, top, expected, inverted, sources)
    for problem in problems:
        print(f"FAIL scan_shift_{key}: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
