Fetch-path slack by bank
========================

The hand-off's table of each bank's fetch-path slack, from the routed design of
run 007 (``make fetch-slack``, which writes ``reports/fetch_slack.rst``). Setup
slack at the slow corner in ps, with the flow's own extraction. Each column is
one register stage of the fetch, counted from the load of the candidate address
register (T): the candidate fetch registers to the bank's address repeat
registers, those to the SRAM's inputs, the SRAM's read data to the crossbar's
bank-select registers, and those to the match-unit input (``match_rows``).

====== ==== ========== ========== ========== ========== =======
frame  bank T to T+1   T+1 to T+2 T+2 to T+3 T+3 to T+4 worst  
====== ==== ========== ========== ========== ========== =======
prev   0         146.5      523.0      315.3      453.2   146.5
prev   1         191.5      529.2      348.8      453.2   191.5
prev   2         135.8      554.6      367.0      453.2   135.8
prev   3         317.2      580.3      411.0      453.2   317.2
prev   4         300.3      621.6      275.5      453.2   275.5
prev   5         270.7      662.8      504.1      453.2   270.7
prev   6         275.2      624.0      490.1      453.2   275.2
prev   7         278.0      630.8      409.6      453.2   278.0
next   0         138.7      486.1      294.8      438.8   138.7
next   1         203.0      530.1      288.3      438.8   203.0
next   2         227.2      550.1      343.5      438.8   227.2
next   3         229.9      578.2      327.5      438.8   229.9
next   4         213.4      605.7      251.9      438.8   213.4
next   5         205.5      625.1      492.6      438.8   205.5
next   6         209.1      592.6      454.6      438.8   209.1
next   7         159.7      546.3      352.0      438.8   159.7
====== ==== ========== ========== ========== ========== =======

The last stage is the same for every bank of a frame, because every
bank-select register takes every bank of its frame; its worst path is the
frame's whole select-to-shift stage. The closest stage is the first, from the
candidate unit at the inner corner to the repeat registers of the west banks
(prev 0 and 2, next 0) and of next-frame bank 7. Every bank meets the fetch with at least
135 ps to spare. The design's worst setup path (+44.8 ps) is the next stage,
T+5, from ``match_rows`` into the match unit's row sums.
