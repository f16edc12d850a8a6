# Release 1.2: the per-slot abort as a functional ECO on release 1.1's routed top.
# Its build folder is build/eco, made by eco/abort/abort.mk.
include = ["signoff/reduction_engine.limits.toml", "signoff/reduction_engine.common.toml"]
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/reduction_engine/synth/synth.v"
odb = "build/eco/reduction_engine/final/final.odb"
gds = "build/eco/reduction_engine/final/final.gds"

# The ECO adds cells and moves no released one. Fill cells are taken out
# for the patch and put back by name where no new cell stands; the check
# does not count fill, so the ones left under new cells need no entry
# here. The new registers, their clock gate and its buffers join the
# released clock tree.
[frozen]
start = "build/reduction_engine/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_slot_controller.abort_*", "u_config_counters.abort_count*", "u_config_counters.u_abort_gate*", "eco_abort_clkbuf_*"]
reason = "the new registers and the abort counter's clock gate are new sinks of the released clock tree, and the gate's root and leaf buffers are new clock cells below counter 7's gate branch; no released clock cell moves or changes"

# Goals on the frozen check's figures. Their reasons are in the
# specification, "Per-slot abort (release 1.2)", "The ECO's goals".
# New logic, its scan hops, clock gate and buffers, and repair of new cells.
[[goal]]
figure = "cells_added"
max = 500

# No released cell is removed, resized or moved: the change is made in
# front of released pins, and repair works on new cells only.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO reroutes the whole top (incremental routing failed, see the
# specification): the bar takes in a whole reroute, not only the touched nets.
[[goal]]
figure = "nets_rerouted"
max = 30000
