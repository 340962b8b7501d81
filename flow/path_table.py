"""Table of the worst paths of a full_clock_expanded timing report, with their parts."""
import re
import sys
from collections import defaultdict

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]?\s*(\S+)(?:\s+\((\S+)\))?")


def unit(name):
    if "/" not in name and "." not in name:
        return "ports"
    top = name.split("/")[0].split(".")[0]
    if top.startswith(("clkbuf", "rebuffer", "load_slew", "port_buffer", "hold", "split", "wire")):
        return "buffers"
    if ".g_lane[" in name:
        return top + " lane"
    return top


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = float(re.search(r"(-?\d+\.\d+)\s+slack", block).group(1))
        launch, capture = block.split("data arrival time", 1)
        rows = [LINE.match(line) for line in launch.splitlines()]
        rows = [row for row in rows if row]
        found = re.search(r"(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)", capture)
        edge = float(found.group(1)) if found else 0.0
        cap_rows = [row for row in map(LINE.match, capture.splitlines()) if row]
        part = dict(group=group, start=start, end=end, slack=slack, input=0.0, launch=0.0, clock_q=0.0,
                    cells=0.0, wires=0.0, capture=0.0, setup=0.0, uncertainty=0.0, crpr=0.0)
        data_from = None
        for index, row in enumerate(rows):
            pin = row.group(3)
            if pin == "input" or "external" in row.group(0):
                part["launch"] = float(rows[index - 1].group(2)) if index else 0.0
                part["input"] = float(row.group(1))
                data_from = index + 1
                break
            if pin.startswith(start + "/") or pin == start:
                part["launch"] = float(row.group(2))
                data_from = index + 1
                break
        if data_from is None:
            raise SystemExit(f"path to {end}: no launch point found")
        previous = None
        for position, row in enumerate(rows[data_from:]):
            pin, delay = row.group(3), float(row.group(1))
            instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
            if position == 0 and "/" in pin and instance == start:
                part["clock_q"] = delay
            elif previous is not None and instance == previous:
                part["cells"] += delay
            else:
                part["wires"] += delay
            previous = instance
        for row in cap_rows:
            pin = row.group(3)
            if pin.startswith(end + "/"):
                part["capture"] = float(row.group(2)) - edge
        for name, key in (("clock uncertainty", "uncertainty"), ("clock reconvergence pessimism", "crpr"),
                          ("library setup time", "setup"), ("library hold time", "setup")):
            found = re.search(r"(-?\d+\.\d+)\s+-?\d+\.\d+\s+" + name, capture)
            if found:
                part[key] = float(found.group(1))
        paths.append(part)
    return paths


END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def endpoint_counts(report, period):
    """Endpoints below zero and below -5% of the period, by unit, from a report in the end format."""
    text = open(report).read()
    counts = defaultdict(lambda: [0, 0, 0.0])
    for line in text.splitlines():
        found = END_LINE.match(line.strip())
        if not found:
            continue
        slack = float(found.group(4))
        if slack >= 0:
            continue
        name = found.group(1).rsplit("/", 1)[0] if "/" in found.group(1) else found.group(1)
        entry = counts[unit(name)]
        entry[0] += 1
        entry[1] += slack < -0.05 * period
        entry[2] = min(entry[2], slack)
    if "Endpoint" not in text and "No paths found" not in text:
        raise SystemExit(f"{report}: no endpoint table")
    print(f"\nendpoints below zero and below -5% of {period} ns, by unit")
    for name, (below, far, worst) in sorted(counts.items(), key=lambda item: item[1][2]):
        print(f"{name}: {below} below 0, {far} below {-0.05 * period:.3f} ns, worst {worst:.3f} ns")
    if not counts:
        print("none")


def main():
    report, count = sys.argv[1], int(sys.argv[2])
    paths = sorted(parse(open(report).read()), key=lambda path: path["slack"])[:count]
    if not paths:
        raise SystemExit(f"{report}: no paths")
    print("slack  group  start unit -> end unit  launch  input  clock_q  cells  wires  capture  check  uncert  crpr  endpoint")
    for path in paths:
        print(f"{path['slack']:6.3f} {path['group']:6s} {unit(path['start'])} -> {unit(path['end'])}  "
              f"{path['launch']:.3f} {path['input']:.3f} {path['clock_q']:.3f} {path['cells']:.3f} {path['wires']:.3f} "
              f"{path['capture']:.3f} {path['setup']:.3f} {path['uncertainty']:.3f} {path['crpr']:.3f}  {path['end']}")
    groups = defaultdict(list)
    for path in paths:
        groups[(unit(path["start"]), unit(path["end"]))].append(path["slack"])
    print("\ngroups")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{start} -> {end}: {len(slacks)} paths, worst {min(slacks):.3f} ns")
    if len(sys.argv) > 4:
        endpoint_counts(sys.argv[3], float(sys.argv[4]))


if __name__ == "__main__":
    main()
