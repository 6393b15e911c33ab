Top IR drop trial ir-1
======================

A trial outside the flow looked for the cause of the top's static drop at
its planned bump sites (4.56% on VDD and 3.60% on VSS in the sign-off of
top-route-3, against 2.0%) and for a grid that meets the limit. Nothing of
it is in the flow yet; its grid change is kept in
``runs/trials/top-pdn-1.diff``.

Model
-----

OpenROAD's ``analyze_power_grid`` on a copy of the placed top of run
clean-1 (``3_place.odb``), 2 threads, about 40 s a run:

* the kit's resistances as sign-off takes them (M7 to M9 0.401 ohm a
  square, V6 and V7 8.2 ohm a cut, V8 6.3), not the flow's layer settings;
* the 63 bump points of the sign-off configuration fed as 1.6 um squares
  on their M9 straps at 0.7 V;
* each lane drawing its sign-off power (39.41 mW, run clean-1), each return
  buffer its Liberty 2.23 mW plus the specification's 5 mW, the top's own
  cells 46.1 mW from OpenSTA at TT with placement wires and default
  activity (an estimate);
* each lane's 35 M6 pin straps tied to one node, as sign-off does, so the
  lane's own drop is left out. A flat variant put each lane's routed grid
  (M1 to M6 from its ``6_final.odb``) and its powered cells in place of the
  node.

The model read 4.88% on VDD (worst at ``u_lane1``) and 3.71% on VSS, within
about 0.1 point of sign-off's figures on the routed top of top-route-3;
the flat variant read 5.26% and 4.08%. All 35 pins of every lane are
reached by the M7 vias.

Where the drop is
-----------------

Each row makes one layer nearly ideal (VDD, 4.88% before):

.. list-table::
   :header-rows: 1

   * - change
     - VDD
   * - fed over every M9 strap
     - 1.81%
   * - M9 ideal
     - 2.70%
   * - M8 ideal
     - 3.39%
   * - M8, V8 and M9 ideal
     - 1.47%
   * - M7 ideal
     - 4.07%
   * - V6, V7 or V8 ideal
     - 4.78%, 4.81%, 4.74%

About 3.4 of the 4.9 points build up in M8 and M9: each bump's current runs
along its M9 strap to an M8 strap up to 25 um away. More M9 straps alone do
not help, since the bumps land only on the existing ones; denser M8 does.

Grid variants
-------------

Each grid was rebuilt with pdngen on the copy; rebuilding the present grid
reproduced its shapes. The M7 share counts a track within 0.088 um of a
strap as taken.

.. list-table::
   :header-rows: 1

   * - variant (pitch, um)
     - M7 tracks
     - VDD
     - VSS
   * - present grid: M8 and M9 25.2, M7 10.8
     - 14.5%
     - 4.88%
     - 3.71%
   * - M8 and M9 both 12.6
     - 14.5%
     - 3.83%
     - 2.79%
   * - M8 and M9 both 8.4
     - 14.5%
     - 2.21%
     - 2.23%
   * - M8 6.4 (pdngen's smallest at this width)
     - 14.5%
     - 2.11%
     - 2.12%
   * - M8 6.4, M9 8.4
     - 14.5%
     - 2.03%
     - 1.86%
   * - M8 6.4, M7 7.2
     - 21.2%
     - 1.90%
     - 1.92%
   * - M8 6.4, M9 8.4, M7 7.2
     - 21.2%
     - 1.82%
     - 1.71%

The last keeps a strap under every planned bump site. Its flat variant read
2.00% and 1.77% for top and lane together, against the specification's 3%
for both. Not checked: DRC and routability of the denser M7 (a third more
of its tracks taken), the top's power under the workload on the routed top,
package and bump resistance, current density.

Macro power
-----------

Sign-off counts each register-file bank at 7.98 mW: 4.98 mW from its
Liberty under the workload plus the 3 mW that the configuration's
``macro_mw`` adds. The specification takes 3 mW for each such macro. With
3 mW a bank, a lane draws 19.48 mW, and the present grid still reads 3.54%
and 2.87%, the recommended one 1.51% and 1.63%. The grid change is needed
either way.
