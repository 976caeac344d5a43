Static drop at placement: the match unit's hot spot
====================================================

The placed report's drop estimate read 3.10% on VDD and 2.64% on VSS, over the
specification's 2% per rail. The estimate feeds each rail at the bump points of
``signoff/echidna_me.sources.toml``, gives the macros 3.0 and 1.5 mW, lets the
cells switch at the default activity and uses the flow's own resistances at
0.63 V, so it is an estimate and not the sign-off figure.

Reading the voltage map
-----------------------

The worst cells on both rails were the match unit's, near (157, 101) um::

    u_match._4378_ VDD M1 156.98 101.79  19.6 mV
    u_match._4360_ VDD M1 156.87 101.79  19.4 mV
    u_match._3072_ VDD M1 159.95  99.09  19.1 mV

Binned over 20 um, the drop was 13 to 20 mV in the four bins around that point
and 2 to 7 mV everywhere else, macros included. The cells' own power showed why:
the match unit's 2,305 cells drew 8.5 of the 27 mW of cell power, and its adder
tree (FAx1 alone 3.5 mW) sat at 1.2 to 1.6 mW per 10 x 10 um bin, about ten
times the density of any other part of the die.

The drop by layer, read from the node voltages of each layer in a 5 um grid at
the hot spot (VDD, mV below the supply):

.. list-table::
   :header-rows: 1

   * - layer
     - at the hot spot
     - at (50, 100), away from it
   * - M9
     - 8.5
     - 2.8
   * - M8
     - 8.6
     - 2.8
   * - M7
     - 9.9
     - 2.8
   * - M6
     - 11.8
     - 2.5
   * - M5
     - 13.7
     - 2.8
   * - M2 and M1
     - 17.9
     - 2.8

So about half of the drop at the hot spot lay in the M8 and M9 mesh, which
carried the cluster's current sideways from the bumps, and about a quarter in
the single-cut via stacks from the M5 straps down to the M2 rails under the
cluster. Each VDD pad also fed a single M9 strap at one point. Both parts grow
with the local current.

Fix
---

Two changes, each aimed at one of these parts:

- Grid: M8 and M9 carry no signals, so their straps now run at 6.25 um instead
  of 12.5 um, with the same 1.6 um width and centres on the same 50 um bump plan.
  A VDD pad now lands on three straps and a VSS pad on two. The M5 and M6 straps
  over the banks are unchanged, so routing keeps its tracks there.
- Placement: the match unit's cells get eight free sites on each side in global
  placement, which spreads the adder tree over roughly twice the area.

``signoff/echidna_me.sources.toml`` was written again from the new grid
(``make power-sources``).

Results
-------

Each row is a placement through ``make place`` (the report's summary lines);
the middle two were run once each to tell the two changes apart.

.. list-table::
   :header-rows: 1

   * - grid
     - placement
     - VDD drop
     - VSS drop
     - setup WNS (ideal clock)
     - hold WNS
   * - M8/M9 at 12.5 um
     - as before
     - 3.10%
     - 2.64%
     - +10.1 ps
     - -6.2 ps
   * - M8/M9 at 12.5 um
     - match unit padded
     - 2.39%
     - 2.11%
     - +10.5 ps
     - -6.1 ps
   * - M8/M9 at 6.25 um
     - as before
     - 2.16%
     - 2.07%
     - +17.2 ps
     - -6.0 ps
   * - M8/M9 at 6.25 um
     - match unit padded
     - 1.68%
     - 1.77%
     - +31.5 ps
     - -5.8 ps

After both changes the worst cells of both rails are still the match unit's
(10.6 mV on VDD at (162, 107) um, 11.1 mV on VSS at (162, 112) um): the hot
spot is lower, not gone. The sign-off figure (typical
corner, the workload's activity, the kit's resistances) was not run here; it
needs the routed design.
