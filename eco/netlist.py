"""Flat gate-level netlists and their cells' logic, read from Verilog and Liberty."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    """One module: ports, bit-blasted nets and instances with their pin connections."""

    def __init__(self, path):
        self.path = path
        self.ports = {}        # bit name -> input or output
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = {}    # name -> (cell, {pin: [bit, ...]})
        self.assigns = []      # (left bit, right bit)
        self.top = None
        self._read(open(path).read())

    def _read(self, text):
        stream = list(tokens(text))
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(stream):
                raise NetlistError(f"{self.path}: unexpected end")
            token = stream[position]
            position += 1
            if expected is not None and token != expected:
                raise NetlistError(f"{self.path}: '{expected}' expected, '{token}' found")
            return token

        def peek():
            return stream[position] if position < len(stream) else None

        def range_of():
            take("[")
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
            return msb, lsb

        def bits_of(name):
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]

        def constant(token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise NetlistError(f"{self.path}: unknown constant {token}")
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]

        def expression():
            token = take()
            if token == "{":
                result = expression()
                while peek() == ",":
                    take(",")
                    result += expression()
                take("}")
                return result
            if "'" in token:
                return constant(token)
            if peek() == "[":
                take("[")
                first = int(take())
                if peek() == ":":
                    take(":")
                    second = int(take())
                    take("]")
                    step = -1 if first >= second else 1
                    return [f"{token}[{index}]" for index in range(first, second + step, step)]
                take("]")
                return [f"{token}[{first}]"]
            return bits_of(token)

        while position < len(stream):
            token = take()
            if token == "module":
                self.top = take()
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                width = range_of() if peek() == "[" else None
                names = [take()]
                while peek() == ",":
                    take(",")
                    names.append(take())
                take(";")
                for name in names:
                    if width:
                        self.widths[name] = width
                    if token != "wire":
                        for bit in bits_of(name):
                            self.ports[bit] = token
            elif token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns += list(zip(left, right))
            elif token == "endmodule":
                break
            else:
                cell = token
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression() if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                self.instances[name] = (cell, pins)


class Library:
    """Liberty cells: pin directions, output functions, and which cells hold state."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(open(path).read())

    def _read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = self._group(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "state": False, "clock": False}
            cell["state"] = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            cell["clock"] = re.search(r"clock_gating_integrated_cell", body) is not None
            cell["macro"] = re.search(r"\bbus\s*\(", body) is not None or "memory" in body
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = self._group(body, pin.end() - 1)
                own = re.sub(r"\{[^{}]*\}", "", pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", self._group(body, bus.end() - 1))
                if direction and direction.group(1) == "input":
                    cell["inputs"].append(bus.group(1))
                elif direction and direction.group(1) == "output":
                    cell["outputs"][bus.group(1)] = None
            self.cells[name] = cell

    @staticmethod
    def _group(text, start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start + 1:index]
        raise NetlistError("unbalanced Liberty group")

    def logic(self, cell_name, pin):
        """A function of the input pins' words, or None where the output holds state or is unknown."""
        cell = self.cells.get(cell_name)
        if cell is None:
            raise NetlistError(f"no Liberty view of {cell_name}")
        function = cell["outputs"].get(pin)
        if cell["state"] or cell["clock"] or function is None:
            return None
        expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
        for name in names:
            if name not in cell["inputs"]:
                raise NetlistError(f"{cell_name}/{pin}: function names {name}, not an input")
        code = compile(expression, f"{cell_name}/{pin}", "eval")
        return lambda values, mask: eval(code, {}, values) & mask
