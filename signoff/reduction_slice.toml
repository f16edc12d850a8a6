include = "signoff/reduction_slice.limits.toml"
design = "designs/reduction_slice.json"
patience = 4

[files]
synth = "build/reduction_slice/synth/synth.v"
odb = "build/reduction_slice/final/final.odb"
gds = "build/reduction_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reduction_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduction_slice.shift.sdc"]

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

# Port budgets of the partition. The deal register sits in the center column,
# up to 330 um from a slice's north edge, so the top takes 700 ps of an input
# path; the round stages sit under the south edge and take 600 ps of an
# output path. The slice registers every input at its pins.
[[timing.port]]
name = ["in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan outputs leave through lockup latches that open on the falling edge.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chain ends, so that the top's next scan flop, on another branch of the clock tree, takes the data a half cycle later"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by script after placement"
