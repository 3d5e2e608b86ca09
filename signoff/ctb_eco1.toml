# ==============================================================================
# ctb_eco1.toml : Cadair-CTB ECO 1 sign-off configuration
# ==============================================================================

include = ["signoff/ctb_eco1.limits.toml", "signoff/ctb.sources.toml", "signoff/ctb_setup.toml"]
design  = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/eco1/synth/synth.v"
odb   = "build/eco1/flow/finish.odb"
gds   = "build/eco1/flow/handoff/ctb.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.3
# ------------------------------------------------------------------------------
# ports, pins, pin_order and outline: the chip's floorplan holds the block's
# abstract as released. placement: the ECO places its cells on freed fill
# sites and moves no other cell. clock_tree: the ECO adds no flip-flop and no
# clock cell, so the trunk report and the port flops' window hold as
# released. The netlist and logic are not kept, since the ECO adds logic.
[frozen]
start  = "build/flow/ctb/finish.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "fill cells give way to the new cells and fill the sites left over again, which moves no logic cell"

# ------------------------------------------------------------------------------
# Targets of the change
# ------------------------------------------------------------------------------
# The status unit synthesizes to 171 cells, with one OR at each of the ten
# changed registers, buffers for fanout and slew, and the fill pieces around
# them. Every net of a new cell and each source net that gains a load is
# routed again.
[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400
