#!/usr/bin/env python3
import argparse
import fnmatch
from itertools import combinations
import gzip
import hashlib
import math
import re
import sys
from collections import defaultdict

# Registers and cells that end a cone: their outputs are taken from the layout as they are.
BOUNDARY = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|TIE|fakeregfile|vfma_lane)")
INVERTER = "INVx1_ASAP7_75t_L"
TAP = "BUFx2_ASAP7_75t_L"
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

    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            return net
        if self.boundary(source[0]):
            return f"{source[0]}/{source[1]}"
        return None

    def support(self, net, limit):
        # the registers and ports that a net depends on, or None past the limit
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                found.add(leaf)
                if len(found) > limit:
                    return None
                continue
            stack.extend(input_net for _, input_net in self.inputs(self.driver[current][0]))
        return found

    def truth_table(self, net, columns, ones):
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = columns[leaf]
                stack.pop()
                continue
            cell = self.driver[current][0]
            pending = [input_net for _, input_net in self.inputs(cell) if input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            scope = {pin: memo[input_net] for pin, input_net in self.inputs(cell)}
            scope["ONES"] = ones
            memo[current] = eval(FUNCTIONS[(self.cells[cell][0], self.driver[current][1])], {}, scope) & ones
            stack.pop()
        return memo[net]

    def cone(self, nets, reused):
        found = []
        seen = set()
        stack = list(nets)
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
SUPPORT_LIMIT = 16


RECTIFY_SUPPORT_LIMIT = 20
RECTIFY_CELLS = {1: "OR2x2_ASAP7_75t_L", 2: "AO21x1_ASAP7_75t_L", 3: "AO31x2_ASAP7_75t_L"}
RECTIFY_PINS = {1: ["A"], 2: ["A1", "A2"], 3: ["A1", "A2", "A3"]}


def tables(netlists_nets, support):
    size = 1 << len(support)
    ones = (1 << size) - 1
    columns = {}
    for index, leaf in enumerate(sorted(support)):
        column = 0
        for row in range(size):
            if row >> index & 1:
                column |= 1 << row
        columns[leaf] = column
    return [netlist.truth_table(net, columns, ones) for netlist, net in netlists_nets], ones


def rectify(after, before, register, candidates):
    # Where the patch only adds ones to a register's next state, the old next state is kept and a term is ORed in:
    # D = D_old | (f1 & f2 & f3), with each factor a net of the patched netlist or a register output, true where the
    # added ones are and never where the new next state is zero. Returns the factors as (net, inverted), or None.
    new_net = after.cells[register][1]["D"]
    old_net = before.cells[register][1]["D"]
    new_support = after.support(new_net, RECTIFY_SUPPORT_LIMIT)
    old_support = before.support(old_net, RECTIFY_SUPPORT_LIMIT)
    if new_support is None or old_support is None or len(new_support | old_support) > RECTIFY_SUPPORT_LIMIT:
        return None
    support = new_support | old_support
    (new_table, old_table), ones = tables([(after, new_net), (before, old_net)], support)
    if old_table & ~new_table:
        return None
    added_ones = new_table & ~old_table
    factors = []
    for net in candidates:
        net_support = after.support(net, RECTIFY_SUPPORT_LIMIT)
        if net_support is None or not net_support <= support:
            continue
        (table,), _ = tables([(after, net)], support)
        for inverted, value in ((False, table), (True, ones & ~table)):
            if added_ones & ~value == 0 and value != ones:
                factors.append((value, net, inverted))
    # the cheapest set of factors, by the cells that their cones would need
    costs = {(net, inverted): len(after.cone([net], {})) + inverted for _, net, inverted in factors}
    best = None
    for count in (1, 2, 3):
        for chosen in combinations(factors, count):
            cost = sum(costs[(net, inverted)] for _, net, inverted in chosen)
            if best is not None and cost >= best[0]:
                continue
            product = ones
            for value, _, _ in chosen:
                product &= value
            if product & ~new_table == 0:
                best = (cost, [(net, inverted) for _, net, inverted in chosen])
    return None if best is None else best[1]


def same_function(after, net, before, other, inverted):
    # Random patterns miss rare terms such as an address decode, so a match is taken only where both nets depend on
    # the same few registers and ports and agree on every combination of them.
    support = after.support(net, SUPPORT_LIMIT)
    if support is None or support != before.support(other, SUPPORT_LIMIT):
        return False
    size = 1 << len(support)
    ones = (1 << size) - 1
    columns = {}
    for index, leaf in enumerate(sorted(support)):
        column = 0
        for row in range(size):
            if row >> index & 1:
                column |= 1 << row
        columns[leaf] = column
    other_table = before.truth_table(other, columns, ones)
    return after.truth_table(net, columns, ones) == (ones & ~other_table if inverted else other_table)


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

    # registers whose next state gains an ORed term, and the nets that the ECO must build
    candidates = []
    for name in added + changed:
        for cell in after.cone([net for pin, net in after.inputs(name) if pin != "CLK"], {}):
            candidates.extend(net for pin, net in after.cells[cell][1].items() if pin in outputs.get(after.cells[cell][0], ()))
        candidates.extend(net for pin, net in after.inputs(name) if pin != "CLK" and after.leaf(net) is not None)
    for name in added:
        candidates.extend(net for pin, net in after.cells[name][1].items() if pin in outputs.get(after.cells[name][0], ()))
    candidates = sorted(set(candidates))
    rectified = {}
    for name in changed:
        factors = rectify(after, before, name, candidates)
        if factors is not None:
            rectified[name] = factors
    roots = []
    for name in added + changed:
        if name in rectified:
            roots.extend(net for net, _ in rectified[name])
        else:
            roots.extend(net for pin, net in after.inputs(name) if pin != "CLK")

    # Logic of the start layout that computes a net of the patch, or its complement, is used as it stands. A driver
    # is taken within reach of the window that the new cells go into, counted beyond the nearest register that the
    # net reads, since a copy of the logic would need wires from that register anyway. Candidates are found
    # by their values over random patterns of the registers and ports, and each match is checked on every
    # combination of the registers and ports that it reads.
    laid = final_cells(args.layout)
    places = read_placement(args.placement)
    left, bottom, right, top = (float(value) * 1000 for value in args.window.split())
    centre = ((left + right) / 2, (bottom + top) / 2)

    def distance(cell):
        return math.dist(places[cell], centre) / 1000

    released = {}
    for net, (cell, pin) in before.driver.items():
        if cell not in laid or cell not in places:
            continue
        if before.boundary(cell) and not FLOP_OUTPUT.match(before.cells[cell][0]):
            continue
        value = before.value(net)
        if value in (0, ONES):
            continue
        released.setdefault(value, []).append((distance(cell), cell, pin, net))

    def nearest_register(net):
        support = after.support(net, SUPPORT_LIMIT)
        spans = [distance(leaf.split("/")[0]) for leaf in support or () if leaf.split("/")[0] in places]
        return min(spans) if spans else 0.0

    reused = {}
    for net in roots:
        if True:
            stack = [net]
            while stack:
                current = stack.pop()
                source = after.driver.get(current)
                if source is None or after.boundary(source[0]) or current in reused:
                    continue
                reach = args.reach + nearest_register(current)
                value = after.value(current)
                match = None
                for inverted, key in ((False, value), (True, ONES & ~value)):
                    for candidate in sorted(released.get(key, [])):
                        if candidate[0] <= reach and same_function(after, current, before, candidate[3], inverted):
                            if match is None or candidate[0] < match[0]:
                                match = (candidate[0], candidate[1], candidate[2], inverted)
                            break
                if match is not None:
                    reused[current] = match[1:]
                    continue
                stack.extend(input_net for _, input_net in after.inputs(source[0]))

    # the fan-in cones of those registers down to reused nets, each cell once
    cells = []
    for cell in after.cone(roots, reused):
        if cell not in cells:
            cells.append(cell)
    cell_names = {cell: f"eco_cell_{index}" for index, cell in enumerate(cells)}

    # nets of the patch: those driven inside it get new names, the rest are taken from the layout
    net_names = {}
    references = {}
    inverters = []
    taps = []
    sources = {}

    def far(cell):
        return cell in places and distance(cell) > args.reach

    def buffered(cell, pin, net, inverted, beside):
        # A net of the start layout whose driver lies out of reach is taken through a buffer of its own beside the
        # driver, so that the long wire to the window loads the new net and not the old one. A complement is taken
        # through an inverter, beside a far driver too. Each driver gets one of each.
        key = (cell, pin, inverted)
        if key not in sources:
            kind = "inverter" if inverted else "tap"
            sources[key] = f"eco_net_{len(net_names)}"
            row = [f"eco_{kind}_{len(inverters) + len(taps)}", INVERTER if inverted else TAP,
                   [["A", "pin", cell, pin], ["Y", "net", sources[key]]]]
            (taps if beside else inverters).append(row)
        net_names[net] = sources[key]
        return ["net", net_names[net]]

    def invert(target, net):
        # the complement of a net that the ECO builds, through an inverter of its own
        key = ("complement", target[1])
        if key not in sources:
            sources[key] = f"eco_net_complement_{len(inverters)}"
            inverters.append([f"eco_inverter_{len(inverters) + len(taps)}", INVERTER,
                              [["A", *target], ["Y", "net", sources[key]]]])
        return ["net", sources[key]]

    def reference(net):
        if net in net_names:
            return ["net", net_names[net]]
        if net in reused:
            cell, pin, inverted = reused[net]
            if inverted or far(cell):
                return buffered(cell, pin, net, inverted, far(cell))
            return ["pin", cell, pin]
        source = after.driver.get(net)
        if source is not None and (source[0] in cell_names or source[0] in added):
            net_names[net] = f"eco_net_{len(net_names)}"
            return ["net", net_names[net]]
        if source is not None and far(source[0]):
            return buffered(source[0], source[1], net, False, True)
        if source is not None:
            references[net] = ["pin", source[0], source[1]]
        elif after.ports.get(net) == "input":
            references[net] = ["port", net]
        else:
            sys.exit(f"eco cones: net {net} has no driver in the patched netlist")
        return references[net]

    rows = []
    for name in added:
        master, connections = after.cells[name]
        match = FLOP.match(master)
        if match:
            master = f"SDFHx{match.group(1)}_{match.group(2)}"
        rows.append([name, master, [[pin, *reference(net)] for pin, net in sorted(connections.items())]])
    for cell in cells:
        master, connections = after.cells[cell]
        rows.append([cell_names[cell], master, [[pin, *reference(net)] for pin, net in sorted(connections.items())]])
    data_pins = []
    for name in changed:
        master, connections = after.cells[name]
        if name in rectified:
            factors = rectified[name]
            term = f"eco_rectify_{len(rows)}"
            output = f"eco_net_rectify_{len(data_pins)}"
            pins = [["B", "dpin", name, "D"], ["Y", "net", output]]
            for pin, (net, inverted) in zip(RECTIFY_PINS[len(factors)], factors):
                target = reference(net)
                if inverted:
                    source = target[1:] if target[0] == "pin" else None
                    target = buffered(*source, net, True, False) if source else invert(target, net)
                pins.append([pin, *target])
            rows.append([term, RECTIFY_CELLS[len(factors)], pins])
            data_pins.append([name, "D", ["net", output]])
            continue
        for pin, net in sorted(connections.items()):
            if pin not in outputs.get(master, ()) and pin != "CLK":
                data_pins.append([name, pin, reference(net)])
    rows.extend(inverters)
    rows.extend(taps)

    with open(args.out, "w") as handle:
        handle.write("# generated by flow/cluster/eco_cones.py from the synthesized netlists of both releases\n")
        handle.write(f"set eco_added {{{' '.join(tcl_word(name) for name in added)}}}\n")
        handle.write(f"set eco_changed {{{' '.join(tcl_word(name) for name in changed)}}}\n")
        handle.write(f"set eco_taps {{{' '.join(tcl_word(row[0]) for row in taps)}}}\n")
        handle.write("set eco_cells {\n")
        for name, master, pins in rows:
            pin_list = " ".join("{" + " ".join(tcl_word(word) for word in pin) + "}" for pin in pins)
            handle.write(f"    {{{tcl_word(name)} {master} {{{pin_list}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_data_pins {\n")
        for name, pin, target in data_pins:
            handle.write(f"    {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(word) for word in target)}}}}}\n")
        handle.write("}\n")
    print(f"eco cones: {len(added)} registers added, {len(changed)} changed, {len(cells)} cells in their cones, "
          f"{len(inverters)} inverters, {len(taps)} taps, {len(set(net_names.values()))} new nets, {len(references) + len(reused)} nets from the "
          f"layout, {len(reused)} of them driven by reused logic")
    print("changed: " + " ".join(changed))
    print(f"rectified: {len(rectified)} registers keep their next state and gain an ORed term")


if __name__ == "__main__":
    main()
