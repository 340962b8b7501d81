include = ["signoff/pfs.limits.toml", "signoff/pfs.common.toml"]
design = "eco/design.json"
patience = 4

# release 1.2, the clamp flags as a functional ECO on the release 1.1 layout
[vars]
build = "build/eco"

[files]
synth = "$build/synth.v"
def = "$build/final/pfs.def"
gds = "$build/final/pfs.gds"

[frozen]
start = "build/pfs/final/pfs.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_detect.d_clamp*", "u_fold.det_clamped*", "u_fold.fold_clamped*"]
reason = "release 1.2 is a functional ECO on the routed release 1.1 database, whose placement, pins, outline and clock tree are frozen; the twelve flip-flops of the clamp flags are new sinks of existing clock leaves, and are excepted from the clock tree by name"

[[goal]]
figure = "power_mw"
max = 138.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
