#!/usr/bin/env python3
"""Usage: write_path_reset.py --top TOP --reset INSTANCE --reset-port PORT --shown PORT --out DIR SOURCE...
       write_path_reset.py ... --netlist NETLIST --liberty LIB... --cell-liberty LIB..."""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict

MACRO = "fakeregfile_64x64"
MACRO_WRITE_PINS = ("wen_in", "waddr_in", "wdata_in", "wmask_in")
MACRO_WRITE_ENABLE = "wen_in"
MACRO_CLOCK_PINS = ("wclk", "rclk")
GATE = "ICGx2_ASAP7_75t_L"
GATE_PREFIX = "ICG"
GATE_ENABLE = "ENA"
GATE_OUTPUT = "GCLK"

# the synchronizer's output and its second stage; the raw pin behind its test bypass comes by name
RESET_NETS = ("rst_n", "stage2")

# a flop of the layout's netlist: its scan pins are left out, since shift is not judged here
SCAN_PINS = {"SE", "SI"}

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
         "$dffsre", "$ff"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux", "$pmux"}
X = None
PER_BIT_PORTS = {"D", "AD", "CLR", "SET"}
DIRECT = "takes the reset directly"


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL write_path_reset: {message}")
    sys.exit(1)


def elaborate(top, sources, out):
    netlist = os.path.join(out, "elaborated.json")
    log = os.path.join(out, "yosys.log")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in (MACRO, GATE))
    script = (f"read_slang --top {top} {blackboxes} {' '.join(sources)}; hierarchy -top {top}; flatten; "
              f"opt_clean; stat; write_json {netlist}")
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, env=environment, timeout=900)
    except FileNotFoundError:
        raise CheckError("yosys is not on the path")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the elaboration ran past 900 s, see {log}")
    if result.returncode != 0 or not os.path.exists(netlist):
        raise CheckError(f"the elaboration failed with exit {result.returncode}, see {log}")
    with open(netlist) as handle:
        return json.load(handle)


def read_netlist(top, netlist, liberty, cell_liberty, out):
    design = os.path.join(out, "netlist.json")
    log = os.path.join(out, "yosys.log")
    reads = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    reads += [f"read_liberty -lib {path}" for path in cell_liberty]
    script = "; ".join(reads + [f"read_verilog {netlist}", f"hierarchy -top {top}", "flatten", "opt_clean", "stat",
                                f"write_json {design}"])
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, env=environment, timeout=900)
    except FileNotFoundError:
        raise CheckError("yosys is not on the path")
    except subprocess.TimeoutExpired:
        raise CheckError(f"reading the netlist ran past 900 s, see {log}")
    if result.returncode != 0 or not os.path.exists(design):
        raise CheckError(f"reading the netlist failed with exit {result.returncode}, see {log}")
    with open(design) as handle:
        return json.load(handle)


def display(cell_name):
    return cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name


