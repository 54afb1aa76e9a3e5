#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bank_duty.py
# Register banks of the RTL and their load duty
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict

from units import order_key, unit_of

WIDEST = 512


# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def after_close(text, start, open_char="(", close_char=")"):
    """Index just past the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == open_char:
            depth += 1
        elif text[index] == close_char:
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"no closing {close_char} after offset {start}")


def identifier(expression):
    match = re.match(r"\s*([A-Za-z_]\w*)", expression)
    return match[1] if match else None


class Module:
    def __init__(self, name, body):
        self.name = name
        self.body = body
        self.instances = {}
        self.blocks = []


def read_modules(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match[1]] = Module(match[1], match[2])
    for module in modules.values():
        module.instances = find_instances(module.body, modules)
        module.blocks = find_blocks(module.body)
    return modules


def find_instances(body, modules):
    """Instance name to (module, {port: expression})."""
    instances = {}
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")
    for match in pattern.finditer(body):
        position = match.end()
        rest = body[position:]
        skipped = len(rest) - len(rest.lstrip())
        position += skipped
        if body.startswith("#", position):
            position = after_close(body, body.index("(", position))
        name = re.match(r"\s*([A-Za-z_]\w*)\s*\(", body[position:])
        if not name:
            continue
        start = position + name.end() - 1
        ports = body[start + 1:after_close(body, start) - 1]
        connections = {}
        for port in re.finditer(r"\.(\w+)\s*\(", ports):
            end = after_close(ports, port.end() - 1)
            connections[port[1]] = ports[port.end():end - 1].strip()
        instances[name[1]] = (match[1], connections)
    return instances


class Block:
    def __init__(self, clock, path, targets):
        self.clock = clock
        self.path = path
        self.targets = targets


def generate_path(body, position):
    """Labels of the generate blocks open at position."""
    stack = []
    for token in re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b", body[:position]):
        if token[0].startswith("begin"):
            stack.append(token[1])
        elif stack:
            stack.pop()
    return tuple(label for label in stack if label)


def without_conditions(text):
    """The text with the parenthesized heads of if, for, case and while cut."""
    while True:
        match = re.search(r"\b(?:if|for|while|case|casez|casex)\s*\(", text)
        if not match:
            return text
        text = text[:match.start()] + " " + text[after_close(text, match.end() - 1):]


def find_blocks(body):
    blocks = []
    for match in re.finditer(r"\balways_ff\s*@\s*\(", body):
        head_end = after_close(body, match.end() - 1)
        clock = re.search(r"posedge\s+(\w+)", body[match.end():head_end])
        rest = body[head_end:]
        start = head_end + len(rest) - len(rest.lstrip())
        if body.startswith("begin", start):
            depth = 0
            for token in re.finditer(r"\bbegin\b|\bend\b", body[start:]):
                depth += 1 if token[0] == "begin" else -1
                if depth == 0:
                    end = start + token.end()
                    break
        else:
            end = body.index(";", start) + 1
        statements = without_conditions(body[start:end])
        targets = set()
        for target in re.finditer(r"(\{[^{}]*\}|\b[A-Za-z_]\w*(?:\s*\[[^\]]*\])*)\s*<=", statements):
            for part in target[1].strip("{}").split(","):
                name = identifier(part)
                if name:
                    targets.add(name)
        blocks.append(Block(clock[1] if clock else None, generate_path(body, match.start()), targets))
    return blocks


# -----------------------------------------------------------------------------
# Elaborated scopes
# -----------------------------------------------------------------------------

class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.children = []
        self.variables = defaultdict(list)


def read_scopes(path):
    root = Scope("", None)
    scope = root
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$enddefinitions":
            return root
        if words[0] == "$scope":
            child = Scope(words[2], scope)
            scope.children.append(child)
            scope = child
        elif words[0] == "$upscope":
            scope = scope.parent
        elif words[0] == "$var":
            name = words[4]
            scope.variables[name.split("[")[0]].append((name, int(words[2])))
    sys.exit(f"{path}: no end of definitions")


def base(name):
    return name.split("[")[0]


class Frame:
    """One module instance on the way down from the top."""

    def __init__(self, module, path, connections, parent):
        self.module = module
        self.path = path
        self.connections = connections
        self.parent = parent


def clock_source(frame, signal):
    """Top-level clock behind a signal, and the clock gates on the way."""
    gates = []
    while signal is not None:
        if frame.parent is not None and signal in frame.connections:
            signal = identifier(frame.connections[signal])
            frame = frame.parent
            continue
        for name, (kind, connections) in frame.module.instances.items():
            if kind == "clock_gate" and identifier(connections.get("gated_clk", "")) == signal:
                gates.append(f"{frame.path}.{name}".lstrip("."))
                signal = identifier(connections["clk"])
                break
        else:
            return signal, gates
    return None, gates


def find_banks(top_scope, modules, top):
    banks = {}

    def visit(scope, frame, path):
        for block in frame.module.blocks:
            if block.path != path:
                continue
            clock, gates = clock_source(frame, block.clock)
            for target in sorted(block.targets):
                holder = scope
                while target not in holder.variables and holder is not frame_scope[frame]:
                    holder = holder.parent
                if target not in holder.variables:
                    sys.exit(f"{frame.module.name}: no variable {target} in {frame.path or top}")
                prefix = scope_path(holder)
                for name, width in holder.variables[target]:
                    full = f"{prefix}.{name}".lstrip(".")
                    banks[full] = {"bank": full, "module": frame.module.name, "variable": target,
                                   "bits": width, "clock": clock,
                                   "gate": gates[-1] if gates else "-", "unit": unit_of(full)}
        for child in scope.children:
            name = base(child.name)
            if name in frame.module.instances:
                kind, connections = frame.module.instances[name]
                if kind in modules:
                    inner = Frame(modules[kind], scope_path(child), connections, frame)
                    frame_scope[inner] = child
                    visit(child, inner, ())
            else:
                visit(child, frame, path + (name,))

    def scope_path(scope):
        names = []
        while scope is not top_scope:
            names.append(scope.name)
            scope = scope.parent
        return ".".join(reversed(names))

    frame_scope = {}
    frame = Frame(modules[top], "", {}, None)
    frame_scope[frame] = top_scope
    visit(top_scope, frame, ())
    return banks


def find_top_scope(root, bench_modules, top):
    """The scope of the design under test inside the bench."""
    for bench in bench_modules.values():
        for name, (kind, _) in bench.instances.items():
            if kind != top:
                continue
            for scope in root.children:
                for child in scope.children:
                    if child.name == name and scope.name == bench.name:
                        return child
    sys.exit(f"no instance of {top} found in the bench")


def list_banks(args):
    design = json.load(open(args.design))
    top = design["top"]
    modules = read_modules(design["files"])
    bench = read_modules(design["bench"]["files"])
    for module in bench.values():
        module.instances = find_instances(module.body, {**modules, **bench})
    root = read_scopes(args.scopes)
    banks = find_banks(find_top_scope(root, bench, top), modules, top)

    wide = [bank for bank in banks.values() if bank["bits"] > WIDEST]
    if wide:
        sys.exit(f"bank wider than the counter's {WIDEST} bits: {wide[0]['bank']}")
    lost = [bank for bank in banks.values() if bank["clock"] not in [clock["port"] for clock in design["clocks"]]]
    if lost:
        sys.exit(f"no top-level clock found for {lost[0]['bank']} ({lost[0]['clock']})")

    rows = sorted(banks.values(), key=lambda bank: (order_key(bank["unit"]), natural(bank["bank"])))
    with open(args.list, "w", newline="") as handle:
        writer = csv.DictWriter(handle, ["bank", "unit", "module", "variable", "bits", "clock", "gate"],
                                delimiter="\t", extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    with open(args.binds, "w") as handle:
        handle.write(f"// Bank counters bound into {top}, from {args.scopes}\n\n")
        for index, bank in enumerate(rows):
            name = bank["bank"]
            handle.write(f'bind {top} bank_duty #(.NAME("{name}")) u_bank_duty_{index} '
                         f'(.clk({bank["clock"]}), .value({name}), .bits($bits({name})));\n')
    bits = sum(bank["bits"] for bank in rows)
    print(f"{len(rows)} banks, {bits} register bits, in {args.list} and {args.binds}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# -----------------------------------------------------------------------------
# Simulation logs
# -----------------------------------------------------------------------------

def read_log(path, test):
    counts = {}
    gates = {}
    figures = {}
    passed = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "BANK" and len(words) == 10:
            counts[words[1]] = (int(words[3]), int(words[5]), int(words[7]), int(words[9]))
        elif words[0] == "GATE" and len(words) == 10:
            gates[gate_name(words[1])] = {"cycles": int(words[3]), "open": int(words[5]),
                                          "pulses": int(words[7]), "scan": int(words[9])}
        elif words[0] == "FIGURE" and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif words[0] == "WINDOW":
            figures["window_cycles"] = int(words[1])
        elif line.startswith("BENCH PASS"):
            passed = True
    if not passed:
        sys.exit(f"{path}: the bench did not pass")
    if f"{test}_from_ns" not in figures:
        sys.exit(f"{path}: no window for test {test}")
    return counts, gates, figures


def gate_name(path):
    """Gate path below the design, without the bench and design instances."""
    return path.split(".", 2)[2]


# -----------------------------------------------------------------------------
# Synthesized flops
# -----------------------------------------------------------------------------

FLOP = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+\\?(\S+)\s*\(", re.M)


def synth_flops(path, banks):
    """Flops of each bank, and whether synthesis gave them an enable."""
    flops = defaultdict(int)
    enabled = defaultdict(set)
    stray = []
    for match in FLOP.finditer(open(path).read()):
        name, kind = (match[2].split("$", 1) + [""])[:2]
        bank = name if name in banks else re.sub(r"\[\d+\]$", "", name)
        if bank not in banks:
            stray.append(name)
            continue
        flops[bank] += 1
        enabled[bank].add(kind.startswith("_DFFE") or kind.startswith("_SDFFE"))
    return flops, enabled, stray


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def share(count, index):
    cycles = count[1]
    return 100.0 * count[index] / cycles if cycles else math.nan


def check_window(counts, figures, banks, path):
    core = {counts[name][1] for name, bank in banks.items() if bank["clock"] == "core_clk"}
    if len(core) != 1:
        sys.exit(f"{path}: core banks counted {sorted(core)} cycles")
    cycles = core.pop()
    expected = figures.get("window_cycles")
    if expected is not None and expected != cycles:
        sys.exit(f"{path}: {cycles} cycles counted against the bench's {expected}")
    return cycles


def report(args):
    banks = {row["bank"]: row for row in csv.DictReader(open(args.list), delimiter="\t")}
    for bank in banks.values():
        bank["bits"] = int(bank["bits"])
    runs = {}
    for test, path in (("workload", args.workload), ("idle", args.idle)):
        if not path:
            continue
        counts, gates, figures = read_log(path, test)
        missing = [name for name in banks if name not in counts]
        if missing:
            sys.exit(f"{path}: {len(missing)} banks not counted, first {missing[0]}")
        cycles = check_window(counts, figures, banks, path)
        runs[test] = {"gates": gates}
        for name, bank in banks.items():
            bank[test] = share(counts[name], 2)
            bank[test + "_high"] = share(counts[name], 3)
        print(f"{test}: window {figures[test + '_from_ns']:.0f} to {figures[test + '_to_ns']:.0f} ns, "
              f"{cycles} core cycles, {len(counts)} banks counted")

    if args.netlist:
        flops, enabled, stray = synth_flops(args.netlist, banks)
        empty = [name for name in banks if flops.get(name, 0) == 0]
        dropped = sum(bank["bits"] - flops.get(name, 0) for name, bank in banks.items())
        print(f"synthesized netlist: {sum(flops.values())} flops in {len(flops)} banks, "
              f"{len(stray)} flops outside any bank, {len(empty)} banks without flops, "
              f"{dropped} RTL bits without a flop")
        for name in stray[:10]:
            print(f"  flop outside any bank: {name}")
        for name in empty[:10]:
            print(f"  bank without flops: {name}")
        for name, bank in banks.items():
            bank["flops"] = flops.get(name, 0)
            kinds = enabled[name]
            bank["enable"] = "yes" if kinds == {True} else "no" if kinds == {False} else "part" if kinds else "-"
    else:
        for bank in banks.values():
            bank["flops"] = None
            bank["enable"] = "?"

    print()
    print_banks(banks, runs, args.min_bits if args.brief else 0)
    print()
    print_valids(banks, runs)
    print()
    print_gates(runs)

    if args.power:
        print()
        savings(banks, runs, args)


def gate_label(bank):
    return bank["gate"].rsplit(".", 1)[-1] if bank["gate"] != "-" else bank["clock"]


def print_banks(banks, runs, min_bits):
    print(f"Load duty of every bank{f' of {min_bits} bits or more' if min_bits else ''}: "
          f"cycles of its clock in which it takes a new value, in %")
    if MERGE_LANES:
        groups = {}
        for bank in banks.values():
            if bank["bits"] < min_bits:
                continue
            group = groups.setdefault((unit_label(bank["unit"]), array_name(bank["bank"])),
                                      {"banks": [], "enable": set(), "clock": gate_label(bank)})
            group["banks"].append(bank)
            group["enable"].add(bank["enable"])
        print(f"{'Unit':<20} {'Banks':<50} {'Count':>5} {'Bits':>5} {'Flops':>6} {'En':>4} {'Clock':<13}"
              + "".join(f" {test:>13}" for test in runs))
        for (unit, name), group in groups.items():
            members = group["banks"]
            bits = {bank["bits"] for bank in members}
            flops = sum(bank["flops"] or 0 for bank in members)
            print(f"{unit:<20} {name:<50} {len(members):>5} {'/'.join(map(str, sorted(bits))):>5} {flops:>6} "
                  f"{'/'.join(sorted(group['enable'])):>4} {group['clock']:<13}"
                  + "".join(f" {span([bank[test] for bank in members]):>13}" for test in runs))
        return
    print(f"{'Unit':<18} {'Bank':<58} {'Bits':>4} {'Flops':>5} {'En':>4} {'Clock':<13}"
          + "".join(f" {test:>8}" for test in runs))
    for bank in banks.values():
        if bank["bits"] < min_bits:
            continue
        flops = "-" if bank["flops"] is None else str(bank["flops"])
        print(f"{bank['unit']:<18} {bank['bank']:<58} {bank['bits']:>4} {flops:>5} {bank['enable']:>4} "
              f"{gate_label(bank):<13}" + "".join(f" {bank[test]:8.2f}" for test in runs))


def print_valids(banks, runs):
    print("Valid flags: cycles in which the flag is set, in %")
    print(f"{'Unit':<18} {'Flag':<58}" + "".join(f" {test:>8}" for test in runs))
    for bank in banks.values():
        if bank["bits"] == 1 and "valid" in bank["variable"]:
            print(f"{bank['unit']:<18} {bank['bank']:<58}"
                  + "".join(f" {bank[test + '_high']:8.2f}" for test in runs))


def print_gates(runs):
    print("Unit gates: cycles with the enable high at the rising edge, in %")
    names = sorted({name for run in runs.values() for name in run["gates"]}, key=natural)
    print(f"{'Gate':<34}" + "".join(f" {test:>8}" for test in runs))
    for name in names:
        cells = []
        for run in runs.values():
            gate = run["gates"].get(name)
            cells.append(f" {100.0 * gate['open'] / gate['cycles']:8.2f}" if gate and gate["cycles"] else f" {'-':>8}")
        print(f"{name:<34}" + "".join(cells))


# -----------------------------------------------------------------------------
# Savings
# -----------------------------------------------------------------------------

MERGE_LANES = False


def array_name(name):
    """Bank name with the indices of its last level folded, and the lane
    index too where lanes are merged."""
    prefix, _, last = name.rpartition(".")
    folded = re.sub(r"\[\d+\]", "[*]", last)
    if MERGE_LANES:
        prefix = re.sub(r"^g_lane\[\d+\]", "g_lane[*]", prefix)
    return f"{prefix}.{folded}".lstrip(".")


def unit_label(unit):
    return re.sub(r"^lane \d+ ", "lanes ", unit) if MERGE_LANES else unit


def span(values):
    low, high = min(values), max(values)
    return f"{low:.2f}" if high - low < 0.01 else f"{low:.2f}-{high:.2f}"


def savings(banks, runs, args):
    figures = json.load(open(args.power))
    core_hz = figures["core_clock_hz"]
    clock_uw = figures["register_clock_fj"] * 1e-15 * core_hz * 1e6
    leaf_uw = figures["leaf_clock_uw_per_register"]
    gates = runs["workload"]["gates"]

    # Share of core cycles in which a bank's clock runs today: the open share
    # of its unit gate, or the ring clock's rate against the core clock's.
    # A ring bank's duty counts ring cycles.
    def clocked(bank):
        if bank["clock"] != "core_clk":
            return figures["ring_clock_hz"] / core_hz
        gate = gates.get(bank["gate"])
        return gate["open"] / gate["cycles"] if gate else 1.0

    def loaded(bank):
        load = bank["workload"] / 100.0
        return load * clocked(bank) if bank["clock"] != "core_clk" else load

    groups = {}
    for bank in banks.values():
        registers = bank["flops"]
        if registers < args.min_bits or bank["workload"] >= args.max_duty:
            continue
        saving = registers * (clock_uw + leaf_uw) * max(clocked(bank) - loaded(bank), 0.0) - args.gate_cost_uw
        key = (unit_label(bank["unit"]), array_name(bank["bank"]))
        group = groups.setdefault(key, {"gates": 0, "registers": 0, "saving": 0.0, "duties": [],
                                        "clocked": clocked(bank), "enable": set()})
        group["gates"] += 1
        group["registers"] += registers
        group["saving"] += saving
        group["duties"].append(bank["workload"])
        group["enable"].add(bank["enable"])
        bank["candidate"] = True

    print(f"Candidates: banks of {args.min_bits} flops or more that take a new value in under "
          f"{args.max_duty:g}% of workload cycles")
    print(f"saving = flops x ({clock_uw:.2f} uW register clock + {leaf_uw:.2f} uW leaf clock) "
          f"x (clocked share - load share) - {args.gate_cost_uw:g} uW a gate")
    print(f"{'Unit':<18} {'Banks':<50} {'Gates':>5} {'Flops':>6} {'En':>4} {'Clocked':>7} {'Duty %':>13} "
          f"{'mW':>7} {'Sum mW':>7}")
    total = 0.0
    rows = sorted(groups.items(), key=lambda item: -item[1]["saving"])
    for (unit, name), group in rows[:args.rows]:
        total += group["saving"]
        print(f"{unit:<18} {name:<50} {group['gates']:>5} {group['registers']:>6} "
              f"{'/'.join(sorted(group['enable'])):>4} {100 * group['clocked']:6.1f}% {span(group['duties']):>13} "
              f"{group['saving'] / 1000:7.3f} {total / 1000:7.2f}")
    if len(rows) > args.rows:
        rest = [group for _, group in rows[args.rows:]]
        total += sum(group["saving"] for group in rest)
        print(f"{'':<18} {f'{len(rest)} more groups':<50} {sum(group['gates'] for group in rest):>5} "
              f"{sum(group['registers'] for group in rest):>6} {'':>4} {'':>7} {'':>13} "
              f"{sum(group['saving'] for group in rest) / 1000:7.3f} {total / 1000:7.2f}")
    count = sum(group["gates"] for group in groups.values())
    registers = sum(group["registers"] for group in groups.values())
    print(f"{'total':<18} {f'{len(groups)} groups':<50} {count:>5} {registers:>6} {'':>4} {'':>7} {'':>13} "
          f"{total / 1000:7.3f}")
    need = figures["power_mw"] - args.goal_mw
    print(f"needed: {figures['power_mw']:.2f} - {args.goal_mw:g} = {need:.2f} mW; the candidates give "
          f"{total / 1000:.2f} mW, {total / 1000 / need:.2f} times that")

    if args.stage_valid:
        print()
        stage_valid(banks, args, clocked, clock_uw + leaf_uw)

    print()
    data_behind(banks, args)


def stage_valid(banks, args, clocked, per_flop_uw):
    """Banks without a load enable, with one taken from the valid flag of
    their stage, in which case the gate opens in every valid cycle."""
    flags = {}
    for item in args.stage_valid:
        instance, _, flag = item.partition("=")
        for name, bank in banks.items():
            if name.endswith(f"{instance}.{flag}"):
                flags[name[:-len(flag) - 1]] = (flag, bank["workload_high"])
    print("Banks without a load enable, gated by the valid flag of their stage (" +
          ", ".join(f"{path}.{flag} {high:.2f}%" for path, (flag, high) in sorted(flags.items())) + ")")
    print(f"{'Unit':<18} {'Banks':<50} {'Gates':>5} {'Flops':>6} {'Duty %':>13} {'Valid %':>7} "
          f"{'mW':>7} {'At duty':>7}")
    groups = {}
    for name, bank in banks.items():
        owner = next((path for path in flags if name.startswith(path + ".")), None)
        if owner is None or bank["enable"] != "no" or bank["flops"] < args.min_bits:
            continue
        valid = flags[owner][1] / 100.0
        saving = bank["flops"] * per_flop_uw * max(clocked(bank) - valid, 0.0) - args.gate_cost_uw
        before = (bank["flops"] * per_flop_uw * max(clocked(bank) - bank["workload"] / 100.0, 0.0)
                  - args.gate_cost_uw) if bank.get("candidate") else 0.0
        group = groups.setdefault((unit_label(bank["unit"]), array_name(name)), [0, 0, [], valid, 0.0, 0.0])
        group[0] += 1
        group[1] += bank["flops"]
        group[2].append(bank["workload"])
        group[4] += saving
        group[5] += before
    total = sum(group[4] for group in groups.values())
    before_total = sum(group[5] for group in groups.values())
    rows = sorted(groups.items(), key=lambda item: -item[1][4])
    for (unit, name), (count, flops, duties, valid, saving, before) in rows[:args.rows]:
        print(f"{unit:<18} {name:<50} {count:>5} {flops:>6} {span(duties):>13} {100 * valid:7.2f} "
              f"{saving / 1000:7.3f} {before / 1000:7.3f}")
    if len(rows) > args.rows:
        rest = [group for _, group in rows[args.rows:]]
        print(f"{'':<18} {f'{len(rest)} more groups':<50} {sum(group[0] for group in rest):>5} "
              f"{sum(group[1] for group in rest):>6} {'':>13} {'':>7} {sum(group[4] for group in rest) / 1000:7.3f} "
              f"{sum(group[5] for group in rest) / 1000:7.3f}")
    print(f"{'total':<18} {f'{len(groups)} groups':<50} {sum(group[0] for group in groups.values()):>5} "
          f"{sum(group[1] for group in groups.values()):>6} {'':>13} {'':>7} {total / 1000:7.3f} "
          f"{before_total / 1000:7.3f}")
    print("At duty: the same banks in the candidate table, at their measured duty (0 where not a candidate)")


def data_behind(banks, args):
    """Data power of the banks that load on every cycle today: their flops'
    own toggling and the logic that they feed."""
    power = defaultdict(lambda: [0.0, 0.0])
    with open(args.flops, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["flop"]
            bank = name if name in banks else re.sub(r"\[\d+\]$", "", name)
            if bank in banks:
                power[bank][0] += float(row["data_w"])
                power[bank][1] += float(row["logic_behind_w"])

    groups = {}
    totals = defaultdict(lambda: [0, 0.0, 0.0])
    for name, bank in banks.items():
        if bank["enable"] != "no":
            continue
        kind = "candidates" if bank.get("candidate") else "others"
        totals[kind][0] += bank["flops"]
        totals[kind][1] += power[name][0]
        totals[kind][2] += power[name][1]
        if kind != "candidates":
            continue
        key = (unit_label(bank["unit"]), array_name(name))
        group = groups.setdefault(key, [0, 0.0, 0.0, []])
        group[0] += bank["flops"]
        group[1] += power[name][0]
        group[2] += power[name][1]
        group[3].append(bank["workload"])

    print("Candidates without a load enable today: data power of their flops (Q toggling, Q net)")
    print("and of the logic they feed, split by fan-in")
    print(f"{'Unit':<18} {'Banks':<50} {'Flops':>6} {'Duty %':>13} {'Flops mW':>8} {'Logic mW':>8}")
    rows = sorted(groups.items(), key=lambda item: -(item[1][1] + item[1][2]))
    for (unit, name), (flops, data, logic, duties) in rows[:args.rows]:
        print(f"{unit:<18} {name:<50} {flops:>6} {span(duties):>13} {data * 1e3:8.3f} {logic * 1e3:8.3f}")
    if len(rows) > args.rows:
        rest = rows[args.rows:]
        print(f"{'':<18} {f'{len(rest)} more groups':<50} {sum(row[1][0] for row in rest):>6} {'':>13} "
              f"{sum(row[1][1] for row in rest) * 1e3:8.3f} {sum(row[1][2] for row in rest) * 1e3:8.3f}")
    for kind in ("candidates", "others"):
        flops, data, logic = totals[kind]
        label = "total, candidates" if kind == "candidates" else "other banks without enable"
        print(f"{label:<18} {'':<50} {flops:>6} {'':>13} {data * 1e3:8.3f} {logic * 1e3:8.3f}")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Register banks of the RTL and their load duty.")
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("list", help="banks of the elaborated RTL and their counters")
    listing.add_argument("--design", default="design.json")
    listing.add_argument("--scopes", required=True, help="VCD whose header lists the elaborated scopes")
    listing.add_argument("--list", required=True, help="bank table to write")
    listing.add_argument("--binds", required=True, help="bind statements to write")

    reporting = commands.add_parser("report", help="duty of every bank from the simulation logs")
    reporting.add_argument("--list", required=True)
    reporting.add_argument("--workload", required=True)
    reporting.add_argument("--idle")
    reporting.add_argument("--netlist", help="synthesized netlist, for the flops of each bank")
    reporting.add_argument("--power", help="figures of scripts/power_breakdown.py, for the savings")
    reporting.add_argument("--flops", help="flop table of scripts/power_breakdown.py")
    reporting.add_argument("--brief", action="store_true", help="list only banks of --min-bits or more")
    reporting.add_argument("--min-bits", type=int, default=8)
    reporting.add_argument("--max-duty", type=float, default=50.0)
    reporting.add_argument("--gate-cost-uw", type=float, default=5.0)
    reporting.add_argument("--goal-mw", type=float, default=190.0)
    reporting.add_argument("--rows", type=int, default=25)
    reporting.add_argument("--merge-lanes", action="store_true", help="one row for a bank of every lane")
    reporting.add_argument("--stage-valid", action="append", default=[], metavar="INSTANCE=FLAG",
                           help="valid flag of the stage of an instance, such as u_engine=stage_valid[0]")

    args = parser.parse_args()
    global MERGE_LANES
    MERGE_LANES = getattr(args, "merge_lanes", False)
    if args.command == "list":
        list_banks(args)
    else:
        if args.power and not (args.flops and args.netlist):
            parser.error("--power needs --flops and --netlist")
        report(args)


if __name__ == "__main__":
    main()
