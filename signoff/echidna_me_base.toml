include = ["signoff/echidna_me.limits.toml", "signoff/echidna_me.sources.toml", "signoff/echidna_me.common.toml",
           "signoff/echidna_me.modes.toml", "signoff/echidna_me.faults.toml"]
design = "design_base.json"
patience = 2

# The base layers: the design built with release 1.0's vertical update step, with spare cells, on
# release 1.0's outline and pins (make layout).

[vars]
build = "build"

[files]
synth = "$build/synth_base/echidna_me.v"
def = "$build/echidna_me/final.def"
gds = "$build/echidna_me/final.gds"
