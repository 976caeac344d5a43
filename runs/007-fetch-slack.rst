Fetch-path slack by bank
========================

The hand-off's table of each bank's fetch-path slack, from the routed design of
run 029, the layout of commit ``a86cf83`` (``make fetch-slack``, which writes
``reports/fetch_slack.rst``). Setup slack at the slow corner in ps, on the final parasitics from
the sign-off extractor. Each column is
one register stage of the fetch, counted from the load of the candidate address
register (T): the candidate fetch registers to the bank's address repeat
registers, those to the SRAM's inputs, the SRAM's read data to the crossbar's
bank-select registers, and those to the match-unit input (``match_rows``).

====== ==== ========== ========== ========== ========== =======
frame  bank T to T+1   T+1 to T+2 T+2 to T+3 T+3 to T+4 worst  
====== ==== ========== ========== ========== ========== =======
prev   0         282.0      554.3      386.6      430.4   282.0
prev   1         288.2      542.9      390.9      430.4   288.2
prev   2         261.4      582.1      449.2      430.4   261.4
prev   3         293.2      591.5      449.1      430.4   293.2
prev   4         262.7      645.8      481.9      430.4   262.7
prev   5         265.1      644.2      479.1      430.4   265.1
prev   6         297.8      597.5      476.5      430.4   297.8
prev   7         301.4      607.5      451.0      430.4   301.4
next   0         193.6      531.2      273.6      381.0   193.6
next   1         156.8      545.8      264.5      381.0   156.8
next   2         206.9      591.7      330.8      381.0   206.9
next   3         255.6      634.7      352.8      381.0   255.6
next   4         225.8      621.7      425.2      381.0   225.8
next   5         220.9      632.0      442.6      381.0   220.9
next   6         217.5      581.3      431.2      381.0   217.5
next   7         269.0      567.2      449.6      381.0   269.0
====== ==== ========== ========== ========== ========== =======

The last stage is the same for every bank of a frame, because every
bank-select register takes every bank of its frame; its worst path is the
frame's whole select-to-shift stage. The closest stage is the first, from the
candidate unit at the inner corner to the repeat registers (worst at
next-frame bank 1, 156.8 ps). Every bank meets the fetch with at least
156.8 ps to spare in run 029 (169.9 ps in run 012, 148 ps in run 010). Paths through the SRAMs
rest on their typical-only timing views with a 10% derate, so those columns are estimates.
