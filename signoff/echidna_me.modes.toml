# Modes of the 1.0 GHz layouts (the base and the change)
# The functional constraints take the period as CLOCK_PERIOD, in ps; scan shift is at 100 MHz in every grade.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
