# ============================================================================
# ref_builder.toml : sign-off configuration of the block's top level
# ============================================================================
include = [
    "signoff/ref_builder.limits.toml",
    "signoff/ref_builder.bumps.toml",
    "signoff/ref_builder.common.toml",
]
design = "designs/ref_builder.json"

[files]
synth = "build/ref_builder/1_synth.v"
odb   = "build/ref_builder/6_final.odb"
gds   = "build/ref_builder/6_final.gds"
