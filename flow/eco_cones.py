#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one design, as cones of logic.

Every register input, macro input and output port of the new netlist is compared with the same endpoint of the
old one by a structural signature of its fan-in cone, which stops at registers, macros, tie cells and ports and
looks through buffers and drive strengths. The cones of the endpoints that differ, and of those that are new, are
written as cells to add, and the endpoints as pins to join. The layout's ECO script reads the patch.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

import numpy

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
DRIVE = re.compile(r"_\d+$")
REVISION = re.compile(r"^(.*gen_revision\[(\d+)\]\.u_revision_bit)\.u_(high|low)$")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    """pin directions and the cells that hold state, from Liberty"""
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    stateful = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        pin_depth = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
                if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    stateful.add(cell)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return directions, functions, stateful


def python_function(text):
    """a Liberty function as a Python expression on integers, one bit of pattern in each bit"""
    text = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    return compile(text.strip(), "<liberty>", "eval")


class Netlist:
    def __init__(self, path, directions, functions, stateful):
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = unescape(name)
                bits = [name]
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "assign"):
                continue
            name = unescape(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
                if net.strip():
                    connections[pin] = unescape(net)
            if master not in directions:
                sys.exit(f"ECO CONES FAIL: no Liberty view of {master} ({name})")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"ECO CONES FAIL: {master} has no pin {pin} in Liberty")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.functions = functions
        self.stateful = stateful
        self.memo = {}
        self.values = {}

    def is_leaf(self, name):
        master = self.cells[name][0]
        return master in self.stateful or not master.startswith("sg13g2_") or master.startswith(("sg13g2_tie",))

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in self.driver:
                token = f"port:{current}" if current in self.inputs else f"open:{current}"
                self.memo[current] = hashlib.sha1(token.encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.cells[name]
            if self.is_leaf(name):
                revision = REVISION.match(name)
                if revision:
                    token = f"revision:{revision.group(2)}"
                elif master.startswith("sg13g2_tie"):
                    token = f"tie:{master}"
                else:
                    token = f"leaf:{name}/{pin}"
                self.memo[current] = hashlib.sha1(token.encode()).hexdigest()
                stack.pop()
                continue
            if BUFFER.match(master):
                upstream = connections["A"]
                if upstream in self.memo:
                    self.memo[current] = self.memo[upstream]
                    stack.pop()
                else:
                    stack.append(upstream)
                continue
            inputs = sorted((p, n) for p, n in connections.items() if self.directions[master][p] != "output")
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            token = DRIVE.sub("", master) + "/" + pin + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
            self.memo[current] = hashlib.sha1(token.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def value(self, net, leaf_value, mask):
        """the net's value on random patterns, with the same value at leaves of the same name"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = leaf_value(f"port:{current}" if current in self.inputs else f"open:{current}")
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.cells[name]
            if self.is_leaf(name):
                revision = REVISION.match(name)
                if revision:
                    value = leaf_value(f"revision:{revision.group(2)}")
                elif master.startswith("sg13g2_tiehi"):
                    value = mask
                elif master.startswith("sg13g2_tielo"):
                    value = 0
                elif pin == "Q_N":
                    value = ~leaf_value(f"leaf:{name}/Q") & mask
                else:
                    value = leaf_value(f"leaf:{name}/{pin}")
                self.values[current] = value
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if self.directions[master][p] != "output"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            code = self.compiled.setdefault((master, pin), python_function(self.functions[master][pin]))
            self.values[current] = eval(code, {}, {p: self.values[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return self.values[net]

    def endpoint_values(self, leaf_value, mask):
        self.values = {}
        self.compiled = getattr(self, "compiled", {})
        result = {}
        for name, (master, connections) in self.cells.items():
            if not self.is_leaf(name):
                continue
            for pin, net in connections.items():
                if self.directions[master][pin] != "output":
                    result[f"{name}/{pin}"] = self.value(net, leaf_value, mask)
        for port in self.outputs:
            if port in self.driver or port in self.inputs:
                result[f"port:{port}"] = self.value(port, leaf_value, mask)
        return result

    def endpoints(self):
        """register and macro inputs and output ports, each with the signature of its cone"""
        result = {}
        for name, (master, connections) in self.cells.items():
            if not self.is_leaf(name):
                continue
            for pin, net in connections.items():
                if self.directions[master][pin] != "output":
                    result[f"{name}/{pin}"] = self.signature(net)
        for port in self.outputs:
            if port in self.driver or port in self.inputs:
                result[f"port:{port}"] = self.signature(port)
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--rounds", type=int, default=8)
    arguments = parser.parse_args()

    directions, functions, stateful = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, directions, functions, stateful)
    new = Netlist(arguments.new, directions, functions, stateful)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    # Endpoints whose cones differ in structure are compared on random patterns as well, with the same values at
    # leaves of the same name, and only those that differ there are patched. Each pattern draws its leaves with a
    # bias of its own, so that wide conditions (a counter at its last value, say) come up too. The equivalence checks
    # of sign-off prove the patched netlist against the new RTL.
    different = [e for e in new_endpoints if e in old_endpoints and new_endpoints[e] != old_endpoints[e]]
    functional = set()
    width = arguments.patterns
    mask = (1 << width) - 1
    for seed in range(arguments.rounds):
        bias = numpy.random.default_rng(seed).random(width)

        def leaf_value(token):
            generator = numpy.random.default_rng(int.from_bytes(hashlib.sha256(f"{seed}:{token}".encode()).digest()[:8], "little"))
            bits = numpy.packbits(generator.random(width) < bias, bitorder="little")
            return int.from_bytes(bits.tobytes(), "little")

        old_values = old.endpoint_values(leaf_value, mask)
        new_values = new.endpoint_values(leaf_value, mask)
        functional.update(e for e in different if old_values[e] != new_values[e])
    changed = sorted(functional)

    added_cells = sorted(n for n in new.cells if n not in old.cells and new.is_leaf(n) and not new.cells[n][0].startswith("sg13g2_tie"))
    removed_cells = sorted(n for n in old.cells if n not in new.cells and old.is_leaf(n) and not old.cells[n][0].startswith("sg13g2_tie"))
    for name in added_cells:
        if new.cells[name][0] not in stateful:
            sys.exit(f"ECO CONES FAIL: new leaf {name} is no register; the script adds registers alone")

    # revision bits whose loads move to the other tie cell
    def revision_values(netlist):
        values = {}
        for name, (master, connections) in netlist.cells.items():
            match = REVISION.match(name)
            if match and any(netlist.loads.get(net) for net in connections.values()):
                values[int(match.group(2))] = (match.group(3), match.group(1))
        return values

    old_revision = revision_values(old)
    revisions = [(bit, value, prefix) for bit, (value, prefix) in sorted(revision_values(new).items())
                 if old_revision.get(bit, (None,))[0] != value]

    # cells of the new netlist behind the changed and added endpoints, up to the leaves
    copied = {}
    order = []

    def reference(net):
        """how the patch names a net of the new netlist"""
        if net not in new.driver:
            if net in new.inputs:
                return f"port:{net}"
            sys.exit(f"ECO CONES FAIL: net {net} has no driver")
        name, pin = new.driver[net]
        if name in added_cells or (name in copied):
            return f"new:{net}"
        if new.is_leaf(name):
            if name not in old.cells:
                sys.exit(f"ECO CONES FAIL: leaf {name} is in neither the old netlist nor the patch")
            master = new.cells[name][0]
            if master.startswith("sg13g2_tie"):
                return "tie:" + ("1" if "tiehi" in master else "0")
            return f"pin:{name}/{pin}"
        return f"new:{net}"

    def copy_cone(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in new.driver:
                continue
            name, _ = new.driver[current]
            if name in copied or new.is_leaf(name):
                continue
            copied[name] = True
            order.append(name)
            master, connections = new.cells[name]
            for pin, upstream in connections.items():
                if directions[master][pin] != "output":
                    stack.append(upstream)

    def clock_or_reset(master, pin):
        return pin in ("CLK", "RESET_B", "SET_B")

    for endpoint in changed:
        if endpoint.startswith("port:"):
            copy_cone(endpoint[5:])
            continue
        name, pin = endpoint.rsplit("/", 1)
        if clock_or_reset(new.cells[name][0], pin):
            sys.exit(f"ECO CONES FAIL: the clock or reset of {endpoint} changed; the script joins data pins alone")
        copy_cone(new.cells[name][1][pin])
    for name in added_cells:
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if directions[master][pin] != "output" and not clock_or_reset(master, pin):
                copy_cone(net)

    # A new register's clock and reset join the trees of a register that has the same clock or reset, in the same
    # unit where there is one.
    def sibling(name, pin):
        wanted = new_endpoints[f"{name}/{pin}"]
        unit = name.split(".")[0]
        candidates = sorted(n for n in new.cells if n in old.cells and new.cells[n][0] in stateful
                            and pin in new.cells[n][1] and new_endpoints.get(f"{n}/{pin}") == wanted)
        if not candidates:
            sys.exit(f"ECO CONES FAIL: no register shares the {pin} of {name}")
        same_unit = [n for n in candidates if n.split(".")[0] == unit]
        return (same_unit or candidates)[0]

    with open(arguments.patch, "w") as patch:
        patch.write(f"# generated by flow/eco_cones.py from {arguments.old} and {arguments.new}\n")
        patch.write(f"# endpoints {len(new_endpoints)}, changed {len(changed)}, registers added {len(added_cells)}, "
                    f"removed {len(removed_cells)}, cells copied {len(order)}, revision bits {len(revisions)}\n")
        for bit, value, prefix in sorted(revisions):
            patch.write(f"revision {bit} {value} {prefix}\n")
        for name in removed_cells:
            patch.write(f"remove {name}\n")
        for name in added_cells:
            master, connections = new.cells[name]
            pins = []
            for pin, net in sorted(connections.items()):
                if directions[master][pin] == "output":
                    pins.append(f"{pin}=new:{net}")
                elif clock_or_reset(master, pin):
                    pins.append(f"{pin}=like:{sibling(name, pin)}/{pin}")
                else:
                    pins.append(f"{pin}={reference(net)}")
            patch.write(f"register {name} {master} {' '.join(pins)}\n")
        for name in order:
            master, connections = new.cells[name]
            pins = " ".join(f"{pin}={'new:' + net if directions[master][pin] == 'output' else reference(net)}"
                            for pin, net in sorted(connections.items()))
            patch.write(f"cell {name} {master} {pins}\n")
        for endpoint in changed:
            if endpoint.startswith("port:"):
                patch.write(f"output {endpoint[5:]} {reference(endpoint[5:])}\n")
            else:
                name, pin = endpoint.rsplit("/", 1)
                patch.write(f"join {name} {pin} {reference(new.cells[name][1][pin])}\n")

    print(f"endpoints whose cones differ in structure {len(different)}, in function {len(changed)}")
    print(f"endpoints {len(new_endpoints)}, changed {len(changed)}, registers added {len(added_cells)}, "
          f"removed {len(removed_cells)}, cells copied {len(order)}, revision bits {len(revisions)}")
    for endpoint in changed:
        print(f"changed  {endpoint}")
    for name in added_cells:
        print(f"added    {name}")
    for name in removed_cells:
        print(f"removed  {name}")
    print("ECO CONES PASS")


if __name__ == "__main__":
    main()
