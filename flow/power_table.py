"""Power of the final layout by unit and by class, from the instance table of flow/power.tcl."""
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w", "clock_net", "owner"]
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_BUDGET_MW = 8.0
CELL = re.compile(r"^sky130_fd_sc_hd__([a-z0-9_]+?)(?:_\d+)?$")
BUFFER = re.compile(r"^(buf|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*|dlymetal\w*|bufbuf|bufinv)$")
FLOP = re.compile(r"^(sedf|sdf|edf|df|dlx|dlr)")
PHYSICAL = re.compile(r"^(fill|tapvpwrvgnd|tap|decap|diode|fakediode)")
CLASSES = ["flip-flops", "clock tree", "clock gates", "combinational", "other buffers", "SRAM macros",
           "fill, tap, decap, diodes"]

# parts of a unit that are worth their own line
PARTS = [
    ("u_pfb", "tap store", lambda name, kind: re.match(r"u_pfb\.(store\[|u_store\.|u_tap_gate\.)", name)),
    ("u_fft", "delay lines", lambda name, kind: re.match(r"u_fft\.g_stage\[\d+\]\.(line_|u_line\.|u_line_gate\.)", name)),
    ("u_fold", "SRAM macros", lambda name, kind: kind == "SRAM macros"),
]


def cell_class(cell, on_clock):
    if cell == MACRO:
        return "SRAM macros"
    found = CELL.match(cell)
    if not found:
        return None
    kind = found.group(1)
    if PHYSICAL.match(kind):
        return "fill, tap, decap, diodes"
    if re.match(r"^s?dlclkp", kind):
        return "clock gates"
    if FLOP.match(kind):
        return "flip-flops"
    if on_clock:
        return "clock tree"
    if BUFFER.match(kind):
        return "other buffers"
    return "combinational"


def unit_of(instance, owner, on_clock, kind):
    if kind == CLASSES[-1]:
        return kind, None
    name = (instance if owner == "-" else owner).replace("\\", "")
    if "." not in name:
        return ("clock tree, shared" if on_clock else "ports and unowned"), None
    unit = name.split(".")[0]
    for parent, part, test in PARTS:
        if parent == unit:
            return unit, part if test(name, kind) else "rest"
    return unit, None


def read(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SystemExit(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or fields[6] not in ("0", "1"):
                    raise ValueError
                power = [float(value) for value in fields[2:6]]
            except ValueError:
                raise SystemExit(f"{path}:{number}: line not understood: {line.rstrip()}")
            kind = cell_class(fields[1], fields[6] == "1")
            if kind is None:
                raise SystemExit(f"{path}:{number}: cell {fields[1]} is of no known class")
            rows.append(dict(instance=fields[0], cell=fields[1], power=power, on_clock=fields[6] == "1",
                             owner=fields[7], kind=kind))
    if not rows:
        raise SystemExit(f"{path}: no instances")
    return rows


def line(label, count, power, total):
    internal, switching, leakage, whole = (value * 1e3 for value in power)
    share = 100 * whole / total if total else 0.0
    return f"{label:30s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.5f} {whole:9.3f} {share:6.1f}"


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: power_table.py TABLE.tsv [REPORT.txt]")
    rows = read(sys.argv[1])
    total = sum(row["power"][3] for row in rows) * 1e3

    def sums(key):
        grouped = defaultdict(lambda: [0, [0.0] * 4])
        for row in rows:
            entry = grouped[key(row)]
            entry[0] += 1
            entry[1] = [old + new for old, new in zip(entry[1], row["power"])]
        return grouped

    heading = f"{'':30s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'%':>6s}"
    out = ["power in mW at tt_025C_1v80", "", "by unit", heading]
    units = sums(lambda row: unit_of(row["instance"], row["owner"], row["on_clock"], row["kind"]))
    by_unit = defaultdict(lambda: [0, [0.0] * 4])
    for (unit, _), (count, power) in units.items():
        by_unit[unit][0] += count
        by_unit[unit][1] = [old + new for old, new in zip(by_unit[unit][1], power)]
    for unit, (count, power) in sorted(by_unit.items(), key=lambda item: -item[1][1][3]):
        out.append(line(unit, count, power, total))
        parts = sorted((key for key in units if key[0] == unit and key[1]), key=lambda key: (key[1] == "rest", key[1]))
        for key in parts:
            part_count, part_power = units[key]
            out.append(line(f"  {key[1]}", part_count, part_power, total))

    out += ["", "by class", heading]
    classes = sums(lambda row: row["kind"])
    for kind in CLASSES:
        count, power = classes.get(kind, (0, [0.0] * 4))
        out.append(line(kind, count, power, total))
        if kind == "other buffers":
            named = [row for row in rows if row["kind"] == kind and re.search(r"__clk", row["cell"])]
            out.append(line("  clk cells on data nets", len(named),
                            [sum(row["power"][index] for row in named) for index in range(4)], total))

    out.append("")
    out.append(line("total, Liberty", len(rows), [sum(row["power"][index] for row in rows) for index in range(4)], total))
    macro_count, macro_power = classes.get("SRAM macros", (0, [0.0] * 4))
    budget = macro_count * MACRO_BUDGET_MW
    out.append(f"{'logic, without the macros':30s} {total - macro_power[3] * 1e3:47.3f}")
    out.append(f"{f'macro budget, {macro_count} x {MACRO_BUDGET_MW:g} mW':30s} {budget:47.3f}")
    out.append(f"{'total with the macro budget':30s} {total + budget:47.3f}")

    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as report:
            report.write(text)


if __name__ == "__main__":
    main()
