#!/usr/bin/env python3
# ==========================================================================
# pin_map.py  top-level pin map from the LEF abstract
# ==========================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Interfaces in the order of the document: table caption, the ports in a
# sentence, and their name patterns
INTERFACES = [
    ("Clocks and resets", "clock and reset ports", ["clk", "ctl_clk", "rst_n", "ctl_rst_n"]),
    ("Ingress pipelines 0 to 3", "ports of ingress pipelines 0 to 3", ["ing_req_*", "ing_rsp_*"]),
    ("Egress pipelines 4 to 7", "ports of egress pipelines 4 to 7", ["egr_req_*", "egr_rsp_*"]),
    ("Slot and version", "slot and version ports", ["idle_slot", "active_version"]),
    ("Control port", "ports of the AXI4-Lite control port", ["s_axi_*"]),
    ("Scan", "scan ports", ["scan_*"]),
]


class Fault(Exception):
    pass


# ==========================================================================
# LEF abstract
# ==========================================================================

def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is not None and words[0] == "END" and words[1:] == [pin["name"]]:
            pins[pin["name"]] = pin
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, *map(float, words[1:5])))
    if size is None:
        raise Fault(f"{path}: no SIZE")
    return size, pins


# Side of the die that a pin shape touches
def side_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    touching = []
    if x0 <= 0.001:
        touching.append("west")
    if x1 >= width - 0.001:
        touching.append("east")
    if y0 <= 0.001:
        touching.append("south")
    if y1 >= height - 0.001:
        touching.append("north")
    if len(touching) != 1:
        raise Fault(f"pin shape {shape} touches {touching or 'no edge'}")
    return touching[0]


# ==========================================================================
# Clocks of the ports, from the constraints
# ==========================================================================

def read_clocks(path):
    text = Path(path).read_text()
    budget_clock = {}
    collections = {}
    port_clocks = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", line)
        if match:
            budget_clock[match[1]] = match[2]
            continue
        match = re.match(r"set\s+(\w+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            collections[match[1]] = match[2].split()
            continue
        match = re.match(r"create_(?:generated_)?clock\s.*-name\s+(\w+)\s.*\[get_ports\s+(\w+)\]$", line)
        if match:
            port_clocks.append(([match[2]], match[1]))
            continue
        match = re.match(r"set_(?:input|output)_delay\s+\{\*\}\$(\w+)\s.*?(\[get_ports\s+\{?([^}\]]+)\}?\]|\$(\w+))$", line)
        if match:
            if match[1] not in budget_clock:
                raise Fault(f"{path}: no clock for ${match[1]} in: {line}")
            if match[3]:
                patterns = match[3].split()
            elif match[4] in collections:
                patterns = collections[match[4]]
            else:
                raise Fault(f"{path}: unknown collection ${match[4]} in: {line}")
            port_clocks.append((patterns, budget_clock[match[1]]))
            continue
        if re.match(r"set_(input|output)_delay", line):
            raise Fault(f"{path}: line not understood: {line}")
    return port_clocks


def clocks_of(port, port_clocks):
    found = []
    for patterns, clock in port_clocks:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns) and clock not in found:
            found.append(clock)
    return found


# ==========================================================================
# Ports
# ==========================================================================

def ports_of(pins, size, port_clocks):
    ports = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise Fault(f"pin {name} has no shape")
        base = re.sub(r"\[\d+\]$", "", name)
        port = ports.setdefault(base, {"name": base, "bits": 0, "directions": set(), "sides": set(),
                                       "layers": set(), "positions": []})
        port["bits"] += 1
        port["directions"].add(pin["direction"])
        for shape in pin["shapes"]:
            side = side_of(shape, size)
            port["sides"].add(side)
            port["layers"].add(shape[0])
            _, x0, y0, x1, y1 = shape
            port["positions"].append((x0 + x1) / 2 if side in ("south", "north") else (y0 + y1) / 2)
    for port in ports.values():
        if len(port["directions"]) != 1 or len(port["sides"]) != 1:
            raise Fault(f"port {port['name']}: directions {port['directions']}, sides {port['sides']}")
        port["direction"] = {"INPUT": "in", "OUTPUT": "out"}.get(next(iter(port["directions"])))
        if port["direction"] is None:
            raise Fault(f"port {port['name']}: direction {port['directions']}")
        port["side"] = next(iter(port["sides"]))
        port["clocks"] = clocks_of(port["name"], port_clocks)
        if not port["clocks"]:
            raise Fault(f"port {port['name']} has no clock in the constraints")
    return ports


# ==========================================================================
# Tables
# ==========================================================================

def table(caption, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    lines.append(rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def position(port):
    low = min(port["positions"])
    high = max(port["positions"])
    axis = "x" if port["side"] in ("south", "north") else "y"
    if high - low < 0.001:
        return f"{axis} {low:.3f}"
    return f"{axis} {low:.3f} to {high:.3f}"


# Along the west and east edges from north to south, along the south and
# north edges from west to east
def order(port):
    along = min(port["positions"])
    return -along if port["side"] in ("west", "east") else along


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    size, pins = read_lef(arguments.lef)
    port_clocks = read_clocks(arguments.sdc)
    ports = ports_of(pins, size, port_clocks)

    lines = [
        "..",
        "   " + "=" * 74,
        "   pin_map.rst  top-level pin map, generated",
        "   " + "=" * 74,
        "",
        "..",
        "   Written by scripts/pin_map.py (make pin-map) from the LEF abstract",
        f"   of bressay_ste ({arguments.lef}) and its clocks from",
        f"   {arguments.sdc}. It is not edited by hand.",
        "",
    ]

    placed = set()
    for caption, noun, patterns in INTERFACES:
        members = [port for name, port in ports.items()
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not members:
            raise Fault(f"interface {caption}: no port")
        members.sort(key=lambda port: (port["side"], order(port)))
        rows = []
        for port in members:
            placed.add(port["name"])
            rows.append([port["name"], port["direction"], port["bits"], ", ".join(port["clocks"]),
                         port["side"], position(port), ", ".join(sorted(port["layers"]))])
        sides = sorted({port["side"] for port in members})
        edges = f"{' and '.join(sides)} edge{'s' if len(sides) > 1 else ''}"
        lines.append(f"The {noun} are listed below. They lie on the {edges}.")
        lines.append("")
        lines += table(caption, ["Port", "Dir", "Width", "Clock", "Edge", "Position (um)", "Layer"], rows)
        lines.append("")

    unplaced = sorted(set(ports) - placed)
    if unplaced:
        raise Fault(f"ports in no interface: {', '.join(unplaced)}")

    Path(arguments.out).write_text("\n".join(lines))
    bits = sum(port["bits"] for port in ports.values())
    print(f"pin_map: {len(ports)} ports, {bits} pins on a {size[0]} x {size[1]} um die, written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError) as fault:
        print(f"pin_map: FAIL {fault}")
        sys.exit(1)
