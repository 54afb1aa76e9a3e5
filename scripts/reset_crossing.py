#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_crossing.py
# Ring-reset sources in the logic of core-reset registers
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Generic gates of the elaborated netlist, by output pin and inputs
GATES = {
    "$_BUF_":    ("Y", "A"),
    "$_NOT_":    ("Y", "A"),
    "$_AND_":    ("Y", "AB"),
    "$_NAND_":   ("Y", "AB"),
    "$_OR_":     ("Y", "AB"),
    "$_NOR_":    ("Y", "AB"),
    "$_XOR_":    ("Y", "AB"),
    "$_XNOR_":   ("Y", "AB"),
    "$_ANDNOT_": ("Y", "AB"),
    "$_ORNOT_":  ("Y", "AB"),
    "$_MUX_":    ("Y", "ABS"),
    "$_NMUX_":   ("Y", "ABS"),
}

# Clock gate cells of the kit, by clock pin. Every other input of the cell
# is an enable of the registers behind it.
CLOCK_GATES = {"sg13g2_slgcp_1": "CLK"}

REGISTER = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_([NP01]+)_$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class CheckError(Exception):
    pass


def evaluate(kind, values):
    """Output of a gate from input values of 0, 1 or None (not constant)."""
    a, b = values.get("A"), values.get("B")
    if kind == "$_BUF_":
        return a
    if kind == "$_NOT_":
        return None if a is None else 1 - a
    if kind in ("$_AND_", "$_NAND_"):
        out = 0 if 0 in (a, b) else (1 if a == b == 1 else None)
    elif kind in ("$_OR_", "$_NOR_"):
        out = 1 if 1 in (a, b) else (0 if a == b == 0 else None)
    elif kind in ("$_XOR_", "$_XNOR_"):
        out = None if None in (a, b) else a ^ b
    elif kind == "$_ANDNOT_":
        out = 0 if a == 0 or b == 1 else (1 if a == 1 and b == 0 else None)
    elif kind == "$_ORNOT_":
        out = 1 if a == 1 or b == 0 else (0 if a == 0 and b == 1 else None)
    else:
        select = values.get("S")
        out = {0: a, 1: b}.get(select, a if a == b else None)
    if out is not None and kind in ("$_NAND_", "$_NOR_", "$_XNOR_", "$_NMUX_"):
        out = 1 - out
    return out


def register_pins(kind):
    """Asynchronous control pins and logic input pins of a register type."""
    match = REGISTER.match(kind)
    family, code = match[1], match[2]
    if family in ("DFF", "DFFE"):
        asynchronous = ["R"] if len(code) >= 3 else []
    elif family in ("DFFSR", "DFFSRE"):
        asynchronous = ["S", "R"]
    elif family.startswith("ALDFF"):
        asynchronous = ["L", "AD"]
    else:
        asynchronous = []
    inputs = ["D"]
    if family.endswith("E"):
        inputs.append("E")
    if family.startswith("SDFF"):
        inputs.append("R")
    return asynchronous, inputs


def register_name(cell):
    return cell.rsplit("$_", 1)[0] if "$_" in cell else cell


def variable_name(register):
    match = BIT.match(register)
    return match[1] if match else register


def bits_of(connection):
    return connection if isinstance(connection, list) else [connection]


