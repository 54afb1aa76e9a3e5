#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_netlist.py
# Release 2.2's change made in the synthesized netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"}
FLOP_CELLS  = {"sg13g2_dfrbpq_1", "sg13g2_dfrbp_1", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbp_1"}

INSTANCE = re.compile(r"^  (sg13g2_\w+|RM_\w+) (\S+)\s+\(\n(.*?)\n  \);\n", re.S | re.M)
PIN      = re.compile(r"^    \.(\w+)\((.*)\),?$")


# An escaped name ends at white space, so one is written before a bracket
def written(name):
    return name + " " if name.startswith("\\") else name


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        for match in INSTANCE.finditer(text):
            pins = {}
            for line in match.group(3).split("\n"):
                pin = PIN.match(line)
                if pin:
                    pins[pin.group(1)] = pin.group(2).strip()
            self.instances[match.group(2)] = [match.group(1), pins]
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.changes = {}
        self.new_cells = []
        self.new_nets = []

    def flop(self, register):
        for suffix in ("$_DFF_P_", "$_DFF_PP0_", "$_DFF_PP1_", "$_DFFE_PP_", "$_DFFE_PP0P_", "$_DFFE_PP1P_"):
            name = "\\" + register + suffix
            if name in self.instances:
                return name
        sys.exit(f"eco_netlist: no flop for register {register}")

    def pin(self, instance, pin):
        return self.instances[instance][1][pin]

    def connect(self, instance, pin, net):
        old = self.instances[instance][1][pin]
        self.loads[old].remove((instance, pin))
        self.loads.setdefault(net, []).append((instance, pin))
        self.instances[instance][1][pin] = net
        self.changes[(instance, pin)] = net

    def net(self, name):
        self.new_nets.append(name)
        return name

    def cell(self, cell, name, pins):
        self.new_cells.append((cell, name, pins))
        self.instances[name] = [cell, dict(pins)]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                self.loads.setdefault(net, []).append((name, pin))

    def gate(self, cell, name, output, pins):
        net = self.net(f"eco2_{name}")
        self.cell(cell, f"eco2_{name}_gate", dict(pins, **{output: net}))
        return net

    def write(self, path):
        text = self.text

        # Changed pins, each within its own instance
        def rewrite(match):
            name = match.group(2)
            body = match.group(3)
            for (instance, pin), net in self.changes.items():
                if instance == name:
                    body, count = re.subn(rf"^(    \.{pin}\().*(\),?)$",
                                          lambda m: m.group(1) + written(net) + m.group(2),
                                          body, flags=re.M)
                    if count != 1:
                        sys.exit(f"eco_netlist: pin {pin} of {name} not found once")
            return f"  {match.group(1)} {written(name)} (\n{body}\n  );\n"

        text = INSTANCE.sub(rewrite, text)
        wires = "".join(f"  wire {written(net)};\n" for net in self.new_nets)
        cells = ""
        for cell, name, pins in self.new_cells:
            lines = ",\n".join(f"    .{pin}({written(net)})" for pin, net in pins.items())
            cells += f"  {cell} {written(name)} (\n{lines}\n  );\n"
        head, tail = text.rsplit("endmodule", 1)
        first_cell = re.search(r"^  (sg13g2_|RM_)", head, re.M).start()
        text = head[:first_cell] + wires + head[first_cell:] + cells + "endmodule" + tail
        with open(path, "w") as handle:
            handle.write("/* eco_netlist.py: release 2.2's status clear in the synthesized netlist */\n")
            handle.write(text)


# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

def next_state_loads(netlist, flop):
    """Pins on the flop's output in its own next state, through gates whose
    outputs have no other load"""
    q = netlist.pin(flop, "Q")
    found = []
    queue = [(netlist.pin(flop, "D"), 0)]
    while queue:
        net, depth = queue.pop(0)
        if depth > 4 or net not in netlist.drivers:
            continue
        instance, _ = netlist.drivers[net]
        cell, pins = netlist.instances[instance]
        if cell in FLOP_CELLS or (depth > 0 and len(netlist.loads.get(net, [])) != 1):
            continue
        for pin, source in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if source == q:
                found.append((instance, pin))
            else:
                queue.append((source, depth + 1))
    if not found:
        sys.exit(f"eco_netlist: no load of {flop} in its own next state")
    return found


def change(netlist):
    high = netlist.pin(netlist.flop("u_ring.data_shift[0]"), "RESET_B")
    if not netlist.instances[netlist.drivers[high][0]][0] == "sg13g2_tiehi":
        sys.exit("eco_netlist: data_shift's reset is not tied high")
    lows = [net for net, (instance, pin) in netlist.drivers.items() if pin == "L_LO"]
    if not lows:
        sys.exit("eco_netlist: no low tie in the netlist")
    low = lows[0]
    address = [netlist.pin(netlist.flop(f"u_ring.address[{bit}]"), "Q") for bit in range(8)]
    armed   = netlist.pin(netlist.flop("u_ring.commit_armed"), "Q")
    request = netlist.flop("u_ring.request")
    ring_clock = netlist.pin(request, "CLK")
    ring_reset = netlist.pin(request, "RESET_B")

    # STATUS write decode
    address_high = netlist.gate("sg13g2_nor4_1", "ring_address_high", "Y",
                                {"A": address[7], "B": address[6], "C": address[5], "D": address[4]})
    address_mid = netlist.gate("sg13g2_nor2_1", "ring_address_mid", "Y", {"A": address[2], "B": address[1]})
    status_n = netlist.gate("sg13g2_nand4_1", "ring_address_status_n", "Y",
                            {"A": address_high, "B": address_mid, "C": address[3], "D": address[0]})
    armed_n = netlist.gate("sg13g2_inv_1", "ring_armed_n", "Y", {"A": armed})
    write = netlist.gate("sg13g2_nor3_1", "ring_status_write", "Y",
                         {"A": "ring_in_valid", "B": armed_n, "C": status_n})

    # Request and mask
    request_q = netlist.net("\\u_ring.clear_request")
    netlist.cell("sg13g2_dfrbpq_1", "\\u_ring.clear_request$_DFF_PP0_",
                 {"Q": request_q, "CLK": ring_clock, "D": write, "RESET_B": ring_reset})
    mask = []
    for bit in range(8):
        data = netlist.pin(netlist.flop(f"u_ring.data_shift[{bit + 4}]"), "Q")
        q = netlist.net(f"\\u_ring.clear_mask[{bit}]")
        next_state = netlist.gate("sg13g2_mux2_1", f"ring_clear_mask_load_{bit}", "X",
                                  {"A0": q, "A1": data, "S": write})
        netlist.cell("sg13g2_dfrbpq_1", f"\\u_ring.clear_mask[{bit}]$_DFFE_PP_",
                     {"Q": q, "CLK": ring_clock, "D": next_state, "RESET_B": high})
        mask.append(q)

    # ID 0x4744_0102: bit 1 gains the ID load and bit 0 loses it. byte_count
    # holds its complement, so count 1 reads 0, 1, 1.
    data_in = [f"ring_in_data[{bit}]" for bit in range(8)]
    count = [netlist.pin(netlist.flop(f"u_ring.byte_count[{bit}]"), "Q") for bit in range(3)]
    id_high = netlist.gate("sg13g2_nor4_1", "ring_id_high", "Y",
                           {"A": data_in[7], "B": data_in[6], "C": data_in[5], "D": data_in[4]})
    id_low = netlist.gate("sg13g2_nor4_1", "ring_id_low", "Y",
                          {"A": data_in[3], "B": data_in[2], "C": data_in[1], "D": data_in[0]})
    count_n = netlist.gate("sg13g2_nand4_1", "ring_id_count_n", "Y",
                           {"A": id_high, "B": id_low, "C": count[1], "D": count[2]})
    id_load = netlist.gate("sg13g2_nor2_1", "ring_id_load", "Y", {"A": count_n, "B": count[0]})
    one = netlist.flop("u_ring.data_shift[1]")
    bit_one = netlist.gate("sg13g2_a21o_1", "ring_id_bit_1", "X",
                           {"A1": id_load, "A2": "ring_in_valid", "B1": netlist.pin(one, "D")})
    netlist.connect(one, "D", bit_one)
    taken_n = netlist.gate("sg13g2_nand2_1", "ring_id_taken_n", "Y", {"A": id_load, "B": "ring_in_valid"})
    zero = netlist.flop("u_ring.data_shift[0]")
    bit_zero = netlist.gate("sg13g2_a21o_1", "ring_id_bit_0", "X",
                            {"A1": netlist.pin(zero, "D"), "A2": taken_n, "B1": low})
    netlist.connect(zero, "D", bit_zero)

    # Request synchronizer, edge flop and pulse
    twin = netlist.flop("u_config.core_readout_busy")
    core_clock = netlist.pin(twin, "CLK")
    core_reset = netlist.pin(twin, "RESET_B")
    source = request_q
    stages = []
    for register in ("u_config.u_clear_sync.meta", "u_config.u_clear_sync.q", "u_config.clear_request_seen"):
        q = netlist.net(f"\\{register}")
        netlist.cell("sg13g2_dfrbpq_1", f"\\{register}$_DFF_PP0_",
                     {"Q": q, "CLK": core_clock, "D": source, "RESET_B": core_reset})
        stages.append(q)
        source = q
    pulse = netlist.gate("sg13g2_mux2_1", "core_status_clear", "X", {"A0": stages[1], "A1": low, "S": stages[2]})

    # Each status output masked where it enters its own next state
    index = 0
    for kind in ("fifo_overflow", "overlap", "dropped", "overload"):
        for lane in (0, 1):
            flop = netlist.flop(f"g_lane[{lane}].u_lane.st_{kind}")
            loads = next_state_loads(netlist, flop)
            clear_n = netlist.gate("sg13g2_nand2_1", f"lane{lane}_{kind}_clear_n", "Y",
                                   {"A": pulse, "B": mask[index]})
            held = netlist.gate("sg13g2_and2_1", f"lane{lane}_{kind}_held", "X",
                                {"A": netlist.pin(flop, "Q"), "B": clear_n})
            for instance, pin in loads:
                netlist.connect(instance, pin, held)
            index += 1


def main():
    parser = argparse.ArgumentParser(description="Release 2.2's change in a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())
    if not netlist.instances:
        sys.exit(f"eco_netlist: no cell in {args.netlist}")
    change(netlist)
    netlist.write(args.out)
    print(f"eco_netlist: {args.out} has {len(netlist.new_cells)} cells more and "
          f"{len(netlist.changes)} pins moved")


if __name__ == "__main__":
    main()
