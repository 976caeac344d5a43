First placement of the full netlist
===================================

The first synthesis of the whole RTL gave 26,480 cells (record in ``doc/plan.rst``, Cell budget)
and met the slow corner by 51.9 ps with ideal clocks and no wires. We placed it on the planned L
outline with scan flops swapped in and 16 chains stitched, and timed it at SS with the sign-off
SDC (5% derates, 10% on the SRAMs, 30 ps setup uncertainty) and ideal clocks.

Setup met on the first placement, so no RTL change was needed for long paths. The worst paths
are in the match unit's row sums and the refill strip counter:

.. code-block:: text

   u_match.row_carry[0][2]  -> u_match.total[1]            10.1  slack (MET)
   u_match.row_carry[0][2]  -> u_match.total[0]            19.7  slack (MET)
   u_refill_prev.strip[1]   -> u_refill_prev.strip[14]     46.5  slack (MET)
   u_crossbar_next.match_rows[80] -> u_match.row_sum[1][7] 64.5  slack (MET)
   u_config.pic_number[3]   -> u_sequencer.picture_state[0] 66.0 slack (MET)

The match path is four full adders of the row-sum tree and a carry-select stage, as the plan
expected for its T+5 to T+7 stages. Synthesis used LVT for 10% of the cells and no SLVT.

Hold misses by up to 6.2 ps on 240 endpoints, all pixel inputs that go straight into the refill
input registers (``pix_next_tdata[492]`` to ``u_refill_next.entry_0_data[492]``, -6.2 ps). The
port budget has a minimum input delay of 0, so these are repaired after the clock tree, when the
real clock arrival is known.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clock)
     - Synthesis
     - Placement
   * - Setup WNS
     - +51.9 ps
     - +10.1 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS
     - -20.9 ps
     - -6.2 ps
   * - Cells (taps aside)
     - 26,480
     - 30,721
