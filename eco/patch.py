#!/usr/bin/env python3
"""Functional patch of a start netlist towards a new synthesized netlist.

Both netlists are simulated from the same random values of their registers, latches, macro outputs and
ports. Every register input of the new netlist whose function the start netlist lacks is rebuilt in the
start netlist: from a start net of the same function where one exists, else from a copy of the new
netlist's gate, whose inputs are sought the same way. The result is written as Tcl lists for the
database edit, with every start net of the wanted function given, so that the edit can take the nearest.
"""

import argparse
import fnmatch
import random
import re
import sys

from netlist import Library, Netlist, NetlistError

SCAN_TWIN = {"dfxtp": "sdfxtp", "dfrtp": "sdfrtp", "dfstp": "sdfstp", "dfbbp": "sdfbbp"}
SCAN_ONLY_PINS = {"SCD", "SCE"}


class Simulation:
    def __init__(self, netlist, library, leaf_values, width):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.leaf_values = leaf_values
        self.driver = {}
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.leaves = {}
        self.state_pins = []     # (instance, pin, bits) of register and macro inputs
        for left, right in netlist.assigns:
            self.driver[left] = ("alias", right)
        for name, (cell, pins) in netlist.instances.items():
            view = library.cells.get(cell)
            if view is None and not any(pins.values()):
                continue
            if view is None:
                raise NetlistError(f"{netlist.path}: no Liberty view of {cell} ({name})")
            holds = view["state"] or view["clock"] or not view["outputs"]
            for pin, bits in pins.items():
                if pin in view["outputs"]:
                    for index, bit in enumerate(bits):
                        key = self.leaf_key(name, pin, len(bits), index)
                        function = None if holds else library.logic(cell, pin)
                        if function is None:
                            self.driver[bit] = ("leaf", key)
                            self.leaves[key] = bit
                        else:
                            self.driver[bit] = ("cell", name, function)
                elif holds:
                    self.state_pins.append((name, pin, bits))
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("leaf", bit)
                self.leaves[bit] = bit

    @staticmethod
    def leaf_key(instance, pin, size, index):
        return f"{instance}/{pin}" if size == 1 else f"{instance}/{pin}[{size - 1 - index}]"

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0     # undriven: reads 0
                stack.pop()
            elif source[0] == "leaf":
                self.values[current] = self.leaf_values(source[1])
                stack.pop()
            elif source[0] == "alias":
                if source[1] in self.values:
                    self.values[current] = self.values[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
            else:
                cell, pins = self.netlist.instances[source[1]]
                view = self.library.cells[cell]
                waiting = [pins[pin][0] for pin in view["inputs"] if pin in pins and pins[pin]
                           and pins[pin][0] not in self.values]
                if waiting:
                    stack.extend(waiting)
                    continue
                inputs = {pin: self.values[pins[pin][0]] if pin in pins and pins[pin] else 0
                          for pin in view["inputs"]}
                self.values[current] = source[2](inputs, self.mask)
                stack.pop()
        return self.values[bit]


def register_of(key):
    """Bus name and index of a leaf, so that a register's bits take related values."""
    name = re.sub(r"/(Q|Q_N|GCLK)$", "", key)
    name = re.sub(r"\$_\w+$", "", name)
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def stimulus(width, seed, independent=(), tops=None):
    """Leaf values: each register or port takes, vector by vector, a uniform, a sparse, a dense, a small
    or a near-bound value (near the largest or the smallest of a signed register), so that comparisons,
    saturations and state decodes see both outcomes."""
    generator = random.Random(seed)
    buses = {}
    cache = {}

    def pattern(bus):
        if bus not in buses:
            modes = [generator.randrange(9) for _ in range(width)]
            buses[bus] = (modes, [generator.getrandbits(64) for _ in range(width)])
        return buses[bus]

    def leaf(key):
        if key in cache:
            return cache[key]
        bus, index = register_of(key)
        if key.split("/")[0] in independent:
            cache[key] = generator.getrandbits(width)
            return cache[key]
        modes, words = pattern(bus)
        word = 0
        for vector in range(width):
            mode = modes[vector]
            value = words[vector]
            run = value & 0x1f
            if mode == 0:
                bit = (value >> (index % 64)) & 1
            elif mode == 1:
                bit = 0
            elif mode == 2:
                bit = 1
            elif mode == 3:
                top = tops.get(bus, index) if tops else index
                bit = 0 if index == top else 1 if index > run % max(top, 1) else (value >> (index % 64)) & 1
            elif mode == 4:
                top = tops.get(bus, index) if tops else index
                bit = 1 if index == top else 0 if index > run % max(top, 1) else (value >> (index % 64)) & 1
            elif mode == 5:
                bit = int(((value >> (index % 60)) & 0xf) == 0)
            elif mode == 6:
                bit = int(((value >> (index % 60)) & 0xf) != 0)
            elif mode == 7:
                bit = (value >> index) & 1 if index < 3 else 0
            else:
                bit = generator.getrandbits(1)
            word |= bit << vector
        cache[key] = word
        return word

    return leaf


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="netlist of the start database")
    parser.add_argument("new", help="synthesized netlist of the new RTL")
    parser.add_argument("output", help="Tcl file of the patch")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=2)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--inserted", action="append", default=[],
                        help="outputs that only the start drives, such as scan outputs (a glob)")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    start = Netlist(arguments.start)
    new = Netlist(arguments.new)

    # signatures of every net over several rounds of stimulus
    # registers that only the new netlist has take values of their own, bit by bit, because the patch
    # must tell them apart
    fresh = set(new.instances) - set(start.instances)
    tops = {}
    for name in list(start.instances) + list(new.instances) + list(start.ports) + list(new.ports):
        bus, index = register_of(name)
        tops[bus] = max(tops.get(bus, 0), index)
    simulations = []
    for round_number in range(arguments.rounds):
        leaf = stimulus(arguments.width, arguments.seed + round_number, fresh, tops)
        pair = (Simulation(start, library, leaf, arguments.width), Simulation(new, library, leaf, arguments.width))
        simulations.append(pair)
    mask = simulations[0][0].mask

    def signature(side, bit):
        return tuple(pair[side].value(bit) for pair in simulations)

    def complement(values):
        return tuple(value ^ mask for value in values)

    start_simulation, new_simulation = simulations[0]
    start_bits = set(start_simulation.driver)
    by_signature = {}
    for bit in sorted(start_bits):
        by_signature.setdefault(signature(0, bit), []).append(bit)
    for constant in ("1'b0", "1'b1"):
        by_signature.setdefault(signature(0, constant), []).insert(0, constant)

    # register inputs whose function differs, and registers that the start lacks
    start_names = set(start.instances)
    changed = []
    added = []
    for instance, pin, bits in new_simulation.state_pins:
        cell = new.instances[instance][0]
        if library.cells[cell]["clock"] and pin in ("CLK",):
            continue
        if pin in ("CLK", "clk0", "clk1", "GATE_N") and not library.cells[cell]["clock"]:
            continue
        if instance not in start_names:
            if instance not in added:
                added.append(instance)
            continue
        start_pins = start.instances[instance][1]
        if pin not in start_pins:
            raise NetlistError(f"{instance}: pin {pin} of the new netlist is missing in the start")
        for index, bit in enumerate(bits):
            if signature(1, bit) != signature(0, start_pins[pin][index]):
                changed.append((instance, pin, index))

    # the ports stay as they are
    start_ports = dict(start.ports)
    for bit, direction in new.ports.items():
        if start_ports.get(bit) != direction:
            raise NetlistError(f"port {bit} of the new netlist is missing from the start or differs in direction")
        if any(fnmatch.fnmatchcase(bit, pattern) for pattern in arguments.inserted):
            continue
        if direction == "output" and signature(1, bit) != signature(0, bit):
            raise NetlistError(f"output {bit} changes its function, which the patch does not rebuild")

    # the patch, gate by gate from each wanted net back to start nets
    cells = []          # (name, master, {pin: net or candidates})
    reconnect = []      # (instance, pin, net or candidates)
    made = {}           # new bit -> patch net or candidates
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{arguments.prefix}_{kind}_{counter[0]}"

    def source(bit):
        if bit in made:
            return made[bit]
        values = signature(1, bit)
        driver = new_simulation.driver.get(bit)
        if driver and driver[0] == "leaf" and driver[1].split("/")[0] in added:
            result = ("net", register_net(driver[1]))
        elif values in by_signature:
            result = ("any", by_signature[values])
        elif complement(values) in by_signature:
            net = new_name("net")
            cells.append((new_name("inv"), "sky130_fd_sc_hd__inv_1",
                          {"A": ("any", by_signature[complement(values)]), "Y": ("net", net)}))
            result = ("net", net)
        elif driver is None or driver[0] == "leaf":
            raise NetlistError(f"{bit}: a leaf of the new netlist with no start counterpart")
        elif driver[0] == "alias":
            result = source(driver[1])
        else:
            instance = driver[1]
            cell, pins = new.instances[instance]
            view = library.cells[cell]
            net = new_name("net")
            made[bit] = ("net", net)
            connections = {}
            for pin in view["inputs"]:
                if pin in pins and pins[pin]:
                    connections[pin] = source(pins[pin][0])
            output = [pin for pin in view["outputs"] if pin in pins and pins[pin] and pins[pin][0] == bit][0]
            connections[output] = ("net", net)
            cells.append((new_name("gate"), cell, connections))
            result = ("net", net)
        made[bit] = result
        return result

    register_nets = {}

    def register_net(key):
        if key not in register_nets:
            register_nets[key] = f"{arguments.prefix}_q_{len(register_nets) + 1}"
        return register_nets[key]

    for instance in added:
        cell, pins = new.instances[instance]
        view = library.cells[cell]
        family = re.match(r"sky130_fd_sc_hd__(\w+?)_(\d+)$", cell)
        if not view["state"] or not family or family.group(1) not in SCAN_TWIN:
            raise NetlistError(f"{instance}: a new {cell}, which the patch does not place as a scan register")
        master = f"sky130_fd_sc_hd__{SCAN_TWIN[family.group(1)]}_{family.group(2)}"
        connections = {}
        for pin, bits in pins.items():
            if pin in view["outputs"]:
                connections[pin] = ("net", register_net(f"{instance}/{pin}"))
            elif pin == "CLK":
                clock_driver = new_simulation.driver.get(bits[0])
                connections[pin] = ("clock", bits[0] if clock_driver is None or clock_driver[0] == "leaf"
                                    else bits[0])
            else:
                connections[pin] = None
        cells.append((instance, master, connections))
    for instance in added:
        cell, pins = new.instances[instance]
        view = library.cells[cell]
        entry = [item for item in cells if item[0] == instance][0]
        for pin, bits in pins.items():
            if entry[2].get(pin) is None:
                entry[2][pin] = source(bits[0])
    # a changed input that only gains terms of a new register takes them beside its start net, as
    # start | (select & register), where some start net serves as the select
    register_signatures = {register_net(key): signature(1, bit) for key, bit in new_simulation.leaves.items()
                           if key.split("/")[0] in added}
    for instance, pin, index in changed:
        bits = dict(new.instances[instance][1])[pin]
        start_bit = start.instances[instance][1][pin][index]
        wanted = signature(1, bits[index])
        present = signature(0, start_bit)
        gained = tuple(w & ~p & mask for w, p in zip(wanted, present))
        lost = any(p & ~w & mask for w, p in zip(wanted, present))
        choice = None
        if not lost:
            for net, values in register_signatures.items():
                if any(g & ~v for g, v in zip(gained, values)):
                    continue
                for candidate, nets in by_signature.items():
                    if all(c & v == g for c, v, g in zip(candidate, values, gained)):
                        choice = (net, nets)
                        break
                if choice:
                    break
        if choice:
            print(f"patch: {instance}/{pin} takes {choice[0]} with {choice[1][:3]}, gained "
                  f"{sum(bin(g).count('1') for g in gained)} of {len(gained) * arguments.width}")
            output = new_name("net")
            cells.append((new_name("gate"), "sky130_fd_sc_hd__a21o_1",
                          {"A1": ("any", choice[1]), "A2": ("net", choice[0]), "B1": ("any", [start_bit]),
                           "X": ("net", output)}))
            reconnect.append((instance, pin, ("net", output)))
        else:
            reconnect.append((instance, pin, source(bits[index])))

    # the patched start netlist against the new one, from stimulus of another seed
    patched = start
    for name, master, connections in cells:
        pins = {}
        for pin, net in connections.items():
            if net is None:
                continue
            kind, item = net
            pins[pin] = [item[0] if kind == "any" else ("sclk" if kind == "clock" else item)]
        patched.instances[name] = (master, pins)
    for instance, pin, net in reconnect:
        kind, item = net
        patched.instances[instance][1][pin] = [item[0] if kind == "any" else item]
    leaf = stimulus(arguments.width, arguments.seed + 1000, fresh, tops)
    check_patched = Simulation(patched, library, leaf, arguments.width)
    check_new = Simulation(new, library, leaf, arguments.width)
    misses = 0
    for instance, pin, bits in check_new.state_pins:
        if pin in ("CLK", "clk0", "clk1") or instance not in patched.instances:
            continue
        for index, bit in enumerate(bits):
            if check_new.value(bit) != check_patched.value(patched.instances[instance][1][pin][index]):
                print(f"patch: {instance}/{pin} differs from the new netlist after the patch")
                misses += 1
    if misses:
        raise NetlistError(f"{misses} register inputs differ after the patch")
    print(f"patch: every register input of the new netlist matches the patched start at seed {arguments.seed + 1000}")

    # Tcl lists
    def tcl(value):
        if value is None:
            return "{}"
        kind, item = value
        if kind == "any":
            return "{any {" + " ".join(tcl_word(bit) for bit in item) + "}}"
        return "{" + kind + " " + tcl_word(item) + "}"

    def tcl_word(text):
        return "{" + text + "}"

    with open(arguments.output, "w") as out:
        out.write(f"# written by eco/patch.py from {arguments.new} and {arguments.start}\n")
        out.write("set eco_cells {\n")
        for name, master, connections in cells:
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in connections.items())
            out.write(f"    {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for instance, pin, net in reconnect:
            out.write(f"    {{{tcl_word(instance)} {pin} {tcl(net)}}}\n")
        out.write("}\n")

    print(f"patch: {len(added)} registers added, {len(changed)} register inputs changed, "
          f"{len(cells)} cells ({len(cells) - len(added)} gates), {len(reconnect)} pins reconnected")
    for instance in added:
        print(f"patch: added {instance}")
    for instance, pin, index in changed:
        print(f"patch: changed {instance}/{pin}")
    for name, master, connections in cells:
        print(f"patch: cell {name} {master} " + " ".join(
            f"{pin}={net[1] if net and net[0] != 'any' else (net[1][0] + ('+' if len(net[1]) > 1 else '') if net else '-')}"
            for pin, net in connections.items()))


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"patch: {error}", file=sys.stderr)
        sys.exit(1)
