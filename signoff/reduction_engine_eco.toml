# Release 1.2: the per-slot abort as a functional ECO on release 1.1's routed top.
# Its build folder is build/eco, made by eco/abort/abort.mk.
include = ["signoff/reduction_engine.limits.toml", "signoff/reduction_engine.common.toml"]
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/reduction_engine/synth/synth.v"
odb = "build/eco/reduction_engine/final/final.odb"
gds = "build/eco/reduction_engine/final/final.gds"

# The ECO adds cells and moves no released one. Fill cells under new
# cells are left out, and the new registers join the clock tree's leaves.
[frozen]
start = "build/reduction_engine/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*", "u_slot_controller.abort_*", "u_config_counters.abort_count*", "u_config_counters.u_abort_gate*"]
reason = "fill cells give way to the ECO's new cells, and the new registers and their clock gate are new sinks of the released clock tree"
