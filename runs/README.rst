Runs
====

``runs.csv`` is the table of runs: the stage reached, setup WNS and TNS and hold WNS at the slow
corner in ps, global-route overflow, router DRC count, standard cells (taps and fill aside) and
standard-cell area in um2 (taps included). Each run that decided something has a record here,
named in the table's note. Timing before the clock tree is with ideal clocks.
