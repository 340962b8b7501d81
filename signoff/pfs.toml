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

# release 1.1 power recovery, at the power check's workload, corner and macro budget
[[goal]]
figure = "power_mw"
max = 138.0
