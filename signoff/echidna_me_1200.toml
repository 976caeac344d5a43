include = ["signoff/echidna_me_1200.limits.toml", "signoff/echidna_me.sources.toml", "signoff/echidna_me.common.toml",
           "signoff/echidna_me.faults.toml"]
design = "design_1200.json"
patience = 2

# The 1.2 GHz grade: release 1.1's RTL with its vertical update step of 3, from the design's own netlist,
# on the outline, pins, grid and spare plan of the 1.0 GHz layouts, with its own clock tree, Vt mix and
# repair (make layout LAYOUT=1200).

# The build folder; a trial layout in another one is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/echidna_me.v"
def = "$build/echidna_me_1200/final.def"
gds = "$build/echidna_me_1200/final.gds"

# Modes: the functional constraints at the grade's period of 833 ps; scan shift at 100 MHz as in the
# 1.0 GHz layouts.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
