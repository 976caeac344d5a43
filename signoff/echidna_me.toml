include = ["signoff/echidna_me.limits.toml", "signoff/echidna_me.sources.toml", "signoff/echidna_me.common.toml",
           "signoff/echidna_me.modes.toml", "signoff/echidna_me.faults.toml"]
design = "design.json"
patience = 2

# The design: the base layers of signoff/echidna_me_base.toml with the vertical update step changed in
# metal on their spare cells (make layout LAYOUT=eco).

# Supply sources
# The bumps feed the M9 straps: scripts/bump_sources.py writes signoff/echidna_me.sources.toml from the
# grid's DEF (make power-sources), and CI fails when the committed file is stale.

# The build folder; a trial layout in another one is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/echidna_me.v"
def = "$build/echidna_me_eco/final.def"
gds = "$build/echidna_me_eco/final.gds"

# Metal-only change
[frozen]
start = "$build/echidna_me/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the change uses the base's spare cells, so only signal metal and vias may differ from the base"
