Whole sign-off after closure
============================

Three whole sign-off runs were started on the layouts of the closure work (record Closure at the
cause). The first two failed and were stopped once their failure was read, each for a cause of
its own.

The first (layout of ``0654fa8``) failed the power and drop checks, which simulate the sustained
workload on the routed netlist to get its activity:

.. code-block:: text

   ERROR power        0 of 1 items passed, 391 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
           MISMATCH vout beat 32 (vout.hex line 33) at edge 1484: got user 0 last 0 data
           428d000363f28003, expected user 0 last 0 data 4295000363f28003

The scan chains are stitched again at the tree, and each chain's end was moved to its new last
register at the first load on the way to ``scan_out``. On two chains that load was a slew buffer
that the placement's repair had put after the old last register, and it also drove functional
loads, which moved with it. The chain's end now moves at the port's own buffer (``ca863aa``), and
the equivalence check of the next run passed.

The second (layout of ``ca863aa``) failed on slew:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 441 s
           fail slew/func/SS: 59 pins over; worst hold15715/A 0.4241 ns (at most 0.32),
           input13108/Y 0.4226 ns (at most 0.32)

The pixel inputs' port buffers are now delay cells, which drive their long nets weakly, and the
routed hold repair had added cells on some of them after the route stage's slew repair. The flow's
own final report showed the same pins. A stage after the routed hold repair now repairs slew and
capacitance on the extracted wires at both corners (``flow/eco_slew.tcl``, ``a86cf83``). It resized
47 cells and left no pin over the limit, and the fast corner's hold went from 8.2 to 6.2 ps.

The third (``signoff run signoff/echidna_me.toml --record`` on the layout of ``a86cf83``, built
by ``make layout`` from committed files) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 290 s
   PASS  slack        36 of 36 items passed, 297 s
   PASS  ir           2 of 2 items passed, 1137 s
           drop/VDD: 0.73914 % (at most 2), 5.17 mV at u_window_prev.g_bank[7].u_bank.u_macro
           drop/VSS: 1.6286 % (at most 2), 11.4 mV at clkbuf_leaf_0_u_refill_next__0047_ (4.536, 18.9)
   PASS  drc          3 of 3 items passed, 2226 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 52 s
   SIGNOFF PASS echidna_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``e065198``
     - ``a86cf83``
   * - setup slack, worst mode and corner (func, SS)
     - +85.6 ps
     - +53.1 ps
   * - hold slack, worst mode and corner (func, FF)
     - +5.3 ps
     - +6.3 ps
   * - static drop, VDD / VSS
     - 0.89% / 1.55%
     - 0.74% / 1.63%
   * - power (workload, typical corner), of which SRAMs
     - 139.7 mW, 114.1 mW
     - 140.9 mW, 115.9 mW
   * - placed cells (taps and fill aside), of which hold buffers
     - 39,979, 6,878
     - 35,487, 1,696
   * - clock skew at the registers (sign-off's figure)
     - not recorded
     - 15.1 ps
   * - coverage, lines / branches
     - 99.8% / 99.5%
     - 99.8% / 99.5%
   * - mutants, all / control
     - 90% / 95%
     - 90% / 95%

The setup slack is lower than ``e065198``'s because the clock tree is deeper for the SRAMs' built
lead and the clock enters at the west edge. The worst path runs from the crossbar's match rows
into the match unit's row adders (``u_crossbar_next.match_rows[72]`` to
``u_match.row_carry[1][5]``), as in ``e065198``. The faults check ran the nine planted faults of the
project's own checks, each failing on a copy of the project. Not covered by this run: DRC ran on
173 of 864 windows, and the SRAMs are black boxes for DRC and LVS. Timing and power through the
SRAMs rest on their typical-only views, so those figures are estimates.
