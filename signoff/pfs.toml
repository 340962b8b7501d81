include = ["signoff/pfs.limits.toml", "signoff/pfs.common.toml"]
design = "design.json"
patience = 4

# the build folder, which a run on another copy of the layout names with -D build=FOLDER
[vars]
build = "build/pfs"

[files]
synth = "$build/synth.v"
def = "$build/final/pfs.def"
gds = "$build/final/pfs.gds"

# release 1.3, the 100 MHz speed grade in release 1.2's footprint
# the footprint DEF holds release 1.2's outline, rows and pins, from tests/footprint_def.py
[frozen]
start = "tests/cases/release_1_2_footprint.def"
keep = ["outline", "pins", "pin_order"]
reason = "release 1.3 replaces release 1.2 in place on the chip, so the die, the core, every pin's shape and layer and the order of the pins on each edge stay release 1.2's; the inside of the footprint is laid out anew"

# the grade's period; the locked limits allow up to 12.8 ns
[[goal]]
figure = "period_sclk_ns"
max = 10.0

# release 1.2's 56.7 mW of instance power scaled to 100 MHz, 5% for added stages, and the 64 mW
# of the macro budget, at the power check's workload and corner
[[goal]]
figure = "power_mw"
max = 140.0
