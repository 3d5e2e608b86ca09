# ==============================================================================
# ctb.toml : Cadair-CTB sign-off configuration
# ==============================================================================

include = ["signoff/ctb.limits.toml", "signoff/ctb.sources.toml", "signoff/ctb_setup.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/ctb/synth.v"
odb   = "build/flow/ctb/finish.odb"
gds   = "build/flow/ctb/handoff/ctb.gds"
