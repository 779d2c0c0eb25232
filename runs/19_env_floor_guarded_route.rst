..
   ------------------------------------------------------------------------
   19_env_floor_guarded_route.rst  Run 19, the envelope floor ECO routed over the other wires
   ------------------------------------------------------------------------

==========================================================================
Run 19: the envelope floor ECO routed over the other wires, with the guard
==========================================================================

Run 19 is release 1.1's ECO in the main checkout of this machine at commit
``53d103f`` (the repair round after ``0c69332``, which changed documents
only), with the own route over the other nets' wires in the patch and
in the repair round and the guard of run 18's cause (``runs/18_clean_rebuild.rst``,
section 3)::

    make -o env-floor-plan env-floor-patch FLOOR_PATCH_VARIANT=env_floor_guard FLOOR_VARIANT=env_floor_guard_final \
      FLOOR_ROUTE=own FLOOR_GUARD=m2 NUM_CORES=14
    make -o env-floor-patch env-floor FLOOR_PATCH_VARIANT=env_floor_guard FLOOR_VARIANT=env_floor \
      FLOOR_ROUTE=own FLOOR_GUARD=m2 FLOOR_ECO_ROUTE=own NUM_CORES=14

Its start is run 15's final database (MD5
``45c655d3ec4093cc35a99a7bcfee1e71``) and its plan run 16's, as for run 17;
the patch is the same (554 cells added, 114 removed, no start cell moved,
782 nets with new pins or new). The final layout replaces run 17's in the
variant ``env_floor`` (run 17's files were kept aside). The first start of
the patch's route was stopped by the kernel for want of memory in the
router's second pass, where it ran beside run 18's sign-off; the second
start waited for that sign-off to end and ran alone.

1. Route of the patch
=====================

After the full pin access, the guard listed 4,485 pins on 944 nets other
than the changed ones whose wires touch them on M2 apart from their access
point across a grid line, and took those nets' wires up; the router then
routed 1,726 nets over the wires of the others::

    [INFO FLW-1080] 782 nets to route, 228 of them had wires.
    [INFO FLW-1093] 944 other nets routed again for 4485 pins touched on M2 apart from their access point (279878 pins touched, 25427 listed).
    [INFO FLW-1082] 782 nets routed; the router changed the wires of 938 other nets; 0 router markers left: ...

The router's passes read 6,008, 1,054, 726, 82 and 0 violations in 25 min
45 s at 14 threads (peak 36.5 GB), with no ``DRT-1231``: the route that
stopped in five tries of run 16 ended. The 938 nets with changed wires are
counted against every net that kept its wires before the route, the 944
guarded nets among them; the log names the first twenty only, so how many
of them are guarded nets and how many others the router took up near its
markers is not known. The count of nets routed again in all is sign-off's
(section 3).

2. Repair round
===============

The repair round of release 1.0.1 (``flow/eco.tcl``) read ORFS's
extraction of the routed patch at setup -31.6 ps and hold -6.2 ps with one
pin over its slew limit (run 17: -21.8 and -8.5 ps), repaired to its
margins of 10 and 5 ps, gave 74 nets their wires back, and routed the 54
nets whose pins changed over the other wires (``FLOOR_ECO_ROUTE = own``),
with the guard again (``ERNE_ECO_GUARD = m2``)::

    [INFO FLW-1044] setup -31.58 ps, hold -6.18 ps, 1 pins over a limit: repairs to margins of 10 and 5 ps.
    [INFO FLW-1045] after the repairs, on the base's wires: setup 10.96 ps, hold 7.18 ps.
    [INFO FLW-1046] cells: 19 added, 0 removed, 29 threshold swaps and 0 other resizes in place, 3 resized to a new footprint, 0 moved by legalization.
    [INFO FLW-1033] ECO: 54 nets to route again, 5 of them had wires.
    [INFO FLW-1057] 929 other nets routed again for wire ends on M2 apart from their access point (282709 pins touched, 25748 listed).
    [INFO FLW-1047] 54 nets routed again; the router changed the wires of 276 other nets: ...

The slew miss was the one of run 17 (``u_lock_sync.q``, now SDFHx2 to
SDFHx3 in one round). The route's passes read 4,216, 461, 198, 1, 1 and 0
violations in 20 min 48 s (peak 37.9 GB), again with no ``DRT-1231``. A
fresh route lands M2 wires on the bars as the old one did, so the guard
took up nearly as many nets as in the patch (929). The router's count of
276 nets with changed wires includes the guarded nets, so at least 653 of
the 929 came back with the wires that they had. ``make env-floor`` took 34 min 15 s, with ORFS's final report and GDS.

3. Sign-off and own checks
==========================

The own checks of release 1.0 ran on the ECO's layout with the variables of
``make env-floor-checks``, at 2 threads beside sign-off, and all passed:
``own-layout`` 11 of 11 (SLVT 5,608 of 83,018 logic cells, 6.8%), the PLL
pins (setup 439.2 ps at slow, hold 18.3 ps at fast), the scan shift through
16 chains of 7,262 scan flops, and the four-state run after reset on the
patched RTL and the final netlist.

``signoff run signoff/erne_pbr_env_floor.toml -D work=build/erne_pbr -D
variant=env_floor -j 12 --record --out build/signoff/env_floor_guard`` in
the main checkout at ``0c69332`` (the documents of this record not yet
committed), beside the own checks, the views and the records, took 46 min 59 s
and ended::

    PASS  frozen       7 of 7 items passed, 328 s
    PASS  routing      5 of 5 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 1926 s
    OPEN  goals        10 of 11 items passed, 0 s
            fail nets_rerouted: 1893 (at most 860) [open: ...]
    PASS  faults       5 of 5 items passed, 543 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN erne_pbr_env_floor (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

Every other check passed: ``equiv`` and ``rtl`` against the patched RTL,
``gatesim`` 24 of 24, ``bench`` 16 of 16, ``lvs``, ``slack`` at the three
corners, ``ir``, ``power`` and the rest. The goals on cells hold (573
added, 114 removed, none moved against 610, 125 and 0); the goal on nets
routed again reads 1,893 against 860, where run 17 read 59,018. The setup
slack at SS is +1.0 ps, against +6.8 ps on run 17's layout: the repair
round reached +10.96 ps on ORFS's extraction, and sign-off's extraction of
the routed result reads 10 ps less; how that divides between the two
extractions and the route after the repair was not measured.

4. Against release 1.0.1 and run 17
===================================

The main figures are given in the following table against run 15, the
release run of 1.0.1, and run 17, the full signal route (``make
env-floor-stage`` and ``make env-floor-latency`` for the envelope stage and
the clock arrival, each a session of one corner).

==============================  =====================  =====================  =====================
Figure                          Run 15 (1.0.1)         Run 17 (1.1)           Run 19 (1.1)
==============================  =====================  =====================  =====================
cells added, removed, moved     n/a                    573, 114, 0            573, 114, 0
nets routed again               12, 46 rewritten       59,018                 1,893
setup, SS / TT / FF             +7.3 / +176.3 /        +6.8 / +175.4 /        +1.0 / +175.2 /
                                +250.7 ps              +250.3 ps              +250.4 ps
hold, SS / TT / FF              +15.3 / +14.0 /        +15.5 / +10.5 /        +15.8 / +14.2 /
                                +8.0 ps                +5.2 ps                +7.1 ps
envelope stage, setup at SS     592.0 ps               9.7 ps                 241.2 ps
and FF                          718.9 ps               441.0 ps               523.8 ps
clock arrival at existing       (reference)            up to +12.1 ps at SS,  up to +11.3 ps at SS,
sinks of the changed branches                          +9.6 ps at FF          +8.8 ps at FF
routing, drc                    pass, pass             pass, pass             pass, pass
static drop VDD / VSS           1.55% / 1.66%          1.55% / 1.66%          1.55% / 1.66%
power                           141.4 mW               141.6 mW               141.6 mW
placed cells                    82,591                 83,050                 83,050
wire, vias                      475,843 um, 844,799    481,030 um, 842,225    482,424 um, 852,079
time at 14 threads              ``make signoff``       patch 51 min, repair   patch 42 min (51 with
                                                       51 min                 a wait), repair round
                                                                              and report 34 min
==============================  =====================  =====================  =====================

The clock arrival at the existing sinks of the three branches with new
leaf buffers rose by +4.4 to +10.7, +0.6 to +4.5 and +7.4 to +11.3 ps at
SS and by +2.0 to +8.5, -0.7 to +2.8 and +4.8 to +8.8 ps at FF, at 230,
140 and 154 sinks, as in run 17 within a picosecond. ``make pin-contacts``
on the final layout lists 4,659 pins on M2 (924 nets) with wire ends apart
from their access point, as many as before: a later ECO route meets the
same pins and needs the guard again.

The picture of the changed cells (``make env-floor-picture``) is
``runs/19/changed_cells.png``: 84 added flops, 6 leaf buffers, 483 added
gates (464 of the cones, 19 of the repair), 114 removed and 6 start cells on a
new master.

.. image:: 19/changed_cells.png
   :width: 600

5. What was not run
===================

* ``make env-floor-signoff`` from a clean checkout: runs 17 and 19 ran in
  the main checkout, from run 15's database;
* ``signoff run signoff/erne_pbr_env_floor.toml --release``: the open goal
  fails it by definition;
* a route that keeps the goal of 860: the held route (other nets as
  special wires, which the router does not space corners from) with the
  guard only near its markers was not tried.

6. PLL pin check with its verdict
=================================

The PLL pin reports of section 3 printed the worst slack over the 25 data
pins and compared neither figure with zero, so they could not fail on a
miss. The script now ends with a ``PASS`` or ``FAIL`` line and exits 1 on
a negative slack (commit ``7bb011e``). This run's database was not on the
machine where the mended script first ran, so the mended script was not
run on it; the figures of section 3 are positive. The mended script ran
on run 20's build of release 1.1 from a clean clone, which starts from
that run's own release 1.0.1 layout and so differs from this run's
(``runs/20_clean_rebuild.rst``, section 4), as given in the following
table.

================================  ====================  ====================  ===========
Layout                            Slow, setup / hold    Fast, setup / hold    Exit
================================  ====================  ====================  ===========
run 19                            +439.2 / n/a ps       n/a / +18.3 ps        not mended
run 20, after the second round    +438.8 / +149.5 ps    +655.0 / +18.3 ps     0 and 0
================================  ====================  ====================  ===========

