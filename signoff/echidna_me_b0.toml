include = ["signoff/echidna_me_b0.limits.toml", "signoff/echidna_me.sources.toml", "signoff/echidna_me.common.toml",
           "signoff/echidna_me.modes.toml", "signoff/echidna_me.faults.toml", "signoff/echidna_me_b0.faults.toml"]
design = "design_b0.json"
patience = 2

# Revision B0 of the 4K 240 Hz product: the design's function with a clock gate at every SRAM, laid out
# anew on the outline, pins, grid and spare plan of the 1.0 GHz layouts, with the designed clock tree
# (make layout LAYOUT=b0).

# The build folder; a trial layout in another one is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth_b0/echidna_me.v"
def = "$build/echidna_me_b0/final.def"
gds = "$build/echidna_me_b0/final.gds"
