#!/usr/bin/env python3
"""Usage: write_path_reset.py --top TOP --reset INSTANCE --out DIR SOURCE..."""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict

MACRO = "fakeregfile_64x64"
MACRO_WRITE_PINS = ("wen_in", "waddr_in", "wdata_in", "wmask_in")
MACRO_CLOCK_PINS = ("wclk", "rclk")
GATE = "ICGx2_ASAP7_75t_L"
GATE_ENABLE = "ENA"
GATE_OUTPUT = "GCLK"

# the synchronizer's output, its second stage and the raw pin behind its test bypass
RESET_NETS = ("rst_n", "stage2", "async_rst_n")

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
         "$dffsre", "$ff"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux", "$pmux"}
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


def display(cell_name):
    return cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name


class Netlist:
    def __init__(self, design, top):
        modules = design["modules"]
        if top not in modules:
            raise CheckError(f"no module {top} in the elaborated design")
        self.blackboxes = {name for name, module in modules.items()
                           if str(module.get("attributes", {}).get("blackbox", "0")).strip("0") != ""}
        for name in (MACRO, GATE):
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
                reached.add(source)
                continue
            _, cell_name, port, index = source
            kind = self.cells[cell_name]["type"]
            if kind in FLOPS or kind in LATCHES:
                reached.add(("register", cell_name, port, index))
            elif kind in self.blackboxes:
                reached.add(("blackbox", cell_name, port, index))
            else:
                pending.extend(self.inputs_of_bit(cell_name, port, index))
        return reached

    def register_inputs(self, cell_name, indices):
        """Every input of a register but its clock, the per-bit ones at the given bits."""
        cell = self.cells[cell_name]
        bits = []
        for port, connected in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port == "CLK":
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
            if item[0] == "blackbox" and self.cells[item[1]]["type"] == GATE and item[2] == GATE_OUTPUT:
                gates.add(item[1])
        return gates


def stages_in(netlist, items, reset_bits, memo):
    """Registers among the items that only pass the reset on, from the synchronizer or from another such register,
    with constants alone beside it."""
    stages = set()
    for item in items:
        if item[0] != "register":
            continue
        if item[1] not in memo:
            memo[item[1]] = False
            width = len(netlist.cells[item[1]]["connections"]["Q"])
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


def main():
    parser = argparse.ArgumentParser(description="flops of the accumulator write path that take the reset")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", required=True, help="instance of the core reset synchronizer")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    for source in args.sources:
        if not os.path.isfile(source):
            fail(f"missing source {source}")
    os.makedirs(args.out, exist_ok=True)

    try:
        netlist = Netlist(elaborate(args.top, args.sources, args.out), args.top)
        reset_bits = frozenset(bit for name in RESET_NETS for bit in netlist.net(f"{args.reset}.{name}"))
        macros = netlist.of_type(MACRO)
        if not macros:
            raise CheckError(f"no {MACRO} in {args.top}")

        # registers that reach the macro pins or the enable of the macro's own clock gate
        write_path = defaultdict(set)
        reached_pins = defaultdict(set)
        register_macros = defaultdict(set)
        macro_gate = {}
        macro_direct = defaultdict(set)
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
                    elif item[0] == "register":
                        write_path[item[1]].add(item[3])
                        reached_pins[item[1]].add(pin)
                        register_macros[item[1]].add(macro)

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
    for macro in macros:
        count = sum(1 for register in write_path if macro in register_macros[register])
        stages = ", ".join(sorted(display(stage) for stage in macro_stages[macro])) or "none"
        print(f"macro {macro}: clock gate {macro_gate[macro]}, {count} registers, reset stages {stages}")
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
    if direct or split:
        print(f"FAIL write_path_reset: {direct} registers, gates or macro pins of the accumulator write path take "
              f"the core reset directly, and {split} macros take it through more than one register")
        sys.exit(1)
    print(f"PASS write_path_reset: the {len(write_path)} registers of the write path into {len(macros)} macros, the "
          f"macros' clock gates and the {len(gate_verdict)} gates above those registers take the core reset through "
          f"one register or not at all")


if __name__ == "__main__":
    main()
