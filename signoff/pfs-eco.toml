include = ["signoff/pfs.limits.toml", "signoff/pfs.common.toml"]
design = "build/eco/design.json"
patience = 4

# release 1.6, the lost-request flag as a metal-only ECO on release 1.5's final database
# the ECO's sources are the patched copies in build/eco, where eco/metal.tcl also writes its
# database from release 1.5's in build/pfs
[vars]
build = "build/eco"

[files]
synth = "$build/synth.v"
def = "$build/final/pfs.def"
gds = "$build/final/pfs.gds"

[frozen]
start = "build/pfs/final/pfs.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "release 1.6 remakes only the masks from mcon to met4 of release 1.5: every cell, fill and tap keeps its master and place, the pins and the outline stay, and so do the supply straps on met5 and their via4"

[[goal]]
figure = "period_sclk_ns"
max = 10.0

[[goal]]
figure = "power_mw"
max = 140.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# faults of the design review's hazards
# each is planted in rtl/ or tb/ and reaches the ECO through its patched copies; a crossing fault is
# judged on the floorplan's DEF of the resynthesised copy, which holds the whole netlist before placement
[[fault]]
patch = "tests/faults/valid_not_with_data.patch"
build = "make eco-sources"
fails = "bench:run/test=golden,period_ns=10.0"

[[fault]]
patch = "tests/faults/passed_count_taken.patch"
build = "make eco-sources"
fails = "bench:run/test=commit,period_ns=10.0"

[[fault]]
patch = "tests/faults/write_back_late.patch"
build = "make eco-sources"
fails = "bench:run/test=workload,period_ns=10.0"

[[fault]]
patch = "tests/faults/fifo_read_side_kept.patch"
build = "make eco-sources"
fails = "bench:run/test=srst,period_ns=10.0"

[[fault]]
patch = "tests/faults/x_after_x_kept.patch"
build = "make eco-sources"
fails = "bench:run/test=alternation,period_ns=10.0"

[[fault]]
patch = "tests/faults/hrst_async_on_sclk.patch"
build = "make eco-sources && make eco-synth eco-floorplan THREADS=4 && mkdir -p build/eco/final && cp build/eco/floorplan.def build/eco/final/pfs.def"
fails = "crossings:reset/u_hrst_sync.stage2"

[[fault]]
patch = "tests/faults/hrst_no_abort.patch"
build = "make eco-sources"
fails = "bench:run/test=hrst,period_ns=10.0"

[[fault]]
patch = "tests/faults/no_zero_fill.patch"
build = "make eco-sources"
fails = "bench:run/test=gaps,period_ns=10.0"

[[fault]]
patch = "tests/faults/checks_before_reset.patch"
build = "make eco-sources"
command = "make eco-xcheck THREADS=4"
says = "xcheck: FAIL"

[[fault]]
patch = "tests/faults/first_start_late.patch"
build = "make eco-sources"
fails = "bench:run/test=early_arm,period_ns=10.0"

[[fault]]
patch = "tests/faults/clamp_flag_lost.patch"
build = "make eco-sources"
fails = "bench:run/test=status,then=clamp,period_ns=10.0"

[[fault]]
patch = "tests/faults/gray_binary_bit.patch"
build = "make eco-sources && make eco-synth eco-floorplan THREADS=4 && mkdir -p build/eco/final && cp build/eco/floorplan.def build/eco/final/pfs.def"
fails = "crossings:unlisted/func"

[[fault]]
patch = "tests/faults/sync_one_stage.patch"
build = "make eco-sources && make eco-synth eco-floorplan THREADS=4 && mkdir -p build/eco/final && cp build/eco/floorplan.def build/eco/final/pfs.def"
fails = "crossings:synchroniser/u_config_cdc.request_toggle"

[[fault]]
patch = "tests/faults/clk0_gate_open.patch"
build = "make eco-sources"
fails = "bench:run/test=workload,period_ns=10.0"

[[fault]]
patch = "tests/faults/scale_copy_dropped.patch"
build = "make eco-sources"
fails = "bench:run/test=srst,period_ns=10.0"

# a metal-only ECO keeps the base layout's netlist, so the gates' test pins are rewired in its final
# netlist rather than in the RTL, which would reach only the synthesized reference
[[fault]]
name = "gate_on_test_mode"
build = "sed -i -f tests/cases/scan_capture_gates_on_test_mode.sed build/eco/final/pfs.v"
command = "make eco-scan-capture SCAN_NETLIST=build/eco/final/pfs.v THREADS=4"
says = "scan-capture: FAIL"
needs = ["build/eco/final/pfs.v"]
release = true

# faults of the lost-request flag and of a commit against hrst_n. The flag exists only in the patched
# copy, so these are planted in build/eco itself and need no build step.
[[fault]]
patch = "tests/faults/lost_flag_never_cleared.patch"
fails = "bench:run/test=arm_count,then=lost_request,period_ns=10.0"

[[fault]]
patch = "tests/faults/lost_flag_kept_through_hrst.patch"
fails = "bench:run/test=arm_count,then=lost_request,period_ns=10.0"

[[fault]]
patch = "tests/faults/lost_flag_at_fifteen.patch"
fails = "bench:run/test=arm_count,then=lost_request,period_ns=10.0"

[[fault]]
patch = "tests/faults/commit_flags_reset_by_hrst.patch"
fails = "bench:run/test=hrst,period_ns=10.0"
