M5 strap pitch at placement
===========================

The first placement of the synthesized netlist (26,480 cells, 9,784 flops) met
setup at the slow corner with ideal clocks, but the static drop estimate of the
placed report read well over the specification's 2% per rail. The estimate feeds
each rail at the bump points of ``signoff/echidna_me.sources.toml``, gives the
macros 3.0 and 1.5 mW, lets cells switch at the default activity of 0.1 and uses
the flow's own resistances at 0.63 V, so it is an estimate and not the sign-off
figure.

The worst cells sat in the match unit's cluster in the middle band, near
(160, 100) um, while every macro pin stayed under 1.2%. The drop lay in the
rails and the M2 to M5 via stacks between the M5 straps, so we tried denser
straps and a looser placement:

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - density
     - VDD drop
     - VSS drop
     - setup WNS
     - die over 100% of route fill
   * - 5.4 um
     - 5.4 um
     - 0.62
     - 4.53%
     - 4.22%
     - +1.2 ps
     - 8.4%
   * - 2.7 um
     - 5.4 um
     - 0.62
     - 3.10%
     - 2.64%
     - +10.1 ps
     - 9.4%
   * - 2.7 um
     - 2.7 um
     - 0.62
     - 2.54%
     - 2.14%
     - +39.6 ps
     - 13.2%
   * - 5.4 um
     - 5.4 um
     - 0.45
     - 3.52%
     - 3.31%
     - +15.0 ps
     - 9.9%
   * - 2.7 um
     - 5.4 um
     - 0.45
     - 2.74%
     - 2.38%
     - +5.0 ps
     - 10.2%

The flow now uses M5 straps at 2.7 um. Halving the M6 pitch gained another half
point, but M6 is the only horizontal layer over the banks and the refill buses
need it, so it stays at 5.4 um. The estimate still reads 3.10% on VDD. Whether
that holds at sign-off (typical corner, the workload's activity, the kit's own
resistances) was not checked: the drop analysis of sign-off runs on the routed
design only. Spreading the match unit in the band is the next step if it fails.
