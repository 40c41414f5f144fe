#!/usr/bin/env python3
# ==========================================================================
# scan_sim_trace.py  scan chain trace and shift testbench setup
# ==========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+|\S")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SCAN_FLOP = re.compile(r"^SDF[A-Z]*x\d+_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|SDFL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


# ==========================================================================
# Netlist reading
# ==========================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bit_name(name, index=None):
    if name.startswith("\\"):
        name = name[1:]
    return name if index is None else f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bits of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, i) for i in range(msb, lsb + step, step)]
        return [bit_name(name)]


def parse_expression(tokens, position, module):
    """Bits of one connection expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d*'", token):
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", token)
        width = int(match.group(1) or 32)
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["const:x"] * width, position + 1
        value = int(digits, base)
        return [f"const:{(value >> i) & 1}" for i in range(width - 1, -1, -1)], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [bit_name(name, i) for i in range(high, low + step, step)], position + 5
        return [bit_name(name, high)], position + 3
    return module.bits(name), position


def read_netlist(path):
    text = strip_comments(Path(path).read_text())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(bit_name(tokens[position + 1]))
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(bit_name(tokens[position]))
                position += 1
        position += 2
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                declared = None
                if tokens[position] == "[":
                    declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = bit_name(tokens[position])
                        if declared:
                            module.ranges[name] = declared
                        if keyword != "wire":
                            module.directions[name] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = parse_expression(tokens, position + 1, module)
                right, position = parse_expression(tokens, position + 1, module)
                module.assigns.extend(zip(left, right))
                position += 1
            else:
                cell = bit_name(keyword)
                name = bit_name(tokens[position + 1])
                position += 2
                connections = {}
                if tokens[position] == "(":
                    position += 1
                    while tokens[position] != ")":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        pin = bit_name(tokens[position + 1])
                        bits, position = parse_expression(tokens, position + 3, module)
                        connections[pin] = bits
                        position += 1
                    position += 1
                module.instances[name] = (cell, connections)
                position += 1
        modules[module.name] = module
        position += 1
    return modules


# ==========================================================================
# Connectivity
# ==========================================================================

class Connectivity:
    """Drivers and loads of every bit in one flat module."""

    def __init__(self, module, blocks):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.find(left)] = self.find(right)
        self.loads = {}
        self.outputs = {}
        for name, (cell, connections) in module.instances.items():
            for pin, bits in connections.items():
                pin_bits = self.pin_bits(cell, pin, len(bits), blocks)
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit.startswith("const:"):
                        continue
                    net = self.find(bit)
                    if self.is_output(cell, pin, blocks):
                        self.outputs[(name, pin_bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.port_nets = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_nets.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    @staticmethod
    def pin_bits(cell, pin, width, blocks):
        if cell in blocks:
            return blocks[cell]["module"].bits(pin)
        return [pin] if width == 1 else [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]

    @staticmethod
    def is_output(cell, pin, blocks):
        if cell in blocks:
            return blocks[cell]["module"].directions.get(pin) == "output"
        return pin in OUTPUT_PINS


def trace_chain(index, connectivity, blocks):
    """Follow chain index from scan_in to scan_out; return the chain or an error."""
    module = connectivity.module
    start = connectivity.find(bit_name("scan_in", index))
    net, parity = start, 0
    elements = []
    length = 0
    visited = set()
    while True:
        targets = []
        frontier = [(net, parity)]
        seen = set()
        while frontier:
            current, current_parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for port_bit in connectivity.port_nets.get(current, []):
                if port_bit.startswith("scan_out["):
                    targets.append(("port", port_bit, current_parity))
            for inst, pin in connectivity.loads.get(current, []):
                cell = module.instances[inst][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    targets.append(("flop", inst, current_parity))
                elif cell in blocks and pin.startswith("scan_in["):
                    targets.append(("block", (inst, pin), current_parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = connectivity.outputs.get((inst, "Y"))
                    if output is not None:
                        frontier.append((output, current_parity ^ bool(INVERTER.match(cell))))
        last = elements[-1]["name"] if elements else f"scan_in[{index}]"
        if not targets:
            return elements, f"chain {index} is cut after {last} ({length} flops traced)"
        if len(targets) > 1:
            names = ", ".join(str(target[1]) for target in targets[:4])
            return elements, f"chain {index} forks after {last} into {names}"
        kind, target, parity = targets[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                return elements, f"chain {index} ends at {target} instead of scan_out[{index}]"
            return {"index": index, "length": length, "parity": int(parity), "elements": elements}, None
        if target in visited:
            return elements, f"chain {index} loops at {target}"
        visited.add(target)
        if kind == "flop":
            elements.append({"name": target, "kind": "flop"})
            length += 1
            parity ^= 1
            net = connectivity.outputs.get((target, "QN"))
        else:
            inst, pin = target
            block_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            cell = module.instances[inst][0]
            inner = blocks[cell]["chains"].get(block_chain)
            if inner is None:
                return elements, f"chain {index} enters {inst}/{pin}, which has no traced chain"
            elements.append({"name": f"{inst}/{pin}", "kind": "block", "length": inner["length"]})
            length += inner["length"]
            parity ^= inner["parity"]
            net = connectivity.outputs.get((inst, f"scan_out[{block_chain}]"))
        if net is None:
            return elements, f"chain {index} has no net after {elements[-1]['name']}"


# ==========================================================================
# Testbench includes
# ==========================================================================

CLOCKS = ("clk", "ctl_clk")
RESETS = ("rst_n", "ctl_rst_n")


def write_includes(out, module, chains):
    count = len(chains)
    lengths = ", ".join(f"32'd{chains[i]['length']}" for i in reversed(range(count)))
    parities = "".join(str(chains[i]["parity"]) for i in reversed(range(count)))
    longest = max(chain["length"] for chain in chains.values())
    (out / "scan_chains.vh").write_text(
        f"localparam integer CHAINS = {count};\n"
        f"localparam integer LONGEST = {longest};\n"
        f"localparam [32*CHAINS-1:0] LENGTHS = {{{lengths}}};\n"
        f"localparam [CHAINS-1:0] PARITIES = {count}'b{parities};\n")

    # Every other input is held at 0, which functional mode also requires.
    lines = [f"{module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in CLOCKS:
            connections.append(f"  .{port}(clk)")
        elif port in RESETS:
            connections.append(f"  .{port}(1'b1)")
        elif port == "scan_en":
            connections.append(f"  .{port}(scan_en)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"  .{port}({port})")
        elif direction == "input":
            connections.append(f"  .{port}('0)")
        else:
            connections.append(f"  .{port}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    (out / "scan_dut.vh").write_text("\n".join(lines) + "\n")


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST=TRACE of a hardened block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    blocks = {}
    for item in args.block:
        name, netlist, trace = item.split("=")
        block_module = read_netlist(netlist)[name]
        chains = {chain["index"]: chain for chain in json.loads(Path(trace).read_text())["chains"]}
        blocks[name] = {"module": block_module, "chains": chains}

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        print(f"scan trace: module {args.top} is not in {args.netlist}")
        return 1
    module = modules[args.top]
    connectivity = Connectivity(module, blocks)
    count = len(module.bits("scan_in"))

    chains = {}
    errors = []
    traced = []
    for index in range(count):
        chain, error = trace_chain(index, connectivity, blocks)
        if error:
            errors.append(error)
            traced.extend(chain)
        else:
            chains[index] = chain
            traced.extend(chain["elements"])

    # Full scan: every flop of this level sits on a chain
    on_chain = {element["name"] for element in traced}
    off_chain = sorted(name for name, (cell, _) in module.instances.items()
                       if SEQUENTIAL.match(cell) and name not in on_chain)
    if off_chain:
        errors.append(f"{len(off_chain)} flops are on no chain, first {off_chain[0]}")

    for index in sorted(chains):
        chain = chains[index]
        blocks_on = [element["name"] for element in chain["elements"] if element["kind"] == "block"]
        through = f" through {', '.join(blocks_on)}" if blocks_on else ""
        print(f"trace chain {index}: {chain['length']} flops, parity {chain['parity']}{through}")
    for error in errors:
        print(f"trace error: {error}")

    (out / "chains.json").write_text(json.dumps(
        {"netlist": str(args.netlist), "top": args.top, "errors": errors,
         "chains": [chains[index] for index in sorted(chains)]}, indent=1))
    if errors:
        return 1
    write_includes(out, module, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
