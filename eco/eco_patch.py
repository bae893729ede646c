#!/usr/bin/env python3
"""Write the netlist edits of the ECO as Tcl lists for the layout scripts.

The registers' edits are the next-state cones of the changed registers, copied
from the resynthesized netlist of the patched RTL. The lanes' edit is the small
netlist of the floor selection, once for each lane.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*?);", re.M)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in expression[1:-1].split(","):
            result.extend(bits(part))
        return result
    return [plain(expression)]


class Netlist:
    def __init__(self, path, outputs):
        self.outputs = outputs
        text = Path(path).read_text()
        body = text[text.index(");", text.index("module")) + 2:]
        self.ports = {}
        self.widths = {}
        for kind, _, msb, lsb, names in DECLARATION.findall(body):
            for name in names.split(","):
                name = plain(name)
                if not name:
                    continue
                if msb:
                    self.widths[name] = (int(msb), int(lsb))
                    members = [f"{name}[{index}]" for index in range(int(lsb), int(msb) + 1)]
                else:
                    members = [name]
                if kind != "wire":
                    for member in members:
                        self.ports[member] = kind
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "module", "endmodule", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, expression in PIN.findall(connections + ","):
                members = bits(expression)
                pins[pin] = members if len(members) > 1 else members[0]
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                nets = net if isinstance(net, list) else [net]
                for index, member in enumerate(nets):
                    if pin in outputs.get(master, ()):
                        self.driver[member] = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")
                    else:
                        self.loads.setdefault(member, []).append((name, pin))

    def is_register(self, name):
        master = self.cells[name][0]
        return "dfrbp" in master or "sdfrbp" in master

    def is_boundary(self, name):
        master = self.cells[name][0]
        return self.is_register(name) or master.startswith("RM_") or "lgcp" in master

    def cone(self, net, cells):
        """Cells of the next-state cone of a net, and the boundary it reads."""
        boundary = {}
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports and self.ports[net] == "input":
                boundary[net] = ("port", net)
                continue
            if net not in self.driver:
                raise SystemExit(f"eco patch: net {net} has no driver")
            cell, pin = self.driver[net]
            if self.is_boundary(cell):
                boundary[net] = ("register", cell, pin)
                continue
            # A reset as the registers take it, such as the test-mode
            # multiplexer behind a synchronizer, is read where the layout
            # already has it, and not built again on the port nets.
            resets = sorted(load for load, load_pin in self.loads.get(net, ())
                            if load_pin == "RESET_B" and self.is_register(load))
            if resets:
                boundary[net] = ("reset", resets[0])
                continue
            cells.add(cell)
            master, pins = self.cells[cell]
            for name, other in pins.items():
                if name not in self.outputs.get(master, ()):
                    stack.append(other)
        return boundary


def liberty_outputs(path):
    outputs = {}
    cell = None
    pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*direction\s*:\s*\"?output", line) and cell and pin:
            outputs.setdefault(cell, set()).add(pin)
    return outputs


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[\w.:/\-]+", text):
        return text
    return "{" + text + "}"


def register_edits(old, new, pattern):
    """Cones of the registers that the pattern names, and the registers added."""
    changed = []
    added = []
    for name in sorted(new.cells):
        if not new.is_register(name) or not re.fullmatch(pattern, name):
            continue
        changed.append(name)
        if name not in old.cells:
            added.append(name)
    if not changed:
        raise SystemExit(f"eco patch: no register matches {pattern}")
    cells = set()
    boundary = {}
    targets = []
    for name in changed:
        d_net = new.cells[name][1]["D"]
        boundary.update(new.cone(d_net, cells))
        targets.append((name, "D", d_net))
    return changed, added, cells, boundary, targets


def reference(boundary, net, prefix):
    if net in boundary:
        kind = boundary[net]
        if kind[0] in ("port", "reset"):
            return list(kind)
        return ["register", kind[1], kind[2]]
    return ["new", prefix + net.replace("[", "_").replace("]", "_").replace(".", "_")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True, help="netlist of the frozen RTL's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--floor", required=True, help="netlist of the floor selection alone")
    parser.add_argument("--registers", required=True, help="pattern of the registers whose cones are copied")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    floor = Netlist(args.floor, outputs)

    changed, added, cells, boundary, targets = register_edits(old, new, args.registers)
    prefix = "eco_regs"
    lines = []
    lines.append(f"# written by eco/eco_patch.py from {args.new}")
    lines.append("set eco_changed_registers " + tcl(changed))
    lines.append("set eco_added_registers " + tcl([[name, new.cells[name][0]] for name in added]))
    lines.append("set eco_register_cells " + tcl([[f"{prefix}{name}", new.cells[name][0]] for name in sorted(cells)]))
    connections = []
    for name in sorted(cells):
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            connections.append([f"{prefix}{name}", pin, reference(boundary, net, prefix + "_net")])
    lines.append("set eco_register_connections " + tcl(connections))
    lines.append("set eco_register_targets " + tcl([[name, pin, reference(boundary, net, prefix + "_net")]
                                                     for name, pin, net in targets]))

    # floor selection: every port bit of the small netlist
    floor_cells = sorted(floor.cells)
    lines.append("set eco_floor_cells " + tcl([[name, floor.cells[name][0]] for name in floor_cells]))
    floor_connections = []
    for name in floor_cells:
        master, pins = floor.cells[name]
        for pin, net in sorted(pins.items()):
            if net in floor.ports:
                kind, index = re.match(r"(\w+)\[(\d+)\]", net).groups()
                floor_connections.append([name, pin, ["port", kind, int(index)]])
            else:
                floor_connections.append([name, pin, ["new", net.replace("[", "_").replace("]", "_")]])
    lines.append("set eco_floor_connections " + tcl(floor_connections))
    undriven = [net for net, kind in floor.ports.items() if kind == "output" and net not in floor.driver]
    if undriven:
        raise SystemExit(f"eco patch: outputs of the floor selection without a driver: {undriven}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco patch: {len(changed)} registers changed ({len(added)} added), "
          f"{len(cells)} cells in their cones, {len(boundary)} boundary nets; "
          f"floor selection {len(floor_cells)} cells a lane")
    for name in changed:
        print(f"eco patch: register {name}{' (added)' if name in added else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
