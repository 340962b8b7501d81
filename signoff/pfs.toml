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

# release 1.8, an all-layer revision in release 1.2's footprint, as releases 1.3 to 1.5 and 1.7 were
# the footprint DEF holds release 1.2's outline, rows and pins, from tests/footprint_def.py
[frozen]
start = "tests/cases/release_1_2_footprint.def"
keep = ["outline", "pins", "pin_order"]
reason = "release 1.8 replaces release 1.2's footprint in place on the chip, as releases 1.3 to 1.7 did, so the die, the core, every pin's shape and layer and the order of the pins on each edge stay release 1.2's; the inside of the footprint is laid out anew"

# the grade's period; the locked limits allow up to 12.8 ns
[[goal]]
figure = "period_sclk_ns"
max = 10.0

# release 1.2's 56.7 mW of instance power scaled to 100 MHz, 5% for added stages, and the 64 mW
# of the macro budget, at the power check's workload and corner
[[goal]]
figure = "power_mw"
max = 140.0

# faults of the design review's hazards
# a crossing fault is judged on the floorplan's DEF of the resynthesised RTL, which holds the whole
# netlist before placement
[[fault]]
patch = "tests/faults/valid_not_with_data.patch"
fails = "bench:run/test=golden,then=arm_zero,period_ns=10.0"

[[fault]]
patch = "tests/faults/passed_count_taken.patch"
fails = "bench:run/test=commit,period_ns=10.0"

[[fault]]
patch = "tests/faults/write_back_late.patch"
fails = "bench:run/test=workload,period_ns=10.0"

[[fault]]
patch = "tests/faults/fifo_read_side_kept.patch"
fails = "bench:run/test=srst,period_ns=10.0"

[[fault]]
patch = "tests/faults/x_after_x_kept.patch"
fails = "bench:run/test=alternation,then=scan_test,period_ns=10.0"

[[fault]]
patch = "tests/faults/hrst_async_on_sclk.patch"
build = "make synth floorplan THREADS=4 && mkdir -p build/pfs/final && cp build/pfs/floorplan.def build/pfs/final/pfs.def"
fails = "crossings:reset/u_hrst_sync.stage2"

[[fault]]
patch = "tests/faults/hrst_no_abort.patch"
fails = "bench:run/test=hrst,period_ns=10.0"

[[fault]]
patch = "tests/faults/no_zero_fill.patch"
fails = "bench:run/test=gaps,then=trailer_status,period_ns=10.0"

[[fault]]
patch = "tests/faults/checks_before_reset.patch"
command = "make xcheck THREADS=4"
says = "xcheck: FAIL"

[[fault]]
patch = "tests/faults/first_start_late.patch"
fails = "bench:run/test=early_arm,then=clear_start,period_ns=10.0"

[[fault]]
patch = "tests/faults/clamp_flag_lost.patch"
fails = "bench:run/test=status,then=clamp,period_ns=10.0"

[[fault]]
patch = "tests/faults/gray_binary_bit.patch"
build = "make synth floorplan THREADS=4 && mkdir -p build/pfs/final && cp build/pfs/floorplan.def build/pfs/final/pfs.def"
fails = "crossings:unlisted/func"

[[fault]]
patch = "tests/faults/sync_one_stage.patch"
build = "make synth floorplan THREADS=4 && mkdir -p build/pfs/final && cp build/pfs/floorplan.def build/pfs/final/pfs.def"
fails = "crossings:synchroniser/u_config_cdc.request_toggle"

[[fault]]
patch = "tests/faults/clk0_gate_open.patch"
fails = "bench:run/test=workload,period_ns=10.0"

[[fault]]
patch = "tests/faults/scale_copy_dropped.patch"
fails = "bench:run/test=srst,period_ns=10.0"

# the gates' test pins are rewired in the final netlist, which the capture test reads; planted in
# the RTL, the fault would reach the synthesized reference as well, and both sides of the compare
# would agree
[[fault]]
name = "gate_on_test_mode"
build = "sed -i -f tests/cases/scan_capture_gates_on_test_mode.sed build/pfs/final/pfs.v"
command = "make scan-capture SCAN_NETLIST=build/pfs/final/pfs.v THREADS=4"
says = "scan-capture: FAIL"
needs = ["build/pfs/final/pfs.v"]
release = true

# faults of the lost-request flag, of release 1.6, and of a commit against hrst_n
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

# faults of the status requests' count across the crossing
# the first undoes release 1.7's fix, and the others break the count's clears and its increment
[[fault]]
patch = "tests/faults/status_parity_only.patch"
fails = "bench:run/test=reset_requests,period_ns=10.0"

[[fault]]
patch = "tests/faults/status_taken_kept.patch"
fails = "bench:run/test=hrst,period_ns=10.0"

[[fault]]
patch = "tests/faults/status_count_kept_by_sclear.patch"
fails = "bench:run/test=srst,period_ns=10.0"

[[fault]]
patch = "tests/faults/status_gray_bit3.patch"
fails = "bench:run/test=arm_count,then=lost_request,period_ns=10.0"
