Fetch-path slack by bank
========================

The hand-off's table of each bank's fetch-path slack, from the routed design of
run 012, the signed-off layout (``make fetch-slack``, which writes
``reports/fetch_slack.rst``). Setup slack at the slow corner in ps, with the flow's own extraction. Each column is
one register stage of the fetch, counted from the load of the candidate address
register (T): the candidate fetch registers to the bank's address repeat
registers, those to the SRAM's inputs, the SRAM's read data to the crossbar's
bank-select registers, and those to the match-unit input (``match_rows``).

====== ==== ========== ========== ========== ========== =======
frame  bank T to T+1   T+1 to T+2 T+2 to T+3 T+3 to T+4 worst  
====== ==== ========== ========== ========== ========== =======
prev   0         212.2      527.2      319.5      446.2   212.2
prev   1         193.2      545.5      271.3      446.2   193.2
prev   2         190.9      567.7      385.4      446.2   190.9
prev   3         243.7      589.5      392.4      446.2   243.7
prev   4         228.7      652.5      235.7      446.2   228.7
prev   5         230.4      597.2      504.2      446.2   230.4
prev   6         244.5      662.1      445.6      446.2   244.5
prev   7         233.2      599.9      399.2      446.2   233.2
next   0         169.9      477.6      308.7      456.8   169.9
next   1         233.5      547.5      292.7      456.8   233.5
next   2         255.3      515.8      319.0      456.8   255.3
next   3         276.6      601.9      390.0      456.8   276.6
next   4         248.7      651.8      308.7      456.8   248.7
next   5         240.0      632.5      489.9      456.8   240.0
next   6         248.2      562.4      477.1      456.8   248.2
next   7         232.3      598.5      282.4      456.8   232.3
====== ==== ========== ========== ========== ========== =======

The last stage is the same for every bank of a frame, because every
bank-select register takes every bank of its frame; its worst path is the
frame's whole select-to-shift stage. The closest stage is the first, from the
candidate unit at the inner corner to the repeat registers (worst at
next-frame bank 0, 169.9 ps). Every bank meets the fetch with at least
169.9 ps to spare in run 012 (148 ps in run 010). Paths through the SRAMs rest on their typical-only
timing views with a 10% derate, so those columns are estimates.
