include = "signoff/hxu_top.limits.toml"
design = "designs/hxu_top.json"

[files]
synth = "build/hxu_top/synth.v"
def = "build/hxu_top/final.def"
gds = "build/hxu_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/hxu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/hxu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "hxu_port"
lef = "build/hxu_port/hxu_port.lef"
gds = "build/hxu_port/final.gds"
lib = { slow = "build/hxu_port/hxu_port_ss.lib", typical = "build/hxu_port/hxu_port_tt.lib", fast = "build/hxu_port/hxu_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan cells and stitched by location after the first placement"

# scan ports in functional mode: scan_en holds every chain off its data path, and each chain end keeps the
# budget of its own clock so that no endpoint is left untimed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# crossings of the top
# Each partition synchronizes what enters its core side itself, and its own sign-off judges those
# synchronizers, so the top lists its pins with the reason.
[[crossing]]
scheme = "synchroniser"
from = ["u_port*.wake"]
reason = "wake is a clk_core level register of each partition; the tracker takes it through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["east_reset_n", "u_fab_reset_sync.first_stage", "u_fab_reset_sync.second_stage", "west_reset_n"]
reason = "rst_fab_n asserts asynchronously and releases through hxu_reset_sync; each link end's copy of the synchronized reset is cleared by it at once, so the link ports fall with the assertion"

[[crossing]]
scheme = "other"
from = ["rst_fab_n", "rst_core*_n"]
to = ["u_port*.rst_fab_n", "u_port*.rst_core_n"]
reason = "the resets enter each partition, which releases them through its own hxu_reset_sync"

[[crossing]]
scheme = "other"
from = ["u_bank*.grant_gray_q"]
to = ["u_port*.grant_gray"]
reason = "each bank's grant count is a 4-bit Gray counter, which the partition takes through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_config.middle_load_q", "u_config.west_copy_load_q"]
to = ["u_port*.cfg_load"]
reason = "the configuration strobe toggles once per applied packet, and the partition takes it through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_config.middle_layers_q", "u_config.middle_row_length_q", "u_config.west_copy_layers_q", "u_config.west_copy_row_length_q"]
to = ["u_port*.cfg_layers", "u_port*.cfg_row_length"]
reason = "configuration fields, held from the apply until the next packet, which the partition loads only on its synchronized strobe"
