include = ["signoff/reduction_engine.limits.toml", "signoff/reduction_engine.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/reduction_engine/synth/synth.v"
odb = "build/reduction_engine/final/final.odb"
gds = "build/reduction_engine/final/final.gds"

