#!/usr/bin/env python3
# B1 edit list from the routed A0 netlist

import argparse
import collections
import random
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "dout0", "dout1"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}
INSTANCE = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
COPY = re.compile(r"__(clk)?buf_\d+$")
PASS_THROUGH = re.compile(r"__(clk)?(buf|bufbuf|dlygate4sd\d|dlymetal6s\d)_\d+$")
INVERTER = re.compile(r"__(clk)?(inv|bufinv)_\d+$")
WIDTH = 16384
MASK = (1 << WIDTH) - 1


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, liberty, def_path):
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        for match in INSTANCE.finditer(text):
            pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3))}
            name = clean(match.group(2))
            self.cells[name] = (match.group(1), pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.functions = liberty_functions(liberty)
        self.positions = {}
        component = re.compile(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
        with open(def_path) as handle:
            for line in handle:
                if line.startswith("END COMPONENTS"):
                    break
                match = component.match(line)
                if match:
                    self.positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
        self.random = random.Random(1)
        self.free = {}

    def kind(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]

    def sequential(self, name):
        return self.kind(name) not in self.functions

    def register(self, name):
        # flop whose Q drives the net of the register's own name
        driver = self.driver.get(name)
        if driver is None or not self.sequential(driver[0]):
            sys.exit(f"b1 edits: no register drives {name}")
        return driver[0]

    def reaches(self, start, limit=20000):
        # registers reached forward from a cell
        seen = {start}
        queue = [start]
        flops = set()
        while queue:
            current = queue.pop()
            for pin, net in self.pins(current).items():
                if pin not in OUTPUT_PINS:
                    continue
                for load, _ in self.loads.get(net, []):
                    if self.sequential(load):
                        flops.add(load)
                    elif load not in seen:
                        seen.add(load)
                        queue.append(load)
            if len(seen) > limit:
                sys.exit(f"b1 edits: the cone of {start} is too large")
        return flops

    def source(self, net):
        # net ahead of any buffers that drive it
        while net in self.driver and PASS_THROUGH.search(self.kind(self.driver[net][0])):
            net = self.pins(self.driver[net][0])["A"]
        return net

    def copies(self, net, cut=()):
        # net and every buffered copy of it, but for the copies behind a cut buffer
        found = []
        queue = [self.source(net)]
        while queue:
            current = queue.pop()
            found.append(current)
            for load, _ in self.loads.get(current, []):
                # a buffer whose output is left open, such as an antenna load, makes no copy
                if COPY.search(self.kind(load)) and load not in cut and "X" in self.pins(load):
                    queue.append(self.pins(load)["X"])
        return found

    def distance(self, net, point):
        driver = self.driver.get(net)
        if driver is None or driver[0] not in self.positions:
            return float("inf")
        x, y = self.positions[driver[0]]
        return abs(x - point[0]) + abs(y - point[1])

    def centre(self, prefix):
        points = [point for name, point in self.positions.items() if name.startswith(prefix)]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Random simulation, with registers, ports and macros as free inputs
    def value(self, net, forced, memo):
        if net in forced:
            return forced[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo or current in forced:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or self.sequential(driver[0]):
                if current not in self.free:
                    self.free[current] = self.random.getrandbits(WIDTH)
                memo[current] = self.free[current]
                stack.pop()
                continue
            pins = self.pins(driver[0])
            inputs = [pins[pin] for pin in self.functions[self.kind(driver[0])][driver[1]][1] if pin in pins]
            waiting = [item for item in inputs if item not in memo and item not in forced]
            if waiting:
                stack.extend(waiting)
                continue
            expression, names = self.functions[self.kind(driver[0])][driver[1]]
            values = {pin: forced.get(pins[pin], memo.get(pins[pin])) for pin in names}
            memo[current] = evaluate(expression, values)
            stack.pop()
        return memo.get(net, forced.get(net))


def liberty_functions(path):
    # output function of every combinational cell, by pin
    functions = {}
    cell = None
    pin = None
    sequential = set()
    for line in open(path):
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        if re.match(r"(ff|latch|statetable)\s*\(", line):
            sequential.add(cell)
        match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'function\s*:\s*"(.*)"', line)
        if match and cell and pin not in SUPPLY_PINS and "IQ" not in match.group(1):
            expression = match.group(1)
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            functions.setdefault(cell, {})[pin] = (expression, names)
    return {cell: pins for cell, pins in functions.items() if cell not in sequential}


def evaluate(expression, values):
    text = expression.replace("+", "|").replace("*", "&")
    text = text.replace("!", "~")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(])", r"\1 & ", text)
    scope = dict(values)
    scope["MASK"] = MASK
    scope["ZERO"] = 0
    return eval(text, {}, scope) & MASK


class Edits:
    def __init__(self, netlist):
        self.netlist = netlist
        self.lines = []
        self.taken = collections.defaultdict(int)
        self.used = collections.Counter()
        self.cut = set()
        self.read = set()

    def spare(self, cluster, kind):
        # next free spare of one kind, in the order of placement
        while True:
            name = f"spare_{cluster}_{kind}_{self.taken[(cluster, kind)]}"
            self.taken[(cluster, kind)] += 1
            if name not in self.netlist.cells:
                sys.exit(f"b1 edits: cluster {cluster} has no {kind} left")
            self.used[(cluster, kind)] += 1
            return name

    def connect(self, instance, pin, net, reason):
        self.lines.append(f"{instance} {pin} {net} {reason}")

    def gate(self, cluster, kind, inputs, output, reason):
        # each input from the copy of its net whose driver is nearest the spare
        name = self.spare(cluster, kind)
        point = self.netlist.positions[name]
        for pin, net in inputs.items():
            if net in self.netlist.driver and not net.startswith("spare_"):
                net = min(self.netlist.copies(net, self.cut), key=lambda copy: self.netlist.distance(copy, point))
            self.read.add(net)
            self.connect(name, pin, net, reason)
        output_pin = "X" if "X" in self.netlist.functions[f"sky130_fd_sc_hd__{kind}"] else "Y"
        self.connect(name, output_pin, output, reason)
        return name

    def drive_data(self, flop, net, reason):
        # give a register new data ahead of the buffers that repair put on its data pin alone
        # Those buffers drive the wire to the register and hold its hold padding, so the change keeps
        # them. The net ahead of them, which the change reads as the old next state, is returned.
        owner, pin = flop, "D"
        data = self.netlist.pins(flop)["D"]
        # an antenna diode on the net is no load
        while data in self.netlist.driver and len(
                [load for load in self.netlist.loads.get(data, []) if load[1] != "DIODE"]) == 1:
            buffer = self.netlist.driver[data][0]
            if not PASS_THROUGH.search(self.netlist.kind(buffer)):
                break
            self.cut.add(buffer)
            owner, pin = buffer, "A"
            data = self.netlist.pins(buffer)["A"]
        self.connect(owner, pin, net, reason)
        return data


def downstream_read(netlist, buffer, edits):
    # whether a new gate reads the output of a buffer or of a buffer behind it
    queue = [buffer]
    while queue:
        current = queue.pop()
        for name, net in netlist.pins(current).items():
            if name not in OUTPUT_PINS:
                continue
            if net in edits.read:
                return True
            queue.extend(load for load, _ in netlist.loads.get(net, []) if PASS_THROUGH.search(netlist.kind(load)))
    return False


def move_loads(netlist, net, replace, wanted, edits, reason, inverted=False):
    # move every input on net whose cone ends only in the wanted registers
    # replace(net, inverted) names the net that takes over from a copy of either polarity.
    moved = 0
    target = None
    for load, pin in netlist.loads.get(net, []):
        if netlist.sequential(load):
            continue
        flops = netlist.reaches(load)
        if not flops:
            continue
        if flops <= wanted and PASS_THROUGH.search(netlist.kind(load)) and downstream_read(netlist, load, edits):
            # A buffer whose copy a new gate reads keeps its input, or the gate would read its own
            # output; the buffer's loads move instead.
            output = [other for name, other in netlist.pins(load).items() if name in OUTPUT_PINS][0]
            moved += move_loads(netlist, output, replace, wanted, edits, reason, inverted)
        elif flops <= wanted:
            target = target or replace(net, inverted)
            edits.connect(load, pin, target, reason)
            moved += 1
        elif flops & wanted:
            kind = netlist.kind(load)
            output = [other for name, other in netlist.pins(load).items() if name in OUTPUT_PINS][0]
            if PASS_THROUGH.search(kind):
                moved += move_loads(netlist, output, replace, wanted, edits, reason, inverted)
            elif INVERTER.search(kind):
                moved += move_loads(netlist, output, replace, wanted, edits, reason, not inverted)
            else:
                sys.exit(f"b1 edits: {kind} {load} on {net} feeds both kinds of register")
    return moved


def pairing(netlist, edits, lane):
    match = f"g_lane[{lane}].u_lane.u_match"
    loop = f"{match}.u_loop"
    rank = f"{match}.u_rank"
    candidates = {flop for flop in netlist.cells if flop.startswith(f"{loop}.candidate[") and netlist.sequential(flop)}
    last = {netlist.register(f"{loop}.pair_last")}
    memo = {}

    # Find the commit enable, full and credit
    full = netlist.value(f"{loop}.full", {}, memo)
    credit = f"u_output.credit_ok[{lane}]"
    if credit not in netlist.driver:
        sys.exit(f"b1 edits: no credit of lane {lane}")
    go_value = full & netlist.value(credit, {}, memo)
    cluster = netlist.centre(f"spare_lane{lane}_loop_")
    go = find_net(netlist, go_value, around=f"{loop}.full", memo=memo, near=cluster)
    print(f"lane {lane}: commit enable {go}")

    # Find the hold enable of each shared flag
    # The hold enable is the pin that gates the flag's own output in its next-state logic. Synthesis
    # builds that logic in more than one way, so the pin is found by its function (the complement
    # of the load enable), and the load enable by the cofactor of the next state.
    holds = []
    for j in range(6):
        shared = f"{loop}.cathode_shared[{j}]"
        ranked = f"{rank}.cathode_shared_column[{j}]"
        data = netlist.pins(netlist.register(shared))["D"]
        take_value = netlist.value(data, {shared: 0, ranked: MASK}, {})
        if netlist.value(data, {shared: 0, ranked: 0}, {}) != 0:
            sys.exit(f"b1 edits: {shared} is not a loaded register")
        # Repair can buffer the flag's own net, so its copies are read too
        readers = [(cell, pin) for net in netlist.copies(shared) for cell, pin in netlist.loads[net]
                   if not netlist.sequential(cell) and not COPY.search(netlist.kind(cell))]
        if len(readers) != 1:
            sys.exit(f"b1 edits: {shared} has {len(readers)} readers")
        reader, _ = readers[0]
        hold_pins = [pin for pin, net in netlist.pins(reader).items()
                     if pin not in OUTPUT_PINS and netlist.value(net, {}, memo) == take_value ^ MASK]
        if len(hold_pins) != 1:
            sys.exit(f"b1 edits: {netlist.kind(reader)} {reader} has no single hold enable for {shared}")
        take = find_net(netlist, take_value, around=f"{loop}.full", memo=memo, near=cluster)
        holds.append((reader, hold_pins[0], take))
    print(f"lane {lane}: load enables " + ", ".join(take for _, _, take in holds))

    for j in range(6):
        pick = f"{loop}.col_pick[{j}]"
        shared = f"{loop}.cathode_shared[{j}]"

        # Retire the column only when not shared
        # An inverted copy of the pick that also feeds other logic gets an inverted retire of its own.
        retire = f"b1_lane{lane}_col_retire_{j}"
        edits.gate(f"lane{lane}_loop", "mux2_4", {"A0": pick, "S": shared}, retire, "column retire")

        def replace(copy, inverted, lane=lane, j=j, shared=shared, retire=retire):
            if not inverted:
                return retire
            name = f"b1_lane{lane}_col_retire_n_{j}_{len(edits.lines)}"
            edits.gate(f"lane{lane}_loop", "mux2_1", {"A0": copy, "A1": f"spare_lane{lane}_loop_high", "S": shared},
                       name, "inverted column retire")
            return name

        if move_loads(netlist, pick, replace, candidates | last, edits, "retire gate") == 0:
            sys.exit(f"b1 edits: no retire gate reads {pick}")

        # Clear the shared flag at the column's first commit
        mux, enable_pin, take = holds[j]
        hold = f"b1_lane{lane}_shared_hold_{j}"
        edits.gate(f"lane{lane}_loop", "a21oi_1", {"A1": go, "A2": pick, "B1": take}, hold, "shared flag clear")
        edits.connect(mux, enable_pin, hold, "shared flag hold")

        # Gate the pair validity with the adjacency of a shared cathode
        present = f"{rank}.cathode_present_column[{j}]"
        both = f"b1_lane{lane}_present_shared_{j}"
        gated = f"b1_lane{lane}_present_gated_{j}"
        edits.gate(f"lane{lane}_rank", "nand2_1", {"A": present, "B": f"{rank}.cathode_shared_column[{j}]"}, both,
                   "validity gate")
        edits.gate(f"lane{lane}_rank", "mux2_2", {"A0": f"{rank}.anode_adjacent_row[{j}]", "A1": present, "S": both},
                   gated, "validity gate")
        valid = {netlist.register(f"{rank}.valid_pairs[{30 + j}]")}
        def replace_present(copy, inverted, gated=gated):
            if inverted:
                sys.exit(f"b1 edits: an inverted copy {copy} of {present} reads the validity")
            return gated

        if move_loads(netlist, present, replace_present, valid, edits, "pair validity") == 0:
            sys.exit(f"b1 edits: no validity gate reads {present}")


def find_net(netlist, target, around, memo, inverted=False, depth=6, near=None):
    # net near a point whose simulated value matches the target, the one driven nearest to near
    wanted = target ^ MASK if inverted else target
    seen = {around}
    frontier = [around]
    found = []
    for _ in range(depth):
        following = []
        for net in frontier:
            neighbours = [load for load, _ in netlist.loads.get(net, [])]
            if net in netlist.driver:
                neighbours.append(netlist.driver[net][0])
            for cell in neighbours:
                if netlist.sequential(cell):
                    continue
                for pin, other in netlist.pins(cell).items():
                    if other not in seen:
                        seen.add(other)
                        following.append(other)
                        if netlist.value(other, {}, memo) == wanted:
                            found.append(other)
        frontier = following
        if found and near is None:
            break
    if not found:
        sys.exit(f"b1 edits: no net near {around} has the searched function")
    if near is None:
        return sorted(found, key=lambda item: (item.startswith("net"), item))[0]
    return min(found, key=lambda net: (netlist.distance(net, near), net))


def find_factors(netlist, target, around, memo, depth=8):
    # one literal, or two whose AND, ahead of a point give the target
    seen = {around}
    frontier = [around]
    for _ in range(depth):
        following = []
        for net in frontier:
            if net in netlist.driver and not netlist.sequential(netlist.driver[net][0]):
                for pin, other in netlist.pins(netlist.driver[net][0]).items():
                    if pin not in OUTPUT_PINS and other not in seen:
                        seen.add(other)
                        following.append(other)
        frontier = following
    literals = []
    for net in sorted(seen, key=lambda item: (item.startswith("net"), item)):
        value = netlist.value(net, {}, memo)
        for inverted in (False, True):
            literal_value = value ^ MASK if inverted else value
            if target & ~literal_value & MASK == 0:
                literals.append((net, inverted, literal_value))
    for net, inverted, value in literals:
        if value == target:
            return [(net, inverted)]
    for index, (first, first_inverted, first_value) in enumerate(literals):
        for second, second_inverted, second_value in literals[index + 1:]:
            if first_value & second_value == target:
                return [(first, first_inverted), (second, second_inverted)]
    sys.exit(f"b1 edits: no literal or pair of literals ahead of {around} gives the searched function")


def and_gate(edits, factors, output, reason):
    # AND of one or two literals from the status cluster
    if len(factors) == 1:
        net, inverted = factors[0]
        if not inverted:
            return net
        edits.gate("status", "inv_1", {"A": net}, output, reason)
    else:
        (first, first_inverted), (second, second_inverted) = factors
        if first_inverted and second_inverted:
            edits.gate("status", "nor2_1", {"A": first, "B": second}, output, reason)
        elif not first_inverted and not second_inverted:
            edits.gate("status", "and2_1", {"A": first, "B": second}, output, reason)
        else:
            plain, inverse = (first, second) if second_inverted else (second, first)
            edits.gate("status", "mux2_1", {"A0": plain, "A1": "spare_status_low", "S": inverse}, output, reason)
    return output


def overflow(netlist, edits, lanes):
    memo = {}
    status = [f"u_regfile.irq_status[{lane}]" for lane in range(lanes)]
    mask = [f"u_regfile.irq_mask[{lane}]" for lane in range(lanes)]
    wdata = [f"u_bridge.request_wdata[{bit}]" for bit in range(32)]
    status_flop = netlist.register(status[0])
    mask_flop = netlist.register(mask[0])
    core_flop = netlist.register("u_regfile.irq_core")
    read_flop = netlist.register("u_regfile.response_rdata[0]")
    high_flop = netlist.register("u_regfile.response_rdata[8]")

    # Find the write strobes by cofactors of the lane-0 bits
    status_next = netlist.pins(status_flop)["D"]
    forced = {status[0]: MASK, f"g_lane[0].u_lane.u_intake.reserved_hit": 0, wdata[0]: MASK}
    cluster = netlist.centre("spare_status_")
    write_status = find_net(netlist, netlist.value(status_next, forced, {}), around=wdata[0], memo=memo, near=cluster,
                            inverted=True)
    mask_next = netlist.pins(mask_flop)["D"]
    write_mask = find_net(netlist, netlist.value(mask_next, {mask[0]: 0, wdata[0]: MASK}, {}), around=wdata[0], near=cluster,
                          memo=memo)
    print(f"status: write strobes {write_status}, {write_mask}")

    # Find the read selects by the difference that each lane-0 bit makes
    # A select that no single net carries is taken as the AND of two nets.
    read_next = netlist.pins(read_flop)["D"]
    selects = []
    for register in (status[0], mask[0]):
        difference = netlist.value(read_next, {register: MASK}, {}) ^ netlist.value(read_next, {register: 0}, {})
        factors = find_factors(netlist, difference, around=read_next, memo=memo)
        name = register.split(".")[-1].split("[")[0]
        selects.append(and_gate(edits, factors, f"b1_read_{name}_select", "read select"))
        print(f"status: read select of {register} from " + " and ".join(
            ("!" if inverted else "") + net for net, inverted in factors))

    # Spare flops on the status leaf, reset with the interrupt registers
    reset = netlist.pins(status_flop)["RESET_B"]
    overflow_status = edits.spare("status", "sdfrtp_1")
    overflow_mask = edits.spare("status", "sdfrtp_1")
    status_q = netlist.pins(overflow_status)["Q"]
    mask_q = netlist.pins(overflow_mask)["Q"]
    for flop in (overflow_status, overflow_mask):
        edits.connect(flop, "RESET_B", reset, "overflow reset")

    # Set on any lane's dropped strip hit
    drops = [f"g_lane[{lane}].u_lane.u_intake.drop_strip" for lane in range(lanes)]
    any_drop = drops[0]
    for index, drop in enumerate(drops[1:]):
        joined = f"b1_status_drop_{index}"
        edits.gate("status", "or2_1", {"A": any_drop, "B": drop}, joined, "overflow set")
        any_drop = joined

    # Keep unless cleared by a write of 1, set wins
    edits.gate("status", "a21oi_1", {"A1": write_status, "A2": wdata[8], "B1": any_drop}, "b1_status_keep",
               "overflow clear")
    edits.gate("status", "mux2_1", {"A0": any_drop, "A1": status_q, "S": "b1_status_keep"}, "b1_status_next",
               "overflow status")
    edits.connect(overflow_status, "D", "b1_status_next", "overflow status")

    # Mask register
    edits.gate("status", "mux2_1", {"A0": mask_q, "A1": wdata[8], "S": write_mask}, "b1_mask_next", "overflow mask")
    edits.connect(overflow_mask, "D", "b1_mask_next", "overflow mask")

    # Interrupt term
    core_next = edits.drive_data(core_flop, "b1_irq_next", "interrupt")
    edits.gate("status", "a21oi_1", {"A1": status_q, "A2": mask_q, "B1": core_next}, "b1_irq_next_n", "interrupt")
    edits.gate("status", "inv_1", {"A": "b1_irq_next_n"}, "b1_irq_next", "interrupt")

    # Read data bit 8
    high_next = edits.drive_data(high_flop, "b1_read_next", "read data")
    edits.gate("status", "a21oi_1", {"A1": selects[0], "A2": status_q, "B1": high_next}, "b1_read_status_n",
               "read data")
    edits.gate("status", "nand2_1", {"A": selects[1], "B": mask_q}, "b1_read_mask_n", "read data")
    edits.gate("status", "nand2_1", {"A": "b1_read_status_n", "B": "b1_read_mask_n"}, "b1_read_next", "read data")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"b1 edits: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.liberty, arguments.def_path)
    lanes = len({match.group(1) for net in netlist.driver for match in [re.match(r"g_lane\[(\d+)\]", net)] if match})
    edits = Edits(netlist)
    for lane in range(lanes):
        pairing(netlist, edits, lane)
    overflow(netlist, edits, lanes)

    with open(arguments.out, "w") as handle:
        for line in edits.lines:
            handle.write(line + "\n")
    for cluster in sorted({cluster for cluster, _ in edits.used}):
        counts = ", ".join(f"{kind} {count}" for (name, kind), count in sorted(edits.used.items()) if name == cluster)
        print(f"b1 edits: spare_{cluster} gives {counts}")
    print(f"b1 edits: {len(edits.lines)} pin connections written to {arguments.out}")


main()
