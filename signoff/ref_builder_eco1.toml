# ============================================================================
# ref_builder_eco1.toml : sign-off configuration of the top with ECO 1
# ============================================================================
# The RTL, model and bench are the patched copies under build/eco1/src, the
# equivalence reference is the patched top resynthesized, and the layout is
# the ECO's database, compared with the base top's routed database.
include = [
    "signoff/ref_builder.limits.toml",
    "signoff/ref_builder.bumps.toml",
    "signoff/ref_builder.common.toml",
]
design = "designs/ref_builder_eco1.json"

[files]
synth = "build/eco1/1_synth.v"
odb   = "build/eco1/6_final.odb"
gds   = "build/eco1/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------
# Only new cells and the wires of the nets that they touch may differ from
# the base top. The scan chains and the clock tree are the base's.
[frozen]
start = "build/ref_builder/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# Set from the change's gates before the first routed trial. Region 15 takes
# an OR4 and an AND2 in front of u_histogram/d_valid. The ID revision takes
# eleven gates: the zero decode of the held read address (AND4, AND4, AND3,
# AND3), the pending read (two inverters, OR2, AND4, inverter) and the two
# data bits (AND2, OR2). The hold repair that follows the route may add up
# to twelve buffers, four for each changed register, so at most 25 cells are
# added.
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 13 gates touch 35 nets, 13 of them new. Each allowed hold buffer adds
# one net and changes another.
[[goal]]
figure = "nets_rerouted"
max = 59
