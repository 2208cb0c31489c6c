include = "signoff/hxu_port.limits.toml"
design = "designs/hxu_port.json"

[files]
synth = "build/hxu_port/synth.v"
def = "build/hxu_port/final.def"
gds = "build/hxu_port/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/hxu_port.func.sdc", "sdc/hxu_port.drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/hxu_port.shift.sdc", "sdc/hxu_port.drivers.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan cells and stitched by location after the first placement"

# core side, counted from the clk_core pin because the top has no clk_core register of its own
[[timing.port]]
name = ["in_data*", "in_tag*", "in_valid", "in_ready", "out_data*", "out_tag*", "out_valid", "out_ready", "credit*", "in_error", "scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "pin"

# fab side, the top's share of each path taken out
[[timing.port]]
name = ["to_west_data*", "to_west_tag*", "to_west_valid", "to_east_data*", "to_east_tag*", "to_east_valid"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["to_west_ready", "to_east_ready"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["from_bank_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["from_bank_valid", "from_bank_fill", "from_bank_tag*", "grant_gray*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["wake", "fab_busy", "core_reset", "grant_hold", "from_bank_freed*", "scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"

[[crossing]]
scheme = "synchroniser"
from = ["grant_gray"]
to = ["u_grant_sync.first_stage"]
reason = "the grant count is a 4-bit Gray counter in a clk_fab register of the tracker"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_load"]
to = ["u_cfg_load_sync.first_stage"]
reason = "cfg_load is a clk_fab register of the configuration decoder that toggles once per applied packet"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_code", "u_ingress.freed_code", "u_egress.write_code", "u_egress.read_code"]
reason = "FIFO pointers in a cyclic Gray code, one bit changes at each step, the wrap included"

[[crossing]]
scheme = "synchroniser"
from = ["flush_request", "flush_ack"]
reason = "flush request and acknowledge are levels, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["base_pending"]
to = ["u_base_sync.first_stage"]
reason = "the base flag is a clk_core level that falls once after each flush and rises only with the next reset"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.entries"]
reason = "ingress FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_egress.entries"]
reason = "egress FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["partial_beats"]
reason = "count of the open row's beats, read by the fab side only while the synchronized flush request is high, and written only before the request rises, because writes stop with the core side's reset"

[[crossing]]
scheme = "qualified"
from = ["cfg_layers", "cfg_row_length"]
reason = "configuration fields, loaded into the core side only on the synchronized cfg_load strobe, and changed only between batches"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n", "rst_core_n"]
reason = "both resets assert asynchronously and release through hxu_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_fab_reset_sync.second_stage"]
reason = "the synchronized fab reset asserts the core side's reset, which releases through its own hxu_reset_sync"

[[crossing]]
scheme = "other"
from = ["wake"]
reason = "wake is a clk_core level register that the tracker synchronizes to clk_fab at the top"
