import re
import sys
from collections import Counter
import xml.etree.ElementTree as tree

# least clear-area density of each layer, as the deck holds it
LIMITS = {"li1": 0.4, "m1": 0.4, "m2": 0.4, "m3": 0.4, "m4": 0.4, "m5": 0.24}

log_path, report_path = sys.argv[1:3]
found = {}
for line in open(log_path):
    match = re.match(r"^(\w+)_ca_density is (\S+)$", line.strip())
    if match:
        found[match.group(1)] = float(match.group(2))

failed = []
print("layer  clear area  metal   least clear area")
for layer, limit in LIMITS.items():
    if layer not in found:
        failed.append(f"{layer}: no density in the deck's log")
        continue
    clear = found[layer]
    print(f"{layer:5}  {clear:10.4f}  {100 * (1 - clear):5.1f}%  {limit}")
    if not 0.0 <= clear <= 1.0:
        failed.append(f"{layer}: clear-area density {clear} outside 0 to 1")
    elif clear < limit:
        failed.append(f"{layer}: clear-area density {clear:.4f} below {limit}")

items = tree.parse(report_path).getroot().find("items")
if items is None:
    failed.append("the deck's report has no item list")
else:
    categories = Counter(item.findtext("category", default="an unnamed rule") for item in items.findall("item"))
    for category, count in sorted(categories.items()):
        failed.append(f"the deck reports {category} in {count} places")

for text in failed:
    print(f"density: {text}")
print(f"density: {'FAIL' if failed else 'pass'}")
sys.exit(1 if failed else 0)
