# the abstract that the layout was made with: the kit's, with a gate area on each input pin,
# written by make so that the antenna check counts the gates behind the memory's pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/sram.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/pfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfs_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so scan_out is driven only in the laid-out netlist"

# ports that the locked entries leave out, in the other mode, with the same budgets
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

# clocks, resets and the test pin
[[timing.port]]
name = "sclk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "srst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "hclk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "hrst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

# crossings
[[crossing]]
scheme = "reset"
from = ["srst_n"]
to = ["u_srst_sync.stage1", "u_srst_sync.stage2"]
modes = ["func"]
reason = "the sample-domain reset is asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_hrst_sync.stage1", "u_hrst_sync.stage2"]
modes = ["func"]
reason = "the host-domain reset is asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_hrst_sync.stage2", "u_srst_sync.stage2"]
modes = ["func"]
reason = "each domain sees the other's synchronized reset only through a two-flop synchronizer, as a synchronous clear"

# test mode
# test_mode takes both resets straight from the pins to every flip-flop, and in the shift mode
# scan_en is free, so capture cycles carry the resets into both domains without their synchronizers
[[crossing]]
scheme = "other"
from = ["srst_n", "hrst_n"]
modes = ["shift"]
reason = "in test mode both resets bypass their synchronizers and reach every flip-flop of both domains straight from the pins; the tester holds them steady through shift and capture, so no reset edge falls near a clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request_toggle", "u_config_cdc.status_count", "u_config_cdc.ack_toggle", "u_profile_fifo.write_gray", "u_profile_fifo.read_gray"]
reason = "the commit request toggle, the Gray count of status requests, the acknowledge, and the Gray pointers of the profile FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_host_rx.g_model[*].word", "u_host_rx.g_count[*].word", "u_host_rx.g_offset[*].word", "u_host_rx.length_high", "u_host_rx.length_low", "u_host_rx.fft_shift_value", "u_host_rx.det_shift_value", "u_config_cdc.flags"]
reason = "the register file and the commit flags are held from the request to the acknowledge, and the sample domain takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_profile_fifo.g_entry[*].entry"]
reason = "profile words are read only behind the synchronized write pointer"

# macro pins
[[timing.macro_pin]]
name = ["u_fold.*.u_macro/addr0*", "u_fold.*.u_macro/wmask0*", "u_fold.*.u_macro/addr1*"]
reason = "the SRAM view limits its address and mask pins to a 0.04 ns transition that no cell of the library can drive; the constraints hold them to 0.5 ns"
