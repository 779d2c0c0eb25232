..
   ------------------------------------------------------------------------
   17_env_floor_signal_route.rst  Run 17, the envelope floor ECO routed on the locked placement
   ------------------------------------------------------------------------

=====================================================================
Run 17: the envelope floor ECO routed again on the locked placement
=====================================================================

Run 17 follows run 16 (``runs/16_env_floor_eco.rst``) in the main checkout
of this machine, from commit ``8d9ff95`` with the changes of ``a5dcff0``
and the commit that records it. Its start is the same database as run 16's:
run 15's final database, built by ``make signoff`` from a clean clone of
``c48d6a0`` (``6_final.odb`` of variant ``eco``, MD5
``45c655d3ec4093cc35a99a7bcfee1e71``, read again by ``make env-floor-patch``
into ``build/env_floor/start.md5``). The plan and the patch are run 16's
(section 1 and 2 there): 554 cells added (84 flops, 464 cone cells, 6 leaf
buffers), 114 removed, no start cell moved, 782 nets with new pins or new.
Every step ran at 14 threads.

1. Route of the patch
=====================

Run 16's own route, over the other nets' wires, stopped in five tries on
``DRT-1231`` on a pin of an untouched start flop, with four different
measures: two free sites beside each new cell, the block's full pin access
read from the database, the failing cell's nets routed again, and new flops
of another threshold flavour. Those are the three well-founded attempts
that the ECO's route asks for before its fall-back, so run 17 takes that
fall-back: every signal net is routed again on the locked placement
(``FLOOR_ROUTE = signal``, now make's default). The clock nets keep their
wires as the router's start, apart from the branches whose pins changed;
every net keeps the guides of its last global route, and the nets whose
pins changed get new ones from ``global_route -end_incremental``. The
router may still move a clock wire near a marker: on the final layout 537
of the 564 clock nets have the wires of run 15 and 27 do not, the three
branches with new leaves and 24 others, the ``clk`` and ``clk_regs``
trunks among them (a comparison of the two databases' wire shapes in an
OpenROAD session, ``/tmp`` script, not committed)::

    [INFO FLW-1077] patch before the route: 554 cells added (84 flops, 464 cone cells, 6 leaf buffers), 114 removed, 0 start cells moved, 782 nets with new pins or new, 114 nets removed.
    [INFO FLW-1090] 82138 other signal nets routed again (ERNE_FLOOR_ROUTE = signal).
    [INFO FLW-1080] 782 nets to route, 228 of them had wires.
    [INFO FLW-1082] 782 nets routed; the router changed the wires of 55263 other nets; 0 router markers left: ...

A first start of this run also held the 561 clock nets as special wires,
an error of the new mode (it took the held route's branch), and was stopped
five minutes into the router; the mode now holds nothing. The router's
passes read 24,497, 2,656, 1,528, 44, 3, 3 and 0 violations in 46 min 2 s
(peak 36.6 GB), against 42 min 27 s for run 15's whole route. Of the 82,138
signal nets routed again, 26,875 came back with the same wires; 55,263
changed.

2. Repair round
===============

The repair round of release 1.0.1 (``flow/eco.tcl``) read ORFS's
extraction of the routed patch at setup -21.8 ps and hold -8.5 ps with one
pin over its slew limit, and repaired to its margins of 10 and 5 ps on those
wires::

    [INFO FLW-1044] setup -21.82 ps, hold -8.46 ps, 1 pins over a limit: repairs to margins of 10 and 5 ps.
    [INFO FLW-1045] after the repairs, on the base's wires: setup 10.42 ps, hold 5.34 ps.
    [INFO FLW-1046] cells: 19 added, 0 removed, 12 threshold swaps and 0 other resizes in place, 2 resized to a new footprint, 0 moved by legalization.

The slew miss was on the input of a new cone cell driven by
``u_lock_sync.q``, whose flop went from SDFHx2 to SDFHx4 in two rounds. The
round's route of its 48 nets stopped twice on ``DRT-1231``, on the SE pin of
``pre_sum[4][19]``, an untouched start flop, once with the full pin access
and once without, about two minutes into the router's first pass. A trial
with wider margins (15 and 10 ps, for the change that a new route of every
wire brings) stopped in the repair itself on ``RSZ-0074`` (no global route
to 7 of the 8 pins of a net), so the margins stayed at 10 and 5 ps. The
round now routes every signal net again too (``ERNE_ECO_ROUTE = signal``,
off by default, so release 1.0.1's flow is unchanged)::

    [INFO FLW-1052] 82884 other signal nets routed again (ERNE_ECO_ROUTE = signal).
    [INFO FLW-1033] ECO: 48 nets to route again, 5 of them had wires.

The router's passes read 24,623, 2,714, 1,509, 36, 4, 1 and 0 violations
in 45 min 0 s (peak 37.0 GB); of the 82,884 other signal nets routed again,
49,020 changed their wires::

    [INFO FLW-1047] 48 nets routed again; the router changed the wires of 49020 other nets: ...

The round took 51 minutes from its start to the written database, and
ORFS's final report and GDS of variant ``env_floor`` 5 minutes more.

The cause of ``DRT-1231`` is still not found. A probe of the routed patch
(``pin_access`` in a session of its own, ``/tmp`` script, not committed)
showed a preferred access point stored for every pin of the three flops
that failed in runs 16 and 17, before and after a new pin access. The nets
of the failing pins kept their pins in the patch: ``_000338_`` (SI of
``correction_q[10]``, 5 pins), ``net17343`` (SE of ``delayed[10][6]``, 55)
and ``net17375`` (SE of ``pre_sum[4][19]``, 60), read in run 15's database
and in the patched one. The router met them when it took them up near a
marker in its third pass (run 16) or, in the repair round, in its first
pass; whether the repair changed ``net17375`` was not read.

3. Own checks, views and records
================================

The own checks of release 1.0 ran on the ECO's layout with the variables of
``make env-floor-checks`` (``OWN_ODB`` and the rest), one step after the
other at 4 threads, and all passed: ``own-layout`` 11 of 11 (utilization
47.42% at the floorplan and 49.74% after placement, 16 chains, SLVT 6.7%),
the PLL pins (setup 440.1 ps at slow, hold 18.4 ps at fast, against 438.8
and 18.7 ps in run 15), the scan shift through 16 chains of 7,262 scan
flops (7,178 in run 15, with the 84 new flops), and the four-state run
after reset on the patched RTL and the final netlist. A ``make -n
env-floor-checks``, meant as a dry run, ran the same steps at the same
time, since make runs recipes that call ``$(MAKE)``; its own steps wrote
into the same report folders, and its sign-off run is the first of
section 4.

``make env-floor-views`` wrote the views of release 1.1 from the ECO's
layout, and ``views-check`` passed 79 of 79; the abstract LEF equals
release 1.0.1's (``cmp``). The Liberty models differ from release 1.0.1's
in 855 or 856 lines at each corner (``diff``), so integration takes them
again.

``make env-floor-stage`` read the worst slack at the D pins of the 12
``envelope`` registers, and ``make env-floor-latency`` the clock arrival at
every sink under the three branches that gained a leaf buffer, each in a
session of one corner, as given in section 5. The picture of the changed
cells is ``runs/17/changed_cells.png`` (``make env-floor-picture``): 84
added flops, 6 leaf buffers, 483 added gates (464 of the cones, 19 of the
repair), 114 removed and 5 cells on a new master.

.. image:: 17/changed_cells.png
   :width: 600

4. Sign-off
===========

``signoff run signoff/erne_pbr_env_floor.toml -D work=build/erne_pbr -D
variant=env_floor -j 12 --record`` in the main checkout at ``657e81c`` (the
documents of this record edited and not yet committed), with the final
layout of section 2, took 41 min 49 s and ended::

    OPEN  goals        10 of 11 items passed, 0 s
            fail nets_rerouted: 59018 (at most 860) [open: ...]
    PASS  faults       5 of 5 items passed, 525 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN erne_pbr_env_floor (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

Every other group passed, among them ``equiv`` and ``rtl`` (the final
netlist against the copy's synthesis and against the patched RTL, with the
20 registers of section 1 of run 16 named as registers without a partner),
``frozen`` (ports, pins, pin order, outline, placement and clock tree, with
the 114 removed gates and the 90 new sinks and leaf buffers under
``except``), ``gatesim`` 24 of 24, ``bench`` 16 of 16, ``coverage``,
``mutants``, ``routing``, ``drc`` and ``lvs``. The goals on cells read 573
added (at most 610), 114 removed (125) and 0 moved (0); the goal on nets
routed again read 59,018 against 860, the row of ``signoff/pending``.

A first run of the same configuration, started by the dry run of section
3 while the own checks ran, ended with ``SIGNOFF FAIL`` on the same
figures and two faults: the cone fault's build stopped in the patch script,
which reads ``ERNE_FLOOR_PADDING`` that the fault's make target did not
pass (mended in ``657e81c``; the fault then failed ``equiv`` on exactly
``u_output_unit.envelope[3]``), and the unit benches' run without a fault
failed ``output_unit_tb`` once in sign-off's copy, whose log went with the
copy; the same command passed in the main checkout, in a run of the faults
alone and in the record run. Its ``record`` check failed until the record
run wrote the configuration's row of ``runs/signoff.csv``.

5. Against release 1.0.1
========================

The main figures are given in the following table against run 15, the
release run of 1.0.1.

==============================  =====================  =====================
Figure                          Run 15 (1.0.1)         Run 17 (1.1)
==============================  =====================  =====================
cells added, removed, moved     n/a                    573, 114, 0 (5
                                                       resized)
nets routed again               12 (the ECO), 46       59,018
                                rewritten
setup, SS / TT / FF             +7.3 / +176.3 /        +6.8 / +175.4 /
                                +250.7 ps              +250.3 ps
hold, SS / TT / FF              +15.3 / +14.0 /        +15.5 / +10.5 /
                                +8.0 ps                +5.2 ps
envelope stage, setup / hold    592.0 / 54.5 ps at     9.7 / 92.4 ps at SS;
                                SS; 718.9 / 18.4 ps    441.0 / 37.2 ps at FF
                                at FF
clock arrival, changed          (reference)            +4.8 to +8.8, -0.7 to
branches, slow                                         +5.0 and +7.4 to
                                                       +12.1 ps at the 230,
                                                       140 and 154 existing
                                                       sinks
clock arrival, changed          (reference)            +2.3 to +6.3, -2.3 to
branches, fast                                         +3.0 and +4.8 to +9.6
                                                       ps
routing, drc                    pass, pass             pass, pass (0 of
                                                       258 rules' markers)
static drop VDD / VSS           1.55% / 1.66%          1.55% / 1.66%
drop VDDA / VSSA                0.13% / 0.04%          0.13% / 0.04%
power                           141.4 mW               141.6 mW
placed cells                    82,591                 83,050
wire, vias                      475,843 um, 844,799    481,030 um, 842,225
time                            ``make signoff``       patch 51 min, repair
                                                       round 51 min, report
                                                       and GDS 5 min, at 14
                                                       threads
==============================  =====================  =====================

The envelope stage lost 582 ps of setup at SS to the floor's compare and
select, which the plan put into that stage as the RTL does; it still meets
by 9.7 ps. The new leaf buffers hang on the branch nets beside the existing
leaves, so those branches carry more load and their existing sinks see the
clock up to 12.1 ps later at SS; the repair round and sign-off's timing
read the result.

6. What was not run
===================

``signoff run signoff/erne_pbr_env_floor.toml --release`` was not run: its
one open item, the goal on nets routed again, fails it. The ECO was built
in the main checkout only, not from a clean clone, and on one machine; the
make targets run every step from committed files. The held route
(``ERNE_FLOOR_ROUTE = held``) was not tried on this ECO. The cause of
``DRT-1231`` was not found.
