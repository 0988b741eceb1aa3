#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import math
import re
import sys
from collections import defaultdict

# Registers and cells that end a cone: their outputs are taken from the layout as they are.
BOUNDARY = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|TIE|fakeregfile|vfma_lane)")
FLOP_OUTPUT = re.compile(r"^(DFF|SDF)")
FLOP = re.compile(r"^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lefs):
    outputs = defaultdict(set)
    for lef in lefs:
        macro = None
        pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_functions(libraries):
    functions = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "ONES", expression)
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def read_placement(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def read_netlist(path, outputs):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    ports = {}
    for kind, _, name in re.findall(r"^\s*(input|output)\s+(\[[0-9:]+\]\s+)?(\w+);", body, re.M):
        ports[name] = kind
    cells = {}
    driver = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        name = plain(name)
        connections = {}
        for pin, net in PIN.findall(pins + " "):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = plain(net)
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)
    return ports, cells, driver


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.cells, self.driver = read_netlist(path, outputs)
        self.outputs = outputs
        self.memo = {}

    def boundary(self, name):
        return BOUNDARY.match(self.cells[name][0]) is not None

    def inputs(self, name):
        master, connections = self.cells[name]
        return sorted((pin, net) for pin, net in connections.items() if pin not in self.outputs.get(master, ()))

    def value(self, net):
        # The value of a net over random patterns of the registers and ports, whose names match in both netlists.
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or self.boundary(source[0]):
                name = current if source is None else f"{source[0]}/{source[1]}"
                digest = hashlib.sha256(name.encode()).digest() * (PATTERNS // 256)
                result = int.from_bytes(digest, "little")
            else:
                pending = [input_net for _, input_net in self.inputs(source[0]) if input_net not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                master = self.cells[source[0]][0]
                scope = {pin: self.memo[input_net] for pin, input_net in self.inputs(source[0])}
                scope["ONES"] = ONES
                result = eval(FUNCTIONS[(master, source[1])], {}, scope) & ONES
            self.memo[current] = result
            stack.pop()
        return self.memo[net]

    def cone(self, name, reused):
        found = []
        seen = set()
        stack = [net for pin, net in self.inputs(name) if pin != "CLK"]
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if source is None or self.boundary(source[0]) or source[0] in seen or net in reused:
                continue
            seen.add(source[0])
            found.append(source[0])
            stack.extend(net for pin, net in self.inputs(source[0]))
        return found


PATTERNS = 1024
ONES = (1 << PATTERNS) - 1
FUNCTIONS = {}


def final_cells(path):
    names = set()
    for _, name, _ in INSTANCE.findall(open(path).read()):
        names.add(plain(name))
    return names


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    FUNCTIONS.update(read_functions(args.liberty))
    before = Netlist(args.before, outputs)
    after = Netlist(args.after, outputs)

    # registers that are new, and those whose next state the patch changes, as named
    added = []
    changed = []
    for name in sorted(after.cells):
        if not after.boundary(name) or after.cells[name][0].startswith(("TIE", "vfma_lane", "fakeregfile")):
            continue
        if name not in before.cells:
            added.append(name)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed):
            changed.append(name)
    if not changed and args.changed:
        sys.exit(f"eco cones: no register matches {' '.join(args.changed)}")
    removed = sorted(name for name in before.cells if before.boundary(name) and name not in after.cells)
    if removed:
        sys.exit(f"eco cones: registers removed by the patch: {' '.join(removed)}")

    # Logic of the start layout that computes a net of the patch is used as it stands, where its driver lies within
    # reach of the window that the new cells go into. Nets are matched by their values over random patterns of the
    # registers and ports, and the equivalence proof of the final netlist settles each match.
    laid = final_cells(args.layout)
    places = read_placement(args.placement)
    left, bottom, right, top = (float(value) * 1000 for value in args.window.split())
    centre = ((left + right) / 2, (bottom + top) / 2)
    released = {}
    for net, (cell, pin) in before.driver.items():
        if cell not in laid or cell not in places:
            continue
        if before.boundary(cell) and not FLOP_OUTPUT.match(before.cells[cell][0]):
            continue
        distance = math.dist(places[cell], centre) / 1000
        value = before.value(net)
        if value in (0, ONES) or distance > args.reach:
            continue
        if value not in released or distance < released[value][0]:
            released[value] = (distance, cell, pin)
    reused = {}
    for name in added + changed:
        for pin, net in after.inputs(name):
            stack = [net]
            while stack:
                current = stack.pop()
                source = after.driver.get(current)
                if source is None or after.boundary(source[0]) or current in reused:
                    continue
                match = released.get(after.value(current))
                if match is not None:
                    reused[current] = match[1:]
                    continue
                stack.extend(input_net for _, input_net in after.inputs(source[0]))

    # the fan-in cones of those registers down to reused nets, each cell once
    cells = []
    for name in added + changed:
        for cell in after.cone(name, reused):
            if cell not in cells:
                cells.append(cell)
    cell_names = {cell: f"eco_cell_{index}" for index, cell in enumerate(cells)}

    # nets of the patch: those driven inside it get new names, the rest are taken from the layout
    net_names = {}
    references = {}

    def reference(net):
        if net in net_names:
            return ["net", net_names[net]]
        if net in reused:
            return ["pin", *reused[net]]
        source = after.driver.get(net)
        if source is not None and (source[0] in cell_names or source[0] in added):
            net_names[net] = f"eco_net_{len(net_names)}"
            return ["net", net_names[net]]
        if source is not None:
            references[net] = ["pin", source[0], source[1]]
        elif after.ports.get(net) == "input":
            references[net] = ["port", net]
        else:
            sys.exit(f"eco cones: net {net} has no driver in the patched netlist")
        return references[net]

    with open(args.out, "w") as handle:
        handle.write("# generated by flow/cluster/eco_cones.py from the synthesized netlists of both releases\n")
        handle.write(f"set eco_added {{{' '.join(tcl_word(name) for name in added)}}}\n")
        handle.write(f"set eco_changed {{{' '.join(tcl_word(name) for name in changed)}}}\n")
        rows = []
        for name in added:
            master, connections = after.cells[name]
            match = FLOP.match(master)
            if match:
                master = f"SDFHx{match.group(1)}_{match.group(2)}"
            pins = [[pin, *reference(net)] for pin, net in sorted(connections.items())]
            rows.append([name, master, pins])
        for cell in cells:
            master, connections = after.cells[cell]
            pins = [[pin, *reference(net)] for pin, net in sorted(connections.items())]
            rows.append([cell_names[cell], master, pins])
        handle.write("set eco_cells {\n")
        for name, master, pins in rows:
            pin_list = " ".join("{" + " ".join(tcl_word(word) for word in pin) + "}" for pin in pins)
            handle.write(f"    {{{tcl_word(name)} {master} {{{pin_list}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_data_pins {\n")
        for name in changed:
            master, connections = after.cells[name]
            for pin, net in sorted(connections.items()):
                if pin in outputs.get(master, ()) or pin == "CLK":
                    continue
                handle.write(f"    {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(word) for word in reference(net))}}}}}\n")
        handle.write("}\n")
    print(f"eco cones: {len(added)} registers added, {len(changed)} changed, {len(cells)} cells in their cones, "
          f"{len(net_names)} new nets, {len(references) + len(set(reused.values()))} nets from the layout, "
          f"{len(reused)} of them driven by reused logic")
    print("changed: " + " ".join(changed))


if __name__ == "__main__":
    main()
