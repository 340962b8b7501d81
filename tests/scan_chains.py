import re
import sys

CHAINS = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
SCAN_FLOP = re.compile(r"__s(e)?df")
BUFFER = re.compile(r"__(clk)?(buf|inv|bufbuf|bufinv|dlygate|dlymetal|clkdlybuf)")


class Netlist:
    def __init__(self, text):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}
        self.module = None

    def next(self):
        if self.position >= len(self.tokens):
            raise ValueError("netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise ValueError(f"expected '{wanted}' and found '{token}' at token {self.position}")

    def skip_statement(self):
        while self.next() != ";":
            pass

    # a single net is a name with an optional bit select; anything else gives None
    def expression(self, closing):
        parts = []
        depth = 0
        while True:
            token = self.tokens[self.position]
            if depth == 0 and token in closing:
                break
            depth += token in "({"
            depth -= token in ")}"
            parts.append(self.next())
        if len(parts) == 1 and (parts[0][0].isalpha() or parts[0][0] in "\\_"):
            return parts[0]
        if len(parts) == 4 and parts[1] == "[" and parts[2].isdigit() and parts[3] == "]":
            return f"{parts[0]}[{parts[2]}]"
        return None

    def parse(self):
        while self.next() != "module":
            pass
        self.module = self.next()
        self.skip_statement()
        while True:
            token = self.next()
            if token == "endmodule":
                return self
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.skip_statement()
            elif token == "assign":
                target = self.expression("=")
                self.expect("=")
                source = self.expression(";")
                self.expect(";")
                if target is not None:
                    self.aliases[target] = source
            else:
                self.instance(token)

    def instance(self, master):
        name = self.next()
        if name == "#":
            raise ValueError(f"parameters on an instance of {master}")
        self.expect("(")
        pins = {}
        while self.tokens[self.position] != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            net = self.expression(")") if self.tokens[self.position] != ")" else None
            self.expect(")")
            pins[pin] = net
            if self.tokens[self.position] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.masters[name] = master
        self.pins[name] = pins
        for pin, net in pins.items():
            if net is not None and pin in OUTPUT_PINS:
                if net in self.drivers:
                    raise ValueError(f"net {net} has two drivers")
                self.drivers[net] = (name, pin)


def trace(netlist, chain):
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = []
    seen = set()
    while net != start:
        if net is None:
            raise ValueError(f"chain {chain} runs into a constant or a bus {len(flops)} flops from its output")
        if net.startswith("scan_in["):
            raise ValueError(f"chain {chain} starts at {net}")
        if net in seen:
            raise ValueError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in netlist.drivers:
            raise ValueError(f"chain {chain} is cut at net {net}, {len(flops)} flops from its output")
        name, pin = netlist.drivers[net]
        master = netlist.masters[name]
        pins = netlist.pins[name]
        if SCAN_FLOP.search(master) and pin == "Q":
            flops.append(name)
            net = pins.get("SCD")
            if net is None:
                raise ValueError(f"chain {chain} is open at the scan input of {name}, {len(flops)} flops from its output")
        elif BUFFER.search(master) and set(pins) == {"A", pin}:
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain} passes {master} {name} at pin {pin}")
    return flops[::-1]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_chains.py NETLIST PLUSARGS [ORDER]")
    with open(sys.argv[1]) as netlist_file:
        netlist = Netlist(netlist_file.read()).parse()

    chains = [trace(netlist, chain) for chain in range(CHAINS)]
    on_chains = [name for flops in chains for name in flops]
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.search(master)}
    if len(set(on_chains)) != len(on_chains):
        sys.exit("scan chains: a flop is on two chains")
    # a spare flop stays off the chains while its clock is on its group's low tie
    def tied_clock(name):
        driver, pin = netlist.drivers.get(netlist.pins[name].get("CLK"), ("", ""))
        return pin == "LO" and "__conb_" in netlist.masters.get(driver, "")
    spares = {name for name in scan_flops if name.lstrip("\\").startswith("spare_g") and tied_clock(name)}
    off_chains = scan_flops - set(on_chains) - spares
    if off_chains:
        sys.exit(f"scan chains: {len(off_chains)} scan flops on no chain, such as {sorted(off_chains)[0]}")

    with open(sys.argv[2], "w") as plusargs:
        for chain, flops in enumerate(chains):
            plusargs.write(f"+scan_chain_{chain}={len(flops)}\n")
            print(f"scan chain {chain}: {len(flops)} flops, {flops[0]} to {flops[-1]}")
    print(f"scan chains: {len(on_chains)} flops in {CHAINS} chains of module {netlist.module}")

    # scan order, position 0 next to scan_in
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as order:
            order.write("chain,position,instance\n")
            for chain, flops in enumerate(chains):
                for position, name in enumerate(flops):
                    order.write(f"{chain},{position},{name.lstrip(chr(92))}\n")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"scan chains: {error}")
