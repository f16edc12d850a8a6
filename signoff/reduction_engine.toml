include = "signoff/reduction_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/reduction_engine/synth/synth.v"
odb = "build/reduction_engine/final/final.odb"
gds = "build/reduction_engine/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reduction_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduction_engine.shift.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Hardened slice
[[macro]]
name = "reduction_slice"
lef = "build/reduction_slice/views/reduction_slice.lef"
gds = "build/reduction_slice/final/final.gds"
lib = { slow = "build/reduction_slice/views/reduction_slice_slow.lib", typical = "build/reduction_slice/views/reduction_slice_typical.lib", fast = "build/reduction_slice/views/reduction_slice_fast.lib" }
report = "build/signoff/reduction_slice/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by script after placement"