class Netlist:
    def __init__(self, design, top, cells_are_blackboxes, static_ports=()):
        modules = design["modules"]
        if top not in modules:
            raise CheckError(f"no module {top} in the elaborated design")
        self.blackboxes = {name for name, module in modules.items()
                           if str(module.get("attributes", {}).get("blackbox", "0")).strip("0") != ""}
        self.cells_are_blackboxes = cells_are_blackboxes
        self.static_ports = set(static_ports)
        for name in (MACRO,) if cells_are_blackboxes else (MACRO, GATE):
            if name not in self.blackboxes:
                raise CheckError(f"{name} was not kept as a black box")
        module = modules[top]
        self.cells = module["cells"]
        self.names = {name: net["bits"] for name, net in module["netnames"].items()}
        self.driver = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if not kind.startswith("$") and kind not in self.blackboxes:
                raise CheckError(f"cell {name} of unknown type {kind}")
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port, index)

    def is_gate(self, kind):
        return kind == GATE or self.cells_are_blackboxes and kind.startswith(GATE_PREFIX) and kind in self.blackboxes

    def is_register(self, kind):
        """Flops and latches: the RTL's own cells, or the layout's sequential cells, kept as black boxes."""
        if kind in FLOPS or kind in LATCHES:
            return True
        return (self.cells_are_blackboxes and kind in self.blackboxes and "_ASAP7_" in kind
                and not kind.startswith(GATE_PREFIX))

    def of_type(self, kind):
        return sorted(name for name, cell in self.cells.items() if cell["type"] == kind)

    def pin(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port)
        if bits is None:
            raise CheckError(f"{cell_name} has no pin {port}")
        return bits

    def net(self, name):
        if name not in self.names:
            raise CheckError(f"no net {name} in the elaborated design")
        return [bit for bit in self.names[name] if isinstance(bit, int)]

    def inputs_of_bit(self, cell_name, port, index):
        """Input bits of a logic cell on which its output bit depends."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        if kind in MEMORIES:
            raise CheckError(f"memory cell {cell_name} on a traced path")
        if kind not in BITWISE:
            return [bit for name, bits in connections.items() if directions.get(name) == "input" for bit in bits]
        parameters = cell.get("parameters", {})
        found = []
        for name, bits in connections.items():
            if directions.get(name) != "input":
                continue
            if name == "S" and kind in ("$mux", "$pmux"):
                found.extend(bits)
                continue
            if name == "B" and kind == "$pmux":
                width = len(connections["Y"])
                found.extend(bits[index::width])
                continue
            if index < len(bits):
                found.append(bits[index])
            elif bits and int(str(parameters.get(f"{name}_SIGNED", "0")), 2):
                found.append(bits[-1])
        return found

    def cone(self, start, stops=frozenset()):
        """Everything that reaches the bits in start through logic alone: the bits of stops, and the outputs of
        registers, latches, black boxes and ports, each as (kind, name, port, index)."""
        reached = set()
        seen = set()
        pending = list(start)
        while pending:
            bit = pending.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in stops:
                reached.add(("reset", bit))
                continue
            source = self.driver.get(bit)
            if source is None:
                raise CheckError(f"an undriven net on a traced path, bit {bit}")
            if source[0] == "port":
                if source[1] not in self.static_ports:
                    reached.add(source)
                continue
            _, cell_name, port, index = source
            kind = self.cells[cell_name]["type"]
            if self.is_register(kind):
                reached.add(("register", cell_name, port, index))
            elif kind in self.blackboxes:
                reached.add(("blackbox", cell_name, port, index))
            else:
                pending.extend(self.inputs_of_bit(cell_name, port, index))
        return reached

    def value(self, bit, forced, memo):
        """Value of a bit with the forced bits set and every register, black box and port unknown (X)."""
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return X
        if bit in forced:
            return forced[bit]
        if bit in memo:
            return memo[bit]
        memo[bit] = X
        source = self.driver.get(bit)
        result = X
        if source is not None and source[0] == "cell":
            kind = self.cells[source[1]]["type"]
            if not self.is_register(kind) and kind not in self.blackboxes:
                result = self.evaluate(source[1], source[3], forced, memo)
        memo[bit] = result
        return result

    def evaluate(self, cell_name, index, forced, memo):
        """One output bit of a logic cell, in three values; a kind not listed gives X."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})

        def operand(port, position=index):
            bits = connections[port]
            if position < len(bits):
                return self.value(bits[position], forced, memo)
            if bits and int(str(parameters.get(f"{port}_SIGNED", "0")), 2):
                return self.value(bits[-1], forced, memo)
            return 0

        def every(port):
            return [self.value(bit, forced, memo) for bit in connections[port]]

        if kind in ("$_NOT_", "$not"):
            return invert(operand("A"))
        if kind in ("$_BUF_", "$pos", "$buf"):
            return operand("A")
        if kind in ("$_AND_", "$and"):
            return conjunction([operand("A"), operand("B")])
        if kind in ("$_OR_", "$or"):
            return disjunction([operand("A"), operand("B")])
        if kind == "$_NAND_":
            return invert(conjunction([operand("A"), operand("B")]))
        if kind == "$_NOR_":
            return invert(disjunction([operand("A"), operand("B")]))
        if kind == "$_ANDNOT_":
            return conjunction([operand("A"), invert(operand("B"))])
        if kind == "$_ORNOT_":
            return disjunction([operand("A"), invert(operand("B"))])
        if kind in ("$_XOR_", "$xor", "$_XNOR_", "$xnor"):
            a, b = operand("A"), operand("B")
            if a is X or b is X:
                return X
            return (a ^ b) ^ (kind in ("$_XNOR_", "$xnor"))
        if kind in ("$_MUX_", "$mux"):
            select = operand("S", 0)
            if select is X:
                a, b = operand("A"), operand("B")
                return a if a == b else X
            return operand("B") if select else operand("A")
        if index > 0 and kind in ("$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or",
                                  "$reduce_bool"):
            return 0
        if kind in ("$reduce_or", "$reduce_bool"):
            return disjunction(every("A"))
        if kind == "$reduce_and":
            return conjunction(every("A"))
        if kind == "$logic_not":
            return invert(disjunction(every("A")))
        if kind == "$logic_and":
            return conjunction([disjunction(every("A")), disjunction(every("B"))])
        if kind == "$logic_or":
            return disjunction([disjunction(every("A")), disjunction(every("B"))])
        return X

    def register_inputs(self, cell_name, indices):
        """Every input of a register but its clock and scan pins, the per-bit ones at the given bits."""
        cell = self.cells[cell_name]
        bits = []
        for port, connected in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port == "CLK" or port in SCAN_PINS:
                continue
            if port in PER_BIT_PORTS:
                bits.extend(connected[index] for index in indices)
            else:
                bits.extend(connected)
        return bits

    def clock_gates(self, bits):
        """Clock gates whose output reaches the bits through logic alone."""
        gates = set()
        for item in self.cone(bits):
            if item[0] == "blackbox" and self.is_gate(self.cells[item[1]]["type"]) and item[2] == GATE_OUTPUT:
                gates.add(item[1])
        return gates


