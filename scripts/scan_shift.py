#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB[0-9]x)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
LATCH = re.compile(r"^(DLLx|DHLx)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|\S")


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            raise CheckError(f"{self.name}: {name} is not declared")
        msb, lsb = self.ranges[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.fullmatch(r"([0-9]*)'[sS]?([bBoOdDhH])(.+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        value = "".join(d * size if d in "xz?" else bin(int(d, 16))[2:].zfill(size) for d in digits)
    value = value.rjust(width, "0")[-width:]
    return [f"const{bit}" for bit in value]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.source}: expected {expected or 'more text'}, found {token}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError(f"{self.source}: expected a number, found {token}")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return (None, None)
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                raise CheckError(f"{self.source}: text outside a module near token {self.position}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, plain(token))

    def declaration(self, module, kind):
        while self.peek() in ("wire", "logic", "reg"):
            self.take()
        span = self.range()
        while True:
            name = plain(self.take())
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            module.ranges.setdefault(name, span)
            if kind in ("supply0", "supply1"):
                module.aliases.append((name, "const" + kind[-1]))
            if self.take() == ";":
                return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise CheckError(f"{self.source}: {module.name} assigns {len(right)} bits to {len(left)}")
            module.aliases.extend(zip(left, right))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise CheckError(f"{self.source}: {module.name} has a parameterized instance of {cell}")
        name = plain(self.take())
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise CheckError(f"{self.source}: {module.name}/{name} is connected by position")
            pin = plain(self.take())
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.tokens[self.position].isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        name = plain(token)
        if self.peek() != "[":
            return module.bits(name) if name in module.ranges else [name]
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]


def cell_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            for kind, names in re.findall(r"\b(input|output|inout)\b([^;()]*);", match.group(2)):
                for name in re.sub(r"\b(wire|logic|reg)\b|\[[^\]]*\]", " ", names).split(","):
                    if name.strip():
                        directions[match.group(1)][name.strip()] = kind
    return directions


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.loads = {}
        self.roots = {}
        self.instances = {}
        self.inner = {}

    def root(self, module, net):
        parent = self.roots[module.name]
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    def index(self, module):
        if module.name in self.loads:
            return
        parent = {}
        self.roots[module.name] = parent
        for left, right in module.aliases:
            left_root = self.root(module, left)
            right_root = self.root(module, right)
            if left_root != right_root:
                parent[left_root] = right_root
        self.instances[module.name] = {name: (cell, connections) for cell, name, connections in module.instances}
        loads = defaultdict(list)
        for cell, name, connections in module.instances:
            for pin, bits in connections.items():
                for offset, net in enumerate(bits):
                    if self.is_input(cell, pin):
                        loads[self.root(module, net)].append((cell, name, pin, offset))
        outputs = defaultdict(list)
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.bits(port):
                    outputs[self.root(module, bit)].append(bit)
        self.loads[module.name] = (loads, outputs)

    def is_input(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "input"
        return self.directions.get(cell, {}).get(pin, "input") == "input"

    def output_net(self, module, instance, pin):
        bits = self.instances[module.name][instance][1].get(pin, [])
        return self.root(module, bits[0]) if bits else None

    def step(self, module, net):
        loads, outputs = self.loads[module.name]
        found = []
        seen = set()
        pending = [(self.root(module, net), 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen or net.startswith("const"):
                continue
            seen.add(net)
            for bit in outputs.get(net, []):
                if bit.startswith("scan_out"):
                    found.append(("port", bit, inversions))
            for cell, name, pin, offset in loads.get(net, []):
                base = cell.split("_ASAP7")[0]
                if cell in self.modules:
                    if pin.startswith("scan_in"):
                        bit = pin if self.modules[cell].ranges[pin][0] is None else \
                            self.modules[cell].bits(pin)[offset]
                        found.append(("block", (cell, name, bit), inversions))
                elif pin.startswith("scan_in") or (cell not in self.directions and pin == "SI"):
                    found.append(("opaque", f"{name}/{pin} of {cell}", inversions))
                elif SCAN_FLOP.match(base) and pin == "SI":
                    found.append(("flop", name, inversions + 1))
                elif BUFFER.match(base) and pin == "A":
                    pending.append((self.output_net(module, name, "Y"), inversions))
                elif INVERTER.match(base) and pin == "A":
                    pending.append((self.output_net(module, name, "Y"), inversions + 1))
                elif LATCH.match(base) and pin == "D":
                    pending.append((self.output_net(module, name, "Q"), inversions))
            pending = [(net, count) for net, count in pending if net is not None]
        return found

    def trace(self, module, start, prefix):
        self.index(module)
        flops = []
        inversions = 0
        net = start
        visited = set()
        while True:
            found = self.step(module, net)
            if not found and not flops:
                raise CheckError(f"the chain from {prefix}{start} reaches no scan flop")
            if not found:
                raise CheckError(f"the chain from {prefix}{start} stops after {prefix}{flops[-1]}")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found)
                raise CheckError(f"the chain from {prefix}{start} forks into {names}")
            kind, item, count = found[0]
            inversions += count
            if kind == "port":
                return flops, inversions, item
            if kind == "opaque":
                raise CheckError(f"the chain from {prefix}{start} enters {prefix}{item}, which has no netlist")
            if kind == "flop":
                if item in visited:
                    raise CheckError(f"the chain from {prefix}{start} loops at {prefix}{item}")
                visited.add(item)
                flops.append(prefix + item)
                net = self.output_net(module, item, "QN")
                if net is None:
                    raise CheckError(f"{prefix}{item} drives nothing from QN")
                continue
            cell, name, bit = item
            key = (cell, bit)
            if key not in self.inner:
                self.inner[key] = self.trace(self.modules[cell], bit, "")
            inner_flops, inner_inversions, exit_bit = self.inner[key]
            flops.extend(f"{prefix}{name}/{flop}" for flop in inner_flops)
            inversions += inner_inversions
            exit_pin = exit_bit.partition("[")[0]
            bits = self.instances[module.name][name][1].get(exit_pin, [])
            position = self.modules[cell].bits(exit_pin).index(exit_bit)
            if position >= len(bits):
                raise CheckError(f"{prefix}{name}/{exit_bit} is not connected")
            net = bits[position]


def bench(top, chains, holds, clocks, pattern_bits, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "", "  logic clock = 1'b0;"]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        msb, lsb = top.ranges[port]
        span = "" if msb is None else f"[{msb}:{lsb}] "
        if direction == "output":
            lines.append(f"  wire {span}{port};")
            connections.append(f"    .{port}({port})")
        elif direction == "input" and port in clocks:
            connections.append(f"    .{port}(clock)")
        elif direction == "input":
            value = holds.get(port, 0)
            lines.append(f"  logic {span}{port} = {value};")
            connections.append(f"    .{port}({port})")
    lines += ["", f"  {top.name} dut (", ",\n".join(connections), "  );", ""]
    lines += ["  // 100 MHz, as in the shift mode", "  always #5 clock = ~clock;", ""]
    cycles = max(len(flops) for flops, _, _, _ in chains.values()) + pattern_bits
    lines.append("  initial begin")
    for chain, (flops, inversions, _, _) in sorted(chains.items()):
        pattern = "".join(generator.choice("01") for _ in range(pattern_bits))
        lines += [f"    bit [{pattern_bits - 1}:0] pattern_{chain} = {pattern_bits}'b{pattern[::-1]};",
                  f"    int errors_{chain} = 0;", f"    int checked_{chain} = 0;"]
    lines += [f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin", "      @(negedge clock);"]
    for chain, (flops, inversions, in_bit, out_bit) in sorted(chains.items()):
        length = len(flops)
        lines += [f"      if (cycle >= {length} && cycle < {length + pattern_bits}) begin",
                  f"        checked_{chain}++;",
                  f"        if ({out_bit} !== (pattern_{chain}[cycle - {length}] ^ 1'b{inversions % 2})) begin",
                  f"          errors_{chain}++;",
                  f"          if (errors_{chain} <= 5) $display(\"chain {chain} bit %0d out %b\", "
                  f"cycle - {length}, {out_bit});",
                  "        end", "      end",
                  f"      {in_bit} = cycle < {pattern_bits} ? pattern_{chain}[cycle] : 1'b0;"]
    lines.append("    end")
    for chain in sorted(chains):
        lines.append(f"    $display(\"chain {chain} checked %0d errors %0d\", checked_{chain}, errors_{chain});")
    lines += ["    $display(\"scan_shift done\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven at 100 MHz")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input other than 0")
    parser.add_argument("--pattern-bits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    simulator = os.environ.get("SIM_RUN", "")
    if not simulator:
        fail("SIM_RUN is not set")
    for path in arguments.netlists + arguments.models:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    if not arguments.clock:
        fail("no clock port given")

    try:
        modules = {}
        for path in arguments.netlists:
            with open(path) as handle:
                modules.update(Parser(tokenize(handle.read()), path).modules())
        if arguments.top not in modules:
            fail(f"no module {arguments.top} in the netlists")
        top = modules[arguments.top]
        for clock in arguments.clock:
            if top.directions.get(clock) != "input":
                fail(f"{clock} is not an input of {top.name}")
        holds = {"scan_en": 1, "test_mode": 1}
        for hold in arguments.hold:
            port, _, value = hold.partition("=")
            if top.directions.get(port) != "input" or not value.isdigit():
                fail(f"cannot hold {hold}")
            holds[port] = int(value)
        if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
            fail(f"{top.name} has no scan_in and scan_out ports")

        tracer = Tracer(modules, cell_directions(arguments.models))
    except CheckError as error:
        fail(str(error))
    except (OSError, RecursionError, ValueError) as error:
        fail(f"cannot read the netlists: {error}")

    chains = {}
    broken = []
    for in_bit in top.bits("scan_in"):
        chain = int(re.sub(r"\D", "", in_bit) or 0)
        try:
            flops, inversions, out_bit = tracer.trace(top, in_bit, "")
            expected = in_bit.replace("scan_in", "scan_out")
            if out_bit != expected:
                raise CheckError(f"the chain from {in_bit} ends at {out_bit}, not at {expected}")
            if not flops:
                raise CheckError(f"the chain from {in_bit} holds no flop")
            chains[chain] = (flops, inversions, in_bit, out_bit)
        except CheckError as error:
            broken.append(str(error))
        except (RecursionError, ValueError, KeyError) as error:
            fail(f"cannot trace the chain from {in_bit}: {error!r}")
    for message in broken:
        print(message)
    print(f"FIGURE scan_chains_broken {len(broken)}")
    if broken:
        fail(f"{len(broken)} of {len(broken) + len(chains)} chains do not run from scan_in to scan_out")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for chain, (flops, inversions, in_bit, out_bit) in sorted(chains.items()):
            handle.write(f"chain {chain} {in_bit} {out_bit} flops {len(flops)} inversions {inversions}\n")
            handle.writelines(f"  {flop}\n" for flop in flops)
    bench_path = os.path.join(arguments.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench(top, chains, holds, set(arguments.clock), arguments.pattern_bits, arguments.seed))

    command = shlex.split(simulator) + shlex.split(os.environ.get("SIM_FLAGS", ""))
    command += [bench_path] + arguments.models + arguments.netlists
    log_path = os.path.join(arguments.out, "scan_shift.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s, see {log_path}")
    except OSError as error:
        fail(f"cannot run the simulator: {error}")
    with open(log_path) as handle:
        log = handle.read()
    if status != 0:
        print("\n".join(log.splitlines()[-20:]))
        fail(f"the simulator exited with {status}, see {log_path}")
    if not re.search(r"^scan_shift done$", log, flags=re.M):
        fail(f"the bench did not finish, see {log_path}")

    errors = 0
    for line in re.findall(r"^chain \d+ bit .*$", log, flags=re.M):
        print(line)
    for chain, (flops, inversions, in_bit, out_bit) in sorted(chains.items()):
        match = re.search(rf"^chain {chain} checked (\d+) errors (\d+)$", log, flags=re.M)
        if not match or int(match.group(1)) != arguments.pattern_bits:
            fail(f"chain {chain} was not checked, see {log_path}")
        errors += int(match.group(2))
        print(f"FIGURE scan_chain_{chain}_flops {len(flops)}")
    print(f"FIGURE scan_shift_errors {errors}")
    if errors:
        fail(f"{errors} of {arguments.pattern_bits * len(chains)} shifted bits came out wrong")
    print(f"PASS scan_shift: {arguments.pattern_bits} bits passed each of {len(chains)} chains")


if __name__ == "__main__":
    main()
