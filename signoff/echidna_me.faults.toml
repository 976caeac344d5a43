# Planted faults of the project's own checks
# Each command passes on a clean copy and fails on its fault with the line given.

[[fault]]
name = "fetch_extra_stage"
patch = "tests/faults/fetch_extra_stage.patch"
# The match unit's own assertion stops the probe when the rows come late; the error limit lets the
# probe run on, so that the check measures the latency.
command = "make check-fetch-latency PROBE_FLAGS=+verilator+error+limit+1000000000"
says = "FAIL fetch_latency 32 misses against 4 cycles"

[[fault]]
name = "loop_winner_late"
patch = "tests/faults/loop_winner_late.patch"
command = "make check-loop-latency"
says = "not the winner"

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/slvt_swap.py"
command = "make check-slvt"
says = "FAIL slvt_share SLVT"
needs = ["build/echidna_me/placed.v"]

[[fault]]
name = "reset_vout_valid"
patch = "tests/faults/reset_vout_valid.patch"
command = "make check-reset-x"
says = "control vout_tvalid is x before edge"

[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/scan_link_cut.py"
command = "make check-scan-shift"
says = "FAIL scan_shift 4 misses"
needs = ["build/echidna_me/placed.v"]

[[fault]]
name = "macro_flipped"
build = "python3 tests/faults/macro_flipped.py"
# The placed DEF is checked as it stands: -o keeps make from remaking the placement, which the copy's
# build could not do, and a relative RESULTS_DIR lets -o name the target's own file.
command = "make check-floorplan RESULTS_DIR=build/echidna_me -o build/echidna_me/6_place_detail.odb"
says = "FAIL south row orientation: u_window_next.g_bank[2].u_bank.u_macro R0, pins face west"
needs = ["build/echidna_me/6_place_detail.def"]

[[fault]]
name = "clock_in_channel"
build = "python3 tests/faults/clock_in_channel.py"
command = "make check-floorplan RESULTS_DIR=build/echidna_me -o build/echidna_me/6_place_detail.odb"
says = "FAIL bank channels: 1 pins in the channels between window banks: clk"
needs = ["build/echidna_me/6_place_detail.def"]

[[fault]]
name = "rows_cut"
build = "python3 tests/faults/rows_cut.py"
command = "make check-utilization"
says = "FAIL utilization"
needs = ["build/echidna_me/6_place_detail.def"]

[[fault]]
name = "handoff_notch_blocked"
build = "python3 scripts/handoff_block_notch.py"
command = "make check-handoff LAYOUT=eco"
says = "M5 obstructions enter the notch"
needs = ["build/echidna_me_eco/final.def", "build/handoff/echidna_me.lef", "build/handoff/echidna_me.gds", "build/handoff/echidna_me_slow.lib", "build/handoff/echidna_me_typical.lib", "build/handoff/echidna_me_fast.lib"]

[[fault]]
name = "spare_output_on_net"
build = "python3 tests/faults/spare_output_on_net.py"
command = "make check-spares"
says = "FAIL spares 1 problem: spare_03_inv1/Y should be open, is on scan_en"
needs = ["build/echidna_me/final.def"]
