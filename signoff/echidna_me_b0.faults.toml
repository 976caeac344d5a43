# Planted faults of the SRAM clock gate check on revision B0's routed netlist
# Each command passes on a clean copy and fails on its fault with the line given.

[[fault]]
name = "gate_enable_tied_b0"
build = "python3 tests/faults/gate_enable_tied.py build/echidna_me_b0/final.v"
command = "make LAYOUT=b0 check-sram-clock-gate"
says = "ENA comes from constant 1'b1"
needs = ["build/echidna_me_b0/final.v"]

[[fault]]
name = "gate_shared_b0"
build = "python3 tests/faults/gate_shared.py build/echidna_me_b0/final.v"
command = "make LAYOUT=b0 check-sram-clock-gate"
says = "not the buffer alone"
needs = ["build/echidna_me_b0/final.v"]
