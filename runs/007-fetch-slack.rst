Fetch-path slack by bank
========================

The hand-off's table of each bank's fetch-path slack, from the routed design of
run 010 (``make fetch-slack``, which writes ``reports/fetch_slack.rst``). Setup
slack at the slow corner in ps, with the flow's own extraction. Each column is
one register stage of the fetch, counted from the load of the candidate address
register (T): the candidate fetch registers to the bank's address repeat
registers, those to the SRAM's inputs, the SRAM's read data to the crossbar's
bank-select registers, and those to the match-unit input (``match_rows``).

====== ==== ========== ========== ========== ========== =======
frame  bank T to T+1   T+1 to T+2 T+2 to T+3 T+3 to T+4 worst  
====== ==== ========== ========== ========== ========== =======
prev   0         199.7      535.0      334.9      457.9   199.7
prev   1         181.4      541.6      291.5      457.9   181.4
prev   2         190.7      560.8      395.1      457.9   190.7
prev   3         252.0      590.2      402.2      457.9   252.0
prev   4         241.0      652.8      263.9      457.9   241.0
prev   5         237.0      595.2      503.4      457.9   237.0
prev   6         253.8      661.7      460.0      457.9   253.8
prev   7         239.4      599.2      407.8      457.9   239.4
next   0         148.4      479.5      274.9      451.9   148.4
next   1         225.8      542.6      296.0      451.9   225.8
next   2         255.5      518.7      302.8      451.9   255.5
next   3         265.2      598.9      368.8      451.9   265.2
next   4         238.8      647.7      305.2      451.9   238.8
next   5         230.6      632.1      467.3      451.9   230.6
next   6         242.1      572.1      469.4      451.9   242.1
next   7         227.5      596.2      344.3      451.9   227.5
====== ==== ========== ========== ========== ========== =======

The last stage is the same for every bank of a frame, because every
bank-select register takes every bank of its frame; its worst path is the
frame's whole select-to-shift stage. The closest stage is the first, from the
candidate unit at the inner corner to the repeat registers (worst at
next-frame bank 0 and previous-frame bank 1). Every bank meets the fetch with
at least 148 ps to spare. Paths through the SRAMs rest on their typical-only
timing views with a 10% derate, so those columns are estimates.
