include = "signoff/helm_cfg.limits.toml"
design = "designs/helm_cfg.json"

[files]
synth = "build/synth/helm_cfg/helm_cfg.v"
def = "build/layout/helm_cfg/final.def"
gds = "build/layout/helm_cfg/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "helm_slice"
# The slice's views written for the hand-off (make views), which time its
# ldst_in pins through the wire behind them
lef = "build/views/helm_slice_a0/helm_slice.lef"
gds = "build/layout/helm_slice/final.gds"
lib = { slow = "build/views/helm_slice_a0/helm_slice_slow.lib", typical = "build/views/helm_slice_a0/helm_slice_typical.lib", fast = "build/views/helm_slice_a0/helm_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/helm_cfg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helm_cfg/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is 16 beats of 16 bytes, INCR, as the specification fixes"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]"]
reason = "bursts start on 256-byte boundaries: contexts are 512-byte aligned and each is read as two bursts"

# Driver and load on every port, and the budgets of ports that the limits leave out
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_en", "scan_in", "test_mode", "rst_n", "apb_rst_n"]
input_pct = [0.0, 10.0]

[[timing.port]]
name = "scan_out"
output_pct = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "accesses are 32 bits wide, so the byte address bits 1:0 are ignored, as the specification states"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan controls reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "APB request level into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
reason = "core acknowledge level into the APB side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_address", "u_apb.hold_write", "u_apb.hold_wdata", "u_apb.staging"]
reason = "held from before the request rises until the acknowledge is seen; the core samples them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "written before the acknowledge rises and held, through a core reset as well, until the next access is answered; the APB side samples it when the synchronized acknowledge rises"

# ERROR[3] mutants, each caught by the bench
[[fault]]
patch = "tests/faults/error3_set_or.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_set_no_exit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_set_no_abort.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_set_raw_exit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_set_raw_pins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_no_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_clear_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_clear_no_select.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_reset_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_reset_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_read_bit4.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error3_read_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r26_release_rtl.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r26_retry_request_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r26_retry_count_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r26_retry_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r26_retry_idle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r26_retry_core_seen.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r26_retry_after_ack.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r26_pend_no_ack_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r26_pend_count_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pend_mark_gap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_handover.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rdata_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/choice_after_fault.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/commit_after_turn.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/abandon_after_fault.patch"
fails = "bench"