def invert(value):
    return X if value is X else 1 - value


def conjunction(values):
    if 0 in values:
        return 0
    return 1 if all(value == 1 for value in values) else X


def disjunction(values):
    if 1 in values:
        return 1
    return 0 if all(value == 0 for value in values) else X


def stages_in(netlist, items, reset_bits, memo):
    """Registers among the items that only pass the reset on, from the synchronizer or from another such register,
    with constants alone beside it."""
    stages = set()
    for item in items:
        if item[0] != "register":
            continue
        if item[1] not in memo:
            memo[item[1]] = False
            cell = netlist.cells[item[1]]
            width = max(len(bits) for port, bits in cell["connections"].items()
                        if cell["port_directions"].get(port) == "output")
            inputs = netlist.cone(netlist.register_inputs(item[1], range(width)), reset_bits)
            memo[item[1]] = bool(inputs) and all(
                source[0] == "reset" or source[0] == "register" and stages_in(netlist, [source], reset_bits, memo)
                for source in inputs)
        if memo[item[1]]:
            stages.add(item[1])
    return stages


def verdict(items, stages):
    if any(item[0] == "reset" for item in items):
        return DIRECT
    if stages:
        return "reset through " + ", ".join(sorted(display(stage) for stage in stages))
    return "no reset"


def shown_register(netlist, port):
    """The register bit that drives the port through logic alone, and the value at which the port is low."""
    bits = netlist.net(port)
    items = netlist.cone(bits)
    registers = [item for item in items if item[0] == "register"]
    if len(bits) != 1 or len(registers) != 1 or len(items) != 1:
        raise CheckError(f"{port} is not driven by one register bit through logic alone: "
                         + ", ".join(sorted(f"{item[0]} {display(str(item[1]))}" for item in items)))
    _, name, pin, index = registers[0]
    bit = netlist.cells[name]["connections"][pin][index]
    shown = [netlist.value(bits[0], {bit: value}, {}) for value in (0, 1)]
    if sorted(shown, key=str) != [0, 1]:
        raise CheckError(f"{port} does not follow {display(name)} alone")
    return (name, index), bit, shown.index(0)


