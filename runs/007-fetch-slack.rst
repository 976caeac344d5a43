Fetch-path slack by bank
========================

The hand-off's table of each bank's fetch-path slack, from the routed design of
run 037, release 1.1's changed layout of commit ``dec0fd2`` (``make fetch-slack LAYOUT=eco``, which writes
``reports/fetch_slack.rst``). Setup slack at the slow corner in ps, on the final parasitics from
the sign-off extractor. Each column is
one register stage of the fetch, counted from the load of the candidate address
register (T): the candidate fetch registers to the bank's address repeat
registers, those to the SRAM's inputs, the SRAM's read data to the crossbar's
bank-select registers, and those to the match-unit input (``match_rows``).

====== ==== ========== ========== ========== ========== =======
frame  bank T to T+1   T+1 to T+2 T+2 to T+3 T+3 to T+4 worst  
====== ==== ========== ========== ========== ========== =======
prev   0         243.7      577.1      355.1      455.2   243.7
prev   1         207.3      535.7      367.8      455.2   207.3
prev   2         236.4      613.0      423.0      455.2   236.4
prev   3         298.1      633.1      468.6      455.2   298.1
prev   4         286.7      671.2      484.2      455.2   286.7
prev   5         257.8      641.4      482.4      455.2   257.8
prev   6         252.5      596.4      415.8      455.2   252.5
prev   7         315.1      606.7      394.3      455.2   315.1
next   0         229.8      558.8      278.5      356.6   229.8
next   1         225.6      545.8      259.7      356.6   225.6
next   2         244.8      582.8      280.4      356.6   244.8
next   3         282.9      593.4      310.9      356.6   282.9
next   4         270.0      618.2      369.1      356.6   270.0
next   5         222.1      671.1      386.6      356.6   222.1
next   6         254.0      622.5      404.4      356.6   254.0
next   7         320.8      596.8      388.5      356.6   320.8
====== ==== ========== ========== ========== ========== =======

The last stage is the same for every bank of a frame, because every
bank-select register takes every bank of its frame; its worst path is the
frame's whole select-to-shift stage. The closest stage is the first, from the
candidate unit at the inner corner to the repeat registers (worst at
previous-frame bank 1, 207.3 ps). Every bank meets the fetch with at least
207.3 ps to spare in run 037 (156.8 ps in run 029, release 1.0; 169.9 ps in run 012, 148 ps in run 010). Paths through the SRAMs
rest on their typical-only timing views with a 10% derate, so those columns are estimates.
