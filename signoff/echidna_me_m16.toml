include = ["signoff/echidna_me_m16.limits.toml", "signoff/echidna_me.sources.toml", "signoff/echidna_me.common.toml",
           "signoff/echidna_me.modes.toml", "signoff/echidna_me.faults.toml", "signoff/echidna_me_m16.faults.toml"]
design = "design_m16.json"
patience = 2

# The 4K 120 Hz derivative: the same RTL built with ME_MATCH_PIXELS=16, 40 cycles a block, on the
# outline, pins, grid and spare plan of the 1.0 GHz layouts, with the designed clock tree of the
# 1.2 GHz grade's method at 1.0 GHz (make layout LAYOUT=m16).

# The build folder; a trial layout in another one is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth_m16/echidna_me.v"
def = "$build/echidna_me_m16/final.def"
gds = "$build/echidna_me_m16/final.gds"