class Netlist:
    def __init__(self, path, top, ties):
        try:
            with open(path) as handle:
                modules = json.load(handle)["modules"]
            module = modules[top]
        except FileNotFoundError:
            raise CheckError(f"no netlist at {path}")
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            raise CheckError(f"cannot read module {top} of {path}: {error}")

        self.constant = {}
        self.driver = {}
        self.gates = {}
        self.registers = {}
        self.boxes = {}
        self.ports = {}
        self.readers = {}

        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, str):
                    continue
                if port["direction"] == "input":
                    self.ports[bit] = name
                    self.driver[bit] = ("port", name)
                else:
                    self.readers.setdefault(bit, []).append((name, "port"))
        for name, value in ties.items():
            if name not in module["ports"]:
                raise CheckError(f"tied port {name} is not a port of {top}")
            for bit in module["ports"][name]["bits"]:
                self.constant[bit] = value

        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = {pin: bits_of(bits) for pin, bits in cell["connections"].items()}
            if kind in GATES:
                output, inputs = GATES[kind]
                self.gates[name] = (kind, pins[output][0], {pin: pins[pin][0] for pin in inputs})
                self.claim(pins[output][0], ("gate", name))
                for pin in inputs:
                    self.readers.setdefault(pins[pin][0], []).append((name, pin))
            elif REGISTER.match(kind):
                asynchronous, inputs = register_pins(kind)
                self.registers[name] = {
                    "clock": pins["C"][0],
                    "async": [pins[pin][0] for pin in asynchronous],
                    "inputs": [pins[pin][0] for pin in inputs],
                    "data": pins["D"][0],
                    "output": pins["Q"][0],
                }
                self.claim(pins["Q"][0], ("register", name))
                for pin in ["C"] + asynchronous + inputs:
                    self.readers.setdefault(pins[pin][0], []).append((name, pin))
            elif kind.startswith("$"):
                raise CheckError(f"cell {name} is of type {kind}, which the check does not know")
            else:
                directions = cell.get("port_directions", {})
                if not directions:
                    raise CheckError(f"cell {name} of type {kind} has no pin directions")
                self.boxes[name] = (kind, pins, directions)
                for pin, direction in directions.items():
                    for bit in pins[pin]:
                        if direction == "input":
                            self.readers.setdefault(bit, []).append((name, pin))
                        else:
                            self.claim(bit, ("box", name))

        self.fold_constants()

    def claim(self, bit, driver):
        if isinstance(bit, str):
            return
        if bit in self.driver:
            raise CheckError(f"net {bit} has two drivers, {self.driver[bit][1]} and {driver[1]}")
        self.driver[bit] = driver

    def value(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit, 2)
        return self.constant.get(bit)

    def is_constant(self, bit):
        return self.value(bit) is not None

    def fold_constants(self):
        """Carry the ports' ties and the netlist's constants through the gates."""
        readers = {bit: [name for name, _ in cells if name in self.gates]
                   for bit, cells in self.readers.items()}
        work = [name for name, (_, _, inputs) in self.gates.items()
                if any(isinstance(bit, str) or bit in self.constant for bit in inputs.values())]
        while work:
            name = work.pop()
            kind, output, inputs = self.gates[name]
            if output in self.constant:
                continue
            values = {}
            for pin, bit in inputs.items():
                value = self.value(bit)
                values[pin] = None if value == 2 else value
            result = evaluate(kind, values)
            if result is not None:
                self.constant[output] = result
                work.extend(readers.get(output, []))

    def live_inputs(self, gate):
        kind, _, inputs = self.gates[gate]
        bits = list(inputs.values())
        if kind in ("$_MUX_", "$_NMUX_") and self.value(inputs["S"]) in (0, 1):
            bits = [inputs["B"] if self.value(inputs["S"]) else inputs["A"]]
        return [bit for bit in bits if not self.is_constant(bit)]

    def cone(self, roots, start, step, memo):
        """Union of start(driver) over the logic cones of roots, memoized by net."""
        total = type(start(None))()
        for root in roots:
            if root in memo:
                total |= memo[root]
                continue
            stack = [(root, False)]
            open_nets = set()
            while stack:
                bit, expanded = stack.pop()
                if bit in memo:
                    continue
                if self.is_constant(bit) or bit not in self.driver:
                    memo[bit] = start(None)
                    continue
                driver = self.driver[bit]
                below = step(driver)
                if expanded:
                    result = start(driver)
                    for child in below:
                        result |= memo[child]
                    memo[bit] = result
                    open_nets.discard(bit)
                    continue
                if bit in open_nets:
                    raise CheckError(f"combinational loop through {driver[1]}")
                open_nets.add(bit)
                stack.append((bit, True))
                for child in below:
                    if child not in memo:
                        if child in open_nets:
                            raise CheckError(f"combinational loop through {driver[1]}")
                        stack.append((child, False))
            total |= memo[root]
        return total


