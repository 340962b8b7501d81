import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))

import netlist as cells
import scan_chains

CLOCKS = ("sclk", "hclk")
HELD = {"srst_n": 1, "hrst_n": 1, "test_mode": 1, "scan_en": 0}
# data inputs in the order of the testbench's input word, lowest bit first
DATA_INPUTS = [("smp_valid", 1), ("smp_data", 16), ("smp_pol", 1), ("smp_pps", 1),
               ("host_in_valid", 1), ("host_in_data", 16), ("host_in_last", 1), ("host_out_ready", 1)]
KINDS = ("delay store", "predictor model group", "fold lane", "macro clk0", "macro clk1")


class CaptureError(Exception):
    pass


def gate_kind(name):
    if name.endswith(".u_word_gate.u_cell"):
        return "delay store"
    if re.fullmatch(r"u_predict\.(g_\w+\[\d+\]\.u_gate|u_model_gate)\.u_cell", name):
        return "predictor model group"
    if name.startswith("u_fold."):
        return "fold lane"
    return "other"


# liberty cells with their flip-flop groups
class Library(cells.Library):
    def _read(self, text):
        super()._read(text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = self._group(text, match.end() - 1)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if not flop:
                continue
            group = self._group(body, flop.end() - 1)
            fields = dict(re.findall(r"\b(\w+)\s*:\s*\"([^\"]*)\"", group))
            self.cells[match.group(1)]["ff"] = {"state": flop.group(1), "inverse": flop.group(2), **fields}


# three-valued logic
# a signal is a pair of words (surely one, surely zero), one bit for each case, so that every
# case is evaluated in one pass; a bit that is in neither word is unknown
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CaptureError(f"function '{text}' has characters that are not read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while peek() in ("&", "*") or (peek() is not None and (peek()[0].isalnum() or peek() in "!(")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CaptureError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token[0].isalpha() or token[0] == "_":
            node = ("pin", token)
        else:
            raise CaptureError(f"function '{text}': '{token}' unexpected")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if position != len(tokens):
        raise CaptureError(f"function '{text}' has trailing tokens")
    return node


def code_of(node, signal):
    """Python expressions (one, zero) of a parsed function; signal maps a pin to its pair."""
    kind = node[0]
    if kind == "pin":
        return signal(node[1])
    if kind == "constant":
        return ("M", "0") if node[1] else ("0", "M")
    if kind == "not":
        one, zero = code_of(node[1], signal)
        return zero, one
    (a1, a0), (b1, b0) = code_of(node[1], signal), code_of(node[2], signal)
    if kind == "and":
        return f"({a1}&{b1})", f"({a0}|{b0})"
    if kind == "or":
        return f"({a1}|{b1})", f"({a0}&{b0})"
    return f"(({a1}&{b0})|({a0}&{b1}))", f"(({a1}&{b1})|({a0}&{b0}))"


def select(choice, when_one, when_zero):
    (c1, c0), (a1, a0), (b1, b0) = choice, when_one, when_zero
    return (c1 & a1) | (c0 & b1) | (a1 & b1), (c1 & a0) | (c0 & b0) | (a0 & b0)


# synthesized netlist
class Design:
    def __init__(self, path, library):
        self.netlist = cells.Netlist(path)
        self.library = library
        self.index = {}
        self.flops = {}
        self.gates = {}
        self.macros = {}
        self.drivers = {}
        combinational = []

        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = library.cells.get(cell_name)
            if cell is None:
                raise CaptureError(f"no Liberty view of {cell_name} ({name})")
            for pin, bits in pins.items():
                if pin in cell["outputs"]:
                    for bit in bits:
                        if bit in self.drivers:
                            raise CaptureError(f"net {bit} has two drivers")
                        self.drivers[bit] = (name, pin)
            if cell["clock"]:
                self.gates[name] = pins
            elif cell["macro"]:
                self.macros[name] = pins
            elif "ff" in cell:
                self.flops[name] = (cell, pins)
            elif cell["state"]:
                raise CaptureError(f"{cell_name} ({name}) holds state without a flip-flop group")
            else:
                combinational.append((name, cell, pins))
        if self.netlist.assigns:
            raise CaptureError(f"{len(self.netlist.assigns)} assign statements, which the evaluation does not read")
        for name, pins in self.gates.items():
            if not {"CLK", "GATE", "GCLK"} <= set(pins):
                raise CaptureError(f"clock gate {name} lacks a pin")

        self.domain = {}
        self.parent = {}
        for name, pins in self.gates.items():
            self.domain[name], self.parent[name] = self.clock_root(self.bit(pins, "CLK", name))
        self.flop_gate = {}
        for name, (cell, pins) in self.flops.items():
            if cell["ff"].get("clocked_on") != "CLK":
                raise CaptureError(f"{name} is clocked on '{cell['ff'].get('clocked_on')}'")
            domain, gate = self.clock_root(self.bit(pins, "CLK", name))
            self.domain[name] = domain
            self.flop_gate[name] = gate
        self.order = self.levelize(combinational)

    @staticmethod
    def bit(pins, pin, name):
        bits = pins.get(pin)
        if not bits or len(bits) != 1:
            raise CaptureError(f"{name} has no single net on {pin}")
        return bits[0]

    def clock_root(self, net):
        """The clock port behind a clock net, and the nearest gate on the way."""
        while True:
            if net in CLOCKS:
                return net, None
            if net not in self.drivers:
                raise CaptureError(f"clock net {net} has no driver")
            name, pin = self.drivers[net]
            if name in self.gates:
                return self.domain_of_gate(name), name
            cell_name, pins = self.netlist.instances[name]
            if re.search(r"__(clk)?buf_", cell_name) and pins.get("A"):
                net = pins["A"][0]
                continue
            raise CaptureError(f"clock net {net} comes from {cell_name} {name}")

    def domain_of_gate(self, name):
        if name not in self.domain:
            self.domain[name], self.parent[name] = self.clock_root(self.gates[name]["CLK"][0])
        return self.domain[name]

    def slot(self, net):
        if net not in self.index:
            self.index[net] = len(self.index)
        return self.index[net]

    def levelize(self, combinational):
        waiting = {}
        pending = {}
        ready = []
        for entry in combinational:
            name, cell, pins = entry
            inputs = {bit for pin in cell["inputs"] for bit in pins.get(pin, []) if bit in self.drivers
                      and self.drivers[bit][0] not in self.flops and self.drivers[bit][0] not in self.gates
                      and self.drivers[bit][0] not in self.macros}
            pending[name] = len(inputs)
            for bit in inputs:
                waiting.setdefault(self.drivers[bit][0], []).append(entry)
            if not inputs:
                ready.append(entry)
        order = []
        while ready:
            entry = ready.pop()
            order.append(entry)
            for follower in waiting.get(entry[0], []):
                pending[follower[0]] -= 1
                if pending[follower[0]] == 0:
                    ready.append(follower)
        if len(order) != len(combinational):
            raise CaptureError(f"{len(combinational) - len(order)} cells on combinational loops")
        return order

    def compile(self):
        """One function that evaluates every combinational output from the slots of its sources."""
        lines = ["def evaluate(T, F, M):"]
        for name, cell, pins in self.order:
            def signal(pin, pins=pins, name=name):
                bits = pins.get(pin)
                if not bits or len(bits) != 1:
                    raise CaptureError(f"{name} has no single net on {pin}")
                index = self.slot(bits[0])
                return f"T[{index}]", f"F[{index}]"
            for pin, function in cell["outputs"].items():
                bits = pins.get(pin)
                if not bits:
                    continue
                if function is None:
                    raise CaptureError(f"{name}/{pin} has no function")
                one, zero = code_of(parse_function(function), signal)
                index = self.slot(bits[0])
                lines.append(f"    T[{index}] = {one}; F[{index}] = {zero}")
        lines.append("    return T, F")
        scope = {}
        exec(compile("\n".join(lines), "combinational", "exec"), scope)
        return scope["evaluate"]

    def evaluate(self, states, inputs, clocked):
        """Expected flop values after one capture edge, and the gates' enables; a value is a pair."""
        mask = (1 << len(states)) - 1
        if not hasattr(self, "function"):
            for net in list(self.drivers) + list(self.netlist.ports):
                self.slot(net)
            self.function = self.compile()
        T = [0] * len(self.index)
        F = [0] * len(self.index)
        for net, index in self.index.items():
            if net in ("1'b0", "1'b1"):
                T[index], F[index] = (mask, 0) if net == "1'b1" else (0, mask)
            elif net in self.netlist.ports and self.netlist.ports[net] == "input":
                if net in CLOCKS:
                    T[index], F[index] = 0, mask
                elif net.startswith("scan_in["):
                    T[index], F[index] = 0, 0
                else:
                    word = sum(inputs[case][net] << case for case in range(len(states)))
                    T[index], F[index] = word, mask & ~word
            elif net in self.drivers and self.drivers[net][0] in self.gates:
                T[index], F[index] = 0, mask
        state_pairs = {}
        for name, (cell, pins) in self.flops.items():
            one = sum(1 << case for case in range(len(states)) if states[case][name] == 1)
            zero = sum(1 << case for case in range(len(states)) if states[case][name] == 0)
            state_pairs[name] = (one, zero)
            for pin, function in cell["outputs"].items():
                for bit in pins.get(pin, []):
                    T[self.index[bit]], F[self.index[bit]] = (one, zero) if function == cell["ff"]["state"] else (zero, one)
        self.function(T, F, mask)

        def pair(net):
            index = self.index.get(net)
            return (0, 0) if index is None else (T[index], F[index])

        enables = {name: pair(pins["GATE"][0]) for name, pins in self.gates.items()}
        passes = {}

        def passing(gate):
            if gate not in passes:
                clock = clocked[self.domain[gate]]
                one, zero = enables[gate]
                if self.parent[gate]:
                    above = passing(self.parent[gate])
                    one, zero = one & above[0], zero | above[1]
                passes[gate] = (one & clock, (zero | ~clock) & mask)
            return passes[gate]

        for gate in self.gates:
            passing(gate)

        loaded = {}
        captured = {}
        for name, (cell, pins) in self.flops.items():
            flop = cell["ff"]
            state = state_pairs[name]

            def signal(pin, pins=pins, name=name, state=state, flop=flop):
                if pin == flop["state"]:
                    return repr(state[0]), repr(state[1])
                if pin == flop["inverse"]:
                    return repr(state[1]), repr(state[0])
                one, zero = pair(self.bit(pins, pin, name))
                return repr(one), repr(zero)

            def value(field):
                one, zero = code_of(parse_function(flop[field]), signal)
                return eval(one, {"M": mask}), eval(zero, {"M": mask})

            following = value("next_state")
            clock = clocked[self.domain[name]]
            gate = self.flop_gate[name]
            through = passes[gate] if gate else (clock, mask & ~clock)
            result = select(through, following, state)
            if "clear" in flop:
                clear = value("clear")
                result = (result[0] & clear[1], result[1] | clear[0])
            if "preset" in flop:
                preset = value("preset")
                result = (result[0] | preset[0], result[1] & preset[1])
            loaded[name] = following
            captured[name] = result
        return captured, loaded, enables, passes


def bit_of(pair, case):
    if pair[0] >> case & 1:
        return "1"
    if pair[1] >> case & 1:
        return "0"
    return "x"


# cases
def read_case(path, flops, later=()):
    settings = {"clock": None, "seed": None, "inputs": {}, "flops": []}
    with open(path) as case_file:
        for number, line in enumerate(case_file, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "clock" and len(words) == 2 and words[1] in CLOCKS:
                settings["clock"] = words[1]
            elif words[0] == "seed" and len(words) == 2 and words[1].isdigit():
                settings["seed"] = int(words[1])
            elif words[0] == "input" and len(words) == 3 and words[1] in dict(DATA_INPUTS):
                settings["inputs"][words[1]] = int(words[2], 0)
            elif words[0] == "flop" and len(words) == 3 and words[2] in ("0", "1"):
                pattern = re.compile(".*".join(re.escape(part) for part in words[1].split("*")))
                chosen = [name for name in [*flops, *later] if pattern.fullmatch(name)]
                if not chosen:
                    raise CaptureError(f"{path}:{number}: no flop matches {words[1]}")
                settings["flops"].append((chosen, int(words[2])))
            else:
                raise CaptureError(f"{path}:{number}: line not understood: {line.strip()}")
    if settings["clock"] is None or settings["seed"] is None:
        raise CaptureError(f"{path}: no clock or no seed")
    generator = random.Random(settings["seed"])
    state = {name: generator.getrandbits(1) for name in flops}
    inputs = dict(HELD)
    for port, width in DATA_INPUTS:
        value = settings["inputs"].get(port, generator.getrandbits(width))
        if value >> width:
            raise CaptureError(f"{path}: {port} takes {width} bits")
        for index in range(width):
            inputs[f"{port}[{index}]" if width > 1 else port] = value >> index & 1
    state.update({name: generator.getrandbits(1) for name in later})
    for chosen, value in settings["flops"]:
        for name in chosen:
            state[name] = value
    name = os.path.basename(path).rsplit(".", 1)[0]
    return name, settings["clock"], state, inputs


# chains of the laid-out netlist
def link_inversions(layout, chain, flops):
    """Inverters between each flop's scan input and the flop (or port) before it, and after the last."""
    counts = []
    ends = [f"\\{name}" if f"\\{name}" in layout.masters else name for name in flops]
    for position, name in enumerate(ends + [None]):
        net = layout.pins[name]["SCD"] if name else f"scan_out[{chain}]"
        previous = ends[position - 1] if position else None
        inverters = 0
        while True:
            net = layout.aliases.get(net, net)
            if net == f"scan_in[{chain}]" and previous is None:
                break
            driver = layout.drivers.get(net)
            if driver is None:
                raise CaptureError(f"chain {chain}: net {net} has no driver")
            if driver == (previous, "Q"):
                break
            inverters += bool(re.search(r"__(clk)?inv_|__bufinv_", layout.masters[driver[0]]))
            net = layout.pins[driver[0]].get("A")
        counts.append(inverters % 2)
    return counts


def prepare(arguments):
    layout_path, synth_path, folder = arguments[:3]
    options = ("--liberty=", "--renames=")
    case_paths = [path for path in arguments[3:] if not path.startswith(options)]
    liberty = [path.split("=", 1)[1] for path in arguments[3:] if path.startswith("--liberty=")]
    rename_paths = [path.split("=", 1)[1] for path in arguments[3:] if path.startswith("--renames=")]
    if not case_paths or not liberty:
        raise CaptureError("no case or no Liberty file given")

    with open(layout_path) as layout_file:
        layout = scan_chains.Netlist(layout_file.read()).parse()
    chains = [[name.lstrip("\\") for name in scan_chains.trace(layout, chain)] for chain in range(scan_chains.CHAINS)]
    inversions = [link_inversions(layout, chain, flops) for chain, flops in enumerate(chains)]
    longest = max(len(flops) for flops in chains)

    design = Design(synth_path, Library(liberty))

    # spare flops that a metal-only ECO made registers of the patched RTL, as LAYOUT REGISTER lines;
    # the register is the synthesized flop of that name, with or without its cell suffix
    layout_name = {}
    for path in rename_paths:
        with open(path) as renames:
            for number, line in enumerate(renames, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    raise CaptureError(f"{path}:{number}: line not understood: {line.strip()}")
                matches = [name for name in design.flops if name == words[1] or name.startswith(words[1] + "$")]
                if len(matches) != 1:
                    raise CaptureError(f"{path}:{number}: {len(matches)} synthesized flops for register {words[1]}")
                layout_name[matches[0]] = words[0]
    synth_name = {layout: synth for synth, layout in layout_name.items()}
    chains = [[synth_name.get(name, name) for name in flops] for flops in chains]
    if rename_paths:
        print(f"scan capture: {len(layout_name)} spare flops taken as registers of the patched RTL")
    on_chains = {name for flops in chains for name in flops}
    if on_chains != set(design.flops):
        extra = sorted(on_chains - set(design.flops))
        missing = sorted(set(design.flops) - on_chains)
        raise CaptureError(f"chains and synthesized flops differ: {len(extra)} only on the chains {extra[:2]}, "
                           f"{len(missing)} only in the netlist {missing[:2]}")
    flop_names = sorted(design.flops)

    layout_names = {name.lstrip("\\"): name for name in layout.masters}
    pins = []
    for gate in sorted(design.gates):
        if gate not in layout_names or "sdlclkp" not in layout.masters[layout_names[gate]]:
            raise CaptureError(f"clock gate {gate} is not in the laid-out netlist")
        pins.append({"name": gate, "pin": "GCLK", "kind": gate_kind(gate), "gate": gate, "domain": design.domain[gate]})

    # copies of a gate that the clock tree stage made, each compared as the gate itself
    copy_of = {}
    for name in layout_names:
        match = re.fullmatch(r"(.+)_copy\d+", name)
        if match and match.group(1) in design.gates and "sdlclkp" in layout.masters[layout_names[name]]:
            copy_of[name] = match.group(1)
    for name in sorted(copy_of):
        gate = copy_of[name]
        pins.append({"name": name, "pin": "GCLK", "kind": gate_kind(gate), "gate": gate, "domain": design.domain[gate]})
    print(f"scan capture: {len(design.gates)} clock gates and {len(copy_of)} copies of them in the layout")
    for macro in sorted(design.macros):
        if macro not in layout_names:
            raise CaptureError(f"macro {macro} is not in the laid-out netlist")
        for pin in ("clk0", "clk1"):
            domain, gate = design.clock_root(design.bit(design.macros[macro], pin, macro))
            pins.append({"name": macro, "pin": pin, "kind": f"macro {pin}", "gate": gate, "domain": domain})

    # an ECO's registers draw their random start after the release's flops and the inputs, so that a
    # case starts the release's flops as before
    release_flops = [name for name in flop_names if name not in layout_name]
    cases = [read_case(path, release_flops, [name for name in flop_names if name in layout_name]) for path in case_paths]
    clocked = {clock: sum(1 << number for number, case in enumerate(cases) if case[1] == clock) for clock in CLOCKS}
    captured, loaded, enables, passes = design.evaluate([case[2] for case in cases], [case[3] for case in cases], clocked)

    # exit from test mode
    # the third edge after the resets' release is the first that the synchronizers let through, so
    # the flops with a reset take it from their reset values and the synchronizers' stages at one;
    # the flops without a reset hold what the shifts left and are unknown
    resets = {name: 0 if "clear" in cell["ff"] else 1 for name, (cell, pins) in design.flops.items()
              if "clear" in cell["ff"] or "preset" in cell["ff"]}
    reset_names = sorted(resets)
    stages = [name for name in reset_names if re.match(r"u_[sh]rst_sync\.stage[12]\b", name)]
    if len(stages) != 4:
        raise CaptureError(f"{len(stages)} reset synchronizer stages found in place of 4")
    start = {name: resets.get(name) for name in flop_names}
    start.update({name: 1 for name in stages})
    released = {**{f"{port}[{index}]" if width > 1 else port: 0 for port, width in DATA_INPUTS for index in range(width)},
                "srst_n": 1, "hrst_n": 1, "test_mode": 0, "scan_en": 0}
    after_exit = design.evaluate([start], [released], {"sclk": 1, "hclk": 1})[0]

    flops_of = {}
    for name, gate in design.flop_gate.items():
        if gate:
            flops_of.setdefault(gate, []).append(name)

    # memories of the testbench
    os.makedirs(folder, exist_ok=True)
    load_words, expect_words, care_words, edge_words, input_words, clock_words = [], [], [], [], [], []
    report = {"chains": chains, "longest": longest, "pins": pins, "cases": []}
    for number, (name, clock, state, inputs) in enumerate(cases):
        load = [[0] * scan_chains.CHAINS for _ in range(longest)]
        expect = [["0"] * scan_chains.CHAINS for _ in range(longest)]
        unloads = []
        masked = 0
        for chain, flops in enumerate(chains):
            parity = 0
            through = []
            for position, flop in enumerate(flops):
                parity ^= inversions[chain][position]
                through.append(parity)
                load[longest - 1 - position][chain] = state[flop] ^ parity
            unload = ""
            for step in range(len(flops)):
                position = len(flops) - 1 - step
                value = bit_of(captured[flops[position]], number)
                masked += value == "x"
                flip = through[-1] ^ through[position] ^ inversions[chain][-1]
                unload += value if value == "x" else str(int(value) ^ flip)
                expect[step][chain] = unload[-1]
            unloads.append(unload)
        for step in range(longest):
            load_words.append("".join(str(bit) for bit in reversed(load[step])))
            expect_words.append("".join("0" if bit == "x" else bit for bit in reversed(expect[step])))
            care_words.append("".join("0" if bit == "x" else "1" for bit in reversed(expect[step])))
        edges = []
        for pin in pins:
            if pin["gate"]:
                edges.append(bit_of(passes[pin["gate"]], number))
            else:
                edges.append("1" if pin["domain"] == clock else "0")
        edge_words += ["00" if edge == "x" else "1" + edge for edge in edges]
        word = 0
        offset = 0
        for port, width in DATA_INPUTS:
            for index in range(width):
                word |= inputs[f"{port}[{index}]" if width > 1 else port] << (offset + index)
            offset += width
        input_words.append(format(word, f"0{offset}b"))
        clock_words.append("1" if clock == "hclk" else "0")

        evidence = {}
        for gate in design.gates:
            if design.domain[gate] != clock:
                continue
            enable = bit_of(enables[gate], number)
            kept, taken = [], []
            for flop in flops_of.get(gate, []):
                old = str(state[flop])
                following = bit_of(loaded[flop], number)
                new = bit_of(captured[flop], number)
                if enable == "0" and following not in ("x", old) and new == old:
                    kept.append(flop)
                if enable == "1" and new not in ("x", old):
                    taken.append(flop)
            evidence[gate] = {"enable": enable, "flops": flops_of.get(gate, []), "kept": kept, "taken": taken}
        changed = sum(bit_of(captured[flop], number) not in ("x", str(state[flop])) for flop in flop_names)
        report["cases"].append({"name": name, "clock": clock, "unloads": unloads, "edges": "".join(edges),
                                "masked": masked, "changed": changed, "evidence": evidence})

    def write(file_name, words):
        with open(os.path.join(folder, file_name), "w") as memory:
            memory.write("\n".join(words) + "\n")

    write("load.mem", load_words)
    write("expect.mem", expect_words)
    write("care.mem", care_words)
    write("edges.mem", edge_words)
    write("inputs.mem", input_words)
    write("clocks.mem", clock_words)
    write("resets.mem", [str(resets[name]) for name in reset_names])
    write("exit.mem", ["00" if bit_of(after_exit[name], 0) == "x" else "1" + bit_of(after_exit[name], 0)
                       for name in reset_names])
    report["resets"] = [[name, resets[name], bit_of(after_exit[name], 0)] for name in reset_names]
    with open(os.path.join(folder, "capture.json"), "w") as data:
        json.dump(report, data)

    # the package and probe that the testbench compiles with
    with open(os.path.join(folder, "scan_capture_probe.sv"), "w") as probe:
        probe.write("package scan_capture_pkg;\n")
        probe.write(f"    localparam int CASES = {len(cases)};\n")
        probe.write(f"    localparam int LONGEST = {longest};\n")
        probe.write(f"    localparam int PINS = {len(pins)};\n")
        probe.write(f"    localparam int INPUT_BITS = {sum(width for _, width in DATA_INPUTS)};\n")
        probe.write(f"    localparam int RESETS = {len(reset_names)};\n")
        lengths = ", ".join(str(len(flops)) for flops in chains)
        probe.write(f"    localparam int LENGTH [{scan_chains.CHAINS}] = '{{{lengths}}};\n")
        probe.write("endpackage\n\n")
        probe.write("module scan_capture_probe (input logic counting);\n")
        probe.write(f"    int edges [{len(pins)}];\n")
        probe.write(f"    logic [{len(reset_names) - 1}:0] reset_state;\n")
        for number, name in enumerate(reset_names):
            probe.write(f"    assign reset_state[{number}] = scan_capture_tb.dut.\\{layout_name.get(name, name)} .Q;\n")
        for number, pin in enumerate(pins):
            probe.write(f"    always @(posedge scan_capture_tb.dut.\\{pin['name']} .{pin['pin']}) "
                        f"if (counting) edges[{number}]++;\n")
        probe.write("endmodule\n")

    for chain, flops in enumerate(chains):
        print(f"scan capture: chain {chain}, {len(flops)} flops, {sum(inversions[chain])} inverting links")
    for case in report["cases"]:
        enabled = sum(entry["enable"] == "1" for entry in case["evidence"].values())
        print(f"scan capture: case {case['name']} on {case['clock']}, {enabled} of {len(case['evidence'])} "
              f"gates enabled, {case['changed']} flops to change, {case['masked']} unknown")


# verdict from the run's log
def verdict(arguments):
    folder, log_path, status = arguments
    with open(os.path.join(folder, "capture.json")) as data:
        report = json.load(data)
    with open(log_path) as log_file:
        log = log_file.read()
    chains = report["chains"]
    pins = report["pins"]
    problems = []
    if status != "0":
        problems.append("the simulation failed")

    counts = {kind: {"0": 0, "1": 0} for kind in KINDS}
    masked = 0
    for number, case in enumerate(report["cases"]):
        wrong_flops = []
        observed = {}
        for chain, flops in enumerate(chains):
            found = re.findall(rf"^scan capture: case {number} chain {chain} unload ([01xz]*)$", log, re.M)
            if len(found) != 1 or len(found[0]) != len(flops):
                problems.append(f"case {case['name']} gives no unload of chain {chain}")
                continue
            for step, (seen, wanted) in enumerate(zip(found[0], case["unloads"][chain])):
                flop = flops[len(flops) - 1 - step]
                observed[flop] = wanted == "x" or seen == wanted
                if wanted != "x" and seen != wanted:
                    wrong_flops.append(flop)
        found = re.findall(rf"^scan capture: case {number} edges ([0-9]*)$", log, re.M)
        if len(found) != 1 or len(found[0]) != len(pins):
            problems.append(f"case {case['name']} gives no edge counts")
            continue
        seen_edges = found[0]
        wrong_pins = [f"{pin['name']}/{pin['pin']} {seen} edges, {wanted} expected"
                      for pin, seen, wanted in zip(pins, seen_edges, case["edges"]) if wanted != "x" and seen != wanted]
        masked += case["masked"]
        print(f"scan capture: case {case['name']} on {case['clock']}: {len(wrong_flops)} of "
              f"{len(observed) - case['masked']} flops wrong, {case['masked']} unknown; "
              f"{len(wrong_pins)} of {len(pins)} clock pins wrong")
        for flop in wrong_flops[:10]:
            print(f"scan capture: case {case['name']}: {flop} wrong after the capture")
        for line in wrong_pins[:10]:
            print(f"scan capture: case {case['name']}: {line}")
        if wrong_flops or wrong_pins:
            problems.append(f"case {case['name']} has {len(wrong_flops)} wrong flops and {len(wrong_pins)} wrong clock pins")

        # a gate shows its enable when it and its copies pass the right edges, each of its flops
        # is right and one of them would differ had the gate done the opposite; a macro pin by
        # its edge count alone
        edges_by_gate = {}
        for pin, seen, wanted in zip(pins, seen_edges, case["edges"]):
            if pin["pin"] == "GCLK":
                edges_by_gate.setdefault(pin["gate"], []).append(seen == wanted)
        for gate, entry in case["evidence"].items():
            kind = gate_kind(gate)
            if kind not in counts or entry["enable"] == "x":
                continue
            if not all(edges_by_gate[gate]) or not all(observed.get(flop) for flop in entry["flops"]):
                continue
            if not entry["flops"] or entry["kept" if entry["enable"] == "0" else "taken"]:
                counts[kind][entry["enable"]] += 1
        for pin, seen, wanted in zip(pins, seen_edges, case["edges"]):
            if pin["kind"] in counts and pin["pin"] != "GCLK" and pin["domain"] == case["clock"] and seen == wanted:
                counts[pin["kind"]][wanted] += 1

    # exit from test mode
    for label, column, meaning in (("in reset", 1, "off their reset values"), ("released", 2, "off their evaluated values")):
        found = re.findall(rf"^scan capture: exit {label} ([01xz]*)$", log, re.M)
        if len(found) != 1 or len(found[0]) != len(report["resets"]):
            problems.append(f"no flop values {label} after the exit")
            continue
        wrong = [entry[0] for entry, seen in zip(report["resets"], found[0]) if str(entry[column]) not in ("x", seen)]
        known = sum(str(entry[column]) != "x" for entry in report["resets"])
        print(f"scan capture: exit {label}: {len(wrong)} of {known} flops with a reset {meaning}")
        for flop in wrong[:10]:
            print(f"scan capture: exit {label}: {flop} wrong")
        if wrong:
            problems.append(f"{len(wrong)} flops with a reset {meaning} {label} after the exit")

    print(f"scan capture: {masked} flop values unknown and masked in {len(report['cases'])} cases")
    for kind in KINDS:
        print(f"scan capture: {kind}: enable low shown {counts[kind]['0']} times, enable high {counts[kind]['1']} times")
        for enable, label in (("0", "low"), ("1", "high")):
            if not counts[kind][enable]:
                problems.append(f"no {kind} gate shown with its enable {label}")
    if problems:
        print(f"scan-capture: FAIL, {'; '.join(problems[:4])}")
        sys.exit(1)
    print("scan-capture: pass")


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("prepare", "verdict"):
        sys.exit("usage: scan_capture.py prepare LAYOUT SYNTH FOLDER CASE... --liberty=LIB... [--renames=FILE] | "
                 "verdict FOLDER LOG STATUS")
    try:
        (prepare if sys.argv[1] == "prepare" else verdict)(sys.argv[2:])
    except (OSError, ValueError, KeyError, cells.NetlistError, CaptureError) as error:
        print(f"scan-capture: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