def main():
    parser = argparse.ArgumentParser(description="flops of the accumulator write path that take the reset")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", required=True, help="instance of the core reset synchronizer")
    parser.add_argument("--reset-port", required=True, help="the raw reset pin, passed on in test mode")
    parser.add_argument("--shown", required=True, help="output that shows a result")
    parser.add_argument("--static", action="append", default=[], help="an input held in every mode, as a constant")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="a layout's netlist in place of the RTL")
    parser.add_argument("--liberty", action="append", default=[], help="logic cells, read with their functions")
    parser.add_argument("--cell-liberty", action="append", default=[],
                        help="sequential cells, macros and blocks, read as black boxes")
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()

    inputs = args.liberty + args.cell_liberty + [args.netlist] if args.netlist else args.sources
    if not inputs or args.netlist and not args.liberty:
        fail("no sources, or a netlist without its cells' Liberty")
    for source in inputs:
        if not os.path.isfile(source):
            fail(f"missing input {source}")
    os.makedirs(args.out, exist_ok=True)

    try:
        if args.netlist:
            netlist = Netlist(read_netlist(args.top, args.netlist, args.liberty, args.cell_liberty, args.out),
                              args.top, True, args.static)
            stage_cells = [name for name in netlist.cells if name.startswith(f"{args.reset}.stage2")]
            if not stage_cells:
                raise CheckError(f"no register {args.reset}.stage2 in the netlist")
            reset_bits = {bit for name in stage_cells for port, bits in netlist.cells[name]["connections"].items()
                          if netlist.cells[name]["port_directions"].get(port) == "output" for bit in bits}
        else:
            netlist = Netlist(elaborate(args.top, args.sources, args.out), args.top, False, args.static)
            reset_bits = {bit for name in RESET_NETS for bit in netlist.net(f"{args.reset}.{name}")}
        reset_bits = frozenset(reset_bits | set(netlist.net(args.reset_port)))
        shown_key, shown_bit, unshown = shown_register(netlist, args.shown)
        macros = netlist.of_type(MACRO)
        if not macros:
            raise CheckError(f"no {MACRO} in {args.top}")

        # registers that reach the macro pins or the enable of the macro's own clock gate
        # The register behind the shown output takes the reset as that output does, and every write must wait for it.
        write_path = defaultdict(set)
        reached_pins = defaultdict(set)
        register_macros = defaultdict(set)
        macro_gate = {}
        macro_direct = defaultdict(set)
        macro_shown = defaultdict(set)
        unshown_writes = []
        for macro in macros:
            gates = netlist.clock_gates([bit for pin in MACRO_CLOCK_PINS for bit in netlist.pin(macro, pin)])
            if len(gates) != 1:
                raise CheckError(f"{macro} is clocked by {len(gates)} clock gates, not one")
            macro_gate[macro] = gates.pop()
            sinks = [(pin, netlist.pin(macro, pin)) for pin in MACRO_WRITE_PINS]
            sinks.append(("enable", netlist.pin(macro_gate[macro], GATE_ENABLE)))
            for pin, bits in sinks:
                for item in netlist.cone(bits, reset_bits):
                    if item[0] == "reset":
                        macro_direct[macro].add(pin)
                    elif item[0] == "register" and (item[1], item[3]) == shown_key:
                        macro_shown[macro].add(pin)
                    elif item[0] == "register":
                        write_path[item[1]].add(item[3])
                        reached_pins[item[1]].add(pin)
                        register_macros[item[1]].add(macro)
            enable = netlist.pin(macro, MACRO_WRITE_ENABLE)
            if len(enable) != 1 or netlist.value(enable[0], {shown_bit: unshown}, {}) != 0:
                unshown_writes.append(macro)

        # the inputs of each such register but its clock, and the enable of the gate on its clock
        memo = {}
        register_verdict = {}
        gate_registers = defaultdict(set)
        macro_stages = defaultdict(set)
        for register in write_path:
            items = netlist.cone(netlist.register_inputs(register, sorted(write_path[register])), reset_bits)
            stages = stages_in(netlist, items, reset_bits, memo)
            if stages_in(netlist, [("register", register)], reset_bits, memo):
                register_verdict[register] = "reset stage"
                stages.add(register)
            else:
                register_verdict[register] = verdict(items, stages)
            for macro in register_macros[register]:
                macro_stages[macro] |= stages
            clock = netlist.cells[register]["connections"].get("CLK", [])
            for gate in netlist.clock_gates(clock):
                gate_registers[gate].add(register)

        gate_verdict = {}
        for gate, registers in gate_registers.items():
            items = netlist.cone(netlist.pin(gate, GATE_ENABLE), reset_bits)
            stages = stages_in(netlist, items, reset_bits, memo)
            gate_verdict[gate] = verdict(items, stages)
            for register in registers:
                for macro in register_macros[register]:
                    macro_stages[macro] |= stages
    except CheckError as error:
        fail(str(error))

    # report
    direct = 0
    split = 0
    shown_name = display(shown_key[0])
    for macro in macros:
        count = sum(1 for register in write_path if macro in register_macros[register])
        stages = ", ".join(sorted(display(stage) for stage in macro_stages[macro])) or "none"
        print(f"macro {macro}: clock gate {macro_gate[macro]}, {count} registers, reset stages {stages}")
        if macro in unshown_writes:
            print(f"macro {macro}: {MACRO_WRITE_ENABLE} can be high while {args.shown} is low")
        else:
            pins = ", ".join(sorted(macro_shown[macro]))
            print(f"macro {macro}: writes only while {args.shown} is high ({shown_name} bit {shown_key[1]} "
                  f"at {pins})")
        for pin in sorted(macro_direct[macro]):
            direct += 1
            print(f"macro {macro}: {pin} {DIRECT}")
        if len(macro_stages[macro]) > 1:
            split += 1
            print(f"macro {macro}: the reset arrives through {len(macro_stages[macro])} registers")
    for register in sorted(write_path, key=display):
        direct += register_verdict[register] == DIRECT
        pins = ", ".join(sorted(reached_pins[register]))
        print(f"register {display(register)}: {register_verdict[register]} "
              f"(bits {len(write_path[register])}, to {pins}, macros {len(register_macros[register])})")
    for gate in sorted(gate_verdict):
        direct += gate_verdict[gate] == DIRECT
        print(f"gate {gate}: {gate_verdict[gate]} at its enable (clock of {len(gate_registers[gate])} registers "
              f"above)")

    print(f"FIGURE write_path_macros {len(macros)}")
    print(f"FIGURE write_path_registers {len(write_path)}")
    print(f"FIGURE write_path_gates {len(gate_verdict)}")
    print(f"FIGURE write_path_direct_resets {direct}")
    print(f"FIGURE write_path_split_resets {split}")
    print(f"FIGURE write_path_unshown_writes {len(unshown_writes)}")
    if direct or split or unshown_writes:
        print(f"FAIL write_path_reset: {direct} registers, gates or macro pins of the accumulator write path take "
              f"the core reset directly, {split} macros take it through more than one register, and "
              f"{len(unshown_writes)} macros can write while {args.shown} is low")
        sys.exit(1)
    print(f"PASS write_path_reset: the {len(write_path)} registers of the write path into {len(macros)} macros, the "
          f"macros' clock gates and the {len(gate_verdict)} gates above those registers take the core reset through "
          f"one register or not at all, and every macro writes only while {args.shown} is high, from "
          f"{shown_name} alone")


if __name__ == "__main__":
    main()
