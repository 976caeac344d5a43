# Planted faults of the derivative's own checks, at 16 pixels a cycle with the SRAM clock gates
# Each command passes on a clean copy and fails on its fault with the line given.

[[fault]]
name = "fetch_extra_stage_m16"
patch = "tests/faults/fetch_extra_stage.patch"
command = "make check-fetch-latency 'CHECK_DEFINES=ME_MATCH_PIXELS=16 ME_SRAM_CLOCK_GATE=1' PROBE_FLAGS=+verilator+error+limit+1000000000"
says = "FAIL fetch_latency 32 misses against 4 cycles"

[[fault]]
name = "loop_ahead_late"
patch = "tests/faults/loop_ahead_late.patch"
command = "make check-loop-latency 'CHECK_DEFINES=ME_MATCH_PIXELS=16 ME_SRAM_CLOCK_GATE=1'"
says = "ready 11 cycles after the slot 9 before it"

[[fault]]
name = "gate_enable_tied"
build = "python3 tests/faults/gate_enable_tied.py"
command = "make LAYOUT=m16 check-sram-clock-gate"
says = "ENA comes from constant 1'b1"
needs = ["build/echidna_me_m16/final.v"]

[[fault]]
name = "gate_shared"
build = "python3 tests/faults/gate_shared.py"
command = "make LAYOUT=m16 check-sram-clock-gate"
says = "not the buffer alone"
needs = ["build/echidna_me_m16/final.v"]
