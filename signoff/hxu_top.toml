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