def main():
    parser = argparse.ArgumentParser(
        description="Reset-domain crossings from ring-reset registers into core-reset registers")
    parser.add_argument("--netlist", required=True, help="flat register-level netlist in JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--core-reset", required=True, help="asynchronous reset port of the core")
    parser.add_argument("--ring-reset", required=True, help="asynchronous reset port of the ring")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE",
                        help="input port held at a constant, such as test_mode=0")
    parser.add_argument("--report", help="file for the classes and every register pair")
    args = parser.parse_args()

    try:
        ties = {}
        for tie in args.tie:
            port, _, value = tie.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"tie {tie} is not PORT=0 or PORT=1")
            ties[port] = int(value)
        netlist = Netlist(args.netlist, args.top, ties)
        lines, violations = check(netlist, args)
    except CheckError as error:
        print(f"reset-crossing: FAIL, {error}")
        return 1

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if violations else 0


def check(netlist, args):
    for port in (args.core_reset, args.ring_reset):
        if port not in netlist.ports.values():
            raise CheckError(f"reset port {port} is not an input of {args.top}")

    # Reset origins: through gates and through the asynchronous pins of
    # reset synchronizer flops, up to the ports
    def reset_start(driver):
        if driver and driver[0] == "port":
            return frozenset([driver[1]])
        return frozenset()

    def reset_step(driver):
        kind, name = driver
        if kind == "gate":
            return netlist.live_inputs(name)
        if kind == "register":
            return [bit for bit in netlist.registers[name]["async"] if not netlist.is_constant(bit)]
        return []

    reset_memo = {}
    classes = {"core": [], "ring": [], "both": [], "none": [], "other": []}
    origin = {}
    for name, register in netlist.registers.items():
        live = [bit for bit in register["async"] if not netlist.is_constant(bit)]
        ports = netlist.cone(live, reset_start, reset_step, reset_memo)
        core = args.core_reset in ports
        ring = args.ring_reset in ports
        if not live:
            kind = "none"
        elif core and ring:
            kind = "both"
        elif ring:
            kind = "ring"
        elif core and ports == {args.core_reset}:
            kind = "core"
        else:
            kind = "other"
        classes[kind].append(name)
        origin[name] = ports

    if not classes["core"]:
        raise CheckError(f"no register is reset by {args.core_reset} alone")

    # Ring-reset sources as bits of one number, so that a net's cone is an OR
    sources = sorted(classes["ring"] + classes["both"])
    source_bit = {name: 1 << index for index, name in enumerate(sources)}

    def data_start(driver):
        if driver and driver[0] == "register":
            return source_bit.get(driver[1], 0)
        return 0

    def data_step(driver):
        return netlist.live_inputs(driver[1]) if driver[0] == "gate" else []

    # A clock gate's enable is an enable of every register behind it
    clock_memo = {}

    def clock_of(bit):
        """Clock port of a register's clock pin, and the enables on the way."""
        if bit in clock_memo:
            return clock_memo[bit]
        enables = []
        path = []
        root = None
        while not netlist.is_constant(bit) and bit in netlist.driver:
            driver = netlist.driver[bit]
            path.append(bit)
            if driver[0] == "port":
                root = driver[1]
                break
            if driver[0] == "gate" and netlist.gates[driver[1]][0] in ("$_BUF_", "$_NOT_"):
                bit = netlist.gates[driver[1]][2]["A"]
                continue
            if driver[0] == "box" and netlist.boxes[driver[1]][0] in CLOCK_GATES:
                kind, pins, directions = netlist.boxes[driver[1]]
                clock_pin = CLOCK_GATES[kind]
                enables += [enable for pin, direction in directions.items()
                            if direction == "input" and pin != clock_pin for enable in pins[pin]]
                bit = pins[clock_pin][0]
                continue
            raise CheckError(f"clock of a register passes through {driver[1]}, which the check does not know")
        for step in path:
            clock_memo[step] = (enables, root)
        return enables, root

    def through_buffers(bit):
        while bit in netlist.driver and netlist.driver[bit][0] == "gate":
            kind, _, inputs = netlist.gates[netlist.driver[bit][1]]
            if kind != "$_BUF_":
                break
            bit = inputs["A"]
        return bit

    # The first stage of a synchronizer takes the source directly on its D
    # pin from another clock, and feeds only the D pin of a second stage on
    # its own clock. Such a pair is a clock-domain crossing, which the
    # sign-off crossings check judges, so it is listed apart.
    def synchronizer_stage(target, source, others):
        register = netlist.registers[target]
        source_register = netlist.registers[source]
        if others & source_bit[source]:
            return False
        if through_buffers(register["data"]) != source_register["output"]:
            return False
        clock = clock_of(register["clock"])[1]
        if clock is None or clock == clock_of(source_register["clock"])[1]:
            return False
        readers = netlist.readers.get(register["output"], [])
        if len(readers) != 1 or readers[0][1] != "D" or readers[0][0] not in netlist.registers:
            return False
        return clock_of(netlist.registers[readers[0][0]]["clock"])[1] == clock

    data_memo = {}
    pairs = []
    synchronized = []
    for name in sorted(classes["core"]):
        register = netlist.registers[name]
        enables = clock_of(register["clock"])[0]
        found = netlist.cone(register["inputs"] + enables, data_start, data_step, data_memo)
        if not found:
            continue
        others = netlist.cone([bit for bit in register["inputs"] if bit != register["data"]] + enables,
                              data_start, data_step, data_memo)
        for source in sources:
            if found & source_bit[source]:
                pair = (register_name(name), register_name(source))
                if synchronizer_stage(name, source, others):
                    synchronized.append(pair)
                else:
                    pairs.append(pair)

    # Pairs by RTL variable for the log, every bit for the report
    grouped = {}
    for target, source in pairs:
        key = (variable_name(target), variable_name(source))
        grouped.setdefault(key, [set(), set()])
        grouped[key][0].add(target)
        grouped[key][1].add(source)

    lines = [f"netlist {args.netlist}, top {args.top}, ties {' '.join(args.tie) or 'none'}", ""]
    lines.append(f"{'class':<12} {'registers':>9}")
    for kind in ("core", "ring", "both", "none", "other"):
        lines.append(f"{kind:<12} {len(classes[kind]):>9}")
    lines.append("")
    lines.append("ring-reset registers")
    for name in sources:
        lines.append(f"  {register_name(name):<60} {' '.join(sorted(origin[name]))}")
    if classes["other"]:
        lines.append("")
        lines.append("registers reset from other origins")
        for name in sorted(classes["other"]):
            lines.append(f"  {register_name(name):<60} {' '.join(sorted(origin[name])) or 'no port'}")
    lines.append("")
    lines.append("synchronizer first stages, core-reset register <- ring-reset register")
    for target, source in synchronized:
        lines.append(f"  {target} <- {source}")
    lines.append("")
    lines.append("violations, core-reset register <- ring-reset register")
    for target, source in pairs:
        lines.append(f"  {target} <- {source}")

    for target, source in synchronized:
        print(f"synchronizer: {target} <- {source}")
    for (target, source), (targets, source_bits) in sorted(grouped.items()):
        print(f"violation: {target} ({len(targets)} of its flops) <- {source} ({len(source_bits)} of its flops)")
    summary = (f"reset-crossing: {len(classes['core'])} core-reset registers, "
               f"{len(sources)} ring-reset registers, {len(grouped)} violations "
               f"({len(pairs)} flop pairs)")
    counts = (f"reset-crossing: registers by reset, core only {len(classes['core'])}, "
              f"ring only {len(classes['ring'])}, both {len(classes['both'])}, "
              f"none {len(classes['none'])}")
    if classes["other"]:
        counts += f", other {len(classes['other'])}"
    verdict = f"reset-crossing: FAIL, {len(grouped)} violations" if pairs else "reset-crossing: PASS"
    print(counts)
    print(summary)
    print(verdict)
    lines += ["", counts, summary, verdict]
    return lines, len(pairs)


if __name__ == "__main__":
    sys.exit(main())
