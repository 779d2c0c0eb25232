..
   ------------------------------------------------------------------------
   21_env_floor_held_route.rst  Run 21, the envelope floor ECO with the held route
   ------------------------------------------------------------------------

=========================================================
Run 21: the envelope floor ECO with the held route
=========================================================

Run 21 tried the one route of release 1.1's patch not yet run against the
ECO's goal on nets routed again: every other net held as special wires,
then a route over the nets' own wires to mend what the held route leaves
(``FLOOR_ROUTE = held_then_own``, written in run 16). It ran in run 20's
clone at ``b0d18f5``, on run 20's release 1.0.1 layout and plan, without
the guard, since held nets have no wire for it to take up::

    make -o env-floor-plan env-floor-patch FLOOR_ROUTE=held_then_own FLOOR_GUARD= \
      FLOOR_PATCH_VARIANT=env_floor_held FLOOR_VARIANT=env_floor_held_final NUM_CORES=14

The patch was run 20's (554 cells added, 114 removed, 782 nets with new
pins or new), and 82,699 routed nets were held::

    [INFO FLW-1080] 782 nets to route, 228 of them had wires.
    [INFO FLW-1084] 82699 routed nets held as special wires.

The router's passes read 1,373, 511, 418, 186, 142, 133, 115, 112, 110,
105 and 104 violations, stayed at 103 from the 13th to the 17th pass, and
then rose again to between 125 and 248 as the later passes changed their
costs (42 passes in about 26 minutes, peak 22.0 GB). Since it no longer
converged, the run was stopped in its 42nd pass, before the mending route
over the own wires. The misses that stay are next to the held wires, which
the router cannot move and keeps no corner spacing from (runs 11 and 13).
The mending route would take up the nets near about a hundred markers;
whether it would meet the goal, and whether it would stop on ``DRT-1231``
near them without the guard, was not measured.

Not run: the mending route, the repair rounds and sign-off on this route.
